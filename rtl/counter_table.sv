// Counter table

module counter_table (
    input  logic        clk,
    input  logic        scan_en,
    input  logic        run,
    input  logic        init_active,
    input  logic [6:0]  init_row,
    input  logic        count_read,
    input  logic        count_capture,
    input  logic        count_load,
    input  logic        count_write,
    input  logic [6:0]  count_index,
    input  logic        access_read,
    input  logic        access_load,
    input  logic        access_write,
    input  logic [6:0]  access_index,
    input  logic [63:0] staging,
    output logic [63:0] read_word
);

    logic        enable;
    logic        write;
    logic [6:0]  addr;
    logic [63:0] count_next;
    logic [63:0] count_word;
    logic        count_step;
    logic        overwritten;
    logic        next_clk;
    logic        word_clk;

    // Share the port between clear, increments and the register port
    assign enable = run && (init_active || count_read || count_write || access_read || access_write);
    assign write = init_active || count_write || access_write;

    always_comb begin
        if (init_active) begin
            addr = init_row;
        end else if (count_read || count_write) begin
            addr = count_index;
        end else begin
            addr = access_index;
        end
    end

    // Take the word an increment read in the cycle after its read
    clock_gate u_next_gate (
        .clk         (clk),
        .enable      (count_capture || !run),
        .test_enable (scan_en),
        .gated_clk   (next_clk)
    );

    always_ff @(posedge next_clk) begin
        if (!run) begin
            count_next <= '0;
        end else begin
            count_next <= read_word;
        end
    end

    // A counter write can fall between an increment's read and its load. When it wrote the row that the
    // increment counts, the increment is added to the written word, so that no increment is lost.
    always_ff @(posedge clk) begin
        overwritten <= run && access_write && count_capture && (access_index == count_index);
    end

    // Load the word a cycle before its write and keep it through the next edge
    clock_gate u_word_gate (
        .clk         (clk),
        .enable      (count_load || access_load || !run),
        .test_enable (scan_en),
        .gated_clk   (word_clk)
    );

    always_ff @(posedge word_clk) begin
        if (!run) begin
            count_word <= '0;
            count_step <= 1'b0;
        end else if (access_load) begin
            count_word <= staging;
            count_step <= 1'b0;
        end else begin
            if (!overwritten) begin
                count_word <= count_next;
            end
            count_step <= 1'b1;
        end
    end

    ram_128x64 u_ram (
        .clk   (clk),
        .rst_n (run),
        .enable(enable),
        .write (write),
        .addr  (addr),
        .wdata (count_word + {63'd0, count_step}),
        .rdata (read_word)
    );

endmodule

// Register port, core side

module reg_core (
    input  logic         clk,
    input  logic         scan_en,
    input  logic         run,
    input  logic         init_done,
    input  logic         request,
    input  logic         op_write,
    input  logic [15:0]  op_addr,
    input  logic         key_read,
    input  logic [15:11] stage,
    input  logic         rule_pending,
    input  logic [31:0]  discard_count,
    input  logic [132:0] entry,
    input  logic [63:0]  count_word,
    output logic         acknowledge,
    output logic [31:0]  read_data,
    output logic         sel_read,
    output logic         sel_load,
    output logic         sel_write,
    output logic [5:0]   sel_index,
    output logic         count_read,
    output logic         count_load,
    output logic         count_write,
    output logic [6:0]   count_index,
    output logic         rule_load,
    output logic [1:0]   rule_slice,
    output logic [3:0]   rule_lane,
    output logic [5:0]   rule_row
);

    typedef enum logic [2:0] {
        IDLE,
        WAIT,
        SEL_WRITE,
        SEL_CAPTURE,
        COUNT_WRITE,
        COUNT_CAPTURE
    } state_t;

    state_t      state;
    logic        request_seen;
    logic        take;
    logic        active;
    logic        waiting;
    logic        write;
    logic [15:0] addr;
    logic        op_clk;
    logic [2:0]  sel_word;
    logic        is_selector;
    logic        is_counter;
    logic        is_rule;
    logic        is_sel_read;
    logic        is_sel_commit;
    logic        is_count_read;
    logic        is_count_commit;
    logic        is_high_read;
    logic        is_rule_commit;
    logic        is_status;
    logic        is_discard;
    logic        immediate;
    logic        sel_capture;
    logic        count_capture;
    logic        finish;
    logic [31:0] result;
    logic [31:0] count_high;
    logic        high_clk;
    logic        data_clk;

    // Request crossing from the management clock
    sync_2ff u_request_sync (
        .clk (clk),
        .d   (request),
        .q   (request_seen)
    );

    // Take the held fields once the request is seen
    assign take = (state == IDLE) && request_seen && !acknowledge && init_done;

    clock_gate u_op_gate (
        .clk         (clk),
        .enable      (take),
        .test_enable (scan_en),
        .gated_clk   (op_clk)
    );

    always_ff @(posedge op_clk) begin
        write <= op_write;
        addr <= op_addr;
    end

    // Decode the address
    assign sel_word = addr[2:0];
    assign sel_index = addr[8:3];
    assign count_index = addr[7:1];
    assign rule_slice = addr[11:10];
    assign rule_lane = addr[9:6];
    assign rule_row = addr[5:0];

    assign is_selector = (addr[15:9] == 7'b0010000);
    assign is_counter = (addr[15:8] == 8'h30);
    assign is_rule = (addr[15:12] == 4'h4);

    assign is_sel_read = is_selector && !write && (sel_word < 3'd5);
    assign is_sel_commit = is_selector && write && (sel_word == 3'd0);
    assign is_count_read = is_counter && !write && !addr[0];
    assign is_count_commit = is_counter && write && !addr[0];
    assign is_high_read = is_counter && !write && addr[0];
    assign is_rule_commit = is_rule && write && !(addr[9] && addr[8]);
    assign is_status = !write && (addr == 16'h0000);
    assign is_discard = !write && (addr == 16'h0001);

    // Find a free slot for each access
    assign active = request_seen && run;
    assign waiting = (state == WAIT) && active;

    assign immediate = waiting && !(is_sel_read || is_sel_commit || is_count_read || is_count_commit || is_rule_commit);

    // Keys read the selector at the edge after intake
    assign sel_read = waiting && is_sel_read && !key_read;
    assign sel_load = waiting && is_sel_commit;
    assign sel_write = (state == SEL_WRITE) && active && !key_read;
    assign sel_capture = (state == SEL_CAPTURE) && active;

    // Increments read at stage 12, load their write word at stage 14 and write at stage 15. A counter
    // read takes a cycle in which no increment reads or writes. A counter write loads its word one edge
    // before its write, in a cycle in which no increment loads or writes, and writes in a cycle in which
    // no increment reads, loads or writes: under keys four cycles apart that is the cycle after an
    // increment's read, and the counter table adds that increment to the written word.
    assign count_read = waiting && is_count_read && !stage[12] && !stage[15];
    assign count_load = waiting && is_count_commit && !stage[11] && !stage[13] && !stage[14] && !stage[15];
    assign count_write = (state == COUNT_WRITE) && active;
    assign count_capture = (state == COUNT_CAPTURE) && active;

    assign rule_load = waiting && is_rule_commit && !rule_pending;

    assign finish = immediate || rule_load || sel_write || sel_capture || count_write || count_capture;

    // Step the access
    always_ff @(posedge clk) begin
        if (!run) begin
            state <= IDLE;
        end else if (take) begin
            state <= WAIT;
        end else if (!request_seen || finish) begin
            state <= IDLE;
        end else if (sel_read) begin
            state <= SEL_CAPTURE;
        end else if (sel_load) begin
            state <= SEL_WRITE;
        end else if (count_read) begin
            state <= COUNT_CAPTURE;
        end else if (count_load) begin
            state <= COUNT_WRITE;
        end
    end

    // Select the returned word
    always_comb begin
        if (sel_capture) begin
            case (sel_word)
                3'd0: result = entry[31:0];
                3'd1: result = entry[63:32];
                3'd2: result = entry[95:64];
                3'd3: result = entry[127:96];
                default: result = {27'd0, entry[132:128]};
            endcase
        end else if (count_capture) begin
            result = count_word[31:0];
        end else if (is_status) begin
            result = {31'd0, rule_pending};
        end else if (is_discard) begin
            result = discard_count;
        end else if (is_high_read) begin
            result = count_high;
        end else begin
            result = 32'd0;
        end
    end

    // Keep the high word for the next COUNTER_HI read
    clock_gate u_high_gate (
        .clk         (clk),
        .enable      (count_capture || !run),
        .test_enable (scan_en),
        .gated_clk   (high_clk)
    );

    always_ff @(posedge high_clk) begin
        if (!run) begin
            count_high <= '0;
        end else begin
            count_high <= count_word[63:32];
        end
    end

    // Clear the acknowledge and its data only while the request is low, so that a core
    // reset never cuts an acknowledge short.
    always_ff @(posedge clk) begin
        acknowledge <= request_seen && (acknowledge || finish);
    end

    clock_gate u_data_gate (
        .clk         (clk),
        .enable      (finish || (acknowledge && !request_seen)),
        .test_enable (scan_en),
        .gated_clk   (data_clk)
    );

    always_ff @(posedge data_clk) begin
        if (request_seen) begin
            read_data <= result;
        end else begin
            read_data <= '0;
        end
    end

endmodule

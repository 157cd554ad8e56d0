// Slice control

module slice_ctrl #(
    parameter int LANES = 12
) (
    input  logic             clk,
    input  logic             rst_n,         // registered slice reset
    input  logic             rst_port_n,    // the reset port, for the assertions only
    input  logic             scan_en,
    // Input register
    input  logic             in_lk_valid,
    input  logic [3:0]       in_map,
    input  logic             in_wr_en,
    input  logic [3:0]       in_wr_lane,
    input  logic [5:0]       in_wr_row,
    // Lane SRAMs
    output logic [LANES-1:0] ram_ce,
    output logic [LANES-1:0] ram_we,
    output logic [5:0]       ram_addr,
    // Write-data registers
    output logic [1:0]       wd_load,       // per lane group
    output logic             wd_clear,
    // Pipeline enables
    output logic             key_load,
    output logic             cmp_load,
    output logic             or_load,
    output logic             acc_load,
    output logic             acc_first,
    output logic             out_load
);

    localparam int G0 = LANES / 2;          // lanes 0..G0-1 form group 0

    // Lookup sequence
    logic [6:1] age;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            age <= '0;
        end else begin
            age <= {age[5:1], in_lk_valid};
        end
    end

    logic       rd_en;
    logic [1:0] rd_row;

    assign rd_en  = in_lk_valid || age[1] || age[2] || age[3];
    assign rd_row = {age[2] || age[3], age[1] || age[3]};

    assign key_load  = in_lk_valid;
    assign cmp_load  = age[1] || age[2] || age[3] || age[4];
    assign or_load   = age[2] || age[3] || age[4] || age[5];
    assign acc_first = age[3];
    assign acc_load  = age[3] || age[4] || age[5];
    assign out_load  = age[6];

    // Clear after reset: clr_we high from edge 1 to edge 65, writing at edges 2 to 65
    logic clr_we;
    logic clr_done;

    // Write row, and the clear's row counter
    logic       row_clk;
    logic [5:0] wr_row_q;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            clr_we   <= 1'b0;
            clr_done <= 1'b0;
        end else if (!clr_done) begin
            if (!clr_we) begin
                clr_we <= 1'b1;
            end else if (wr_row_q == 6'd63) begin
                clr_we   <= 1'b0;
                clr_done <= 1'b1;
            end
        end
    end

    clock_gate u_cg_row (
        .clk         (clk),
        .enable      (!rst_n || clr_we || in_wr_en),
        .test_enable (scan_en),
        .gated_clk   (row_clk)
    );

    always_ff @(posedge row_clk) begin
        if (!rst_n) begin
            wr_row_q <= 6'd0;
        end else if (clr_we) begin
            wr_row_q <= wr_row_q + 6'd1;
        end else begin
            wr_row_q <= in_wr_row;
        end
    end

    // Lane select of a write, one-hot; lanes LANES and above write nothing
    logic [LANES-1:0] wr_sel;

    always_ff @(posedge clk) begin
        for (int i = 0; i < LANES; i++) begin
            wr_sel[i] <= rst_n && in_wr_en && (in_wr_lane == 4'(i));
        end
    end

    logic we_any;

    assign we_any   = clr_we || (|wr_sel);
    assign ram_we   = wr_sel | {LANES{clr_we}};
    assign ram_ce   = ram_we | {LANES{rd_en}};
    assign ram_addr = we_any ? wr_row_q : {in_map, rd_row};

    // Write data: the group register loads with the write; during reset and until the clear
    // starts it loads zero, though never at an edge where a lane writes, so that the clear writes
    // zero however short the reset and whatever write came just before it
    assign wd_load[0] = rst_n && in_wr_en && (in_wr_lane < 4'(G0));
    assign wd_load[1] = rst_n && in_wr_en && (in_wr_lane >= 4'(G0)) && ({1'b0, in_wr_lane} < 5'(LANES));
    assign wd_clear   = (!rst_n || !clr_done) && !we_any;

    // Reset seen, for the assertions only
    //
    // From a random start both resets can read high before any reset has arrived, so the
    // assertions judge only after an edge at which both were low. Only an initial value can
    // mark the start.
    logic reset_seen = 1'b0;

    always_ff @(posedge clk) begin
        if (!rst_port_n && !rst_n) begin
            reset_seen <= 1'b1;
        end
    end

    // Use rules that the top keeps (Roselite-FMU interface, Partition ports)
    lookup_spacing: assert property (@(posedge clk) disable iff (!reset_seen || !rst_port_n || !rst_n)
        in_lk_valid |-> !(age[1] || age[2] || age[3]));
    no_read_during_write: assert property (@(posedge clk) disable iff (!reset_seen || !rst_port_n || !rst_n)
        !(rd_en && we_any));
    no_back_to_back_write: assert property (@(posedge clk) disable iff (!reset_seen || !rst_port_n || !rst_n)
        in_wr_en |-> !(|wr_sel));
    no_access_during_clear: assert property (@(posedge clk) disable iff (!reset_seen || !rst_port_n || !rst_n)
        (in_lk_valid || in_wr_en) |-> clr_done);

endmodule

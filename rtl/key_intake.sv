// Key intake

module key_intake (
    input  logic         clk,
    input  logic         scan_en,
    input  logic         run,
    input  logic         key_valid,
    input  logic [115:0] key_data,
    input  logic [5:0]   key_sel,
    input  logic [63:0]  key_desc,
    output logic         init_active,
    output logic [6:0]   init_row,
    output logic         init_done,
    output logic [15:0]  stage,
    output logic [115:0] intake_key,
    output logic [5:0]   intake_sel,
    output logic [63:0]  intake_desc,
    output logic [31:0]  discard_count
);

    logic ready;
    logic accept;
    logic discard;
    logic discard_seen;
    logic init_last;
    logic key_clk;
    logic discard_clk;

    // Clear sequence over all table rows
    assign init_last = init_active && (init_row == 7'd127);
    assign init_done = run && !init_active;

    always_ff @(posedge clk) begin
        if (!run) begin
            init_active <= 1'b1;
            init_row <= 7'd0;
        end else if (init_active) begin
            init_row <= init_row + 7'd1;
            if (init_last) begin
                init_active <= 1'b0;
            end
        end
    end

    // Accept at most one key in four cycles
    assign accept = key_valid && ready && run;
    assign discard = key_valid && run && !ready;

    always_ff @(posedge clk) begin
        if (!run) begin
            ready <= 1'b0;
        end else begin
            ready <= (!init_active || init_last) && !accept && !stage[0] && !stage[1];
        end
    end

    // Track each accepted key down the pipeline
    always_ff @(posedge clk) begin
        if (!run) begin
            stage <= '0;
        end else begin
            stage <= {stage[14:0], accept};
        end
    end

    // Hold the key until the next one is accepted
    clock_gate u_key_gate (
        .clk         (clk),
        .enable      (accept),
        .test_enable (scan_en),
        .gated_clk   (key_clk)
    );

    always_ff @(posedge key_clk) begin
        intake_key <= key_data;
        intake_sel <= key_sel;
        intake_desc <= key_desc;
    end

    // Count discarded keys a cycle late
    always_ff @(posedge clk) begin
        if (!run) begin
            discard_seen <= 1'b0;
        end else begin
            discard_seen <= discard;
        end
    end

    clock_gate u_discard_gate (
        .clk         (clk),
        .enable      (discard_seen || !run),
        .test_enable (scan_en),
        .gated_clk   (discard_clk)
    );

    always_ff @(posedge discard_clk) begin
        if (!run) begin
            discard_count <= '0;
        end else begin
            discard_count <= discard_count + 32'd1;
        end
    end

endmodule

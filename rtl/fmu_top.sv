// Roselite-FMU top level

module fmu_top (
    input  logic         clk,
    input  logic         mgmt_clk,
    input  logic         rst_n,
    input  logic         mgmt_rst_n,
    input  logic         key_valid,
    input  logic [115:0] key_data,
    input  logic [5:0]   key_sel,
    input  logic [63:0]  key_desc,
    output logic         res_valid,
    output logic [63:0]  res_bitmap,
    output logic         res_matched,
    output logic [63:0]  res_desc,
    input  logic         reg_req,
    input  logic         reg_write,
    input  logic [15:0]  reg_addr,
    input  logic [31:0]  reg_wdata,
    output logic         reg_ack,
    output logic [31:0]  reg_rdata,
    input  logic         scan_en,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [10:0]  scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [10:0]  scan_out
);

    logic         run;
    logic [3:0]   slice_rst_n;

    logic         init_active;
    logic [6:0]   init_row;
    logic         init_done;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [15:0]  stage;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [115:0] intake_key;
    logic [5:0]   intake_sel;
    logic [63:0]  intake_desc;
    logic [31:0]  discard_count;

    logic [132:0] entry;
    logic [63:0]  head_desc;
    logic [5:0]   head_sel;
    logic [63:0]  head_pass_all;
    logic [63:0]  head_collector;

    logic         west_lk_valid;
    logic [3:0]   west_lk_map;
    logic         east_lk_valid;
    logic [3:0]   east_lk_map;
    logic [115:0] east_lk_key;
    logic         nw_wr_en;
    logic         sw_wr_en;
    logic         ne_wr_en;
    logic         se_wr_en;
    logic [1:0]   east_write;
    logic [3:0]   west_wr_lane;
    logic [5:0]   west_wr_row;
    logic [226:0] west_wr_data;
    logic [3:0]   east_wr_lane;
    logic [5:0]   east_wr_row;
    logic [226:0] east_wr_data;
    logic         nw_valid;
    logic         ne_valid;
    logic         sw_valid;
    logic         se_valid;
    logic [63:0]  nw_bitmap;
    logic         nw_matched;
    logic [63:0]  ne_bitmap;
    logic         ne_matched;
    logic [63:0]  sw_bitmap;
    logic         sw_matched;
    logic [63:0]  se_bitmap;
    logic         se_matched;
    logic [63:0]  west_bitmap;
    logic         west_matched;
    logic [6:0]   increment_index;
    logic [63:0]  count_word;

    logic         request;
    logic         op_write;
    logic [15:0]  op_addr;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [255:0] staging;
    /* verilator lint_on UNUSEDSIGNAL */
    logic         acknowledge;
    logic [31:0]  read_data;
    logic         sel_read;
    logic         sel_load;
    logic         sel_write;
    logic [5:0]   sel_index;
    logic         count_read;
    logic         count_load;
    logic         count_write;
    logic [6:0]   count_index;
    logic         rule_load;
    logic [1:0]   rule_slice;
    logic [3:0]   rule_lane;
    logic [5:0]   rule_row;
    logic         rule_pending;

    // Core reset
    sync_2ff u_reset_sync (
        .clk (clk),
        .d   (rst_n),
        .q   (run)
    );

    // Pass the reset to each slice through its own register
    always_ff @(posedge clk) begin
        slice_rst_n <= {4{run}};
    end

    key_intake u_intake (
        .clk           (clk),
        .scan_en       (scan_en),
        .run           (run),
        .key_valid     (key_valid),
        .key_data      (key_data),
        .key_sel       (key_sel),
        .key_desc      (key_desc),
        .init_active   (init_active),
        .init_row      (init_row),
        .init_done     (init_done),
        .stage         (stage),
        .intake_key    (intake_key),
        .intake_sel    (intake_sel),
        .intake_desc   (intake_desc),
        .discard_count (discard_count)
    );

    selector_table u_selector (
        .clk          (clk),
        .scan_en      (scan_en),
        .run          (run),
        .init_active  (init_active),
        .init_row     (init_row),
        .key_read     (stage[0]),
        .key_sel      (intake_sel),
        .access_read  (sel_read),
        .access_load  (sel_load),
        .access_write (sel_write),
        .access_sel   (sel_index),
        .staging      (staging[132:0]),
        .entry        (entry)
    );

    context_buffer u_context (
        .clk            (clk),
        .scan_en        (scan_en),
        .run            (run),
        .push           (stage[1]),
        .push_desc      (intake_desc),
        .push_sel       (intake_sel),
        .push_pass_all  (entry[63:0]),
        .push_collector (entry[127:64]),
        .pop            (stage[12]),
        .head_desc      (head_desc),
        .head_sel       (head_sel),
        .head_pass_all  (head_pass_all),
        .head_collector (head_collector)
    );

    spine_stage u_spine (
        .clk           (clk),
        .scan_en       (scan_en),
        .run           (run),
        .map_load      (stage[1]),
        .east_load     (stage[2]),
        .result_load   (stage[10]),
        .entry_enable  (entry[132]),
        .entry_map     (entry[131:128]),
        .intake_key    (intake_key),
        .east_write    (east_write),
        .buffer_lane   (west_wr_lane),
        .buffer_row    (west_wr_row),
        .buffer_data   (west_wr_data),
        .nw_bitmap     (nw_bitmap),
        .nw_matched    (nw_matched),
        .sw_bitmap     (sw_bitmap),
        .sw_matched    (sw_matched),
        .west_lk_valid (west_lk_valid),
        .west_lk_map   (west_lk_map),
        .east_lk_valid (east_lk_valid),
        .east_lk_map   (east_lk_map),
        .east_lk_key   (east_lk_key),
        .ne_wr_en      (ne_wr_en),
        .se_wr_en      (se_wr_en),
        .east_wr_lane  (east_wr_lane),
        .east_wr_row   (east_wr_row),
        .east_wr_data  (east_wr_data),
        .west_bitmap   (west_bitmap),
        .west_matched  (west_matched)
    );

    // Partition chain heads
    // Chains 0 to 7 enter the slices through one top register each, so that a unit scan_in port,
    // which carries the key budget in func, does not also carry the partition's own path to its
    // first register. The flow makes each head a scan flop whose scan input is its data input.
    logic [7:0] scan_head;

    always_ff @(posedge clk) begin
        scan_head <= scan_in[7:0];
    end

    // Slices 0 to 3
    rule_slice u_slice_nw (
        .clk        (clk),
        .rst_n      (slice_rst_n[0]),
        .lk_valid   (west_lk_valid),
        .lk_map     (west_lk_map),
        .lk_key     (intake_key),
        .wr_en      (nw_wr_en),
        .wr_lane    (west_wr_lane),
        .wr_row     (west_wr_row),
        .wr_data    (west_wr_data),
        .rs_valid   (nw_valid),
        .rs_matched (nw_matched),
        .rs_bitmap  (nw_bitmap),
        .scan_en    (scan_en),
        .scan_in    (scan_head[1:0]),
        .scan_out   (scan_out[1:0])
    );

    rule_slice u_slice_ne (
        .clk        (clk),
        .rst_n      (slice_rst_n[1]),
        .lk_valid   (east_lk_valid),
        .lk_map     (east_lk_map),
        .lk_key     (east_lk_key),
        .wr_en      (ne_wr_en),
        .wr_lane    (east_wr_lane),
        .wr_row     (east_wr_row),
        .wr_data    (east_wr_data),
        .rs_valid   (ne_valid),
        .rs_matched (ne_matched),
        .rs_bitmap  (ne_bitmap),
        .scan_en    (scan_en),
        .scan_in    (scan_head[3:2]),
        .scan_out   (scan_out[3:2])
    );

    rule_slice u_slice_sw (
        .clk        (clk),
        .rst_n      (slice_rst_n[2]),
        .lk_valid   (west_lk_valid),
        .lk_map     (west_lk_map),
        .lk_key     (intake_key),
        .wr_en      (sw_wr_en),
        .wr_lane    (west_wr_lane),
        .wr_row     (west_wr_row),
        .wr_data    (west_wr_data),
        .rs_valid   (sw_valid),
        .rs_matched (sw_matched),
        .rs_bitmap  (sw_bitmap),
        .scan_en    (scan_en),
        .scan_in    (scan_head[5:4]),
        .scan_out   (scan_out[5:4])
    );

    rule_slice u_slice_se (
        .clk        (clk),
        .rst_n      (slice_rst_n[3]),
        .lk_valid   (east_lk_valid),
        .lk_map     (east_lk_map),
        .lk_key     (east_lk_key),
        .wr_en      (se_wr_en),
        .wr_lane    (east_wr_lane),
        .wr_row     (east_wr_row),
        .wr_data    (east_wr_data),
        .rs_valid   (se_valid),
        .rs_matched (se_matched),
        .rs_bitmap  (se_bitmap),
        .scan_en    (scan_en),
        .scan_in    (scan_head[7:6]),
        .scan_out   (scan_out[7:6])
    );

    // Reset seen, for the assertions only
    // From a random start the synchronizer itself can read low for a cycle or two before the real
    // reset arrives, and the slices clear their outputs three edges after it, so the assertions
    // judge only after eight edges with the synchronized reset asserted.
    logic [3:0] reset_edges = 4'd0;
    logic       reset_seen;

    always_ff @(posedge clk) begin
        if (!run && !reset_seen) begin
            reset_edges <= reset_edges + 4'd1;
        end
    end

    assign reset_seen = reset_edges[3];

    // Slices out of reset, for the assertions only
    // The slices take the reset two registers after run (slice_rst_n, then each slice's own), so a
    // slice presents the results of lookups in flight for up to three edges after run falls, while
    // the top's stage register clears at once. Assertions that relate a slice's outputs to the
    // top's pipeline judge only once run has been high for three edges.
    logic [2:0] run_edges = 3'd0;
    logic       slices_run;

    always_ff @(posedge clk) begin
        run_edges <= {run_edges[1:0], run};
    end

    assign slices_run = run && (&run_edges);

    // Check that slice results arrive where the pipeline expects them
    west_result_timing: assert property (@(posedge clk) disable iff (!reset_seen || !slices_run)
        (nw_valid || sw_valid) |-> stage[10]);
    east_result_timing: assert property (@(posedge clk) disable iff (!reset_seen || !slices_run)
        (ne_valid || se_valid) |-> stage[11]);

    // Check the slice write rules: no write from two edges before a lookup to one edge after it
    west_write_clear: assert property (@(posedge clk) disable iff (!reset_seen || !run)
        (nw_wr_en || sw_wr_en) |-> !(west_lk_valid || $past(west_lk_valid) || $past(west_lk_valid, 2)));
    west_lookup_clear: assert property (@(posedge clk) disable iff (!reset_seen || !run)
        west_lk_valid |-> !($past(nw_wr_en) || $past(sw_wr_en)));
    west_write_spacing: assert property (@(posedge clk) disable iff (!reset_seen || !run)
        (nw_wr_en || sw_wr_en) |=> !(nw_wr_en || sw_wr_en));
    east_write_clear: assert property (@(posedge clk) disable iff (!reset_seen || !run)
        (ne_wr_en || se_wr_en) |-> !(east_lk_valid || $past(east_lk_valid) || $past(east_lk_valid, 2)));
    east_lookup_clear: assert property (@(posedge clk) disable iff (!reset_seen || !run)
        east_lk_valid |-> !($past(ne_wr_en) || $past(se_wr_en)));
    east_write_spacing: assert property (@(posedge clk) disable iff (!reset_seen || !run)
        (ne_wr_en || se_wr_en) |=> !(ne_wr_en || se_wr_en));

    // The top's own chains are stitched by the flow
    assign scan_out[10:8] = 3'd0;

    result_combine u_combine (
        .clk          (clk),
        .scan_en      (scan_en),
        .run          (run),
        .combine      (stage[11]),
        .deliver      (stage[12]),
        .west_bitmap  (west_bitmap),
        .west_matched (west_matched),
        .ne_bitmap    (ne_bitmap),
        .ne_matched   (ne_matched),
        .se_bitmap    (se_bitmap),
        .se_matched   (se_matched),
        .pass_all     (head_pass_all),
        .collector    (head_collector),
        .sel          (head_sel),
        .desc         (head_desc),
        .count_index  (increment_index),
        .res_valid    (res_valid),
        .res_bitmap   (res_bitmap),
        .res_matched  (res_matched),
        .res_desc     (res_desc)
    );

    counter_table u_counters (
        .clk           (clk),
        .scan_en       (scan_en),
        .run           (run),
        .init_active   (init_active),
        .init_row      (init_row),
        .count_read    (stage[12]),
        .count_capture (stage[13]),
        .count_load    (stage[14]),
        .count_write   (stage[15]),
        .count_index   (increment_index),
        .access_read   (count_read),
        .access_load   (count_load),
        .access_write  (count_write),
        .access_index  (count_index),
        .staging       (staging[63:0]),
        .read_word     (count_word)
    );

    // Check the counter slots: the register port never uses the counter macro in a cycle in which an
    // increment reads or writes it, and never changes the write word at an edge at which an increment
    // loads or writes it
    counter_access_slot: assert property (@(posedge clk) disable iff (!reset_seen || !run)
        (count_read || count_write) |-> !(stage[12] || stage[15]));
    counter_load_slot: assert property (@(posedge clk) disable iff (!reset_seen || !run)
        (count_load || count_write) |-> !(stage[14] || stage[15]));

    reg_frontend u_reg_frontend (
        .mgmt_clk    (mgmt_clk),
        .mgmt_rst_n  (mgmt_rst_n),
        .scan_en     (scan_en),
        .reg_req     (reg_req),
        .reg_write   (reg_write),
        .reg_addr    (reg_addr),
        .reg_wdata   (reg_wdata),
        .reg_ack     (reg_ack),
        .reg_rdata   (reg_rdata),
        .request     (request),
        .op_write    (op_write),
        .op_addr     (op_addr),
        .staging     (staging),
        .acknowledge (acknowledge),
        .read_data   (read_data)
    );

    reg_core u_reg_core (
        .clk           (clk),
        .scan_en       (scan_en),
        .run           (run),
        .init_done     (init_done),
        .request       (request),
        .op_write      (op_write),
        .op_addr       (op_addr),
        .key_read      (stage[0]),
        .stage         (stage[15:11]),
        .rule_pending  (rule_pending),
        .discard_count (discard_count),
        .entry         (entry),
        .count_word    (count_word),
        .acknowledge   (acknowledge),
        .read_data     (read_data),
        .sel_read      (sel_read),
        .sel_load      (sel_load),
        .sel_write     (sel_write),
        .sel_index     (sel_index),
        .count_read    (count_read),
        .count_load    (count_load),
        .count_write   (count_write),
        .count_index   (count_index),
        .rule_load     (rule_load),
        .rule_slice    (rule_slice),
        .rule_lane     (rule_lane),
        .rule_row      (rule_row)
    );

    rule_write_buffer u_rule_buffer (
        .clk         (clk),
        .scan_en     (scan_en),
        .run         (run),
        .load        (rule_load),
        .load_slice  (rule_slice),
        .load_lane   (rule_lane),
        .load_row    (rule_row),
        .staging     (staging[226:0]),
        .recent_keys (stage[3:0]),
        .pending     (rule_pending),
        .nw_wr_en    (nw_wr_en),
        .sw_wr_en    (sw_wr_en),
        .east_write  (east_write),
        .wr_lane     (west_wr_lane),
        .wr_row      (west_wr_row),
        .wr_data     (west_wr_data)
    );

endmodule

`timescale 1ns/1ps

// Roselite-FMU top-level testbench

module fmu_tb;

  localparam int LATENCY = 13;
  localparam int LATENCY_LIMIT = 16;
  localparam int FIRST_KEY_EDGE = 130;
  localparam int COUNT_SETTLE = 8;
  localparam int DISCARD_SETTLE = 24;
  localparam int DRAIN_IDLE = 16;
  localparam int MAX_ERRORS = 20;
  localparam real NEVER = 1.0e9;
  localparam real MGMT_HALF = 2.0;

  typedef bit [226:0] rule_word_t;
  typedef bit [132:0] entry_t;
  typedef bit [115:0] key_t;

  typedef struct {
    rule_word_t word;
    real t_from;
    real t_def;
    real t_req;
    real t_ack;
    real t_written;
  } rule_version_t;

  typedef struct {
    entry_t entry;
    real t_from;
    real t_def;
  } entry_version_t;

  typedef struct {
    int cycle;
    real t_acc;
    bit [5:0] sel;
    key_t key;
    bit [63:0] desc;
  } key_record_t;

  typedef struct {
    real t_acc;
    real t_res_end;
  } counted_key_t;

  typedef struct {
    bit [63:0] base;
    bit is_reset;
    real t_req;
    real t_ack;
  } counter_epoch_t;

  typedef struct {
    bit [63:0] bitmap;
    bit matched;
  } outcome_t;

  typedef struct {
    int slot;
    real t_req;
  } pending_t;

  typedef rule_word_t word_queue_t[$];
  typedef entry_t entry_queue_t[$];
  typedef outcome_t outcome_queue_t[$];

  // Run options
  string test_name = "workload";
  real period_ns = 0.833;
  int mgmt_phase_ps = 1000;
  real watchdog_ns = 400000.0;

  // Clocks and resets
  logic clk = 1'b0;
  logic mgmt_clk = 1'b0;
  logic rst_n = 1'b0;
  logic mgmt_rst_n = 1'b0;

  // Ports
  logic         key_valid = 1'b0;
  logic [115:0] key_data = '0;
  logic [5:0]   key_sel = '0;
  logic [63:0]  key_desc = '0;
  logic         res_valid;
  logic [63:0]  res_bitmap;
  logic         res_matched;
  logic [63:0]  res_desc;
  logic         reg_req = 1'b0;
  logic         reg_write = 1'b0;
  logic [15:0]  reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         scan_en = 1'b0;
  logic [10:0]  scan_in = '0;
  logic [10:0]  scan_out;

  fmu_top dut (
    .clk        (clk),
    .mgmt_clk   (mgmt_clk),
    .rst_n      (rst_n),
    .mgmt_rst_n (mgmt_rst_n),
    .key_valid  (key_valid),
    .key_data   (key_data),
    .key_sel    (key_sel),
    .key_desc   (key_desc),
    .res_valid  (res_valid),
    .res_bitmap (res_bitmap),
    .res_matched(res_matched),
    .res_desc   (res_desc),
    .reg_req    (reg_req),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // Generate the core clock
  initial begin
    int period_ps;
    real high_ns;
    real low_ns;
    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    high_ns = (period_ps / 2) / 1000.0;
    low_ns = (period_ps - period_ps / 2) / 1000.0;
    forever begin
      #(low_ns) clk = 1'b1;
      #(high_ns) clk = 1'b0;
    end
  end

  // Generate the management clock
  initial begin
    void'($value$plusargs("mgmt_phase_ps=%d", mgmt_phase_ps));
    #(mgmt_phase_ps / 1000.0);
    forever begin
      #(MGMT_HALF) mgmt_clk = 1'b1;
      #(MGMT_HALF) mgmt_clk = 1'b0;
    end
  end

  // Stop a hung run
  initial begin
    void'($value$plusargs("watchdog_ns=%f", watchdog_ns));
    #(watchdog_ns);
    $display("%0t ERROR watchdog expired after %0.0f ns", $realtime, watchdog_ns);
    $display("BENCH FAIL");
    $finish;
  end

  // ---------------------------------------------------------------------------
  // Error reporting

  int errors = 0;
  string tag = "setup";

  function automatic void fail(string message);
    errors++;
    $display("%0.3f ns [%s] ERROR %s", $realtime, tag, message);
    if (errors >= MAX_ERRORS) begin
      $display("[%s] stopping after %0d errors", tag, errors);
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Formats and match rule

  function automatic key_t random_key();
    bit [127:0] wide;
    wide = {$urandom, $urandom, $urandom, $urandom};
    return wide[115:0];
  endfunction

  function automatic bit [63:0] random_64();
    return {$urandom, $urandom};
  endfunction

  function automatic bit [63:0] one_bit(int position);
    bit [63:0] word;
    word = '0;
    word[position] = 1'b1;
    return word;
  endfunction

  function automatic key_t make_key(bit [31:0] src, bit [31:0] dst, bit [15:0] sport, bit [15:0] dport,
                                    bit [7:0] proto, bit [11:0] vlan);
    return {src, dst, sport, dport, proto, vlan};
  endfunction

  function automatic rule_word_t make_rule(bit [31:0] src, bit [5:0] src_len, bit [31:0] dst, bit [5:0] dst_len,
                                           bit [15:0] sport_low, bit [15:0] sport_high,
                                           bit [15:0] dport_low, bit [15:0] dport_high,
                                           bit [7:0] proto, bit proto_any, bit [11:0] vlan, bit vlan_any,
                                           bit [63:0] bitmap);
    return {1'b1, src, src_len, dst, dst_len, sport_low, sport_high, dport_low, dport_high,
            proto, proto_any, vlan, vlan_any, bitmap};
  endfunction

  function automatic rule_word_t match_all_rule(bit [63:0] bitmap);
    return make_rule('0, 6'd0, '0, 6'd0, 16'h0000, 16'hFFFF, 16'h0000, 16'hFFFF, 8'h00, 1'b1, 12'h000, 1'b1, bitmap);
  endfunction

  function automatic entry_t make_entry(bit enable, int map, bit [63:0] collector, bit [63:0] pass_all);
    bit [3:0] map_number;
    map_number = map[3:0];
    return {enable, map_number, collector, pass_all};
  endfunction

  function automatic bit [31:0] prefix_mask(bit [5:0] length);
    int bits;
    bits = (length > 32) ? 32 : int'(length);
    if (bits == 0) return 32'h0;
    return 32'hFFFF_FFFF << (32 - bits);
  endfunction

  function automatic bit rule_match(rule_word_t w, key_t k);
    bit [31:0] src_mask;
    bit [31:0] dst_mask;
    src_mask = prefix_mask(w[193:188]);
    dst_mask = prefix_mask(w[155:150]);
    if (!w[226]) return 1'b0;
    if (((k[115:84] ^ w[225:194]) & src_mask) != 0) return 1'b0;
    if (((k[83:52] ^ w[187:156]) & dst_mask) != 0) return 1'b0;
    if (k[51:36] < w[149:134] || k[51:36] > w[133:118]) return 1'b0;
    if (k[35:20] < w[117:102] || k[35:20] > w[101:86]) return 1'b0;
    if (!w[77] && k[19:12] != w[85:78]) return 1'b0;
    if (!w[64] && k[11:0] != w[76:65]) return 1'b0;
    return 1'b1;
  endfunction

  function automatic int rule_slot(int map, int n);
    return (n / 48) * 1024 + ((n / 4) % 12) * 64 + 4 * map + (n % 4);
  endfunction

  // Pick a port inside a range, or anywhere when the range is empty
  function automatic bit [15:0] port_in(bit [15:0] low, bit [15:0] high);
    int span;
    if (low > high) return $urandom;
    span = int'(high) - int'(low) + 1;
    return 16'(int'(low) + int'($urandom % span));
  endfunction

  function automatic key_t key_for_rule(rule_word_t w);
    bit [31:0] src_mask;
    bit [31:0] dst_mask;
    bit [31:0] src;
    bit [31:0] dst;
    src_mask = prefix_mask(w[193:188]);
    dst_mask = prefix_mask(w[155:150]);
    src = (w[225:194] & src_mask) | ($urandom & ~src_mask);
    dst = (w[187:156] & dst_mask) | ($urandom & ~dst_mask);
    return make_key(src, dst, port_in(w[149:134], w[133:118]), port_in(w[117:102], w[101:86]),
                    w[77] ? 8'($urandom) : w[85:78], w[64] ? 12'($urandom) : w[76:65]);
  endfunction

  // Move one field of a key onto or just past a boundary of the rule
  function automatic key_t nudge_key(key_t k, rule_word_t w);
    int src_len;
    int dst_len;
    src_len = (w[193:188] > 32) ? 32 : int'(w[193:188]);
    dst_len = (w[155:150] > 32) ? 32 : int'(w[155:150]);
    case ($urandom % 12)
      0: if (src_len > 0) k[84 + 32 - src_len] = ~k[84 + 32 - src_len];
      1: if (src_len < 32) k[84 + 31 - src_len] = ~k[84 + 31 - src_len];
      2: if (dst_len > 0) k[52 + 32 - dst_len] = ~k[52 + 32 - dst_len];
      3: if (dst_len < 32) k[52 + 31 - dst_len] = ~k[52 + 31 - dst_len];
      4: k[51:36] = w[149:134] - 16'd1;
      5: k[51:36] = w[133:118] + 16'd1;
      6: k[51:36] = ($urandom % 2) ? w[149:134] : w[133:118];
      7: k[35:20] = w[117:102] - 16'd1;
      8: k[35:20] = w[101:86] + 16'd1;
      9: k[35:20] = ($urandom % 2) ? w[117:102] : w[101:86];
      10: k[19:12] = w[85:78] + 8'd1;
      default: k[11:0] = w[76:65] ^ 12'(1 << ($urandom % 12));
    endcase
    return k;
  endfunction

  function automatic rule_word_t random_rule(bit [63:0] bitmap);
    bit [5:0] lengths[10] = '{6'd0, 6'd1, 6'd8, 6'd16, 6'd24, 6'd31, 6'd32, 6'd33, 6'd63, 6'd12};
    bit [15:0] sport_low;
    bit [15:0] sport_high;
    bit [15:0] dport_low;
    bit [15:0] dport_high;
    sport_low = $urandom;
    sport_high = sport_low + 16'($urandom % 4096);
    if (sport_high < sport_low) sport_high = 16'hFFFF;
    dport_low = $urandom;
    dport_high = dport_low + 16'($urandom % 4096);
    if (dport_high < dport_low) dport_high = 16'hFFFF;
    case ($urandom % 6)
      0: begin sport_low = 16'h0000; sport_high = 16'hFFFF; end
      1: sport_high = sport_low;
      default: ;
    endcase
    case ($urandom % 6)
      0: begin dport_low = 16'h0000; dport_high = 16'hFFFF; end
      1: dport_high = dport_low;
      2: if ($urandom % 4 == 0) begin dport_low = 16'h8000; dport_high = 16'h7FFF; end
      default: ;
    endcase
    return make_rule($urandom, lengths[$urandom % 10], $urandom, lengths[$urandom % 10],
                     sport_low, sport_high, dport_low, dport_high,
                     8'($urandom), ($urandom % 2) == 1, 12'($urandom), ($urandom % 2) == 1, bitmap);
  endfunction

  // ---------------------------------------------------------------------------
  // Reference tables

  rule_version_t rule_history [4096][$];
  entry_version_t entry_history [64][$];
  pending_t pending [$];
  counter_epoch_t counter_epoch [128];
  counted_key_t counted [128][$];
  real discard_times [$];

  bit [31:0] stage_shadow [8];
  bit stage_known [8];
  bit hi_known = 1'b0;
  bit [31:0] hi_captured = '0;

  // What the bench has written, used to steer keys at rules
  entry_t intended_entry [64];
  rule_word_t intended_rule [16][192];
  int rule_list [16][$];

  function automatic void push_rule_version(int slot, rule_version_t version);
    rule_history[slot].push_back(version);
    while (rule_history[slot].size() > 1 && rule_history[slot][1].t_def < $realtime - 500.0)
      void'(rule_history[slot].pop_front());
  endfunction

  function automatic void push_entry_version(int sel, entry_version_t version);
    entry_history[sel].push_back(version);
    while (entry_history[sel].size() > 1 && entry_history[sel][1].t_def < $realtime - 500.0)
      void'(entry_history[sel].pop_front());
  endfunction

  // Words a key accepted at time t may have seen, newest first
  function automatic word_queue_t rule_candidates(int slot, real t);
    word_queue_t words;
    for (int i = rule_history[slot].size() - 1; i >= 0; i--) begin
      if (t >= rule_history[slot][i].t_from) begin
        words.push_back(rule_history[slot][i].word);
        if (t > rule_history[slot][i].t_def) break;
      end
    end
    return words;
  endfunction

  function automatic entry_queue_t entry_candidates(int sel, real t);
    entry_queue_t entries;
    for (int i = entry_history[sel].size() - 1; i >= 0; i--) begin
      if (t >= entry_history[sel][i].t_from) begin
        entries.push_back(entry_history[sel][i].entry);
        if (t > entry_history[sel][i].t_def) break;
      end
    end
    return entries;
  endfunction

  function automatic outcome_queue_t add_outcome(outcome_queue_t outcomes, outcome_t outcome);
    foreach (outcomes[i])
      if (outcomes[i] == outcome) return outcomes;
    outcomes.push_back(outcome);
    return outcomes;
  endfunction

  function automatic outcome_queue_t expected_outcomes(key_record_t record);
    outcome_queue_t outcomes;
    entry_queue_t entries;
    entries = entry_candidates(record.sel, record.t_acc);
    foreach (entries[e]) begin
      entry_t entry;
      outcome_queue_t partial;
      outcome_t start;
      entry = entries[e];
      if (!entry[132]) begin
        outcomes = add_outcome(outcomes, '{entry[63:0] | entry[127:64], 1'b0});
        continue;
      end
      start = '{64'h0, 1'b0};
      partial.push_back(start);
      for (int n = 0; n < 192; n++) begin
        word_queue_t words;
        outcome_queue_t options;
        words = rule_candidates(rule_slot(int'(entry[131:128]), n), record.t_acc);
        foreach (words[w]) begin
          if (rule_match(words[w], record.key)) options = add_outcome(options, '{words[w][63:0], 1'b1});
          else options = add_outcome(options, '{64'h0, 1'b0});
        end
        if (options.size() == 1) begin
          if (options[0].matched)
            foreach (partial[p]) begin
              partial[p].matched = 1'b1;
              partial[p].bitmap |= options[0].bitmap;
            end
        end else if (options.size() > 1) begin
          outcome_queue_t grown;
          foreach (partial[p])
            foreach (options[o])
              grown = add_outcome(grown, '{partial[p].bitmap | options[o].bitmap, partial[p].matched | options[o].matched});
          partial = grown;
        end
      end
      foreach (partial[p])
        outcomes = add_outcome(outcomes, '{partial[p].bitmap | entry[63:0] | (partial[p].matched ? 64'h0 : entry[127:64]),
                                partial[p].matched});
    end
    return outcomes;
  endfunction

  // ---------------------------------------------------------------------------
  // Core clock: intake model and result checks

  int cycle = 0;
  real clk_edge_time = 0.0;
  int low_edges = 0;
  int edges_from_fall = 0;
  int edge_number = -1;
  bit res_check_on = 1'b0;
  int last_accept_cycle = -1000;
  // Current run of keys accepted exactly four cycles apart
  real paced_run_start = NEVER;
  real paced_run_last = NEVER;
  int idle_run = 0;
  real t_core_fall = 0.0;
  real t_core_ready = NEVER;
  key_record_t in_flight [$];
  int keys_accepted = 0;
  int keys_discarded = 0;
  int results_checked = 0;
  int sweep_hits = 0;
  int sweep_misses = 0;
  int max_latency = 0;
  bit measure_rate = 1'b0;
  int rate_first_cycle = 0;
  int rate_last_cycle = 0;
  int rate_results = 0;
  bit [5:0] last_result_sel;
  bit last_result_matched;

  function automatic void model_wide_gap();
    foreach (pending[p]) begin
      int slot;
      slot = pending[p].slot;
      foreach (rule_history[slot][i])
        if (rule_history[slot][i].t_req == pending[p].t_req && rule_history[slot][i].t_from == NEVER)
          rule_history[slot][i].t_from = $realtime;
    end
  endfunction

  function automatic void model_idle_drain();
    foreach (pending[p]) begin
      int slot;
      slot = pending[p].slot;
      foreach (rule_history[slot][i])
        if (rule_history[slot][i].t_req == pending[p].t_req &&
            rule_history[slot][i].t_ack < $realtime - DRAIN_IDLE * period_ns &&
            rule_history[slot][i].t_written == NEVER)
          rule_history[slot][i].t_written = $realtime;
    end
  endfunction

  always @(posedge clk) begin
    bit accepted;
    cycle++;
    clk_edge_time = $realtime;
    accepted = 1'b0;

    // Track reset and initialization
    if (rst_n !== 1'b1) begin
      low_edges++;
      edge_number = -1;
    end else begin
      low_edges = 0;
      edge_number++;
      if (edge_number == FIRST_KEY_EDGE) t_core_ready = $realtime;
    end

    // Drop the keys in flight at the third edge after rst_n falls, however short the reset
    if (low_edges == 1) edges_from_fall = 1;
    else if (edges_from_fall > 0 && edges_from_fall < 3) edges_from_fall++;
    else edges_from_fall = 0;
    if (edges_from_fall == 3) begin
      res_check_on = 1'b1;
      while (in_flight.size() > 0 && in_flight[in_flight.size() - 1].cycle + LATENCY >= cycle)
        void'(in_flight.pop_back());
    end

    // Apply the intake rules
    if (rst_n === 1'b1 && key_valid === 1'b1 && edge_number >= 2) begin
      if (edge_number < FIRST_KEY_EDGE || cycle - last_accept_cycle < 4) begin
        discard_times.push_back($realtime);
        keys_discarded++;
      end else begin
        in_flight.push_back('{cycle, $realtime, key_sel, key_data, key_desc});
        if (cycle - last_accept_cycle != 4) paced_run_start = $realtime;
        paced_run_last = $realtime;
        last_accept_cycle = cycle;
        keys_accepted++;
        accepted = 1'b1;
      end
    end

    // Mark lane-free cycles for the rule-write buffer
    if (rst_n === 1'b1 && edge_number >= FIRST_KEY_EDGE) begin
      if (!accepted && cycle - last_accept_cycle >= 4) model_wide_gap();
      idle_run = accepted ? 0 : idle_run + 1;
      if (idle_run >= DRAIN_IDLE) model_idle_drain();
    end else begin
      idle_run = 0;
    end
  end

  function automatic string outcome_text(outcome_queue_t outcomes);
    string text;
    text = "";
    foreach (outcomes[i])
      text = {text, $sformatf(" {bitmap %016h matched %0d}", outcomes[i].bitmap, outcomes[i].matched)};
    return text;
  endfunction

  function automatic void check_result();
    key_record_t record;
    outcome_queue_t outcomes;
    int latency;
    bit found;
    if (in_flight.size() == 0) begin
      fail($sformatf("result with no key in flight (bitmap %016h desc %016h)", res_bitmap, res_desc));
      return;
    end
    // Pair the result with the next key that can be due, so one lost result is reported alone
    while (in_flight.size() > 1 && cycle - in_flight[1].cycle >= LATENCY) begin
      fail($sformatf("no result for key of edge %0d (sel %0d desc %016h)",
                     in_flight[0].cycle, in_flight[0].sel, in_flight[0].desc));
      void'(in_flight.pop_front());
    end
    record = in_flight.pop_front();
    latency = cycle - record.cycle;
    if (latency > max_latency) max_latency = latency;
    if (latency != LATENCY)
      fail($sformatf("key of edge %0d (desc %016h) came out after %0d cycles, expected %0d",
                     record.cycle, record.desc, latency, LATENCY));
    outcomes = expected_outcomes(record);
    found = 1'b0;
    foreach (outcomes[i])
      if (outcomes[i].bitmap == res_bitmap && outcomes[i].matched == res_matched) found = 1'b1;
    if (!found || res_desc !== record.desc)
      fail($sformatf("key sel %0d key %029h desc %016h: got bitmap %016h matched %0d desc %016h, expected%s",
                     record.sel, record.key, record.desc, res_bitmap, res_matched, res_desc,
                     outcome_text(outcomes)));
    counted[2 * int'(record.sel) + (res_matched ? 0 : 1)].push_back('{record.t_acc, $realtime + period_ns / 2.0});
    if (res_matched) sweep_hits++;
    else sweep_misses++;
    last_result_sel = record.sel;
    last_result_matched = res_matched;
    results_checked++;
    if (measure_rate) begin
      if (rate_results == 0) rate_first_cycle = cycle;
      rate_last_cycle = cycle;
      rate_results++;
    end
    if (results_checked % 256 == 0) $display("[%s] %0d results checked", tag, results_checked);
  endfunction

  always @(negedge clk) begin
    if (res_check_on) begin
      if (scan_out !== '0) fail($sformatf("scan_out is %03h in functional use", scan_out));
      if (res_valid === 1'b1) begin
        check_result();
      end else begin
        if (res_valid !== 1'b0 || res_bitmap !== '0 || res_matched !== 1'b0 || res_desc !== '0)
          fail($sformatf("res_valid %b with bitmap %016h matched %b desc %016h",
                         res_valid, res_bitmap, res_matched, res_desc));
        while (in_flight.size() > 0 && cycle - in_flight[0].cycle > LATENCY_LIMIT) begin
          fail($sformatf("no result for key of edge %0d (sel %0d desc %016h)",
                         in_flight[0].cycle, in_flight[0].sel, in_flight[0].desc));
          void'(in_flight.pop_front());
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Management clock: handshake checks

  real mgmt_edge_time = 0.0;
  bit req_seen = 1'b0;
  int mgmt_low_edges = 0;
  int mgmt_edge_number = -1;
  bit reg_check_on = 1'b0;

  always @(posedge mgmt_clk) begin
    mgmt_edge_time = $realtime;
    req_seen = reg_req;
    if (mgmt_rst_n !== 1'b1) begin
      mgmt_low_edges++;
      mgmt_edge_number = -1;
      if (mgmt_low_edges >= 3) reg_check_on = 1'b1;
    end else begin
      mgmt_low_edges = 0;
      mgmt_edge_number++;
    end
  end

  // The front end runs for two more edges after mgmt_rst_n falls, so an acknowledge there is let through
  always @(negedge mgmt_clk) begin
    if (reg_check_on) begin
      if (reg_ack !== 1'b0 && reg_ack !== 1'b1) fail("reg_ack is unknown");
      if (reg_ack !== 1'b1 && reg_rdata !== '0) fail($sformatf("reg_rdata %08h while reg_ack is low", reg_rdata));
      if (reg_ack === 1'b1 && !req_seen && !(mgmt_low_edges inside {1, 2}))
        fail("reg_ack without a request");
    end
  end

  // ---------------------------------------------------------------------------
  // Register port model

  int reads_checked = 0;
  int lo_counter = -1;
  real lo_t_req;
  real lo_t_ack;
  bit [31:0] lo_value;
  counter_epoch_t lo_epoch;

  function automatic bit [255:0] stage_word();
    bit [255:0] word;
    for (int k = 0; k < 8; k++) word[32 * k +: 32] = stage_shadow[k];
    return word;
  endfunction

  function automatic bit stage_complete(int words);
    for (int k = 0; k < words; k++)
      if (!stage_known[k]) return 1'b0;
    return 1'b1;
  endfunction

  function automatic void model_request(bit write, bit [15:0] addr, real t_req);
    bit [255:0] word;
    word = stage_word();
    if (!write) begin
      if (addr >= 16'h3000 && addr < 16'h3100 && addr[0] == 1'b0) lo_epoch = counter_epoch[addr[7:1]];
      return;
    end
    if (addr >= 16'h2000 && addr < 16'h2200 && addr[2:0] == 3'd0) begin
      if (!stage_complete(5)) fail("bench: selector commit with unknown staging");
      push_entry_version(int'(addr[8:3]), '{word[132:0], t_req, NEVER});
    end
    if (addr >= 16'h4000 && addr < 16'h5000 && addr[9:6] < 4'd12) begin
      if (!stage_complete(8)) fail("bench: rule commit with unknown staging");
      push_rule_version(int'(addr[11:0]), '{word[226:0], NEVER, NEVER, t_req, NEVER, NEVER});
      pending.push_back('{int'(addr[11:0]), t_req});
    end
  endfunction

  function automatic void model_abort(bit write, bit [15:0] addr);
    if (write && addr >= 16'h0010 && addr < 16'h0018) stage_known[addr[2:0]] = 1'b0;
    else if (write && addr >= 16'h2000) fail("bench: table write lost to a management reset");
    if (!write && addr >= 16'h3000 && addr < 16'h3100 && addr[0] == 1'b0) hi_known = 1'b0;
  endfunction

  function automatic void check_status(bit [31:0] data, real t_req, real t_ack);
    bit must_set;
    bit must_clear;
    must_set = 1'b0;
    must_clear = 1'b1;
    foreach (pending[p]) begin
      int slot;
      slot = pending[p].slot;
      foreach (rule_history[slot][i])
        if (rule_history[slot][i].t_req == pending[p].t_req) begin
          if (rule_history[slot][i].t_ack < t_req && rule_history[slot][i].t_from > t_ack) must_set = 1'b1;
          if (!(rule_history[slot][i].t_written <= t_req)) must_clear = 1'b0;
        end
    end
    if (data[31:1] != 0) fail($sformatf("STATUS reads %08h, upper bits must be 0", data));
    if (must_set && !data[0]) fail("RULE_PENDING reads 0 while a committed word cannot have reached its lane");
    if (must_clear && data[0]) fail("RULE_PENDING reads 1 with the rule-write buffer drained in idle cycles");
    if (!data[0]) begin
      pending_t kept [$];
      foreach (pending[p]) begin
        int slot;
        bit resolved;
        slot = pending[p].slot;
        resolved = 1'b0;
        foreach (rule_history[slot][i])
          if (rule_history[slot][i].t_req == pending[p].t_req && rule_history[slot][i].t_ack < t_req) begin
            rule_history[slot][i].t_def = t_ack;
            if (rule_history[slot][i].t_from == NEVER) rule_history[slot][i].t_from = t_req;
            resolved = 1'b1;
          end
        if (!resolved) kept.push_back(pending[p]);
      end
      pending = kept;
    end
  endfunction

  function automatic void check_discard(bit [31:0] data, real t_req, real t_ack);
    int lower;
    int upper;
    lower = 0;
    upper = 0;
    foreach (discard_times[i]) begin
      if (discard_times[i] <= t_req - DISCARD_SETTLE * period_ns) lower++;
      if (discard_times[i] <= t_ack) upper++;
    end
    if (int'(data) < lower || int'(data) > upper)
      fail($sformatf("DISCARD reads %0d, expected %0d to %0d", data, lower, upper));
  endfunction

  function automatic void check_selector_read(bit [15:0] addr, bit [31:0] data, real t_req, real t_ack);
    entry_queue_t entries;
    entry_queue_t later;
    int sel;
    int word;
    bit found;
    string text;
    sel = int'(addr[8:3]);
    word = int'(addr[2:0]);
    entries = entry_candidates(sel, t_req);
    later = entry_candidates(sel, t_ack);
    foreach (later[i]) entries.push_back(later[i]);
    found = 1'b0;
    text = "";
    foreach (entries[i]) begin
      bit [31:0] expect_word;
      bit [159:0] wide;
      wide = {27'h0, entries[i]};
      expect_word = (word < 5) ? wide[32 * word +: 32] : 32'h0;
      if (expect_word == data) found = 1'b1;
      text = {text, $sformatf(" %08h", expect_word)};
    end
    if (!found) fail($sformatf("selector %0d word %0d reads %08h, expected%s", sel, word, data, text));
  endfunction

  function automatic void model_complete(bit write, bit [15:0] addr, bit [31:0] wdata, bit [31:0] data,
                                         real t_req, real t_ack);
    if (write) begin
      if (data != 0) fail($sformatf("write to %04h returned %08h", addr, data));
      if (addr >= 16'h0010 && addr < 16'h0018) begin
        stage_shadow[addr[2:0]] = wdata;
        stage_known[addr[2:0]] = 1'b1;
      end else if (addr >= 16'h2000 && addr < 16'h2200 && addr[2:0] == 3'd0) begin
        int sel;
        sel = int'(addr[8:3]);
        foreach (entry_history[sel][i])
          if (entry_history[sel][i].t_from == t_req) entry_history[sel][i].t_def = t_ack;
      end else if (addr >= 16'h3000 && addr < 16'h3100 && addr[0] == 1'b0) begin
        bit [255:0] word;
        word = stage_word();
        if (!stage_complete(2)) fail("bench: counter write with unknown staging");
        counter_epoch[addr[7:1]] = '{word[63:0], 1'b0, t_req, t_ack};
      end else if (addr >= 16'h4000 && addr < 16'h5000 && addr[9:6] < 4'd12) begin
        int slot;
        slot = int'(addr[11:0]);
        foreach (pending[p]) begin
          int other;
          other = pending[p].slot;
          foreach (rule_history[other][i])
            if (rule_history[other][i].t_req == pending[p].t_req && rule_history[other][i].t_req < t_req &&
                rule_history[other][i].t_ack < t_req && rule_history[other][i].t_from > t_ack)
              fail($sformatf("rule commit to %04h acknowledged while the buffer still held the word for %04h",
                             addr, 16'h4000 + other));
        end
        foreach (rule_history[slot][i])
          if (rule_history[slot][i].t_req == t_req) rule_history[slot][i].t_ack = t_ack;
      end
      return;
    end

    reads_checked++;
    if (addr == 16'h0000) check_status(data, t_req, t_ack);
    else if (addr == 16'h0001) check_discard(data, t_req, t_ack);
    else if (addr >= 16'h0010 && addr < 16'h0018) begin
      if (stage_known[addr[2:0]] && data != stage_shadow[addr[2:0]])
        fail($sformatf("STAGE%0d reads %08h, expected %08h", addr[2:0], data, stage_shadow[addr[2:0]]));
    end else if (addr >= 16'h2000 && addr < 16'h2200) check_selector_read(addr, data, t_req, t_ack);
    else if (addr >= 16'h3000 && addr < 16'h3100) begin
      if (addr[0] == 1'b0) begin
        lo_counter = int'(addr[7:1]);
        lo_value = data;
        lo_t_req = t_req;
        lo_t_ack = t_ack;
        hi_known = 1'b0;
      end else if (hi_known && data != hi_captured) begin
        fail($sformatf("COUNTER_HI at %04h reads %08h, expected the captured %08h", addr, data, hi_captured));
      end else begin
        hi_captured = data;
        hi_known = 1'b1;
      end
    end else if (data != 0) begin
      fail($sformatf("read of %04h returned %08h, expected 0", addr, data));
    end
  endfunction

  function automatic void check_counter(int index, bit [63:0] value, bit [63:0] extra_expect, bit use_extra);
    counter_epoch_t epoch;
    bit [63:0] lower;
    bit [63:0] upper;
    bit [63:0] offset;
    epoch = lo_epoch;
    lower = 0;
    upper = 0;
    foreach (counted[index][k]) begin
      counted_key_t c;
      bit before_write;
      bit after_write;
      c = counted[index][k];
      if (epoch.is_reset) begin
        before_write = c.t_acc < epoch.t_req;
        after_write = c.t_acc > epoch.t_req;
      end else begin
        before_write = c.t_res_end + COUNT_SETTLE * period_ns <= epoch.t_req;
        after_write = c.t_acc > epoch.t_ack;
      end
      if (after_write && c.t_res_end + COUNT_SETTLE * period_ns <= lo_t_req) lower++;
      if (!before_write && !(c.t_acc > lo_t_ack)) upper++;
    end
    offset = value - (epoch.base + lower);
    if (offset > upper - lower)
      fail($sformatf("counter %0d (sel %0d %s) reads %016h, expected %016h to %016h", index, index / 2,
                     (index % 2) ? "collected" : "matched", value, epoch.base + lower, epoch.base + upper));
    if (use_extra && value != extra_expect)
      fail($sformatf("counter %0d reads %016h, expected %016h", index, value, extra_expect));
  endfunction

  // Value of a counter with no key in flight
  function automatic bit [63:0] idle_counter_value(int index);
    bit [63:0] value;
    value = counter_epoch[index].base;
    foreach (counted[index][k])
      if (counted[index][k].t_acc > (counter_epoch[index].is_reset ? counter_epoch[index].t_req
                                                                     : counter_epoch[index].t_ack))
        value++;
    return value;
  endfunction

  // ---------------------------------------------------------------------------
  // Register port driver

  int transfer_timeout = 300;
  real last_transfer_time = 0.0;

  // One process drives every transfer, so the reference updates exist once
  bit xfer_go = 1'b0;
  bit xfer_done = 1'b0;
  bit xfer_write;
  bit [15:0] xfer_addr;
  bit [31:0] xfer_wdata;
  bit xfer_hooks;
  int xfer_abandon = 0;
  int xfer_hold = 0;
  real xfer_t_drop;
  bit [31:0] xfer_data;
  real xfer_t_req;
  real xfer_t_ack;
  int xfer_status;

  initial begin
    forever begin
      int waited;
      wait (xfer_go);
      xfer_go = 1'b0;
      waited = 0;
      xfer_status = 0;
      xfer_data = '0;
      xfer_t_ack = NEVER;
      reg_write = xfer_write;
      reg_addr = xfer_addr;
      reg_wdata = xfer_wdata;
      reg_req = 1'b1;
      xfer_t_req = $realtime + MGMT_HALF;
      if (xfer_hooks) model_request(xfer_write, xfer_addr, xfer_t_req);
      forever begin
        @(negedge mgmt_clk);
        if (mgmt_rst_n !== 1'b1) begin
          xfer_status = 1;
          reg_req = 1'b0;
          if (xfer_hooks) model_abort(xfer_write, xfer_addr);
          break;
        end
        if (reg_ack === 1'b1) begin
          xfer_data = reg_rdata;
          xfer_t_ack = mgmt_edge_time;
          // A slow master keeps the request up after the acknowledge
          for (int hold = 0; hold < xfer_hold; hold++) begin
            @(negedge mgmt_clk);
            if (reg_ack !== 1'b0)
              fail($sformatf("reg_ack high again %0d cycles after the acknowledge of %04h, with reg_req still up",
                             hold + 1, xfer_addr));
          end
          reg_req = 1'b0;
          break;
        end
        waited++;
        // Drop the request early when asked, to abandon the transfer
        if (xfer_abandon > 0 && waited >= xfer_abandon) begin
          xfer_status = 3;
          reg_req = 1'b0;
          xfer_t_drop = $realtime + MGMT_HALF;
          if (xfer_hooks) model_abort(xfer_write, xfer_addr);
          break;
        end
        if (waited > transfer_timeout) begin
          fail($sformatf("transfer to %04h (%s) not acknowledged in %0d cycles", xfer_addr,
                         xfer_write ? "write" : "read", transfer_timeout));
          xfer_status = 2;
          reg_req = 1'b0;
          break;
        end
      end
      reg_write = $urandom;
      reg_addr = $urandom;
      reg_wdata = $urandom;
      if (xfer_status == 0) begin
        if (xfer_t_req > t_core_fall && (t_core_ready == NEVER || xfer_t_ack < t_core_ready))
          fail($sformatf("transfer to %04h completed before initialization ended", xfer_addr));
        if (xfer_hooks) model_complete(xfer_write, xfer_addr, xfer_wdata, xfer_data, xfer_t_req, xfer_t_ack);
        @(negedge mgmt_clk);
      end
      // Keep an abandoned request low for one edge
      if (xfer_status == 3) @(negedge mgmt_clk);
      last_transfer_time = $realtime;
      xfer_done = 1'b1;
    end
  end

  // Start at a negedge of mgmt_clk and return at the negedge where the next request may be raised
  task automatic reg_xfer(input bit write, input bit [15:0] addr, input bit [31:0] wdata, input bit hooks,
                          output bit [31:0] data, output real t_req, output real t_ack, output int status);
    xfer_write = write;
    xfer_addr = addr;
    xfer_wdata = wdata;
    xfer_hooks = hooks;
    xfer_done = 1'b0;
    xfer_go = 1'b1;
    wait (xfer_done);
    data = xfer_data;
    t_req = xfer_t_req;
    t_ack = xfer_t_ack;
    status = xfer_status;
  endtask

  task automatic reg_write_word(bit [15:0] addr, bit [31:0] data);
    bit [31:0] read_data;
    real t_req;
    real t_ack;
    int status;
    reg_xfer(1'b1, addr, data, 1'b1, read_data, t_req, t_ack, status);
  endtask

  task automatic reg_read_word(bit [15:0] addr, output bit [31:0] data);
    real t_req;
    real t_ack;
    int status;
    reg_xfer(1'b0, addr, $urandom, 1'b1, data, t_req, t_ack, status);
  endtask

  task automatic mgmt_align();
    @(negedge mgmt_clk);
  endtask

  task automatic mgmt_wait(int cycles);
    repeat (cycles) @(negedge mgmt_clk);
  endtask

  // Load only the staging words that differ, with junk in the unused bits
  task automatic stage_load(bit [255:0] word, int bits);
    for (int k = 0; k < 8; k++) begin
      bit [31:0] mask;
      bit [31:0] want;
      if (32 * k >= bits) break;
      mask = (bits - 32 * k >= 32) ? 32'hFFFF_FFFF : ((32'h1 << (bits - 32 * k)) - 1);
      want = word[32 * k +: 32] & mask;
      if (!stage_known[k] || (stage_shadow[k] & mask) != want)
        reg_write_word(16'h0010 + 16'(k), want | ($urandom & ~mask));
    end
  endtask

  task automatic write_selector(int sel, entry_t entry);
    stage_load({123'h0, entry}, 133);
    reg_write_word(16'h2000 + 16'(8 * sel), $urandom);
    intended_entry[sel] = entry;
  endtask

  task automatic write_rule(int map, int n, rule_word_t word);
    stage_load({29'h0, word}, 227);
    reg_write_word(16'h4000 + 16'(rule_slot(map, n)), $urandom);
    intended_rule[map][n] = word;
    foreach (rule_list[map][i])
      if (rule_list[map][i] == n) rule_list[map].delete(i);
    if (word[226]) rule_list[map].push_back(n);
  endtask

  task automatic write_counter(int index, bit [63:0] value);
    stage_load({192'h0, value}, 64);
    reg_write_word(16'h3000 + 16'(2 * index), $urandom);
  endtask

  task automatic read_counter(int index, output bit [63:0] value);
    bit [31:0] low;
    bit [31:0] high;
    reg_read_word(16'h3000 + 16'(2 * index), low);
    reg_read_word(16'h3000 + 16'(2 * index + 1), high);
    value = {high, low};
    while ($realtime < lo_t_ack + (LATENCY + 8) * period_ns) @(negedge clk);
    if (t_core_fall > lo_t_req) fail("bench: counter read overlapped a core reset");
    check_counter(index, value, 64'h0, 1'b0);
    mgmt_align();
  endtask

  task automatic check_counter_exact(int index, bit [63:0] expect_value);
    bit [63:0] value;
    read_counter(index, value);
    if (value != expect_value)
      fail($sformatf("counter %0d reads %016h, expected %016h", index, value, expect_value));
  endtask

  task automatic read_status(output bit pending_bit);
    bit [31:0] data;
    reg_read_word(16'h0000, data);
    pending_bit = data[0];
  endtask

  // Poll STATUS until the rule-write buffer is empty
  task automatic wait_rules_written();
    bit busy;
    int polls;
    polls = 0;
    do begin
      read_status(busy);
      polls++;
      if (polls > 200) begin
        fail("RULE_PENDING stays 1");
        break;
      end
    end while (busy);
  endtask

  // ---------------------------------------------------------------------------
  // Resets

  function automatic void model_core_reset();
    t_core_fall = $realtime;
    t_core_ready = NEVER;
    last_accept_cycle = -1000;
    discard_times.delete();
    pending.delete();
    hi_known = 1'b0;
    for (int slot = 0; slot < 4096; slot++) push_rule_version(slot, '{'0, $realtime, $realtime, $realtime, $realtime, $realtime});
    for (int sel = 0; sel < 64; sel++) push_entry_version(sel, '{'0, $realtime, $realtime});
    for (int i = 0; i < 128; i++) counter_epoch[i] = '{64'h0, 1'b1, $realtime, $realtime};
  endfunction

  task automatic core_reset(int edges);
    @(negedge clk);
    rst_n = 1'b0;
    model_core_reset();
    repeat (edges) @(negedge clk);
    rst_n = 1'b1;
  endtask

  // Fall a quarter cycle after an edge so that the driver sees the reset at the next negedge
  task automatic mgmt_reset(int edges);
    @(posedge mgmt_clk);
    #(MGMT_HALF / 2.0);
    mgmt_rst_n = 1'b0;
    reg_req = 1'b0;
    hi_known = 1'b0;
    repeat (edges) @(posedge mgmt_clk);
    @(negedge mgmt_clk);
    mgmt_rst_n = 1'b1;
  endtask

  task automatic wait_core_ready();
    while (!(rst_n === 1'b1 && edge_number >= FIRST_KEY_EDGE)) @(negedge clk);
  endtask

  task automatic power_up();
    rst_n = 1'b0;
    mgmt_rst_n = 1'b0;
    model_core_reset();
    for (int k = 0; k < 8; k++) stage_known[k] = 1'b0;
    repeat (6) @(posedge mgmt_clk);
    @(negedge mgmt_clk);
    mgmt_rst_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
  endtask

  // ---------------------------------------------------------------------------
  // Key driver

  bit stream_stop = 1'b0;
  int stream_sels [$];
  int hit_percent = 80;
  int recent_map = -1;
  int recent_rule = 0;

  // Drive one intake cycle; call at a negedge of clk
  task automatic key_slot(bit valid, bit [5:0] sel, key_t data, bit [63:0] desc);
    key_valid = valid;
    key_sel = sel;
    key_data = data;
    key_desc = desc;
    @(negedge clk);
    key_valid = 1'b0;
  endtask

  task automatic idle_slots(int count);
    repeat (count) key_slot(1'b0, 6'($urandom), random_key(), random_64());
  endtask

  function automatic key_t steered_key(int sel);
    int map;
    map = int'(intended_entry[sel][131:128]);
    if (recent_map >= 0 && $urandom % 100 < 35) begin
      key_t k;
      k = key_for_rule(intended_rule[recent_map][recent_rule]);
      return ($urandom % 4 == 0) ? nudge_key(k, intended_rule[recent_map][recent_rule]) : k;
    end
    if (rule_list[map].size() > 0 && $urandom % 100 < hit_percent) begin
      rule_word_t w;
      key_t k;
      w = intended_rule[map][rule_list[map][$urandom % rule_list[map].size()]];
      k = key_for_rule(w);
      return ($urandom % 4 == 0) ? nudge_key(k, w) : k;
    end
    return random_key();
  endfunction

  task automatic send_key(int sel);
    key_slot(1'b1, 6'(sel), steered_key(sel), random_64());
  endtask

  // Keys on the selectors of stream_sels, spaced gap_min to gap_max cycles
  task automatic run_stream(int keys, int gap_min, int gap_max);
    @(negedge clk);
    for (int i = 0; i < keys && !stream_stop; i++) begin
      int gap;
      gap = gap_min + int'($urandom % (gap_max - gap_min + 1));
      send_key(stream_sels[$urandom % stream_sels.size()]);
      idle_slots(gap - 1);
    end
  endtask

  task automatic drain_results();
    int waited;
    waited = 0;
    while (in_flight.size() > 0 && waited < 100) begin
      @(negedge clk);
      waited++;
    end
    repeat (4) @(negedge clk);
  endtask

  task automatic print_latency();
    $display("FIGURE latency_cycles %0d", max_latency);
  endtask

  // ---------------------------------------------------------------------------
  // Table setups

  // Three lanes of every map's own and three random rules, so every lane of every slice holds rules
  task automatic populate_all_maps();
    for (int map = 0; map < 16; map++) begin
      for (int j = 0; j < 3; j++) begin
        int lane_index;
        int n;
        lane_index = 3 * map + j;
        n = 48 * (lane_index / 12) + 4 * (lane_index % 12) + int'($urandom % 4);
        write_rule(map, n, random_rule(one_bit(int'($urandom % 64)) | one_bit(int'($urandom % 64))));
      end
      for (int j = 0; j < 3; j++)
        write_rule(map, int'($urandom % 192), random_rule(one_bit(int'($urandom % 64))));
      $display("[%s] map %0d holds %0d rules", tag, map, rule_list[map].size());
    end
    wait_rules_written();
  endtask

  task automatic check_all_counters(int first_sel, int last_sel);
    bit [63:0] value;
    for (int sel = first_sel; sel <= last_sel; sel++) begin
      read_counter(2 * sel, value);
      read_counter(2 * sel + 1, value);
    end
  endtask

  task automatic check_discard_now();
    bit [31:0] data;
    reg_read_word(16'h0001, data);
  endtask

  task automatic check_selector_words(int sel);
    bit [31:0] data;
    for (int w = 0; w < 8; w++) reg_read_word(16'h2000 + 16'(8 * sel + w), data);
  endtask

  // ---------------------------------------------------------------------------
  // Run: workload

  task automatic test_workload();
    tag = "workload";
    wait_core_ready();
    mgmt_align();
    populate_all_maps();
    for (int sel = 0; sel < 24; sel++)
      write_selector(sel, make_entry(sel % 7 != 6, sel % 16, one_bit(int'($urandom % 64)),
                                     (sel % 3 == 0) ? one_bit(int'($urandom % 64)) : 64'h0));
    for (int sel = 0; sel < 24; sel++) stream_sels.push_back(sel);
    stream_sels.push_back(40);
    $display("[workload] tables loaded, starting 768 keys at one every four cycles");

    measure_rate = 1'b1;
    $display("FIGURE workload_start_ns %0.1f", $realtime);
    fork
      run_stream(768, 4, 4);
      begin
        bit [63:0] value;
        for (int i = 0; i < 6; i++) begin
          mgmt_wait(40);
          read_counter(2 * int'($urandom % 24) + int'($urandom % 2), value);
        end
      end
    join
    drain_results();
    measure_rate = 1'b0;
    $display("FIGURE workload_end_ns %0.1f", $realtime);
    $display("[workload] %0d keys accepted, %0d discarded, %0d results checked",
             keys_accepted, keys_discarded, results_checked);

    mgmt_align();
    check_all_counters(0, 7);
    check_discard_now();
    if (keys_discarded != 0) fail("keys were discarded at one key every four cycles");
    if (rate_results < 2) fail("no sustained results to measure");
    else $display("FIGURE cycles_per_key %0.2f", real'(rate_last_cycle - rate_first_cycle) / real'(rate_results - 1));
  endtask

  // ---------------------------------------------------------------------------
  // Run: rules only in row 3, keys four cycles apart

  task automatic test_row3();
    tag = "row3";
    wait_core_ready();
    mgmt_align();
    for (int j = 0; j < 48; j++) begin
      bit [31:0] src;
      src = {8'd10, 8'(j / 8), 8'(j % 8), 8'($urandom)};
      write_rule(1, 4 * j + 3, make_rule(src, (j % 3 == 0) ? 6'd16 : 6'd24, '0, 6'd0, 16'h0000, 16'hFFFF,
                                         16'h0000, 16'hFFFF, 8'h00, 1'b1, 12'h000, 1'b1, one_bit(j)));
    end
    for (int j = 0; j < 48; j += 4)
      write_rule(2, 4 * j + 3, make_rule('0, 6'd0, {8'd192, 8'd168, 8'(j), 8'd0}, 6'd24, 16'h0000, 16'hFFFF,
                                         16'(1000 * j), 16'(1000 * j + 999), 8'd17, 1'b0, 12'h000, 1'b1,
                                         one_bit(63 - j / 4)));
    wait_rules_written();
    write_selector(1, make_entry(1'b1, 1, 64'h8000_0000_0000_0000, 64'h0));
    write_selector(2, make_entry(1'b1, 2, 64'h0, 64'h0));
    write_selector(3, make_entry(1'b1, 1, 64'h0, 64'h0));
    stream_sels = '{1, 2, 3};
    hit_percent = 90;
    $display("[row3] 60 rules in row 3 of every lane, starting keys four cycles apart");
    run_stream(600, 4, 4);
    drain_results();
    $display("[row3] %0d keys checked", results_checked);
    mgmt_align();
    check_all_counters(1, 3);
  endtask

  // ---------------------------------------------------------------------------
  // Run: disabled and rewritten selector entries

  task automatic test_selector();
    bit [63:0] value;
    tag = "selector";
    wait_core_ready();
    mgmt_align();

    // Match everything in map 0
    write_rule(0, 0, match_all_rule(64'h1));
    for (int j = 0; j < 8; j++) write_rule(5, 24 * j + 1, random_rule(one_bit(j)));
    for (int j = 0; j < 8; j++) write_rule(6, 24 * j + 7, random_rule(one_bit(8 + j)));
    wait_rules_written();
    write_selector(0, make_entry(1'b1, 0, 64'h0, 64'h0));
    write_selector(8, make_entry(1'b0, 0, 64'h0000_0F00_0000_0000, 64'h0000_0000_0000_00F0));
    stream_sels = '{0, 8, 9};
    run_stream(48, 4, 6);
    drain_results();
    mgmt_align();
    check_all_counters(8, 9);
    check_all_counters(0, 0);
    check_selector_words(9);
    $display("[selector] unconfigured selector 9 checked against map 0 match-all rule");

    // Rewrite selector 17 under a stream on it
    tag = "selector-rewrite";
    write_selector(17, make_entry(1'b1, 5, one_bit(50), one_bit(40)));
    write_selector(18, make_entry(1'b1, 6, one_bit(60), 64'h0));
    stream_sels = '{17, 17, 17, 18};
    fork
      run_stream(480, 4, 4);
      begin
        for (int v = 1; v < 12; v++) begin
          mgmt_wait(8 + int'($urandom % 12));
          write_selector(17, make_entry(v % 5 != 4, (v % 3 == 0) ? 0 : 5 + (v % 2), one_bit(50 + v),
                                        one_bit(40 + v) | one_bit(v % 8)));
          check_selector_words(17);
          $display("[selector-rewrite] entry version %0d committed", v);
        end
      end
    join
    drain_results();
    mgmt_align();
    check_all_counters(17, 18);
    $display("[selector-rewrite] %0d keys checked", results_checked);
  endtask

  // ---------------------------------------------------------------------------
  // Run: initialization edges and a core reset alone

  int intake_edges [$];

  function automatic bit listed_edge(int number);
    foreach (intake_edges[i])
      if (intake_edges[i] == number) return 1'b1;
    return 1'b0;
  endfunction

  // Send keys at the given edges after rst_n rises, and random keys while rst_n is low
  task automatic keys_around_init(int sel);
    @(negedge clk);
    while (!(rst_n === 1'b1 && edge_number >= FIRST_KEY_EDGE + 8)) begin
      int next_edge;
      next_edge = (rst_n === 1'b1) ? edge_number + 1 : -1;
      if ((rst_n !== 1'b1 && $urandom % 3 == 0) || (next_edge >= 0 && listed_edge(next_edge)))
        send_key(sel);
      else
        idle_slots(1);
    end
  endtask

  task automatic test_core_reset();
    bit [31:0] data;
    bit [63:0] value;
    tag = "core-reset-init";
    intake_edges = '{0, 1, 2, 3, 40, 41, 42, 43, 44, 128, 129, 130, 131, 133, 134, 138};
    fork
      keys_around_init(4);
      begin
        // Ask for DISCARD while the core is initializing
        wait (rst_n === 1'b1);
        mgmt_align();
        mgmt_wait(3);
        reg_read_word(16'h0001, data);
        reg_read_word(16'h2020, data);
      end
    join
    drain_results();
    mgmt_align();
    check_discard_now();
    reg_read_word(16'h0001, data);
    if (data != 11) fail($sformatf("DISCARD reads %0d after the power-up keys, expected 11", data));
    check_counter_exact(8, 64'h0);
    check_counter_exact(9, 64'h3);
    $display("[core-reset-init] keys at edges 0 to 138 checked, DISCARD %0d", data);

    // Load tables and run traffic
    tag = "core-reset";
    populate_all_maps();
    for (int sel = 0; sel < 8; sel++)
      write_selector(sel, make_entry(1'b1, 2 * sel, one_bit(int'($urandom % 64)), one_bit(int'($urandom % 64))));
    stream_sels = '{0, 1, 2, 3, 4, 5, 6, 7};
    run_stream(60, 4, 7);
    stage_load({123'h0, make_entry(1'b1, 3, 64'hA5A5_0000_0000_0001, 64'h0000_0000_5A5A_0002)}, 133);
    reg_write_word(16'h0015, 32'h1357_9BDF);
    reg_write_word(16'h0016, 32'h2468_ACE0);
    reg_write_word(16'h0017, 32'hFFFF_0000);

    // Reset the core in mid-traffic, with a request raised while it is in reset
    intake_edges = '{2, 3, 60, 61, 62, 129, 130, 134, 135, 140};
    stream_stop = 1'b0;
    fork
      begin
        run_stream(100000, 4, 6);
        stream_stop = 1'b0;
        keys_around_init(5);
      end
      begin
        repeat (37) @(negedge clk);
        stream_stop = 1'b1;
        core_reset(8);
      end
      begin
        wait (rst_n === 1'b0);
        mgmt_align();
        reg_read_word(16'h2000 + 16'(8 * 3), data);
        reg_read_word(16'h0001, data);
      end
    join
    drain_results();
    mgmt_align();
    $display("[core-reset] reset in mid-traffic, first key at edge 130 checked");

    // Tables cleared, staging kept
    for (int k = 0; k < 8; k++) reg_read_word(16'h0010 + 16'(k), data);
    for (int sel = 0; sel < 8; sel++) reg_read_word(16'h2000 + 16'(8 * sel + 4), data);
    check_counter_exact(0, 64'h0);
    check_counter_exact(5, 64'h0);
    reg_read_word(16'h0001, data);
    if (data != 7) fail($sformatf("DISCARD reads %0d after the reset, expected 7", data));
    reg_write_word(16'h2000 + 16'(8 * 12), $urandom);
    intended_entry[12] = stage_word();
    check_selector_words(12);
    populate_all_maps();
    stream_sels = '{12, 5};
    intended_entry[5] = '0;
    run_stream(80, 4, 5);
    drain_results();
    mgmt_align();
    check_all_counters(12, 12);
    check_all_counters(5, 5);
    $display("[core-reset] tables cleared and staging kept, %0d keys checked", results_checked);
  endtask

  // ---------------------------------------------------------------------------
  // Run: core reset around an acknowledge

  task automatic test_core_reset_window();
    entry_t original;
    entry_t written;
    bit [63:0] counter_value;
    bit [31:0] data;
    real t_req;
    real t_ack;
    int status;
    real span;
    real t_tested_req;
    real t_tested_ack;
    tag = "core-reset-window";
    wait_core_ready();
    mgmt_align();
    original = make_entry(1'b1, 7, 64'hC0C0_0000_0000_0003, 64'h0000_0303_0000_0000);
    write_selector(5, original);

    // Measure an idle read
    reg_xfer(1'b0, 16'h2028, $urandom, 1'b1, data, t_req, t_ack, status);
    span = t_ack - t_req;
    $display("[core-reset-window] idle selector read takes %0.1f ns", span);

    for (int iteration = 0; iteration < 24; iteration++) begin
      int kind;
      real offset;
      real t_fall;
      bit [31:0] back [5];
      bit [63:0] read_back;
      bit [255:0] entry_bits;
      kind = iteration % 3;
      offset = -8.0 + iteration * (span + 20.0) / 23.0 + ($urandom % 800) / 1000.0;
      written = make_entry(1'b1, iteration % 16, random_64(), random_64());
      counter_value = random_64();

      // Prepare staging for the write under test
      if (kind == 1) stage_load({123'h0, written}, 133);
      if (kind == 2) stage_load({192'h0, counter_value}, 64);

      fork
        begin
          if (offset < 0.0) begin
            #(-offset);
            mgmt_align();
          end
          case (kind)
            0: reg_xfer(1'b0, 16'h2028, $urandom, 1'b0, data, t_req, t_ack, status);
            1: reg_xfer(1'b1, 16'h2028, $urandom, 1'b0, data, t_req, t_ack, status);
            default: reg_xfer(1'b1, 16'h3000 + 16'(2 * 20), $urandom, 1'b0, data, t_req, t_ack, status);
          endcase
        end
        begin
          if (offset > 0.0) #(offset);
          core_reset(5);
        end
      join
      t_fall = t_core_fall;
      t_tested_req = t_req;
      t_tested_ack = t_ack;
      wait_core_ready();
      mgmt_align();
      if (status != 0) fail("transfer across a core reset did not complete");

      // Judge the outcome
      if (kind == 0) begin
        if (data != original[31:0] && data != 0)
          fail($sformatf("read across a core reset returned %08h, expected %08h or 0", data, original[31:0]));
        if (t_tested_ack > t_fall && t_tested_ack < t_core_ready && data != original[31:0])
          fail("read acknowledged during initialization did not return the data held before the reset");
        if (t_tested_req > t_fall && data != 0) fail("read requested during reset returned the data held before the reset");
        if (t_tested_ack < t_fall && data != original[31:0]) fail("read completed before the reset returned wrong data");
      end else if (kind == 1) begin
        for (int w = 0; w < 5; w++) reg_xfer(1'b0, 16'h2028 + 16'(w), $urandom, 1'b0, back[w], t_req, t_ack, status);
        entry_bits = {back[4], back[3], back[2], back[1], back[0]};
        if (entry_bits[132:0] != written && entry_bits[132:0] != 0)
          fail($sformatf("selector written across a core reset holds %034h, expected 0 or %034h",
                         entry_bits[132:0], written));
        if (t_tested_ack < t_core_ready && entry_bits[132:0] != 0)
          fail("selector write acknowledged before initialization ended survived it");
        if (t_tested_req > t_fall && entry_bits[132:0] != written)
          fail("selector write requested during reset was lost");
        push_entry_version(5, '{entry_bits[132:0], $realtime, $realtime});
      end else begin
        bit [31:0] high;
        reg_xfer(1'b0, 16'h3000 + 16'(2 * 20), $urandom, 1'b0, back[0], t_req, t_ack, status);
        reg_xfer(1'b0, 16'h3000 + 16'(2 * 20 + 1), $urandom, 1'b0, high, t_req, t_ack, status);
        read_back = {high, back[0]};
        if (read_back != counter_value && read_back != 0)
          fail($sformatf("counter written across a core reset holds %016h, expected 0 or %016h",
                         read_back, counter_value));
        if (t_tested_ack < t_core_ready && read_back != 0) fail("counter write acknowledged before initialization ended survived it");
        if (t_tested_req > t_fall && read_back != counter_value) fail("counter write requested during reset was lost");
      end
      $display("[core-reset-window] case %0d kind %0d reset at %0.1f ns from request, ack %0.1f ns after fall",
               iteration, kind, offset, t_tested_ack - t_fall);

      // Restore selector 5 for the next read
      write_selector(5, original);
    end

    // Rule writes on both sides of the boundary
    tag = "core-reset-rule";
    write_selector(6, make_entry(1'b1, 9, 64'h0, 64'h0));
    stage_load({29'h0, match_all_rule(64'h0000_0000_0000_8000)}, 227);
    fork
      core_reset(5);
      begin
        @(negedge clk);
        mgmt_align();
        reg_write_word(16'h4000 + 16'(rule_slot(9, 100)), $urandom);
      end
    join
    wait_core_ready();
    mgmt_align();
    intended_rule[9][100] = match_all_rule(64'h0000_0000_0000_8000);
    rule_list[9].push_back(100);
    wait_rules_written();
    write_selector(6, make_entry(1'b1, 9, 64'h0, 64'h0));
    stream_sels = '{6};
    run_stream(8, 4, 6);
    drain_results();
    if (!last_result_matched) fail("rule write requested during core reset was lost");
    mgmt_align();
    write_rule(9, 101, match_all_rule(64'h0000_0000_0001_0000));
    wait_rules_written();
    core_reset(5);
    wait_core_ready();
    mgmt_align();
    write_selector(6, make_entry(1'b1, 9, 64'h0, 64'h0));
    run_stream(8, 4, 6);
    drain_results();
    if (last_result_matched) fail("rule written before a core reset survived initialization");
    $display("[core-reset-rule] rule writes before and during a core reset checked");
  endtask

  // ---------------------------------------------------------------------------
  // Run: management reset under traffic

  task automatic test_mgmt_reset();
    bit [31:0] data;
    bit [63:0] value;
    bit busy;
    rule_word_t held;
    tag = "mgmt-reset";
    wait_core_ready();
    mgmt_align();
    for (int j = 0; j < 10; j++) write_rule(3, 19 * j, random_rule(one_bit(j)));
    for (int j = 0; j < 10; j++) write_rule(4, 19 * j + 2, random_rule(one_bit(20 + j)));
    wait_rules_written();
    write_selector(10, make_entry(1'b1, 3, one_bit(63), 64'h0));
    write_selector(11, make_entry(1'b1, 4, one_bit(62), one_bit(61)));
    stream_sels = '{10, 11};

    // Keep a rule word in the buffer under a sustained stream
    held = match_all_rule(one_bit(44));
    stream_stop = 1'b0;
    fork
      run_stream(100000, 4, 4);
      begin
        mgmt_wait(10);
        write_rule(4, 150, held);
        recent_map = 4;
        recent_rule = 150;
        read_status(busy);
        for (int iteration = 0; iteration < 8; iteration++) begin
          int cut;
          bit [31:0] got;
          real t_req;
          real t_ack;
          int status;
          cut = 1 + iteration % 6;
          fork
            reg_xfer(1'b0, 16'h3000 + 16'(2 * 20 + iteration % 4), $urandom, 1'b1, got, t_req, t_ack, status);
            begin
              mgmt_wait(cut);
              mgmt_reset((iteration % 2) ? 4 : 5);
            end
          join
          if (iteration % 2) mgmt_wait(2);
          case (iteration % 4)
            0: read_status(busy);
            1: reg_read_word(16'h2000 + 16'(8 * 11), data);
            2: read_counter(22, value);
            default: reg_read_word(16'h0010, data);
          endcase
          $display("[mgmt-reset] reset %0d cycles into a counter read (status %0d), next transfer checked",
                   cut, status);
        end
        check_discard_now();
        check_selector_words(10);
        stream_stop = 1'b1;
      end
    join
    stream_stop = 1'b0;

    // The word left in the buffer is still written
    drain_results();
    mgmt_align();
    wait_rules_written();
    run_stream(60, 4, 6);
    drain_results();
    $display("[mgmt-reset] buffered rule written after the resets");

    // A management reset alone under traffic keeps every table
    tag = "mgmt-reset-alone";
    fork
      run_stream(120, 4, 8);
      begin
        mgmt_wait(20);
        mgmt_reset(4);
        mgmt_wait(2);
        reg_read_word(16'h2000 + 16'(8 * 10 + 4), data);
        mgmt_wait(10);
        mgmt_reset(6);
        reg_read_word(16'h0001, data);
      end
    join
    drain_results();
    mgmt_align();
    for (int k = 0; k < 8; k++) reg_read_word(16'h0010 + 16'(k), data);
    check_selector_words(11);
    check_all_counters(10, 11);
    check_discard_now();
    $display("[mgmt-reset-alone] tables, counters and staging kept, %0d keys checked", results_checked);
  endtask

  // ---------------------------------------------------------------------------
  // Run: management reset as the core acknowledges

  task automatic test_mgmt_reset_ack();
    bit [31:0] data;
    real t_req;
    real t_ack;
    int status;
    int span;
    tag = "mgmt-reset-ack";
    wait_core_ready();
    mgmt_align();
    write_selector(20, make_entry(1'b1, 1, 64'h1111_1111_1111_1111, 64'hAAAA_AAAA_0000_0001));
    write_selector(21, make_entry(1'b0, 2, 64'h2222_2222_2222_2222, 64'h5555_5555_0000_0002));
    reg_xfer(1'b0, 16'h2000 + 16'(8 * 20), $urandom, 1'b1, data, t_req, t_ack, status);
    span = int'((t_ack - t_req) / (2 * MGMT_HALF) + 0.5);
    $display("[mgmt-reset-ack] idle read acknowledged after %0d management cycles", span);

    for (int iteration = 0; iteration < 30; iteration++) begin
      int cut;
      int width;
      cut = span - 4 + iteration % 6;
      if (cut < 0) cut = 0;
      width = (iteration % 3 == 0) ? 1 : 4;
      fork
        reg_xfer(1'b0, 16'h2000 + 16'(8 * 20), $urandom, 1'b1, data, t_req, t_ack, status);
        begin
          mgmt_wait(cut);
          mgmt_reset(width);
        end
      join
      if (iteration % 2) mgmt_wait(2);
      reg_read_word(16'h2000 + 16'(8 * 21), data);
      reg_read_word(16'h2000 + 16'(8 * 21 + 1), data);
      reg_read_word(16'h2000 + 16'(8 * 20 + 4), data);
      $display("[mgmt-reset-ack] %0d-cycle reset %0d cycles into a read (status %0d), next read checked",
               width, cut, status);
      repeat ($urandom % 5) @(negedge clk);
      mgmt_align();
    end
    test_abandon();
  endtask

  // Acknowledge delay in mgmt_clk cycles from the edge that first samples the request
  function automatic int xfer_cycles(real t_from, real t_ack);
    return int'((t_ack - t_from) / (2.0 * MGMT_HALF) + 0.5);
  endfunction

  // Abandoned transfers with no management reset, then a master slow to drop its request
  task automatic test_abandon();
    bit [31:0] data;
    real t_req;
    real t_ack;
    int status;
    int fastest;
    int slowest;
    int cycles;
    tag = "abandon";
    fastest = 1000;
    slowest = 0;
    for (int i = 0; i < 24; i++) begin
      repeat ($urandom % 5) @(negedge clk);
      mgmt_align();
      mgmt_wait(6);
      reg_xfer(1'b0, 16'h2000 + 16'(8 * 20 + i % 5), $urandom, 1'b1, data, t_req, t_ack, status);
      cycles = xfer_cycles(t_req, t_ack);
      if (cycles < fastest) fastest = cycles;
      if (cycles > slowest) slowest = cycles;
    end
    $display("[abandon] idle transfers acknowledged after %0d to %0d management cycles", fastest, slowest);

    // Hold-off of 4 cycles after the edge that sees the request low, then the next transfer's own data;
    // the front end is idle first, so that it takes the request that is then abandoned
    for (int iteration = 0; iteration < 32; iteration++) begin
      int cut;
      bit write;
      real t_drop;
      cut = 1 + iteration % (fastest - 1);
      write = (iteration % 4 == 3);
      repeat ($urandom % 5) @(negedge clk);
      mgmt_align();
      mgmt_wait(6);
      xfer_abandon = cut;
      if (write) reg_xfer(1'b1, 16'h0010 + 16'(iteration % 8), $urandom, 1'b1, data, t_req, t_ack, status);
      else reg_xfer(1'b0, 16'h2000 + 16'(8 * 20 + iteration % 5), $urandom, 1'b1, data, t_req, t_ack, status);
      xfer_abandon = 0;
      t_drop = xfer_t_drop;
      if (status != 3) begin
        $display("[abandon] transfer completed before its drop after %0d cycles", cut);
        continue;
      end
      reg_xfer(1'b0, 16'h2000 + 16'(8 * 21 + iteration % 5), $urandom, 1'b1, data, t_req, t_ack, status);
      if (status != 0) fail("transfer after an abandoned one did not complete");
      cycles = xfer_cycles(t_drop, t_ack);
      if (cycles < 4 + 1 + fastest)
        fail($sformatf("transfer after one abandoned at cycle %0d acknowledged %0d cycles after the drop, within the 4-cycle hold-off and %0d idle cycles",
                       cut, cycles, fastest));
      if (iteration % 8 == 7)
        $display("[abandon] %0d %s abandoned after %0d cycles, next acknowledged %0d cycles after the drop",
                 iteration + 1, write ? "writes and reads" : "reads", cut, cycles);
    end

    // The front end waits for the request to fall before taking the next one
    tag = "late-release";
    for (int hold = 1; hold <= 16; hold++) begin
      repeat ($urandom % 5) @(negedge clk);
      mgmt_align();
      xfer_hold = hold;
      if (hold % 3 == 0) reg_xfer(1'b1, 16'h0010 + 16'(hold % 8), $urandom, 1'b1, data, t_req, t_ack, status);
      else reg_xfer(1'b0, 16'h2000 + 16'(8 * 20 + hold % 5), $urandom, 1'b1, data, t_req, t_ack, status);
      xfer_hold = 0;
      reg_read_word(16'h2000 + 16'(8 * 21 + hold % 5), data);
      reg_read_word(16'h0010 + 16'(hold % 8), data);
      if (hold % 4 == 0) $display("[late-release] request held %0d cycles after its acknowledge, next reads checked", hold);
    end
  endtask

  // ---------------------------------------------------------------------------
  // Run: rule-write buffer under a sustained stream

  task automatic test_rule_buffer();
    bit busy;
    bit [63:0] value;
    rule_word_t first;
    rule_word_t second;
    real t_stop;
    tag = "rule-buffer";
    wait_core_ready();
    mgmt_align();
    for (int j = 0; j < 12; j++) write_rule(3, 16 * j + 1, random_rule(one_bit(j)));
    for (int j = 0; j < 12; j++) write_rule(4, 16 * j + 5, random_rule(one_bit(16 + j)));
    for (int j = 0; j < 6; j++) write_rule(5, 32 * j + 9, random_rule(one_bit(32 + j)));
    wait_rules_written();
    write_selector(12, make_entry(1'b1, 3, one_bit(60), 64'h0));
    write_selector(13, make_entry(1'b1, 5, one_bit(61), one_bit(59)));
    stream_sels = '{12, 12, 13};
    first = match_all_rule(one_bit(48));
    second = match_all_rule(one_bit(49));

    stream_stop = 1'b0;
    fork
      run_stream(100000, 4, 4);
      begin
        mgmt_wait(12);
        write_rule(4, 190, first);
        read_status(busy);
        if (!busy) fail("RULE_PENDING reads 0 under a sustained stream");

        // Counter reads complete with the word waiting
        for (int i = 0; i < 4; i++) read_counter(24 + i, value);
        read_status(busy);
        if (!busy) fail("rule word left the buffer under a sustained stream");
        $display("[rule-buffer] counter reads completed with RULE_PENDING 1");

        // Point selector 12 at map 4 while its new rule waits
        write_selector(12, make_entry(1'b1, 4, one_bit(60), 64'h0));
        recent_map = 4;
        recent_rule = 190;
        mgmt_wait(60);
        read_status(busy);
        $display("[rule-buffer] selector 12 searches map 4 without the waiting rule");

        // A second commit waits until the buffer empties
        stage_load({29'h0, second}, 227);
        fork
          reg_write_word(16'h4000 + 16'(rule_slot(4, 191)), $urandom);
          begin
            repeat (200) @(negedge clk);
            t_stop = $realtime;
            stream_stop = 1'b1;
          end
        join
        intended_rule[4][191] = second;
        rule_list[4].push_back(191);
        if (last_transfer_time < t_stop) fail("second rule commit completed while the buffer was full");
        $display("[rule-buffer] second rule commit waited for the buffer");
      end
    join
    stream_stop = 1'b0;
    drain_results();
    mgmt_align();

    // With RULE_PENDING 0 the map is complete
    wait_rules_written();
    write_selector(14, make_entry(1'b1, 4, 64'h0, one_bit(58)));
    stream_sels = '{14, 12};
    recent_rule = 191;
    fork
      run_stream(200, 4, 4);
      begin
        mgmt_wait(20);
        check_all_counters(12, 13);
      end
    join
    drain_results();
    mgmt_align();
    check_all_counters(14, 14);
    $display("[rule-buffer] %0d keys checked", results_checked);
  endtask

  // ---------------------------------------------------------------------------
  // Run: rule writes between lookups

  task automatic test_write_order();
    bit [63:0] value;
    tag = "write-order";
    wait_core_ready();
    mgmt_align();
    for (int j = 0; j < 8; j++) write_rule(6, 24 * j + 3, random_rule(one_bit(j)));
    for (int j = 0; j < 8; j++) write_rule(7, 24 * j + 13, random_rule(one_bit(8 + j)));
    wait_rules_written();
    write_selector(20, make_entry(1'b1, 6, one_bit(63), 64'h0));
    write_selector(21, make_entry(1'b1, 7, one_bit(62), one_bit(61)));
    stream_sels = '{20, 21};
    stream_stop = 1'b0;
    fork
      run_stream(100000, 5, 8);
      begin
        for (int i = 0; i < 24; i++) begin
          int map;
          int n;
          map = 6 + i % 2;
          n = (i < 16) ? 12 * i + int'($urandom % 12) : rule_list[map][$urandom % rule_list[map].size()];
          write_rule(map, n, (i % 5 == 4) ? '0 : random_rule(one_bit(16 + i)));
          recent_map = map;
          recent_rule = n;
          wait_rules_written();
          mgmt_wait(int'($urandom % 6));
          if (i % 6 == 5) $display("[write-order] %0d rule writes between lookups", i + 1);
        end
        mgmt_wait(10);
        stream_stop = 1'b1;
      end
    join
    stream_stop = 1'b0;
    drain_results();
    mgmt_align();
    check_all_counters(20, 21);
    $display("[write-order] %0d keys checked", results_checked);
  endtask

  // ---------------------------------------------------------------------------
  // Run: keys closer than four cycles

  task automatic test_close_keys();
    tag = "close-keys";
    wait_core_ready();
    mgmt_align();
    for (int j = 0; j < 12; j++) write_rule(8, 16 * j + j % 4, random_rule(one_bit(j)));
    wait_rules_written();
    write_selector(30, make_entry(1'b1, 8, one_bit(40), one_bit(41)));
    write_selector(31, make_entry(1'b0, 8, one_bit(42), one_bit(43)));
    stream_sels = '{30, 30, 31};
    fork
      begin
        run_stream(200, 1, 6);
        // Bursts of keys on every cycle
        for (int burst = 0; burst < 10; burst++) begin
          for (int k = 0; k < 2 + burst; k++) send_key(30);
          idle_slots(int'($urandom % 6));
        end
        run_stream(100, 3, 5);
      end
      begin
        for (int i = 0; i < 6; i++) begin
          mgmt_wait(40);
          check_discard_now();
        end
      end
    join
    drain_results();
    mgmt_align();
    check_discard_now();
    check_all_counters(30, 31);
    $display("[close-keys] %0d keys accepted, %0d discarded, %0d results checked",
             keys_accepted, keys_discarded, results_checked);
  endtask

  // ---------------------------------------------------------------------------
  // Run: field extremes and the register map

  task automatic test_fields();
    bit [31:0] data;
    bit [5:0] lengths[8] = '{6'd0, 6'd1, 6'd31, 6'd32, 6'd33, 6'd63, 6'd8, 6'd20};
    bit [15:0] no_effect[16] = '{16'h0000, 16'h0001, 16'h0002, 16'h000F, 16'h0018, 16'h1000, 16'h1FFF, 16'h2200,
                                 16'h2FFF, 16'h3100, 16'h3FFF, 16'h5000, 16'h8000, 16'hFFFF, 16'h3001, 16'h3085};
    bit [15:0] unmapped[9] = '{16'h0002, 16'h000F, 16'h0018, 16'h1000, 16'h2200, 16'h2FFF, 16'h3100, 16'h5000,
                               16'hFFFF};
    tag = "fields";
    wait_core_ready();
    mgmt_align();

    // Prefix lengths, ranges, protocol and VLAN
    for (int j = 0; j < 16; j++) begin
      rule_word_t w;
      w = random_rule(one_bit(j));
      w[193:188] = lengths[j % 8];
      w[155:150] = lengths[(j + 3) % 8];
      case (j % 4)
        0: begin w[149:134] = 16'h1234; w[133:118] = 16'h1234; end
        1: begin w[149:134] = 16'h0000; w[133:118] = 16'hFFFF; end
        2: begin w[117:102] = 16'h8001; w[101:86] = 16'h8000; end
        default: begin w[117:102] = 16'hFFFE; w[101:86] = 16'hFFFF; end
      endcase
      w[77] = (j % 3 == 0);
      w[64] = (j % 5 == 0);
      write_rule(10, 12 * j + j % 4, w);
    end

    // Wildcard rules across every slice for the OR
    for (int j = 0; j < 16; j++) begin
      rule_word_t w;
      w = match_all_rule(one_bit(16 + 3 * j));
      if (j % 4 == 1) w[85:78] = 8'd6;
      if (j % 4 == 1) w[77] = 1'b0;
      if (j % 4 == 2) begin w[76:65] = 12'h00A; w[64] = 1'b0; end
      write_rule(11, 12 * j + 11 - j % 4, w);
    end
    write_rule(11, 100, '0);
    wait_rules_written();
    write_selector(32, make_entry(1'b1, 10, one_bit(63), one_bit(62)));
    write_selector(33, make_entry(1'b1, 11, one_bit(61), 64'h0));
    write_selector(34, make_entry(1'b1, 10, 64'h0, 64'h0));
    write_selector(35, make_entry(1'b0, 10, one_bit(60), one_bit(59)));
    stream_sels = '{32, 33, 34, 35};
    hit_percent = 95;
    run_stream(500, 4, 7);
    drain_results();
    mgmt_align();
    check_all_counters(32, 35);
    $display("[fields] %0d keys checked against the field extremes", results_checked);

    // Writes that must have no effect
    tag = "registers";
    write_rule(11, 0, '0);
    stage_load({29'h0, match_all_rule(64'hFFFF_FFFF_FFFF_FFFF)}, 227);
    foreach (stage_shadow[k]) reg_write_word(16'h0010 + 16'(k), stage_shadow[k]);
    for (int lane = 12; lane < 16; lane++)
      for (int s = 0; s < 4; s++) reg_write_word(16'h4000 + 16'(1024 * s + 64 * lane + 4 * 11 + s), $urandom);
    for (int w = 1; w < 8; w++) reg_write_word(16'h2000 + 16'(8 * 33 + w), $urandom);
    foreach (no_effect[i]) reg_write_word(no_effect[i], $urandom);
    wait_rules_written();
    run_stream(120, 4, 6);
    drain_results();
    mgmt_align();

    // Reads of every kind of address
    for (int k = 0; k < 8; k++) reg_read_word(16'h0010 + 16'(k), data);
    for (int sel = 32; sel < 36; sel++) check_selector_words(sel);
    check_selector_words(63);
    reg_read_word(16'h4000 + 16'(rule_slot(11, 11)), data);
    reg_read_word(16'h4FFF, data);
    foreach (unmapped[i]) reg_read_word(unmapped[i], data);
    check_discard_now();
    check_all_counters(32, 35);
    $display("[registers] %0d reads checked", reads_checked);
  endtask

  // ---------------------------------------------------------------------------
  // Run: bounds of every field on every lane of every slice

  localparam int SWEEP_MAP = 13;
  localparam int WALK_MAP = 14;
  localparam int SWEEP_SEL = 50;
  localparam int WALK_SEL = 51;

  typedef bit [15:0] port_queue_t[$];
  typedef key_t key_queue_t[$];

  // Rule n of a map at slice position, lane and row
  function automatic int rule_number(int position, int row);
    return 48 * (position / 12) + 4 * (position % 12) + row;
  endfunction

  // Ports on and around a range: each bound, one off, and one bit changed at each level of the compare
  function automatic port_queue_t port_probes(bit [15:0] low, bit [15:0] high);
    port_queue_t ports;
    ports = '{low - 16'd1, low, low + 16'd1, high - 16'd1, high, high + 16'd1};
    for (int t = 0; t < 16; t++) begin
      bit [15:0] bit_t;
      bit [15:0] below;
      bit_t = 16'h1 << t;
      below = bit_t - 16'h1;
      // First difference at bit t, below or above the bound
      if (low[t]) ports.push_back((low & ~bit_t & ~below) | below);
      else ports.push_back(low | bit_t);
      if (!high[t]) ports.push_back((high | bit_t) & ~below);
      else ports.push_back(high & ~bit_t);
    end
    return ports;
  endfunction

  // A key that meets every field of w
  function automatic key_t centre_key(rule_word_t w, bit [7:0] any_proto, bit [11:0] any_vlan);
    bit [15:0] sport;
    bit [15:0] dport;
    sport = w[149:134] + (w[133:118] - w[149:134]) / 2;
    dport = w[117:102] + (w[101:86] - w[117:102]) / 2;
    return make_key(w[225:194], w[187:156], sport, dport, w[77] ? any_proto : w[85:78], w[64] ? any_vlan : w[76:65]);
  endfunction

  // The centre key, then keys that leave it in one field only
  function automatic key_queue_t near_keys(rule_word_t w, bit [7:0] any_proto, bit [11:0] any_vlan);
    key_queue_t keys;
    key_t centre;
    port_queue_t ports;
    centre = centre_key(w, any_proto, any_vlan);
    keys.push_back(centre);
    for (int j = 0; j < 32; j++) begin
      key_t k;
      k = centre;
      k[84 + j] = ~k[84 + j];
      keys.push_back(k);
      k = centre;
      k[52 + j] = ~k[52 + j];
      keys.push_back(k);
    end
    ports = port_probes(w[149:134], w[133:118]);
    foreach (ports[i]) begin
      key_t k;
      k = centre;
      k[51:36] = ports[i];
      keys.push_back(k);
    end
    ports = port_probes(w[117:102], w[101:86]);
    foreach (ports[i]) begin
      key_t k;
      k = centre;
      k[35:20] = ports[i];
      keys.push_back(k);
    end
    for (int b = 0; b < 8; b++) begin
      key_t k;
      k = centre;
      k[12 + b] = ~k[12 + b];
      keys.push_back(k);
    end
    for (int b = 0; b < 12; b++) begin
      key_t k;
      k = centre;
      k[b] = ~k[b];
      keys.push_back(k);
    end
    return keys;
  endfunction

  // Keys exactly four cycles apart
  task automatic send_keys_spaced(int sel, key_queue_t keys);
    @(negedge clk);
    foreach (keys[i]) begin
      key_slot(1'b1, 6'(sel), keys[i], {16'hB0B0, 16'(sel), 32'(i)});
      idle_slots(3);
    end
  endtask

  task automatic test_boundaries();
    rule_word_t configs[4];
    bit [7:0] any_proto[4] = '{8'h00, 8'h00, 8'h00, 8'h3C};
    bit [11:0] any_vlan[4] = '{12'h000, 12'h000, 12'h777, 12'h000};
    int results_before;
    tag = "boundaries";
    wait_core_ready();
    mgmt_align();

    // One configuration per row, told apart by protocol or VLAN two bits away
    configs[0] = make_rule(32'hC0A8_5A3C, 6'd31, 32'h0A0B_0C0D, 6'd31, 16'h5555, 16'hAAAA, 16'h5555, 16'hAAAA,
                           8'h5A, 1'b0, 12'h5A5, 1'b0, 64'h0);
    configs[1] = make_rule(32'h8123_4567, 6'd1, 32'hAC10_FFFF, 6'd16, 16'hAAAA, 16'hFFFF, 16'h0000, 16'h5555,
                           8'hA5, 1'b0, 12'hA5A, 1'b0, 64'h0);
    configs[2] = make_rule(32'h3F00_00C1, 6'd32, 32'hE000_0001, 6'd33, 16'h0000, 16'h5555, 16'hAAAA, 16'hFFFF,
                           8'h0F, 1'b0, 12'h0F0, 1'b1, 64'h0);
    configs[3] = make_rule(32'h7FFF_FFFE, 6'd63, 32'h55AA_33CC, 6'd0, 16'h1234, 16'h1234, 16'h7FFF, 16'h8000,
                           8'hF0, 1'b1, 12'hF0F, 1'b0, 64'h0);
    for (int row = 0; row < 4; row++) begin
      for (int position = 0; position < 48; position++) begin
        rule_word_t w;
        w = configs[row];
        w[63:0] = one_bit(position);
        write_rule(SWEEP_MAP, rule_number(position, row), w);
      end
      $display("[boundaries] row %0d of map %0d written on all 48 lanes", row, SWEEP_MAP);
    end

    // Every lane alone with a full bitmap, in rows that rotate
    for (int position = 0; position < 48; position++) begin
      rule_word_t w;
      w = match_all_rule(64'hFFFF_FFFF_FFFF_FFFF);
      w[76:65] = 12'h400 + 12'(position * 5);
      w[64] = 1'b0;
      write_rule(WALK_MAP, rule_number(position, position % 4), w);
    end
    wait_rules_written();
    write_selector(SWEEP_SEL, make_entry(1'b1, SWEEP_MAP, one_bit(63), 64'h0));
    write_selector(WALK_SEL, make_entry(1'b1, WALK_MAP, one_bit(62), 64'h0));
    $display("[boundaries] map %0d holds %0d rules, map %0d holds %0d", SWEEP_MAP, rule_list[SWEEP_MAP].size(),
             WALK_MAP, rule_list[WALK_MAP].size());

    results_before = results_checked;
    sweep_hits = 0;
    sweep_misses = 0;
    for (int row = 0; row < 4; row++) begin
      key_queue_t keys;
      keys = near_keys(configs[row], any_proto[row], any_vlan[row]);
      send_keys_spaced(SWEEP_SEL, keys);
      drain_results();
      $display("[boundaries] row %0d: %0d keys on and around its bounds checked", row, keys.size());
    end
    begin
      key_queue_t keys;
      for (int position = 0; position < 48; position++) begin
        key_t k;
        k = random_key();
        k[11:0] = 12'h400 + 12'(position * 5);
        keys.push_back(k);
        k[11:0] = 12'h400 + 12'(position * 5) ^ 12'h800;
        keys.push_back(k);
      end
      send_keys_spaced(WALK_SEL, keys);
      drain_results();
      $display("[boundaries] each lane alone with a full bitmap: %0d keys checked", keys.size());
    end
    if (results_checked == results_before || sweep_hits == 0 || sweep_misses == 0)
      fail($sformatf("boundary keys gave %0d matches and %0d misses", sweep_hits, sweep_misses));
    $display("[boundaries] %0d results, %0d matched and %0d missed", results_checked - results_before,
             sweep_hits, sweep_misses);
    mgmt_align();
    check_all_counters(SWEEP_SEL, WALK_SEL);
  endtask

  // ---------------------------------------------------------------------------
  // Table transfers under a sustained stream

  localparam int TRANSFER_LIMIT = 12;
  localparam int REQUEST_SPACING = 6;
  localparam bit [7:0] COUNTED_PROTOCOL = 8'd6;

  typedef enum int {COUNTER_WRITE, COUNTER_READ, SELECTOR_READ, SELECTOR_COMMIT} paced_kind_t;

  string paced_names [4] = '{"counter write", "counter read", "selector read", "selector commit"};
  int paced_longest [4] = '{0, 0, 0, 0};
  int paced_count [4] = '{0, 0, 0, 0};
  int paced_last_span = 0;
  real pace_until = NEVER;

  // Send keys exactly four cycles apart until pace_until: all match, all miss, or steered at stream_sels
  task automatic paced_stream(int sel, int mode);
    @(negedge clk);
    while ($realtime < pace_until) begin
      key_t data;
      int key_sel_now;
      key_sel_now = sel;
      data = random_key();
      if (mode == 0) data[19:12] = COUNTED_PROTOCOL;
      else if (mode == 1) data[19:12] = COUNTED_PROTOCOL + 8'd1;
      else begin
        key_sel_now = stream_sels[$urandom % stream_sels.size()];
        data = steered_key(key_sel_now);
      end
      key_slot(1'b1, 6'(key_sel_now), data, random_64());
      idle_slots(3);
    end
  endtask

  // One table transfer, raised REQUEST_SPACING to REQUEST_SPACING + 4 cycles after the last acknowledge
  task automatic paced_xfer(paced_kind_t kind, bit write, bit [15:0] addr, bit [31:0] wdata, output bit [31:0] data);
    real t_previous;
    real t_req;
    real t_ack;
    real t_due;
    int status;
    int span;
    mgmt_wait(REQUEST_SPACING + int'($urandom % 5));
    t_previous = xfer_t_ack;

    // End the stream 24 cycles after a counter write is raised, so that a design which holds the write
    // for a gap still completes it and fails on the span alone
    if (kind == COUNTER_WRITE) pace_until = $realtime + 24 * 2.0 * MGMT_HALF;
    reg_xfer(write, addr, wdata, 1'b1, data, t_req, t_ack, status);
    if (status != 0) begin
      fail($sformatf("%s to %04h under a 4-cycle stream did not complete (status %0d)", paced_names[kind], addr, status));
      return;
    end

    // Count from the edge before the first one that samples the request, where a master on mgmt_clk raises it
    if (t_req - 2.0 * MGMT_HALF - t_previous < REQUEST_SPACING * 2.0 * MGMT_HALF)
      fail($sformatf("bench: %s to %04h raised within %0d cycles of the previous reg_ack", paced_names[kind], addr,
                     REQUEST_SPACING));
    span = xfer_cycles(t_req, t_ack) + 1;
    paced_last_span = span;
    paced_count[kind]++;
    if (span > paced_longest[kind]) paced_longest[kind] = span;
    if (span > TRANSFER_LIMIT)
      fail($sformatf("%s to %04h took %0d mgmt_clk cycles from reg_req to reg_ack under a 4-cycle key stream, limit %0d",
                     paced_names[kind], addr, span, TRANSFER_LIMIT));

    // Check that the stream ran from before the request to the acknowledge or the deadline, whichever came first
    t_due = t_req + (TRANSFER_LIMIT - 1) * 2.0 * MGMT_HALF;
    if (t_ack < t_due) t_due = t_ack;
    if (paced_run_last < t_due) begin
      while (paced_run_last < t_due && $realtime < t_due + 8 * period_ns) @(negedge clk);
      mgmt_align();
    end
    if (paced_run_start > t_req - (LATENCY + COUNT_SETTLE) * period_ns || paced_run_last < t_due)
      fail($sformatf("%s to %04h was not made under a running 4-cycle stream (run %0.3f to %0.3f ns, request %0.3f, due %0.3f)",
                     paced_names[kind], addr, paced_run_start, paced_run_last, t_req, t_due));
  endtask

  task automatic paced_counter_read(int index, output bit [63:0] value);
    bit [31:0] low;
    bit [31:0] high;
    paced_xfer(COUNTER_READ, 1'b0, 16'h3000 + 16'(2 * index), $urandom, low);
    reg_read_word(16'h3000 + 16'(2 * index + 1), high);
    value = {high, low};
    while ($realtime < lo_t_ack + (LATENCY + 8) * period_ns) @(negedge clk);
    check_counter(index, value, 64'h0, 1'b0);
    mgmt_align();
  endtask

  task automatic paced_counter_write(int index, bit [63:0] value);
    bit [31:0] data;
    stage_load({192'h0, value}, 64);
    paced_xfer(COUNTER_WRITE, 1'b1, 16'h3000 + 16'(2 * index), $urandom, data);
  endtask

  task automatic paced_selector_commit(int sel, entry_t entry);
    bit [31:0] data;
    stage_load({123'h0, entry}, 133);
    paced_xfer(SELECTOR_COMMIT, 1'b1, 16'h2000 + 16'(8 * sel), $urandom, data);
  endtask

  // Read a counter written under traffic, once its keys have drained
  task automatic check_written_counter(int index, output int after, output int open_keys, output int added);
    counter_epoch_t epoch;
    bit [63:0] value;
    longint gained;
    epoch = counter_epoch[index];
    read_counter(index, value);
    after = 0;
    open_keys = 0;
    foreach (counted[index][k]) begin
      if (counted[index][k].t_acc > epoch.t_ack) after++;
      else if (counted[index][k].t_res_end + COUNT_SETTLE * period_ns > epoch.t_req) open_keys++;
    end
    gained = longint'(value - epoch.base);
    added = int'(gained) - after;
    if (gained < longint'(after))
      fail($sformatf("counter %0d gained %0d over its written %016h, but %0d keys were accepted after reg_ack of the write",
                     index, gained, epoch.base, after));
    else if (gained > longint'(after + open_keys))
      fail($sformatf("counter %0d gained %0d over its written %016h, more than the %0d keys after reg_ack and %0d in flight",
                     index, gained, epoch.base, after, open_keys));
  endtask

  // ---------------------------------------------------------------------------
  // Run: counter writes and carry

  task automatic test_counters();
    bit [31:0] data;
    bit [63:0] value;
    int matched_keys;
    tag = "counters";
    wait_core_ready();
    mgmt_align();
    write_rule(12, 40, make_rule('0, 6'd0, '0, 6'd0, 16'h0000, 16'hFFFF, 16'h0000, 16'hFFFF, COUNTED_PROTOCOL, 1'b0,
                                 12'h000, 1'b1, one_bit(5)));
    wait_rules_written();
    write_selector(40, make_entry(1'b1, 12, one_bit(7), 64'h0));
    write_selector(41, make_entry(1'b1, 12, 64'h0, one_bit(9)));

    // Carry into the high word and wrap at 2^64
    write_counter(80, 64'h0000_0000_FFFF_FFFF);
    write_counter(81, 64'hFFFF_FFFF_FFFF_FFFE);
    write_counter(82, 64'h1234_5678_FFFF_FFFD);
    write_counter(83, 64'h8000_0000_0000_0000);
    check_counter_exact(80, 64'h0000_0000_FFFF_FFFF);
    check_counter_exact(83, 64'h8000_0000_0000_0000);
    stream_sels = '{40, 41};
    hit_percent = 50;
    run_stream(40, 4, 6);
    drain_results();
    mgmt_align();
    check_all_counters(40, 41);
    matched_keys = 0;
    foreach (counted[80][k]) if (counted[80][k].t_acc > counter_epoch[80].t_ack) matched_keys++;
    check_counter_exact(80, 64'h0000_0000_FFFF_FFFF + 64'(matched_keys));
    $display("[counters] counter 80 carried to %016h after %0d keys", 64'h0000_0000_FFFF_FFFF + 64'(matched_keys),
             matched_keys);

    // The high word belongs to the last low read, whichever counter it was
    value = idle_counter_value(81);
    reg_read_word(16'h3000 + 16'(2 * 81), data);
    if (data != value[31:0]) fail($sformatf("COUNTER_LO 81 reads %08h, expected %08h", data, value[31:0]));
    reg_read_word(16'h3000 + 16'(2 * 5 + 1), data);
    if (data != value[63:32]) fail($sformatf("COUNTER_HI 5 reads %08h, expected %08h of counter 81", data, value[63:32]));
    reg_read_word(16'h3000 + 16'(2 * 80 + 1), data);
    value = idle_counter_value(83);
    reg_read_word(16'h3000 + 16'(2 * 83), data);
    reg_read_word(16'h3000 + 16'(2 * 127 + 1), data);
    if (data != value[63:32]) fail($sformatf("COUNTER_HI 127 reads %08h, expected %08h of counter 83", data, value[63:32]));
    reg_write_word(16'h3000 + 16'(2 * 83 + 1), $urandom);
    reg_read_word(16'h3000 + 16'(2 * 83 + 1), data);
    check_all_counters(40, 41);

    // Transfers under keys exactly four cycles apart
    tag = "counters-traffic";
    stream_sels = '{41, 40};
    for (int segment = 0; segment < 20; segment++) begin
      int sel;
      int mode;
      int streamed;
      int written;
      int after;
      int open_keys;
      int added;
      bit [63:0] base;
      string mode_text;

      // Pick the selector, the keys and the counter to write
      case (segment % 5)
        0: begin sel = 40; mode = 0; end
        1: begin sel = 41; mode = 0; end
        2: begin sel = 41; mode = 1; end
        3: begin sel = 40; mode = 1; end
        default: begin sel = 40; mode = 2; end
      endcase
      mode_text = (mode == 0) ? $sformatf("matching keys on sel %0d", sel)
                : (mode == 1) ? $sformatf("missing keys on sel %0d", sel) : "mixed keys on sels 40 and 41";
      streamed = (mode == 2) ? 80 + int'($urandom % 4) : 2 * sel + mode;
      written = (mode != 2 && segment % 3 == 2) ? streamed ^ 1 : streamed;
      base = {$urandom, $urandom};

      pace_until = NEVER;
      fork
        paced_stream(sel, mode);
        begin
          if (segment % 2) paced_selector_commit(sel, intended_entry[sel]);
          paced_xfer(SELECTOR_READ, 1'b0, 16'h2000 + 16'(8 * sel + segment % 5), $urandom, data);
          paced_counter_read(streamed, value);
          paced_counter_write(written, base);
        end
      join
      drain_results();
      mgmt_align();

      check_written_counter(written, after, open_keys, added);
      $display("[counters-traffic] %s: counter %0d written in %0d cycles, %0d keys after reg_ack and %0d of %0d in flight added",
               mode_text, written, paced_last_span, after, added, open_keys);
    end
    check_all_counters(40, 41);
    for (int kind = 0; kind < 4; kind++)
      $display("[counters-traffic] %0d %ss under a 4-cycle stream, longest %0d mgmt_clk cycles (limit %0d)",
               paced_count[kind], paced_names[kind], paced_longest[kind], TRANSFER_LIMIT);
    $display("[counters-traffic] longest counter write %0d mgmt_clk cycles, %0d reads checked",
             paced_longest[COUNTER_WRITE], reads_checked);
  endtask

  // ---------------------------------------------------------------------------
  // Lone partition, driven at its own ports

  localparam int SLICE_LANES = 12;
  localparam int SLICE_LATENCY = 7;
  localparam int SLICE_CLEAR_EDGES = 66;

  typedef struct {
    int due;
    int map;
    bit [63:0] bitmap;
    bit matched;
  } slice_lookup_t;

  logic         slice_clock_on = 1'b0;
  logic         slice_clk;
  logic         slice_rst_n = 1'b0;
  logic         slice_lk_valid = 1'b0;
  logic [3:0]   slice_lk_map = '0;
  logic [115:0] slice_lk_key = '0;
  logic         slice_wr_en = 1'b0;
  logic [3:0]   slice_wr_lane = '0;
  logic [5:0]   slice_wr_row = '0;
  logic [226:0] slice_wr_data = '0;
  logic         slice_rs_valid;
  logic         slice_rs_matched;
  logic [63:0]  slice_rs_bitmap;
  logic [1:0]   slice_scan_out;

  // Clock the lone slice only while its test runs, so that other runs pay nothing for it
  assign slice_clk = clk && slice_clock_on;

  rule_slice lone_slice (
    .clk        (slice_clk),
    .rst_n      (slice_rst_n),
    .lk_valid   (slice_lk_valid),
    .lk_map     (slice_lk_map),
    .lk_key     (slice_lk_key),
    .wr_en      (slice_wr_en),
    .wr_lane    (slice_wr_lane),
    .wr_row     (slice_wr_row),
    .wr_data    (slice_wr_data),
    .rs_valid   (slice_rs_valid),
    .rs_matched (slice_rs_matched),
    .rs_bitmap  (slice_rs_bitmap),
    .scan_en    (scan_en),
    .scan_in    (2'b00),
    .scan_out   (slice_scan_out)
  );

  rule_word_t slice_rows [SLICE_LANES][64];
  slice_lookup_t slice_expected [$];
  bit slice_check_on = 1'b0;
  int slice_edge = -1;
  int slice_results = 0;
  int slice_wrong = 0;
  string slice_first_wrong = "";

  // Number the lone slice's edges from the first that samples rst_n high
  always @(posedge clk) begin
    if (slice_clock_on) slice_edge = (slice_rst_n === 1'b1) ? slice_edge + 1 : -1;
  end

  function automatic void slice_mismatch(string text);
    slice_wrong++;
    if (slice_wrong == 1) slice_first_wrong = text;
  endfunction

  // Check the lone slice's result port in every cycle
  always @(negedge clk) begin
    if (slice_check_on) begin
      if (slice_expected.size() > 0 && slice_expected[0].due == cycle) begin
        slice_lookup_t expected;
        expected = slice_expected.pop_front();
        if (slice_rs_valid !== 1'b1 || slice_rs_matched !== expected.matched || slice_rs_bitmap !== expected.bitmap)
          slice_mismatch($sformatf("map %0d gave rs_valid %b rs_matched %b rs_bitmap %016h, expected rs_valid 1 rs_matched %0d rs_bitmap %016h",
                                   expected.map, slice_rs_valid, slice_rs_matched, slice_rs_bitmap,
                                   expected.matched, expected.bitmap));
        slice_results++;
        results_checked++;
      end else if (slice_rs_valid !== 1'b0 || slice_rs_matched !== 1'b0 || slice_rs_bitmap !== '0) begin
        slice_mismatch($sformatf("rs_valid %b rs_matched %b rs_bitmap %016h with no lookup due", slice_rs_valid,
                                 slice_rs_matched, slice_rs_bitmap));
      end
    end
  end

  function automatic slice_lookup_t slice_outcome(int map, key_t key);
    slice_lookup_t outcome;
    outcome.map = map;
    outcome.bitmap = '0;
    outcome.matched = 1'b0;
    for (int lane = 0; lane < SLICE_LANES; lane++)
      for (int row = 4 * map; row < 4 * map + 4; row++)
        if (rule_match(slice_rows[lane][row], key)) begin
          outcome.matched = 1'b1;
          outcome.bitmap |= slice_rows[lane][row][63:0];
        end
    return outcome;
  endfunction

  // Drive idle edges with junk on every field that an enable guards
  task automatic slice_idle(int edges);
    repeat (edges) begin
      slice_lk_map = 4'($urandom);
      slice_lk_key = random_key();
      slice_wr_lane = 4'($urandom);
      slice_wr_row = 6'($urandom);
      slice_wr_data = {random_64(), random_64(), random_64(), random_64()};
      @(negedge clk);
    end
  endtask

  // Drive a write at the next edge and return at the negedge after it
  task automatic slice_write(int lane, int row, rule_word_t word);
    slice_wr_en = 1'b1;
    slice_wr_lane = 4'(lane);
    slice_wr_row = 6'(row);
    slice_wr_data = word;
    if (lane < SLICE_LANES) slice_rows[lane][row] = word;
    @(negedge clk);
    slice_wr_en = 1'b0;
  endtask

  task automatic slice_lookup(int map, key_t key);
    slice_lookup_t outcome;
    outcome = slice_outcome(map, key);
    outcome.due = cycle + 1 + SLICE_LATENCY;
    slice_expected.push_back(outcome);
    slice_lk_valid = 1'b1;
    slice_lk_map = 4'(map);
    slice_lk_key = key;
    @(negedge clk);
    slice_lk_valid = 1'b0;
  endtask

  // Hold rst_n low for the given number of edges from the next one
  task automatic slice_reset(int edges);
    slice_rst_n = 1'b0;
    foreach (slice_rows[lane, row]) slice_rows[lane][row] = '0;
    slice_idle(edges);
    slice_rst_n = 1'b1;
  endtask

  // Return at the negedge just before slice edge 66
  task automatic slice_wait_clear();
    while (slice_edge < SLICE_CLEAR_EDGES - 1) slice_idle(1);
  endtask

  // Run: a short slice reset right after a write, at the partition's ports
  task automatic test_slice_short_reset();
    int failed_cases;
    int results_before;
    tag = "short-reset-slice";
    failed_cases = 0;
    results_before = slice_results;
    @(negedge clk);
    slice_clock_on = 1'b1;
    slice_reset(8);
    slice_check_on = 1'b1;
    slice_wait_clear();
    $display("[short-reset-slice] lone slice cleared, sweeping resets of 1 to 6 edges, 1 to 6 edges after a write");

    for (int length = 1; length <= 6; length++) begin
      for (int distance = 1; distance <= 6; distance++) begin
        int row;
        int group0_row;
        int group1_row;
        rule_word_t earlier;
        rule_word_t word;
        row = int'($urandom % 64);
        group0_row = int'($urandom % 64);
        group1_row = int'($urandom % 64);
        earlier = random_rule(one_bit(5));
        word = match_all_rule(one_bit(63));
        slice_wrong = 0;
        slice_first_wrong = "";

        // Load a word in each lane group and look both up
        slice_write(1, group0_row, earlier);
        slice_idle(1);
        slice_write(7, group1_row, match_all_rule(one_bit(15)));
        slice_idle(1);
        slice_lookup(group0_row / 4, key_for_rule(earlier));
        slice_idle(3);
        slice_lookup(group1_row / 4, random_key());
        slice_idle(SLICE_LATENCY + 2);
        if (slice_wrong > 0)
          fail($sformatf("%0d wrong slice results ahead of the %0d-edge reset %0d edges after a write, from words that the previous clear left; first: %s",
                         slice_wrong, length, distance, slice_first_wrong));
        slice_wrong = 0;
        slice_first_wrong = "";

        // Write lane 3, then reset the slice
        slice_write(3, row, word);
        slice_idle(distance - 1);
        slice_reset(length);
        slice_wait_clear();

        // Look up every map once the clear is over
        for (int map = 0; map < 16; map++) begin
          slice_lookup(map, random_key());
          slice_idle(3);
        end

        // Write the word again and find it
        slice_write(3, row, word);
        slice_idle(1);
        slice_lookup(row / 4, random_key());
        slice_idle(SLICE_LATENCY + 2);

        if (slice_wrong > 0) begin
          failed_cases++;
          fail($sformatf("%0d-edge slice reset %0d edges after a write to lane 3 row %0d: %0d wrong results, first: %s",
                         length, distance, row, slice_wrong, slice_first_wrong));
        end
      end
      $display("[short-reset-slice] %0d-edge resets 1 to 6 edges after a write checked, %0d slice results so far",
               length, slice_results - results_before);
    end

    @(negedge clk);
    slice_check_on = 1'b0;
    slice_clock_on = 1'b0;
    $display("[short-reset-slice] 36 cases, %0d failed, %0d slice results checked", failed_cases,
             slice_results - results_before);
  endtask

  // ---------------------------------------------------------------------------
  // Run: one-edge core resets around a rule commit

  localparam int COMMIT_FIRST_EDGE = 3;
  localparam int COMMIT_LAST_EDGE = 16;

  // Forget what the bench wrote, after a core reset has cleared it
  function automatic void forget_tables();
    for (int map = 0; map < 16; map++) begin
      for (int n = 0; n < 192; n++) intended_rule[map][n] = '0;
      rule_list[map].delete();
    end
    for (int sel = 0; sel < 64; sel++) intended_entry[sel] = '0;
    recent_map = -1;
  endfunction

  // Return at a negedge of mgmt_clk whose next clk edge lies lead_min to lead_max ns ahead
  task automatic mgmt_align_lead(real lead_min, real lead_max, output real lead);
    forever begin
      mgmt_align();
      lead = clk_edge_time + period_ns - $realtime;
      if (lead <= 0.0) lead += period_ns;
      if (lead >= lead_min && lead <= lead_max) break;
    end
  endtask

  task automatic commit_across_reset(int pair, int offset, int phase);
    int slice_number;
    int lane;
    int other_lane;
    int map;
    int other_map;
    int rule;
    int other_rule;
    int slot;
    rule_word_t word;
    bit [31:0] data;
    bit [63:0] value;
    real t_req;
    real t_ack;
    real lead;
    int status;
    bit kept;
    string when;
    int results_before;
    slice_number = pair + 2 * phase;
    lane = (phase == pair) ? 3 : 8;
    other_lane = (lane + 6) % 12;
    map = (3 * offset + 7 * phase + 5 * pair) % 16;
    other_map = (map + 9) % 16;
    rule = 48 * slice_number + 4 * lane + offset % 4;
    other_rule = 48 * slice_number + 4 * other_lane + (offset + 1) % 4;
    slot = rule_slot(map, rule);
    word = match_all_rule(one_bit(63) | one_bit(32 + offset));
    results_before = results_checked;

    // Load a word in the other lane group of the same slice
    write_rule(other_map, other_rule, match_all_rule(one_bit(15)));
    wait_rules_written();

    // Raise the commit at a chosen phase: mgmt_clk samples reg_req 2 ns after it rises, which is two or
    // three clk edges later depending on the lead of the next clk edge
    stage_load({29'h0, word}, 227);
    mgmt_wait(6);
    if (phase == 0) mgmt_align_lead(0.05, 0.28, lead);
    else mgmt_align_lead(0.56, 0.78, lead);
    fork
      reg_xfer(1'b1, 16'h4000 + 16'(slot), $urandom, 1'b0, data, t_req, t_ack, status);
      begin
        wait (reg_req === 1'b1);
        repeat (offset - 1) @(posedge clk);
        core_reset(1);
      end
    join
    forget_tables();
    wait_core_ready();
    mgmt_align();
    if (status != 0) fail($sformatf("rule commit across a one-edge core reset ended with status %0d", status));

    // Keep the word of a commit acknowledged after initialization, which the core made after the clear
    kept = t_ack > t_core_ready;
    if (kept) begin
      push_rule_version(slot, '{word, NEVER, NEVER, t_req, t_ack, NEVER});
      pending.push_back('{slot, t_req});
      intended_rule[map][rule] = word;
      rule_list[map].push_back(rule);
    end
    wait_rules_written();

    // Enable a selector on every map and look each up twice
    for (int sel = 0; sel < 16; sel++) write_selector(sel, make_entry(1'b1, sel, 64'h0, 64'h0));
    @(negedge clk);
    for (int round = 0; round < 2; round++)
      for (int sel = 0; sel < 16; sel++) begin
        send_key(sel);
        idle_slots(3 + int'($urandom % 3));
      end
    drain_results();
    mgmt_align();
    read_counter(2 * map, value);
    read_counter(2 * map + 1, value);
    read_counter(2 * other_map + 1, value);
    if (kept) when = "after";
    else when = "during";
    $display("[short-reset-write] slice %0d lane %0d map %0d: reset sampled at clk edge %0d after reg_req rose (lead %0.3f ns), acknowledged %s initialization, %0d results checked",
             slice_number, lane, map, offset, lead, when, results_checked - results_before);
  endtask

  task automatic test_short_reset_write();
    test_slice_short_reset();

    tag = "short-reset-write";
    wait_core_ready();
    mgmt_align();
    for (int pair = 0; pair < 2; pair++)
      for (int offset = COMMIT_FIRST_EDGE; offset <= COMMIT_LAST_EDGE; offset++)
        for (int phase = 0; phase < 2; phase++) commit_across_reset(pair, offset, phase);

    // Write rules and selectors after the sweep
    tag = "short-reset-rules";
    for (int map = 0; map < 16; map++) begin
      write_rule(map, 48 * (map % 4) + 4 * ((5 * map) % 12) + map % 4, random_rule(one_bit(map) | one_bit(40)));
      write_rule(map, 48 * ((map + 2) % 4) + 4 * ((7 * map + 3) % 12) + (map + 1) % 4, random_rule(one_bit(16 + map)));
    end
    wait_rules_written();
    for (int sel = 0; sel < 16; sel++)
      write_selector(sel, make_entry(sel % 5 != 4, sel, one_bit(48 + sel % 8), (sel % 3 == 0) ? one_bit(56 + sel % 8) : 64'h0));
    stream_sels.delete();
    for (int sel = 0; sel < 16; sel++) stream_sels.push_back(sel);
    run_stream(160, 4, 6);
    drain_results();
    mgmt_align();
    check_all_counters(0, 3);
    $display("[short-reset-rules] 32 rules written after the sweep, %0d results checked in all", results_checked);
  endtask

  // ---------------------------------------------------------------------------
  // Run: one- and two-edge core resets with keys in flight

  // Load a rule in a west and an east slice of maps 0 to 3, and point selectors 0 to 3 at them
  task automatic load_reset_tables();
    for (int map = 0; map < 4; map++) begin
      write_rule(map, 48 * (2 * (map % 2)) + 4 * (map + 1) + map % 4, random_rule(one_bit(8 * map)));
      write_rule(map, 48 * (2 * (map % 2) + 1) + 4 * (11 - map) + (map + 1) % 4, random_rule(one_bit(8 * map + 4)));
    end
    wait_rules_written();
    for (int sel = 0; sel < 4; sel++)
      write_selector(sel, make_entry(1'b1, sel, one_bit(48 + sel), (sel % 2) ? one_bit(56 + sel) : 64'h0));
  endtask

  task automatic keys_across_reset(int distance, int length);
    int reset_step;
    int last_step;
    int old_maps [$];
    rule_word_t old_rules [$];
    int results_before;
    results_before = results_checked;

    // Send keys every four edges, the last accepted one distance edges before the first low edge, and
    // go on through the reset and initialization
    reset_step = 32 + distance;
    last_step = reset_step + length + FIRST_KEY_EDGE + 24;
    @(negedge clk);
    for (int step = 1; step <= last_step; step++) begin
      if (step == reset_step) begin
        rst_n = 1'b0;
        model_core_reset();
      end
      if (step == reset_step + length) rst_n = 1'b1;
      if (step % 4 == 0) send_key((step / 4) % 4);
      else idle_slots(1);
    end
    for (int map = 0; map < 4; map++)
      foreach (rule_list[map][i]) begin
        old_maps.push_back(map);
        old_rules.push_back(intended_rule[map][rule_list[map][i]]);
      end
    forget_tables();
    drain_results();
    mgmt_align();
    check_discard_now();

    // Aim keys at the rules held before the reset, through enabled selectors with empty bitmaps
    for (int sel = 0; sel < 4; sel++) write_selector(sel, make_entry(1'b1, sel, 64'h0, 64'h0));
    @(negedge clk);
    foreach (old_rules[i]) begin
      key_slot(1'b1, 6'(old_maps[i]), key_for_rule(old_rules[i]), random_64());
      idle_slots(3);
    end
    drain_results();
    mgmt_align();
    check_all_counters(0, 3);

    // Load the tables again and check keys on them
    load_reset_tables();
    stream_sels = '{0, 1, 2, 3};
    run_stream(24, 4, 4);
    drain_results();
    mgmt_align();
    check_all_counters(0, 3);
    $display("[short-reset-keys] %0d-edge reset %0d edges after the last accepted key: %0d results checked, tables cleared and reloaded",
             length, distance, results_checked - results_before);
  endtask

  task automatic test_short_reset_keys();
    tag = "short-reset-keys";
    wait_core_ready();
    mgmt_align();
    load_reset_tables();
    $display("[short-reset-keys] maps 0 to 3 loaded, selectors 0 to 3 enabled");
    for (int distance = 1; distance <= 4; distance++) begin
      if (distance > 1) keys_across_reset(distance, 8);
      keys_across_reset(distance, 2);
      keys_across_reset(distance, 1);
      keys_across_reset(distance, 2);
    end
    check_discard_now();
  endtask

  // ---------------------------------------------------------------------------
  // Run sequencing

  initial begin
    void'($value$plusargs("test=%s", test_name));
    for (int map = 0; map < 16; map++)
      for (int n = 0; n < 192; n++) intended_rule[map][n] = '0;
    for (int sel = 0; sel < 64; sel++) intended_entry[sel] = '0;
    $display("[%s] starting, clk %0.3f ns, mgmt_clk 4.0 ns offset %0d ps", test_name, period_ns, mgmt_phase_ps);
    if (test_name != "core_reset") begin
      power_up();
    end else begin
      fork
        power_up();
        test_core_reset();
      join
    end

    case (test_name)
      "workload": test_workload();
      "row3": test_row3();
      "selector": test_selector();
      "core_reset": ;
      "core_reset_window": begin
        test_core_reset_window();
        test_short_reset_keys();
        test_short_reset_write();
      end
      "mgmt_reset": test_mgmt_reset();
      "mgmt_reset_ack": test_mgmt_reset_ack();
      "rule_buffer": test_rule_buffer();
      "write_order": test_write_order();
      "close_keys": test_close_keys();
      "fields": begin
        test_fields();
        test_boundaries();
      end
      "boundaries": test_boundaries();
      "counters": test_counters();
      "short_reset_write": test_short_reset_write();
      "short_reset_keys": test_short_reset_keys();
      default: fail({"unknown test ", test_name});
    endcase

    drain_results();
    if (keys_accepted > 0) print_latency();
    $display("[%s] %0d keys accepted, %0d discarded, %0d results and %0d reads checked, %0d errors",
             tag, keys_accepted, keys_discarded, results_checked, reads_checked, errors);
    if (errors == 0 && (results_checked > 0 || reads_checked > 0)) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule

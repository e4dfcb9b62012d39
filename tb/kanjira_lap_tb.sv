`timescale 1ns/1ps

module kanjira_lap_tb;

  import lap_l1_model_pkg::*;

  // ring registers
  localparam int REG_CTRL = 'h00;
  localparam int REG_THRESHOLD = 'h01;
  localparam int REG_DISTANCE = 'h02;
  localparam int REG_STORE_LIMIT = 'h03;

  // counters, numbered from register 0x10
  localparam int C_PROBES = 0;
  localparam int C_PROBE_HITS = 1;
  localparam int C_PROBE_CONFLICTS = 2;
  localparam int C_PREDICTIONS = 3;
  localparam int C_FILL_REQUESTS = 4;
  localparam int C_FILLS_WRITTEN = 5;
  localparam int C_FILLS_POISONED = 6;
  localparam int C_FILL_ERRORS = 7;
  localparam int C_FILLS_DELAYED = 8;
  localparam int C_TRAINS = 9;
  localparam int C_TRAIN_CONFLICTS = 10;
  localparam int C_TRAIN_IGNORED = 11;
  localparam int C_CLAIMS = 12;
  localparam int C_CLAIMS_REFUSED = 13;
  localparam int C_RELEASES = 14;
  localparam int C_ANCHORS = 15;

  localparam int STREAMS = 192;
  localparam int MAX_SLOTS = 24;
  localparam longint STORE_REGION = 64'h0000_7F00_0000_0000;

  // revision under test
`ifdef REVISION_FILL_AGE_GRANT
  localparam bit FILL_AGE_REVISION = 1'b1;
`else
  localparam bit FILL_AGE_REVISION = 1'b0;
`endif

  // ports
  logic         clk;
  logic         rst_n;
  logic [2:0]   prb_valid;
  logic [143:0] prb_addr;
  logic [5:0]   prb_size;
  logic [17:0]  prb_tag;
  logic [2:0]   agu_valid;
  logic [143:0] agu_addr;
  logic [2:0]   prb_hit;
  logic [191:0] prb_data;
  logic         fill_req_valid;
  logic         fill_req_ready;
  logic [44:0]  fill_req_addr;
  logic [4:0]   fill_req_id;
  logic         fill_rsp_valid;
  logic         fill_rsp_ready;
  logic [4:0]   fill_rsp_id;
  logic [63:0]  fill_rsp_data;
  logic         fill_rsp_error;
  logic         fill_idle;
  logic [1:0]   st_valid;
  logic [95:0]  st_addr;
  logic [3:0]   st_size;
  logic         inv_valid;
  logic [41:0]  inv_addr;
  logic         inv_flush;
  logic [2:0]   ren_valid;
  logic [143:0] ren_pc;
  logic [2:0]   ren_pred_valid;
  logic [143:0] ren_pred_addr;
  logic [17:0]  ren_pred_tag;
  logic [1:0]   ret_valid;
  logic [95:0]  ret_pc;
  logic [95:0]  ret_addr;
  logic         ring_clk;
  logic         ring_rst_n;
  logic         ring_in_valid;
  logic [45:0]  ring_in_data;
  logic         ring_out_valid;
  logic [45:0]  ring_out_data;
  logic         scan_en;
  logic [16:0]  scan_in;
  logic [16:0]  scan_out;

  kanjira_lap dut (.*);

  // clocks
  real period_ns;
  real ring_period_ns;

  initial begin
    clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.176;
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    ring_clk = 1'b0;
    ring_period_ns = 10.0;
    #3.3;
    forever begin
      #(ring_period_ns / 2.0);
      ring_clk = ~ring_clk;
    end
  end

  // run state
  string test_name;
  int    cycle;
  int    errors;
  int    error_prints;
  L1Model l1;

  function automatic void fail(string message);
    errors++;
    if (error_prints < 60) begin
      $display("BENCH FAIL cycle %0d (%0t): %s", cycle, $realtime, message);
      error_prints++;
    end
  endfunction

  function automatic void covered(string finding, string text);
    $display("COVER %s %s", finding, text);
  endfunction

  // address map
  function automatic logic [2:0] word_bank(logic [44:0] word);
    return word[2:0] ^ word[5:3] ^ word[8:6] ^ word[11:9];
  endfunction

  function automatic logic [6:0] word_row(logic [44:0] word);
    return word[9:3];
  endfunction

  function automatic logic [47:0] address_of(int bank, int row, logic [34:0] tag);
    logic [47:0] address;
    address = {tag, row[6:0], 6'd0};
    address[5:3] = bank[2:0] ^ address[8:6] ^ address[11:9] ^ address[14:12];
    return address;
  endfunction

  // core reset, as seen two cycles after rst_n
  bit rst_drive [64];
  bit drv_rst_n;
  int core_first_out;

  function automatic bit core_reset_in(int at);
    if (at < 2) return 1'b1;
    return !rst_drive[(at - 2) % 64];
  endfunction

  // streams of the bench program
  int          stream_count;
  logic [47:0] stream_pc [STREAMS];
  longint      stream_base [STREAMS];
  longint      stream_stride [STREAMS];
  int          stream_size [STREAMS];
  int          stream_ren [STREAMS];
  int          stream_ret [STREAMS];
  bit          stream_random [STREAMS];
  logic [5:0]  stream_tag [STREAMS];
  int          stream_pred_cycle [STREAMS];
  int          stream_pred_count [STREAMS];
  int          stream_exact_count [STREAMS];
  bit          stream_last_exact [STREAMS];
  int          stream_fill_count [STREAMS];
  int          stream_fill_first [STREAMS];
  int          stream_fill_eighth [STREAMS];
  int          stream_repeats [STREAMS];
  bit [7:0]    stream_fill_banks [STREAMS];
  logic [44:0] stream_first_fill [STREAMS];
  int          stream_span [STREAMS];

  function automatic int new_stream(logic [47:0] pc, longint base, longint stride, int size);
    int sid;
    if (stream_count >= STREAMS) begin
      fail("the bench program has too many loads");
      return STREAMS - 1;
    end
    sid = stream_count;
    stream_count++;
    stream_pc[sid] = pc;
    stream_base[sid] = base;
    stream_stride[sid] = stride;
    stream_size[sid] = size;
    stream_ren[sid] = 0;
    stream_ret[sid] = 0;
    stream_random[sid] = 1'b0;
    stream_tag[sid] = '0;
    stream_pred_cycle[sid] = -1;
    stream_pred_count[sid] = 0;
    stream_exact_count[sid] = 0;
    stream_last_exact[sid] = 1'b0;
    stream_fill_count[sid] = 0;
    stream_fill_first[sid] = 0;
    stream_fill_eighth[sid] = 0;
    stream_repeats[sid] = 0;
    stream_fill_banks[sid] = '0;
    stream_first_fill[sid] = '0;
    stream_span[sid] = 3;
    return sid;
  endfunction

  function automatic logic [47:0] element(int sid, int index);
    logic [63:0] scattered;
    if (stream_random[sid]) begin
      scattered = initial_word(45'(sid * 100003 + index));
      return {stream_base[sid][47:24], scattered[20:0], 3'b000};
    end
    return 48'(stream_base[sid] + longint'(index) * stream_stride[sid]);
  endfunction

  function automatic logic [44:0] element_word(int sid, int index);
    logic [47:0] address;
    address = element(sid, index);
    return address[47:3];
  endfunction

  function automatic logic [44:0] address_word(int bank, int row, logic [34:0] tag);
    logic [47:0] address;
    address = address_of(bank, row, tag);
    return address[47:3];
  endfunction

  function automatic bit one_word(logic [47:0] address, logic [1:0] size);
    return (int'(address[2:0]) + (1 << size)) <= 8;
  endfunction

  // the word a stream reads, or -1
  function automatic int stream_of_word(logic [44:0] word);
    longint offset;
    longint guess;
    for (int sid = 0; sid < stream_count; sid++) begin
      if (stream_random[sid]) continue;
      if (stream_stride[sid] == 0) begin
        if (element_word(sid, 0) == word) return sid;
        continue;
      end
      offset = longint'({word, 3'b000}) - stream_base[sid];
      guess = offset / stream_stride[sid];
      for (longint index = guess - 1; index <= guess + 1; index++) begin
        if (index < -96 || index > longint'(stream_ren[sid]) + 96) continue;
        if (element_word(sid, int'(index)) == word) return sid;
      end
    end
    return -1;
  endfunction

  // staged inputs of the current cycle
  bit          s_prb_valid [3];
  logic [47:0] s_prb_addr [3];
  logic [1:0]  s_prb_size [3];
  logic [5:0]  s_prb_tag [3];
  int          s_prb_want [3];
  bit          agu_now_valid [3];
  logic [47:0] agu_now_addr [3];
  bit          agu_next_valid [3];
  logic [47:0] agu_next_addr [3];
  bit          s_ren_valid [3];
  logic [47:0] s_ren_pc [3];
  int          s_ren_sid [3];
  int          s_ren_index [3];
  logic [47:0] s_ren_truth [3];
  bit          s_ren_wrong [3];
  bit          s_ren_probe [3];
  int          s_ren_want [3];
  bit          s_ret_valid [2];
  logic [47:0] s_ret_pc [2];
  logic [47:0] s_ret_addr [2];
  bit          s_st_valid [2];
  logic [47:0] s_st_addr [2];
  logic [1:0]  s_st_size [2];
  bit          s_inv_valid;
  logic [41:0] s_inv_line;
  bit          s_inv_flush;
  bit          s_inv_gone;
  bit          s_st_drained [2];
  bit          s_fill_req_ready;
  bit          s_fill_rsp_valid;
  logic [4:0]  s_fill_rsp_id;
  logic [63:0] s_fill_rsp_data;
  bit          s_fill_rsp_error;
  bit          s_fill_idle;

  // want codes: probes 1 hit, 2 miss, 3 from the buffer shadow; renames 1 exact, 2 none, 3 some
  function automatic void stage_probe(int pipe, logic [47:0] address, int size, logic [5:0] tag,
                                      bit agu_ok, logic [47:0] agu_address, int want);
    s_prb_valid[pipe] = 1'b1;
    s_prb_addr[pipe] = address;
    s_prb_size[pipe] = size[1:0];
    s_prb_tag[pipe] = tag;
    s_prb_want[pipe] = want;
    agu_next_valid[pipe] = agu_ok;
    agu_next_addr[pipe] = agu_address;
  endfunction

  function automatic void stage_rename(int lane, int sid, bit probe, int want);
    s_ren_valid[lane] = 1'b1;
    s_ren_pc[lane] = stream_pc[sid];
    s_ren_sid[lane] = sid;
    s_ren_index[lane] = stream_ren[sid];
    s_ren_truth[lane] = element(sid, stream_ren[sid]);
    s_ren_wrong[lane] = 1'b0;
    s_ren_probe[lane] = probe;
    s_ren_want[lane] = want;
    stream_ren[sid]++;
  endfunction

  function automatic void stage_rename_pc(int lane, logic [47:0] pc, int want);
    s_ren_valid[lane] = 1'b1;
    s_ren_pc[lane] = pc;
    s_ren_sid[lane] = -1;
    s_ren_index[lane] = 0;
    s_ren_truth[lane] = '0;
    s_ren_wrong[lane] = 1'b0;
    s_ren_probe[lane] = 1'b0;
    s_ren_want[lane] = want;
  endfunction

  function automatic void stage_retire(int lane, int sid);
    s_ret_valid[lane] = 1'b1;
    s_ret_pc[lane] = stream_pc[sid];
    s_ret_addr[lane] = element(sid, stream_ret[sid]);
    stream_ret[sid]++;
  endfunction

  function automatic void stage_store(int lane, logic [47:0] address, int size);
    s_st_valid[lane] = 1'b1;
    s_st_addr[lane] = address;
    s_st_size[lane] = size[1:0];
  endfunction

  function automatic void stage_invalidate(logic [41:0] line);
    s_inv_valid = 1'b1;
    s_inv_line = line;
  endfunction

  function automatic void stage_flush();
    s_inv_flush = 1'b1;
  endfunction

  function automatic void stage_retire_at(int lane, logic [47:0] pc, logic [47:0] address);
    s_ret_valid[lane] = 1'b1;
    s_ret_pc[lane] = pc;
    s_ret_addr[lane] = address;
  endfunction

  // stores drained into the L1 ahead of their report
  typedef struct {
    int          at;
    logic [47:0] addr;
    int          size;
  } drain_t;

  drain_t      drain_queue [$];
  logic [63:0] drain_old [logic [44:0]];

  function automatic void drain_store(logic [47:0] address, int size, int lag);
    logic [47:0] end_address;
    logic [44:0] word;
    drain_t      report;
    end_address = address + ((48'd1 << size) - 48'd1);
    for (int k = 0; k < 2; k++) begin
      if (k == 1 && end_address[47:3] == address[47:3]) break;
      word = k == 0 ? address[47:3] : end_address[47:3];
      if (!drain_old.exists(word)) drain_old[word] = l1.read(word);
      l1.write_ahead(word);
    end
    report.at = cycle + lag;
    report.addr = address;
    report.size = size;
    drain_queue.push_back(report);
  endfunction

  function automatic bit drain_pending(logic [47:0] address, int size);
    logic [47:0] end_address;
    end_address = address + ((48'd1 << size) - 48'd1);
    return drain_old.exists(address[47:3]) || drain_old.exists(end_address[47:3]);
  endfunction

  // due store reports and evicted lines
  function automatic void l1_reports();
    for (int lane = 0; lane < 2; lane++) begin
      if (s_st_valid[lane] || drain_queue.size() == 0 || drain_queue[0].at > cycle) continue;
      stage_store(lane, drain_queue[0].addr, drain_queue[0].size);
      s_st_drained[lane] = 1'b1;
      void'(drain_queue.pop_front());
    end
    if (!s_inv_valid && l1.leaving.size() > 0) begin
      stage_invalidate(l1.leaving.pop_front());
      s_inv_gone = 1'b1;
    end
  endfunction

  // per-cycle logs, indexed by cycle modulo 16
  typedef struct {
    bit          valid;
    logic [47:0] pc;
    int          sid;
    int          index;
    logic [47:0] truth;
    bit          wrong;
    bit          probe;
    int          want;
    bit          got;
    logic [47:0] pred;
    logic [5:0]  tag;
  } rename_t;

  typedef struct {
    bit          valid;
    logic [47:0] addr;
    logic [1:0]  size;
    logic [5:0]  tag;
    bit          agu_valid;
    logic [47:0] agu_addr;
    logic [63:0] word;
    bit          alt_valid;
    logic [63:0] alt_word;
    int          want;
  } probe_t;

  rename_t ren_log [16][3];
  probe_t  prb_log [16][3];

  // what the bench knows of the buffer
  typedef struct {
    bit          filled;
    logic [44:0] word;
    int          returned;
    int          accepted;
    bit          maybe;
    bit          dead;
    longint      quiet;
    bit          ready_low;
  } shadow_t;

  shadow_t shadow [8][128];
  longint  bank_quiet [8];
  int      row_clear [8][128];
  int      word_clear [logic [44:0]];
  int      ready_low_cycle;
  int      flush_cycle;

  function automatic bit certain(logic [44:0] word);
    shadow_t entry;
    int bank;
    bank = word_bank(word);
    entry = shadow[bank][word_row(word)];
    return entry.filled && entry.word == word && !entry.maybe && !entry.dead && !entry.ready_low &&
           (bank_quiet[bank] - entry.quiet >= 6);
  endfunction

  function automatic void clear_word(logic [44:0] word, int at);
    int bank;
    int row;
    bank = word_bank(word);
    row = word_row(word);
    word_clear[word] = at;
    row_clear[bank][row] = at;
    if (shadow[bank][row].filled) begin
      if (certain(shadow[bank][row].word) || (shadow[bank][row].word == word && at >= shadow[bank][row].accepted - 1)) begin
        shadow[bank][row].dead = 1'b1;
      end else begin
        shadow[bank][row].maybe = 1'b1;
      end
    end
  endfunction

  function automatic void shadow_fill(logic [44:0] word, int at, int accepted);
    int bank;
    int row;
    bank = word_bank(word);
    row = word_row(word);
    shadow[bank][row].filled = 1'b1;
    shadow[bank][row].word = word;
    shadow[bank][row].returned = at;
    shadow[bank][row].accepted = accepted;
    shadow[bank][row].quiet = bank_quiet[bank];
    shadow[bank][row].dead = (word_clear.exists(word) && word_clear[word] >= accepted - 1) || flush_cycle >= accepted - 1;
    shadow[bank][row].maybe = row_clear[bank][row] >= accepted - 4;
    shadow[bank][row].ready_low = ready_low_cycle >= accepted - 8;
  endfunction

  // a fill accepted up to the cycle after the flush is poisoned
  function automatic void shadow_flush(int at);
    flush_cycle = at;
    for (int bank = 0; bank < 8; bank++) begin
      for (int row = 0; row < 128; row++) begin
        if (shadow[bank][row].filled) shadow[bank][row].dead = 1'b1;
      end
    end
  endfunction

  function automatic void shadow_reset();
    for (int bank = 0; bank < 8; bank++) begin
      for (int row = 0; row < 128; row++) begin
        shadow[bank][row].filled = 1'b0;
        shadow[bank][row].dead = 1'b0;
        shadow[bank][row].maybe = 1'b0;
      end
    end
  endfunction

  // in the fill age grant revision a bank grants no probe while it holds an aged entry. A return in cycle R
  // can be aged only in P1 = R+6, the cycle of its write. Every P1 cycle from R+2 on that no probe takes
  // writes one returned entry of the bank, and an entry returned before R-4 has been written by R+1.
  typedef struct {
    int     at;
    longint quiet;
  } return_t;

  return_t bank_returns [8][$];

  function automatic bit aged_fill_possible(int bank, int p1_cycle);
    int returned;
    if (!FILL_AGE_REVISION) return 1'b0;
    while (bank_returns[bank].size() > 0 && bank_returns[bank][0].at + 20 < p1_cycle) void'(bank_returns[bank].pop_front());
    foreach (bank_returns[bank][k]) begin
      if (p1_cycle != bank_returns[bank][k].at + 6) continue;
      returned = 0;
      foreach (bank_returns[bank][other]) returned += bank_returns[bank][other].at >= bank_returns[bank][k].at - 4;

      // the quiet cycles since the return may include R+1, in which the entry is not yet returned
      if (bank_quiet[bank] - bank_returns[bank][k].quiet - 1 < returned) return 1'b1;
    end
    return 1'b0;
  endfunction

  // several probes on one bank in the fill age grant revision: the pipe first in priority wins whenever every
  // one of them finds its own word valid and no aged entry can hold the bank, so an unaged fill never takes a
  // bank from requesting probes. Gives -1 when the winner is not known.
  function automatic int contest_winner(int at, int bank);
    int pipe;
    int winner;
    if (!FILL_AGE_REVISION || aged_fill_possible(bank, at + 1)) return -1;
    winner = -1;
    for (int k = 0; k < 3; k++) begin
      pipe = (priority_pipe(at + 1) + k) % 3;
      if (!prb_log[at % 16][pipe].valid || word_bank(prb_log[at % 16][pipe].addr[47:3]) != bank) continue;
      if (!certain(prb_log[at % 16][pipe].addr[47:3])) return -1;
      if (winner < 0) winner = pipe;
    end
    return winner;
  endfunction

  function automatic int find_certain(int bank, int avoid_row);
    for (int row = 0; row < 128; row++) begin
      if (row == avoid_row) continue;
      if (shadow[bank][row].filled && certain(shadow[bank][row].word)) return row;
    end
    return -1;
  endfunction

  // slot view, rebuilt from the predictions
  typedef struct {
    bit          known;
    bit          gen;
    logic [31:0] pc;
    logic [47:0] last;
    bit          stride_known;
    logic [47:0] stride;
    int          flipped;
  } view_t;

  typedef struct {
    int          at;
    bit          gen;
    bit          match;
    logic [47:0] diff;
  } report_t;

  view_t   view [32];
  bit      view_off;
  report_t reports [32][$];
  int      flips_seen;

  function automatic void forget_slots();
    for (int slot = 0; slot < 32; slot++) begin
      view[slot].known = 1'b0;
      reports[slot].delete();
    end
  endfunction

  // bench counts since the last core reset
  longint n_probes;
  longint n_hits;
  longint n_predictions;
  longint n_fill_requests;
  longint n_fill_ok;
  longint n_fill_errors;
  longint n_retires;
  longint n_dropped;
  bit     dropped_error;
  longint n_returns;
  longint n_exact;
  longint n_probe_sent_total;
  longint n_wrong;
  longint n_mismatches;
  longint n_overtakes;
  longint n_must_hit;
  longint n_must_miss;
  longint n_contested;

  // traffic generator
  bit traffic_rename;
  bit traffic_retire;
  bit traffic_stores;
  bit auto_probe;
  bit auto_expect;
  int store_percent;
  int invalidate_percent;
  int drain_lag_max;
  int remote_percent;
  int wrong_interval;
  int wrong_groups;
  int wrong_left;
  int wrong_timer;
  bit probe_wrong_path;
  int wrong_agu_span;
  int body [$];
  int ren_pos;
  int ret_pos;
  int saved_ren_pos;
  int saved_ren [STREAMS];

  // L1 port state
  bit          rsp_presenting;
  int          idle_from;
  bit          idle_seen;
  int          stale_hold;
  bit          prev_req_valid;
  bit          prev_req_ready;
  logic [44:0] prev_req_addr;
  logic [4:0]  prev_req_id;
  int          last_transfer_id;
  int          last_transfer_cycle;
  int          transfer_cycles [$];
  logic [44:0] transfer_words [$];
  int          recent_ids [$];
  logic [44:0] last_transfer_word;
  longint      n_transfers_total;
  int          word_check;
  int          requests_of [logic [44:0]];
  logic [44:0] fill_floor;
  logic [44:0] fill_ceiling;

  // ring model
  typedef struct {
    bit          write;
    int          hop;
    int          number;
    logic [31:0] data;
    int          ticket;
    int          not_before;
  } packet_t;

  packet_t     ring_queue [$];
  int          ring_cycle;
  bit          ring_rst_drive [64];
  bit          ring_reset_request;
  bit          ring_pending_valid;
  packet_t     ring_pending;
  bit          ring_pending_known;
  logic [31:0] ring_answer [int];
  bit          ring_done [int];
  bit          ring_lost [int];
  int          ring_tickets;
  logic [31:0] cfg_model [4];
  bit          cfg_predict;
  int          cfg_predict_cycle;
  bit          cfg_fill;
  int          cfg_fill_cycle;
  logic [31:0] counters [16];
  logic [31:0] counters_before [16];

  // model ring nodes on both sides of the block, which the bench holds only once
  bit          chain_on;
  logic [31:0] node_regs [2][64];
  int          node_acts [2][int];
  bit          front_valid;
  packet_t     front_out;
  int          ring_answer_hop [int];
  real         ring_taken_at [int];

  function automatic packet_t model_node(int node, packet_t packet);
    packet_t out;
    out = packet;
    if (packet.hop == 0) begin
      if (node_acts[node].exists(packet.ticket)) node_acts[node][packet.ticket]++;
      else node_acts[node][packet.ticket] = 1;
      if (packet.write) node_regs[node][packet.number] = packet.data;
      else out.data = node_regs[node][packet.number];
      out.hop = 127;
    end else begin
      out.hop = packet.hop - 1;
    end
    return out;
  endfunction

  function automatic bit ring_reset_in(int at);
    if (at < 2) return 1'b1;
    return !ring_rst_drive[(at - 2) % 64];
  endfunction

  function automatic void config_changed();
    if (cfg_predict != cfg_model[REG_CTRL][0]) begin
      cfg_predict = cfg_model[REG_CTRL][0];
      cfg_predict_cycle = cycle;
      forget_slots();
    end
    if (cfg_fill != cfg_model[REG_CTRL][1]) begin
      cfg_fill = cfg_model[REG_CTRL][1];
      cfg_fill_cycle = cycle;
    end
  endfunction

  function automatic void config_defaults();
    cfg_model[REG_CTRL] = 32'd0;
    cfg_model[REG_THRESHOLD] = 32'd2;
    cfg_model[REG_DISTANCE] = 32'd8;
    cfg_model[REG_STORE_LIMIT] = 32'd4;
    config_changed();
  endfunction

  function automatic bit predictions_forbidden(int at);
    if (at < core_first_out + 128) return 1'b1;
    if (!cfg_predict && at > cfg_predict_cycle + 350) return 1'b1;
    return 1'b0;
  endfunction

  // claim start addresses that recent retires of a PC can produce
  function automatic bit claim_candidate(logic [31:0] pc, logic [47:0] address);
    int first;
    for (int sid = 0; sid < stream_count; sid++) begin
      if (stream_pc[sid][33:2] != pc || stream_random[sid]) continue;
      if (stream_stride[sid] == 0) begin
        if (element(sid, 0) == address) return 1'b1;
        continue;
      end
      first = stream_ret[sid] - 24;
      for (int index = first; index < stream_ret[sid]; index++) begin
        for (int multiple = 1; multiple <= stream_span[sid]; multiple++) begin
          if (element(sid, index + multiple) == address) return 1'b1;
        end
      end
    end
    return 1'b0;
  endfunction

  // a slot may hold a multiple of its load's stride, because a lost drop
  // record makes the table see only every second instance
  function automatic bit stride_of(logic [31:0] pc, logic [47:0] step);
    for (int sid = 0; sid < stream_count; sid++) begin
      if (stream_pc[sid][33:2] != pc || stream_random[sid]) continue;
      for (int multiple = 1; multiple <= stream_span[sid]; multiple++) begin
        if (step == 48'(stream_stride[sid] * multiple)) return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // slots claimed since the core reset while predictions were on start at a claim address
  function automatic bit slots_trusted();
    return cfg_predict && cfg_predict_cycle + 400 <= core_first_out + 128;
  endfunction

  // rename group of one cycle against the slot view
  function automatic void check_group(int at, bit [2:0] valid, logic [47:0] pred [3], logic [5:0] tag [3],
                                      logic [31:0] pc [3], bit [2:0] alive);
    int          lanes [$];
    logic [47:0] step;
    logic [47:0] expected;
    bit          anchored;
    bit          claimed;
    int          slot;
    bit          gen;
    bit [31:0]   done;

    for (int i = 0; i < 3; i++) begin
      for (int j = i + 1; j < 3; j++) begin
        if (!alive[i] || !alive[j]) continue;
        if (pc[i] == pc[j] && (valid[i] != valid[j] || (valid[i] && tag[i] != tag[j]))) begin
          fail($sformatf("rename lanes %0d and %0d carry one PC but get different predictions", i, j));
        end
        if (pc[i] != pc[j] && valid[i] && valid[j] && tag[i][4:0] == tag[j][4:0]) begin
          fail($sformatf("rename lanes %0d and %0d with different PCs share slot %0d", i, j, tag[i][4:0]));
        end
      end
    end

    done = '0;
    for (int lane = 0; lane < 3; lane++) begin
      if (!valid[lane]) continue;
      slot = tag[lane][4:0];
      if (done[slot]) continue;
      done[slot] = 1'b1;
      gen = tag[lane][5];
      lanes.delete();
      for (int other = lane; other < 3; other++) begin
        if (valid[other] && tag[other][4:0] == slot) lanes.push_back(other);
      end

      step = '0;
      if (lanes.size() >= 2) begin
        step = pred[lanes[1]] - pred[lanes[0]];
        for (int k = 2; k < lanes.size(); k++) begin
          if (pred[lanes[k]] - pred[lanes[k - 1]] != step) begin
            fail($sformatf("slot %0d lanes of one group are not ptr + k*stride", slot));
          end
        end
      end

      if (lanes.size() >= 2 && !stride_of(pc[lane], step)) begin
        fail($sformatf("slot %0d lanes step by %h, which is no stride of PC %h", slot, step, {pc[lane], 2'b00}));
      end

      if (!view[slot].known) begin
        if (slots_trusted() && !claim_candidate(pc[lane], pred[lanes[0]])) begin
          fail($sformatf("slot %0d first predicts %h for PC %h, which no recent retire of the load can claim",
                         slot, pred[lanes[0]], {pc[lane], 2'b00}));
        end
        view[slot].known = 1'b1;
        view[slot].gen = gen;
        view[slot].pc = pc[lane];
        view[slot].stride_known = lanes.size() >= 2;
        view[slot].stride = step;
        view[slot].flipped = at;
      end else if (view[slot].gen == gen && view[slot].pc == pc[lane]) begin
        // a release and a new claim between two renames leave the generation unchanged
        if (view[slot].stride_known) begin
          expected = view[slot].last + view[slot].stride;
          if (pred[lanes[0]] != expected && claim_candidate(pc[lane], pred[lanes[0]])) begin
            view[slot].stride_known = lanes.size() >= 2;
            view[slot].stride = step;
          end else begin
            if (pred[lanes[0]] != expected) begin
              fail($sformatf("slot %0d predicted %h, but its pointer should have advanced to %h", slot, pred[lanes[0]], expected));
            end
            if (lanes.size() >= 2 && step != view[slot].stride) begin
              fail($sformatf("slot %0d lanes step by %h instead of its stride %h", slot, step, view[slot].stride));
            end
          end
        end else if (stride_of(pc[lane], pred[lanes[0]] - view[slot].last)) begin
          view[slot].stride = pred[lanes[0]] - view[slot].last;
          view[slot].stride_known = 1'b1;
          if (lanes.size() >= 2 && step != view[slot].stride) begin
            fail($sformatf("slot %0d lanes step by %h but the pointer moved by %h", slot, step, view[slot].stride));
          end
        end else if (claim_candidate(pc[lane], pred[lanes[0]])) begin
          view[slot].stride_known = lanes.size() >= 2;
          view[slot].stride = step;
        end else begin
          fail($sformatf("slot %0d moved from %h to %h, which is neither a stride of PC %h nor a claim",
                         slot, view[slot].last, pred[lanes[0]], {pc[lane], 2'b00}));
        end
      end else begin
        anchored = 1'b0;
        claimed = claim_candidate(pc[lane], pred[lanes[0]]);
        // a restride flips the generation and keeps the pointer
        if (view[slot].gen != gen && view[slot].pc == pc[lane] && view[slot].stride_known &&
            pred[lanes[0]] == view[slot].last + view[slot].stride) claimed = 1'b1;
        if (view[slot].gen != gen && view[slot].pc == pc[lane]) begin
          foreach (reports[slot][k]) begin
            if (reports[slot][k].gen != view[slot].gen || reports[slot][k].at < view[slot].flipped - 8) continue;
            if (!view[slot].stride_known) begin
              anchored = 1'b1;
            end else if (pred[lanes[0]] == view[slot].last + view[slot].stride + reports[slot][k].diff) begin
              anchored = 1'b1;
            end
          end
        end
        if (!anchored && !claimed) begin
          fail($sformatf("slot %0d changed to generation %0d at %h for PC %h, which is neither a re-anchor nor a claim (last %h, stride %h)",
                         slot, gen, pred[lanes[0]], {pc[lane], 2'b00}, view[slot].last, view[slot].stride));
          for (int k = 0; k < reports[slot].size(); k++) begin
            if (reports[slot][k].at >= at - 60) $display("  report at %0d gen %0d match %0d diff %h", reports[slot][k].at, reports[slot][k].gen, reports[slot][k].match, reports[slot][k].diff);
          end
        end
        if (anchored && !claimed && view[slot].stride_known && lanes.size() >= 2 && step != view[slot].stride) begin
          fail($sformatf("slot %0d changed its stride when it was re-anchored", slot));
        end
        flips_seen++;
        view[slot].stride_known = (anchored && !claimed && view[slot].stride_known) || lanes.size() >= 2;
        if (lanes.size() >= 2) view[slot].stride = step;
        view[slot].gen = gen;
        view[slot].pc = pc[lane];
        view[slot].flipped = at;
      end
      view[slot].last = pred[lanes[lanes.size() - 1]];
    end
  endfunction

  // traffic
  function automatic void save_program();
    saved_ren_pos = ren_pos;
    for (int sid = 0; sid < stream_count; sid++) saved_ren[sid] = stream_ren[sid];
  endfunction

  function automatic void restore_program();
    ren_pos = saved_ren_pos;
    for (int sid = 0; sid < stream_count; sid++) stream_ren[sid] = saved_ren[sid];
  endfunction

  function automatic logic [47:0] behind(int sid, int distance);
    return element(sid, stream_ren[sid] - distance);
  endfunction

  function automatic void traffic();
    int sid;
    int size;
    logic [47:0] address;
    if (traffic_rename && body.size() > 0) begin
      if (wrong_left == 0 && wrong_interval > 0) begin
        wrong_timer++;
        if (wrong_timer >= wrong_interval) begin
          wrong_timer = 0;
          wrong_left = wrong_groups;
          save_program();
        end
      end
      for (int lane = 0; lane < 3; lane++) begin
        if (s_ren_valid[lane]) continue;
        sid = body[ren_pos];
        ren_pos = (ren_pos + 1) % body.size();
        stage_rename(lane, sid, wrong_left == 0 || probe_wrong_path, 0);
        s_ren_wrong[lane] = wrong_left > 0;
      end
      if (wrong_left > 0) begin
        wrong_left--;
        if (wrong_left == 0) restore_program();
      end
    end

    if (traffic_retire && body.size() > 0) begin
      for (int lane = 0; lane < 2; lane++) begin
        if (s_ret_valid[lane]) continue;
        sid = body[ret_pos];
        if (stream_ret[sid] >= stream_ren[sid] && wrong_left == 0) break;
        ret_pos = (ret_pos + 1) % body.size();
        stage_retire(lane, sid);
      end
    end

    if (traffic_stores) begin
      for (int lane = 0; lane < 2; lane++) begin
        if (s_st_valid[lane] || !random_percent(store_percent)) continue;
        sid = body.size() > 0 ? body[random_below(body.size())] : 0;
        if (body.size() > 0 && random_percent(30) && stream_stride[sid] != 0 && !stream_random[sid]) begin
          address = behind(sid, 24 + random_below(8));
        end else begin
          address = 48'(STORE_REGION + longint'(random_below(1 << 20)) * 8);
        end
        size = random_below(4);
        address = address & ~((48'd1 << size) - 48'd1);
        if (random_percent(10)) begin
          address[2:0] = 3'd6;
          size = 2;
        end
        if (drain_lag_max == 0) stage_store(lane, address, size);
        else if (!drain_pending(address, size)) drain_store(address, size, 1 + random_below(drain_lag_max));
      end
      if (!s_inv_valid && random_percent(invalidate_percent)) begin
        sid = body.size() > 0 ? body[random_below(body.size())] : 0;
        if (body.size() > 0 && random_percent(50) && stream_stride[sid] != 0 && !stream_random[sid]) begin
          address = behind(sid, 40);
        end else begin
          address = 48'(STORE_REGION + longint'(random_below(1 << 14)) * 64);
        end
        stage_invalidate(address[47:6]);
      end
      // remote writes, invalidated instead while the L1 holds the line
      if (body.size() > 0 && random_percent(remote_percent)) begin
        sid = body[random_below(body.size())];
        if (stream_stride[sid] != 0 && !stream_random[sid]) begin
          address = element(sid, stream_ren[sid] - 8 + random_below(24));
          if (!l1.holds(address[47:6])) void'(l1.remote_write(address[47:6]));
          else if (!s_inv_valid) stage_invalidate(address[47:6]);
        end
      end
    end
  endfunction

  function automatic void auto_probes();
    rename_t     entry;
    int          size;
    int          step;
    logic [47:0] agu;
    if (!auto_probe || cycle < 3) return;
    for (int lane = 0; lane < 3; lane++) begin
      entry = ren_log[(cycle - 3) % 16][lane];
      if (!entry.valid || !entry.got || !entry.probe || (entry.wrong && !probe_wrong_path) || s_prb_valid[lane]) continue;
      size = entry.sid >= 0 ? stream_size[entry.sid] : 3;
      agu = entry.truth;

      // a wrong-path load computes its address from wrong-path registers: here another element of its own load
      if (entry.wrong && wrong_agu_span > 0 && entry.sid >= 0 && stream_stride[entry.sid] != 0 && !stream_random[entry.sid]) begin
        step = 1 + random_below(wrong_agu_span);
        if (random_percent(50)) step = -step;
        agu = element(entry.sid, entry.index + step);
        if (agu == entry.pred) agu = element(entry.sid, entry.index - step);
      end
      stage_probe(lane, entry.pred, size, entry.tag, 1'b1, agu, auto_expect ? 3 : 0);
    end
  endfunction

  // L1 side of the cycle
  function automatic void l1_drive();
    int id;
    s_fill_req_ready = random_percent(l1.ready_percent);
    if (!rsp_presenting) begin
      id = l1.pick(cycle);
      if (id >= 0) begin
        rsp_presenting = 1'b1;
        s_fill_rsp_valid = 1'b1;
        s_fill_rsp_id = id[4:0];
        s_fill_rsp_data = l1.data[id];
        s_fill_rsp_error = l1.error[id];
      end
    end
    s_fill_idle = l1.idle();
  endfunction

  function automatic void drive();
    rst_n = drv_rst_n;
    for (int pipe = 0; pipe < 3; pipe++) begin
      prb_valid[pipe] = s_prb_valid[pipe];
      prb_addr[pipe*48 +: 48] = s_prb_valid[pipe] ? s_prb_addr[pipe] : 48'd0;
      prb_size[pipe*2 +: 2] = s_prb_size[pipe];
      prb_tag[pipe*6 +: 6] = s_prb_tag[pipe];
      agu_valid[pipe] = agu_now_valid[pipe];
      agu_addr[pipe*48 +: 48] = agu_now_addr[pipe];
      ren_valid[pipe] = s_ren_valid[pipe];
      ren_pc[pipe*48 +: 48] = s_ren_valid[pipe] ? s_ren_pc[pipe] : 48'd0;
    end
    for (int lane = 0; lane < 2; lane++) begin
      ret_valid[lane] = s_ret_valid[lane];
      ret_pc[lane*48 +: 48] = s_ret_pc[lane];
      ret_addr[lane*48 +: 48] = s_ret_addr[lane];
      st_valid[lane] = s_st_valid[lane];
      st_addr[lane*48 +: 48] = s_st_addr[lane];
      st_size[lane*2 +: 2] = s_st_size[lane];
    end
    inv_valid = s_inv_valid;
    inv_addr = s_inv_line;
    inv_flush = s_inv_flush;
    fill_req_ready = s_fill_req_ready;
    fill_rsp_valid = s_fill_rsp_valid;
    fill_rsp_id = s_fill_rsp_id;
    fill_rsp_data = s_fill_rsp_data;
    fill_rsp_error = s_fill_rsp_error;
    fill_idle = s_fill_idle;
    scan_en = 1'b0;
    scan_in = '0;
  endfunction

  // bookkeeping of the inputs of this cycle
  function automatic void account();
    int          at;
    bit          live;
    logic [44:0] first;
    logic [44:0] last;
    logic [47:0] end_address;
    probe_t      entry;
    rename_t     lane_entry;
    bit [7:0]    used;
    int          others;
    int          id;
    string       problem;
    int          sid;
    logic [44:0] word;
    bit          accepted;
    report_t     report;

    at = cycle;
    rst_drive[at % 64] = drv_rst_n;
    live = !core_reset_in(at);

    // stores and invalidations change the memory whatever the block does
    for (int lane = 0; lane < 2; lane++) begin
      if (!s_st_valid[lane]) continue;
      end_address = s_st_addr[lane] + ((48'd1 << s_st_size[lane]) - 48'd1);
      first = s_st_addr[lane][47:3];
      last = end_address[47:3];
      for (int k = 0; k < 2; k++) begin
        if (k == 1 && last == first) break;
        word = k == 0 ? first : last;
        if (s_st_drained[lane]) begin
          problem = l1.report_store(word);
          if (problem != "") fail(problem);
          if (!l1.unreported.exists(word)) drain_old.delete(word);
        end else begin
          l1.overwrite(word);
        end
        clear_word(word, at);
      end
    end
    if (s_inv_valid) begin
      if (!s_inv_gone) l1.line_invalidated(s_inv_line);
      for (int k = 0; k < 8; k++) begin
        if (!s_inv_gone) l1.overwrite({s_inv_line, k[2:0]});
        clear_word({s_inv_line, k[2:0]}, at);
      end
    end
    if (s_inv_flush && live) shadow_flush(at);

    // probes of this cycle
    used = '0;
    for (int pipe = 0; pipe < 3; pipe++) begin
      entry.valid = s_prb_valid[pipe] && live;
      entry.addr = s_prb_addr[pipe];
      entry.size = s_prb_size[pipe];
      entry.tag = s_prb_tag[pipe];
      entry.agu_valid = 1'b0;
      entry.agu_addr = '0;
      entry.word = l1.read(s_prb_addr[pipe][47:3]);
      entry.alt_valid = drain_old.exists(s_prb_addr[pipe][47:3]);
      entry.alt_word = entry.alt_valid ? drain_old[s_prb_addr[pipe][47:3]] : 64'd0;
      entry.want = s_prb_want[pipe];
      prb_log[at % 16][pipe] = entry;
      if (entry.valid) begin
        n_probes++;
        n_probe_sent_total++;
      end
    end
    for (int pipe = 0; pipe < 3; pipe++) begin
      entry = prb_log[at % 16][pipe];
      if (!entry.valid || entry.want != 3) continue;
      others = 0;
      for (int other = 0; other < 3; other++) begin
        if (other != pipe && prb_log[at % 16][other].valid &&
            word_bank(prb_log[at % 16][other].addr[47:3]) == word_bank(entry.addr[47:3])) others++;
      end
      if (!agu_next_valid[pipe] || agu_next_addr[pipe] != entry.addr || !one_word(entry.addr, entry.size)) begin
        entry.want = 2;
      end else if (others == 0 && certain(entry.addr[47:3]) && !aged_fill_possible(word_bank(entry.addr[47:3]), at + 1)) begin
        entry.want = 1;
      end else if (others > 0 && contest_winner(at, word_bank(entry.addr[47:3])) >= 0) begin
        entry.want = contest_winner(at, word_bank(entry.addr[47:3])) == pipe ? 1 : 2;
        n_contested++;
      end else begin
        entry.want = 0;
      end
      if (entry.want == 1) n_must_hit++;
      if (entry.want == 2) n_must_miss++;
      prb_log[at % 16][pipe] = entry;
    end

    // AGU results belong to the probes of the cycle before
    if (at >= 1) begin
      for (int pipe = 0; pipe < 3; pipe++) begin
        entry = prb_log[(at - 1) % 16][pipe];
        entry.agu_valid = agu_now_valid[pipe];
        entry.agu_addr = agu_now_addr[pipe];
        prb_log[(at - 1) % 16][pipe] = entry;
        if (entry.valid && entry.agu_valid && entry.agu_addr != entry.addr) n_mismatches++;
        if (entry.valid && entry.agu_valid) begin
          report.at = at + 2;
          report.gen = entry.tag[5];
          report.match = entry.agu_addr == entry.addr;
          report.diff = entry.agu_addr - entry.addr;
          reports[entry.tag[4:0]].push_back(report);
          if (reports[entry.tag[4:0]].size() > 64) void'(reports[entry.tag[4:0]].pop_front());
        end
      end
    end

    // renames and retires
    for (int lane = 0; lane < 3; lane++) begin
      lane_entry.valid = s_ren_valid[lane] && live;
      lane_entry.pc = s_ren_pc[lane];
      lane_entry.sid = s_ren_sid[lane];
      lane_entry.index = s_ren_index[lane];
      lane_entry.truth = s_ren_truth[lane];
      lane_entry.wrong = s_ren_wrong[lane];
      lane_entry.probe = s_ren_probe[lane];
      lane_entry.want = s_ren_want[lane];
      lane_entry.got = 1'b0;
      lane_entry.pred = '0;
      lane_entry.tag = '0;
      ren_log[at % 16][lane] = lane_entry;
      if (lane_entry.valid && lane_entry.wrong) n_wrong++;
    end
    for (int lane = 0; lane < 2; lane++) begin
      if (s_ret_valid[lane] && live) n_retires++;
    end

    // a bank is free of probes in P1 when no probe addressed it one cycle earlier
    if (at >= 1) begin
      used = '0;
      for (int pipe = 0; pipe < 3; pipe++) begin
        if (prb_log[(at - 1) % 16][pipe].valid) used[word_bank(prb_log[(at - 1) % 16][pipe].addr[47:3])] = 1'b1;
      end
      for (int bank = 0; bank < 8; bank++) begin
        if (!used[bank]) bank_quiet[bank]++;
      end
    end

    // fill request transfer
    if (!s_fill_req_ready) ready_low_cycle = at;
    if (fill_req_valid && s_fill_req_ready && at >= 4) begin
      id = fill_req_id;
      if (live) n_fill_requests++;
      n_transfers_total++;
      if (word_bank(fill_req_addr) != fill_req_id[4:2]) begin
        fail($sformatf("fill request for word %h (bank %0d) carries ID %0d of bank %0d",
                       fill_req_addr, word_bank(fill_req_addr), fill_req_id, fill_req_id[4:2]));
      end
      for (int other = 0; other < 32; other++) begin
        if (l1.busy[other] && !l1.stale[other] && other[4:2] == fill_req_id[4:2] &&
            word_row(l1.word[other]) == word_row(fill_req_addr)) begin
          fail($sformatf("fill requests %h and %h of bank %0d are in flight on one row",
                         l1.word[other], fill_req_addr, fill_req_id[4:2]));
        end
      end
      if (fill_req_addr < fill_floor || fill_req_addr > fill_ceiling) begin
        fail($sformatf("fill request for word %h lies outside %h to %h, across the end of the address space",
                       fill_req_addr, fill_floor, fill_ceiling));
      end
      sid = stream_of_word(fill_req_addr);
      if (sid < 0 && word_check != 0) begin
        fail($sformatf("fill request for word %h that no stream reads", fill_req_addr));
      end
      if (sid >= 0) begin
        if (stream_fill_count[sid] == 0) begin
          stream_first_fill[sid] = fill_req_addr;
          stream_fill_first[sid] = at;
        end
        stream_fill_count[sid]++;
        if (stream_fill_count[sid] == 8) stream_fill_eighth[sid] = at;
        if (requests_of.exists(fill_req_addr)) stream_repeats[sid]++;
        stream_fill_banks[sid][word_bank(fill_req_addr)] = 1'b1;
      end
      requests_of[fill_req_addr] = at;
      problem = l1.accept(id, fill_req_addr, at);
      if (problem != "") fail(problem);
      last_transfer_id = id;
      last_transfer_cycle = at;
      transfer_cycles.push_back(at);
      transfer_words.push_back(fill_req_addr);
      if (transfer_cycles.size() > 64) begin
        void'(transfer_cycles.pop_front());
        void'(transfer_words.pop_front());
      end
      last_transfer_word = fill_req_addr;
      recent_ids.push_back(id);
      if (recent_ids.size() > 16) void'(recent_ids.pop_front());
    end

    // fill return transfer
    if (s_fill_rsp_valid && fill_rsp_ready && at >= 4) begin
      id = s_fill_rsp_id;
      word = l1.word[id];
      accepted = live && idle_seen && at >= idle_from;
      for (int other = 0; other < 32; other++) begin
        if (l1.busy[other] && l1.accepted[other] < l1.accepted[id]) begin
          n_overtakes++;
          break;
        end
      end
      if (accepted) begin
        n_returns++;
        if (s_fill_rsp_error) begin
          n_fill_errors++;
        end else begin
          n_fill_ok++;
          shadow_fill(word, at, l1.accepted[id]);
          if (FILL_AGE_REVISION) bank_returns[word_bank(word)].push_back('{at, bank_quiet[word_bank(word)]});
        end
      end else begin
        n_dropped++;
        if (s_fill_rsp_error) dropped_error = 1'b1;
      end
      l1.answered(id);
      rsp_presenting = 1'b0;
    end

    if (live && s_fill_idle && !idle_seen) begin
      idle_seen = 1'b1;
      idle_from = at + 1;
    end

    prev_req_valid = fill_req_valid;
    prev_req_ready = s_fill_req_ready;
    prev_req_addr = fill_req_addr;
    prev_req_id = fill_req_id;
  endfunction

  // outputs of the cycle that has just begun
  function automatic void observe();
    int          at;
    bit          in_reset;
    bit          was_reset;
    probe_t      entry;
    rename_t     lane_entry;
    bit          alive;
    bit          hit;
    logic [63:0] data;
    bit [2:0]    valid;
    bit [2:0]    alive_lanes;
    logic [47:0] pred [3];
    logic [5:0]  tag [3];
    logic [31:0] pc [3];

    at = cycle;
    in_reset = core_reset_in(at);
    was_reset = core_reset_in(at - 1);

    if (in_reset) begin
      n_probes = 0;
      n_hits = 0;
      n_predictions = 0;
      n_fill_requests = 0;
      n_fill_ok = 0;
      n_fill_errors = 0;
      n_retires = 0;
      n_dropped = 0;
      dropped_error = 1'b0;
      n_returns = 0;
      idle_seen = 1'b0;
      shadow_reset();
      forget_slots();
      if (!was_reset || at < 4) l1.mark_stale(at + stale_hold);
    end
    if (!in_reset && was_reset) core_first_out = at;

    if (at < 4) return;

    if (in_reset && was_reset) begin
      if (fill_rsp_ready !== 1'b0) fail("fill_rsp_ready is not low during the core reset");
      if (fill_req_valid !== 1'b0) fail("fill_req_valid is not low during the core reset");
      if (prb_hit !== 3'b000) fail("prb_hit is not low during the core reset");
      if (ren_pred_valid !== 3'b000) fail("ren_pred_valid is not low during the core reset");
    end
    if (!in_reset && fill_rsp_ready !== 1'b1) fail("fill_rsp_ready is not high out of the core reset");

    // probe results of cycle at-4
    for (int pipe = 0; pipe < 3; pipe++) begin
      entry = prb_log[(at - 4) % 16][pipe];
      alive = entry.valid && !core_reset_in(at - 3) && !core_reset_in(at - 2) && !core_reset_in(at - 1);
      hit = prb_hit[pipe];
      data = prb_data[pipe*64 +: 64];
      if (^{hit, data} === 1'bx) begin
        fail($sformatf("pipe %0d prb_hit or prb_data is unknown", pipe));
        continue;
      end
      if (hit) begin
        if (!in_reset) n_hits++;
        if (!alive) begin
          fail($sformatf("pipe %0d hit without a probe four cycles earlier", pipe));
        end else begin
          if (!entry.agu_valid) fail($sformatf("pipe %0d hit with agu_valid low", pipe));
          else if (entry.agu_addr != entry.addr) fail($sformatf("pipe %0d hit although the AGU address %h differs from %h", pipe, entry.agu_addr, entry.addr));
          if (!one_word(entry.addr, entry.size)) fail($sformatf("pipe %0d hit on an access at %h of size %0d that crosses a word", pipe, entry.addr, entry.size));
          // the core forwards a drained store until its report, and the old word may still hit
          if (data != entry.word && !(entry.alt_valid && data == entry.alt_word)) begin
            fail($sformatf("pipe %0d hit at %h returned %h, the memory holds %h", pipe, entry.addr, data, entry.word));
          end
          if (entry.want == 2) fail($sformatf("pipe %0d hit at %h where a miss is specified", pipe, entry.addr));
        end
      end else begin
        if (data != 64'd0) fail($sformatf("pipe %0d prb_data is %h on a miss", pipe, data));
        if (alive && entry.want == 1) fail($sformatf("pipe %0d missed at %h where a hit is specified", pipe, entry.addr));
      end
    end

    // predictions for the renames of cycle at-2
    valid = '0;
    alive_lanes = '0;
    for (int lane = 0; lane < 3; lane++) begin
      lane_entry = ren_log[(at - 2) % 16][lane];
      alive = lane_entry.valid && !core_reset_in(at - 1);
      alive_lanes[lane] = alive;
      pc[lane] = lane_entry.pc[33:2];
      pred[lane] = ren_pred_addr[lane*48 +: 48];
      tag[lane] = ren_pred_tag[lane*6 +: 6];
      if (ren_pred_valid[lane] === 1'bx) begin
        fail($sformatf("ren_pred_valid[%0d] is unknown", lane));
        continue;
      end
      if (ren_pred_valid[lane]) begin
        if (!alive) begin
          fail($sformatf("prediction on lane %0d without a rename two cycles earlier", lane));
          continue;
        end
        if (predictions_forbidden(at)) fail($sformatf("prediction on lane %0d while prediction is off or the slots are empty", lane));
        if (tag[lane][4:0] >= MAX_SLOTS) fail($sformatf("prediction tag names slot %0d", tag[lane][4:0]));
        valid[lane] = 1'b1;
        n_predictions++;
        lane_entry.got = 1'b1;
        lane_entry.pred = pred[lane];
        lane_entry.tag = tag[lane];
        ren_log[(at - 2) % 16][lane] = lane_entry;
        if (lane_entry.sid >= 0) begin
          stream_tag[lane_entry.sid] = tag[lane];
          stream_pred_cycle[lane_entry.sid] = at;
          stream_pred_count[lane_entry.sid]++;
          stream_last_exact[lane_entry.sid] = pred[lane] == lane_entry.truth;
          if (pred[lane] == lane_entry.truth) begin
            stream_exact_count[lane_entry.sid]++;
            n_exact++;
          end
        end
      end else if (ren_pred_addr[lane*48 +: 48] !== 48'd0 || ren_pred_tag[lane*6 +: 6] !== 6'd0) begin
        fail($sformatf("lane %0d prediction address or tag is not zero without ren_pred_valid", lane));
      end
      if (alive) begin
        case (lane_entry.want)
          1: if (!ren_pred_valid[lane] || pred[lane] != lane_entry.truth) begin
               fail($sformatf("lane %0d PC %h: expected prediction %h, got valid %0d address %h",
                              lane, lane_entry.pc, lane_entry.truth, ren_pred_valid[lane], pred[lane]));
             end
          2: if (ren_pred_valid[lane]) fail($sformatf("lane %0d PC %h predicted where no slot may match", lane, lane_entry.pc));
          3: if (!ren_pred_valid[lane]) fail($sformatf("lane %0d PC %h not predicted where a slot must match", lane, lane_entry.pc));
          default: ;
        endcase
      end
    end
    if (!view_off) check_group(at, valid, pred, tag, pc, alive_lanes);

    // fill request port
    if (fill_req_valid === 1'bx) fail("fill_req_valid is unknown");
    if (prev_req_valid && !prev_req_ready && !core_reset_in(at - 1)) begin
      if (!fill_req_valid || fill_req_addr != prev_req_addr || fill_req_id != prev_req_id) begin
        fail("fill request changed or dropped before fill_req_ready");
      end
    end
    if (fill_req_valid && !in_reset) begin
      if (!idle_seen || at < idle_from) fail("fill request before fill_idle was seen after the core reset");
      if (!cfg_fill && at > cfg_fill_cycle + 400) fail("fill request while run-ahead is off");
    end
  endfunction

  function automatic void unstage();
    for (int pipe = 0; pipe < 3; pipe++) begin
      s_prb_valid[pipe] = 1'b0;
      s_prb_addr[pipe] = '0;
      s_prb_size[pipe] = '0;
      s_prb_tag[pipe] = '0;
      s_prb_want[pipe] = 0;
      agu_now_valid[pipe] = agu_next_valid[pipe];
      agu_now_addr[pipe] = agu_next_valid[pipe] ? agu_next_addr[pipe] : 48'd0;
      agu_next_valid[pipe] = 1'b0;
      agu_next_addr[pipe] = '0;
      s_ren_valid[pipe] = 1'b0;
      s_ren_pc[pipe] = '0;
      s_ren_sid[pipe] = -1;
      s_ren_index[pipe] = 0;
      s_ren_truth[pipe] = '0;
      s_ren_wrong[pipe] = 1'b0;
      s_ren_probe[pipe] = 1'b0;
      s_ren_want[pipe] = 0;
    end
    for (int lane = 0; lane < 2; lane++) begin
      s_ret_valid[lane] = 1'b0;
      s_ret_pc[lane] = '0;
      s_ret_addr[lane] = '0;
      s_st_valid[lane] = 1'b0;
      s_st_addr[lane] = '0;
      s_st_size[lane] = '0;
    end
    s_inv_valid = 1'b0;
    s_inv_line = '0;
    s_inv_flush = 1'b0;
    s_inv_gone = 1'b0;
    s_st_drained[0] = 1'b0;
    s_st_drained[1] = 1'b0;
    if (!rsp_presenting) begin
      s_fill_rsp_valid = 1'b0;
      s_fill_rsp_id = '0;
      s_fill_rsp_data = '0;
      s_fill_rsp_error = 1'b0;
    end
  endfunction

  // the engine runs each cycle once the test has staged its inputs
  bit   test_staged = 1'b0;
  event cycle_done;

  initial begin
    @(negedge clk);
    forever begin
      wait (test_staged);
      test_staged = 1'b0;
      l1_reports();
      traffic();
      auto_probes();
      l1_drive();
      drive();
      account();
      @(negedge clk);
      cycle++;
      observe();
      unstage();
      -> cycle_done;
    end
  end

  // the test waits on an event, because Verilator spends most of a run re-testing a wait on an expression
  task automatic tick();
    test_staged = 1'b1;
    @(cycle_done);
  endtask

  task automatic run_cycles(int count);
    repeat (count) tick();
  endtask

  task automatic wait_ring(int count);
    int target;
    target = ring_cycle + count;
    while (ring_cycle < target) tick();
  endtask

  // ring driver
  function automatic logic [31:0] ring_value(int number);
    if (number < 4) return cfg_model[number];
    return 32'd0;
  endfunction

  function automatic void ring_observe();
    int  at;
    bit  in_reset;
    bit  was_reset;
    int  hop;
    packet_t packet;
    at = ring_cycle;
    in_reset = ring_reset_in(at);
    was_reset = ring_reset_in(at - 1);
    if (in_reset && (!was_reset || at < 4)) config_defaults();
    if (at >= 4) begin
      if (ring_out_valid === 1'bx) fail("ring_out_valid is unknown");
      if (was_reset || !ring_pending_valid) begin
        if (ring_out_valid) fail("ring_out_valid without a packet one ring cycle earlier");
      end else if (!ring_out_valid) begin
        fail($sformatf("ring packet for register %0h was not forwarded", ring_pending.number));
      end else begin
        hop = ring_out_data[44:38];
        if (ring_out_data[45] != ring_pending.write || hop != ring_pending.hop || ring_out_data[37:32] != ring_pending.number[5:0]) begin
          fail($sformatf("ring packet forwarded as write %0d hop %0d register %0h, expected write %0d hop %0d register %0h",
                         ring_out_data[45], hop, ring_out_data[37:32], ring_pending.write, ring_pending.hop, ring_pending.number));
        end
        if (ring_pending_known && ring_out_data[31:0] != ring_pending.data) begin
          fail($sformatf("ring packet for register %0h carries data %h, expected %h", ring_pending.number, ring_out_data[31:0], ring_pending.data));
        end
      end
    end
    if (ring_pending_valid) begin
      ring_answer[ring_pending.ticket] = ring_out_data[31:0];
      ring_answer_hop[ring_pending.ticket] = ring_out_data[44:38];
      if (chain_on) begin
        packet = ring_pending;
        packet.hop = ring_out_data[44:38];
        packet.data = ring_out_data[31:0];
        packet = model_node(1, packet);
        ring_answer[ring_pending.ticket] = packet.data;
        ring_answer_hop[ring_pending.ticket] = packet.hop;
      end
      ring_lost[ring_pending.ticket] = was_reset;
      ring_done[ring_pending.ticket] = 1'b1;
    end
    ring_pending_valid = 1'b0;
  endfunction

  function automatic void ring_drive();
    int      at;
    packet_t packet;
    logic [31:0] mask;
    bit      have;
    at = ring_cycle;
    ring_rst_drive[at % 64] = !ring_reset_request;
    ring_rst_n = !ring_reset_request;
    have = 1'b0;
    if (chain_on) begin
      // the front node's packet of the last ring cycle enters the block
      have = front_valid;
      packet = front_out;
      front_valid = 1'b0;
      if (ring_queue.size() > 0 && ring_queue[0].not_before <= at) begin
        front_out = model_node(0, ring_queue.pop_front());
        front_valid = 1'b1;
      end
    end else if (ring_queue.size() > 0 && ring_queue[0].not_before <= at) begin
      packet = ring_queue.pop_front();
      have = 1'b1;
    end
    if (have) begin
      ring_in_valid = 1'b1;
      ring_in_data = {packet.write, packet.hop[6:0], packet.number[5:0], packet.data};
      if (ring_reset_in(at)) begin
        ring_answer[packet.ticket] = '0;
        ring_lost[packet.ticket] = 1'b1;
        ring_done[packet.ticket] = 1'b1;
      end else begin
        ring_taken_at[packet.ticket] = $realtime + ring_period_ns / 2.0;
        ring_pending = packet;
        ring_pending_valid = 1'b1;
        ring_pending_known = 1'b1;
        if (packet.hop == 0) begin
          ring_pending.hop = 127;
          if (packet.write) begin
            if (packet.number < 4) begin
              mask = (packet.number == REG_CTRL || packet.number == REG_THRESHOLD) ? 32'h7 : 32'hF;
              cfg_model[packet.number] = packet.data & mask;
              config_changed();
            end
          end else begin
            ring_pending.data = ring_value(packet.number);
            ring_pending_known = !(packet.number >= 'h10 && packet.number <= 'h1F);
          end
        end else begin
          ring_pending.hop = packet.hop - 1;
        end
      end
    end else begin
      ring_in_valid = 1'b0;
      ring_in_data = '0;
    end
  endfunction

  initial begin
    ring_cycle = 0;
    ring_reset_request = 1'b1;
    ring_pending_valid = 1'b0;
    ring_pending_known = 1'b0;
    ring_tickets = 0;
    chain_on = 1'b0;
    front_valid = 1'b0;
    ring_rst_n = 1'b0;
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    for (int k = 0; k < 64; k++) ring_rst_drive[k] = 1'b0;
    forever begin
      @(negedge ring_clk);
      ring_cycle++;
      ring_observe();
      ring_drive();
    end
  end

  task automatic ring_access(bit write, int number, logic [31:0] data, int hop, int not_before,
                             output logic [31:0] answer, output bit lost);
    packet_t packet;
    int      limit;
    packet.write = write;
    packet.hop = hop;
    packet.number = number;
    packet.data = data;
    packet.ticket = ring_tickets;
    packet.not_before = not_before;
    ring_tickets++;
    ring_queue.push_back(packet);
    limit = cycle + 3000;
    while (!ring_done.exists(packet.ticket)) begin
      tick();
      if (cycle > limit) begin
        fail($sformatf("ring access to register %0h was never answered", number));
        answer = '0;
        lost = 1'b1;
        return;
      end
    end
    answer = ring_answer[packet.ticket];
    lost = ring_lost[packet.ticket];
  endtask

  task automatic ring_write(int number, logic [31:0] data);
    logic [31:0] answer;
    bit          lost;
    ring_access(1'b1, number, data, 0, 0, answer, lost);
    if (lost) fail($sformatf("ring write of register %0h was lost", number));
  endtask

  task automatic ring_read(int number, output logic [31:0] data);
    bit lost;
    ring_access(1'b0, number, 32'd0, 0, 0, data, lost);
    if (lost) fail($sformatf("ring read of register %0h was lost", number));
  endtask

  task automatic read_counters();
    packet_t packet;
    int      first;
    int      limit;
    first = ring_tickets;
    for (int k = 0; k < 16; k++) begin
      packet.write = 1'b0;
      packet.hop = 0;
      packet.number = 'h10 + k;
      packet.data = '0;
      packet.ticket = ring_tickets;
      packet.not_before = 0;
      ring_tickets++;
      ring_queue.push_back(packet);
    end
    limit = cycle + 3000;
    while (!ring_done.exists(first + 15)) begin
      tick();
      if (cycle > limit) begin
        fail("counter reads were never answered");
        return;
      end
    end
    for (int k = 0; k < 16; k++) counters[k] = ring_answer[first + k];
  endtask

  // the ring's counter copies are at most one round of handshakes old
  task automatic snapshot();
    wait_ring(300);
    read_counters();
  endtask

  function automatic longint delta(int index);
    return longint'(32'(counters[index] - counters_before[index]));
  endfunction

  function automatic void keep_counters();
    for (int k = 0; k < 16; k++) counters_before[k] = counters[k];
  endfunction

  // a core reset clears the counters, and the ring's copies follow within one round
  function automatic void counters_from_reset();
    for (int k = 0; k < 16; k++) counters_before[k] = '0;
  endfunction

  function automatic void check_counters(string where);
    if (counters[C_PROBES] != 32'(n_probes)) fail($sformatf("%s: PROBES reads %0d, %0d probes were taken", where, counters[C_PROBES], n_probes));
    if (counters[C_PROBE_HITS] != 32'(n_hits)) fail($sformatf("%s: PROBE_HITS reads %0d, %0d hits were seen", where, counters[C_PROBE_HITS], n_hits));
    if (counters[C_PREDICTIONS] != 32'(n_predictions)) fail($sformatf("%s: PREDICTIONS reads %0d, %0d were seen", where, counters[C_PREDICTIONS], n_predictions));
    if (counters[C_FILL_REQUESTS] != 32'(n_fill_requests)) fail($sformatf("%s: FILL_REQUESTS reads %0d, %0d were transferred", where, counters[C_FILL_REQUESTS], n_fill_requests));
    if (32'(counters[C_FILLS_WRITTEN] + counters[C_FILLS_POISONED]) != 32'(n_fill_ok)) begin
      fail($sformatf("%s: FILLS_WRITTEN %0d and FILLS_POISONED %0d do not add up to the %0d good returns taken",
                     where, counters[C_FILLS_WRITTEN], counters[C_FILLS_POISONED], n_fill_ok));
    end
    if (!dropped_error && counters[C_FILL_ERRORS] != 32'(n_fill_errors)) fail($sformatf("%s: FILL_ERRORS reads %0d, %0d error returns were taken", where, counters[C_FILL_ERRORS], n_fill_errors));
    if (32'(counters[C_TRAINS] + counters[C_TRAIN_CONFLICTS] + counters[C_TRAIN_IGNORED]) != 32'(n_retires)) begin
      fail($sformatf("%s: TRAINS %0d, TRAIN_CONFLICTS %0d and TRAIN_IGNORED %0d do not add up to the %0d retiring loads",
                     where, counters[C_TRAINS], counters[C_TRAIN_CONFLICTS], counters[C_TRAIN_IGNORED], n_retires));
    end
    if (counters[C_PROBE_CONFLICTS] > counters[C_PROBES] - counters[C_PROBE_HITS]) begin
      fail($sformatf("%s: PROBE_CONFLICTS %0d exceeds the probes that missed", where, counters[C_PROBE_CONFLICTS]));
    end
    if (counters[C_FILLS_DELAYED] > counters[C_FILLS_WRITTEN] + counters[C_FILLS_POISONED]) begin
      fail($sformatf("%s: FILLS_DELAYED %0d exceeds the fills written", where, counters[C_FILLS_DELAYED]));
    end
    if (counters[C_CLAIMS] + counters[C_CLAIMS_REFUSED] > 32'(n_retires)) fail($sformatf("%s: CLAIMS %0d and CLAIMS_REFUSED %0d exceed the retiring loads", where, counters[C_CLAIMS], counters[C_CLAIMS_REFUSED]));
    if (counters[C_RELEASES] > counters[C_CLAIMS]) fail($sformatf("%s: RELEASES %0d exceeds CLAIMS %0d", where, counters[C_RELEASES], counters[C_CLAIMS]));
    if (counters[C_ANCHORS] > counters[C_PROBES]) fail($sformatf("%s: ANCHORS %0d exceeds the probes", where, counters[C_ANCHORS]));
  endfunction

  // stop the traffic and wait until no fill is in flight
  task automatic quiesce();
    int quiet;
    int limit;
    traffic_rename = 1'b0;
    traffic_retire = 1'b0;
    traffic_stores = 1'b0;
    l1.hold_new = 1'b0;
    l1.release_all(cycle);
    quiet = 0;
    limit = cycle + 4000;
    while (quiet < 40) begin
      tick();
      if (!fill_req_valid && l1.idle() && !rsp_presenting) quiet++;
      else quiet = 0;
      if (cycle > limit) begin
        fail("the block kept requesting fills after the traffic stopped");
        return;
      end
    end
  endtask

  // resets both domains and enables the block
  task automatic start_block(logic [2:0] ctrl);
    drv_rst_n = 1'b0;
    ring_reset_request = 1'b1;
    run_cycles(80);
    ring_reset_request = 1'b0;
    run_cycles(7);
    drv_rst_n = 1'b1;
    while (ring_reset_in(ring_cycle)) tick();
    ring_write(REG_CTRL, ctrl);
    wait_ring(25);
    while (cycle < core_first_out + 140) tick();
    auto_probe = 1'b1;
  endtask

  task automatic core_reset(int length);
    drv_rst_n = 1'b0;
    run_cycles(length);
    drv_rst_n = 1'b1;
  endtask

  // a core reset frees every slot and sweeps the table
  task automatic empty_slots();
    quiesce();
    core_reset(6);
    run_cycles(2);
    while (cycle < core_first_out + 140) tick();
    wait_ring(25);
  endtask

  // trains a stream, lets it claim a slot and anchors it
  task automatic establish(int sid, int retires);
    for (int k = 0; k < retires; k++) begin
      stage_retire(0, sid);
      tick();
    end
    run_cycles(8);
    if (stream_ren[sid] < stream_ret[sid] + 4) stream_ren[sid] = stream_ret[sid] + 4;
    stage_rename(0, sid, 1'b1, 3);
    tick();
    run_cycles(6);
    wait_fills(8);
    stage_rename(0, sid, 1'b1, 1);
    tick();
    run_cycles(4);
  endtask

  task automatic wait_fills(int quiet_cycles);
    int quiet;
    int limit;
    quiet = 0;
    limit = cycle + 3000;
    while (quiet < quiet_cycles) begin
      tick();
      if (!fill_req_valid && l1.idle() && !rsp_presenting) quiet++;
      else quiet = 0;
      if (cycle > limit) begin
        fail("fills did not settle");
        return;
      end
    end
  endtask

  // renames one element without a probe and returns the fill it opens
  task automatic next_fill(int sid, output int id, output logic [44:0] word);
    longint previous;
    int     limit;
    previous = n_transfers_total;
    stage_rename(0, sid, 1'b0, 0);
    tick();
    limit = cycle + 40;
    while (n_transfers_total == previous && cycle < limit) tick();
    if (n_transfers_total == previous) begin
      fail($sformatf("stream %0d opened no fill after a rename", sid));
      id = -1;
      word = '0;
      return;
    end
    id = last_transfer_id;
    word = last_transfer_word;
  endtask

  // a tag whose reports never count
  function automatic logic [5:0] quiet_tag(int sid);
    return {~stream_tag[sid][5], stream_tag[sid][4:0]};
  endfunction

  task automatic probe_word(int pipe, logic [44:0] word, logic [5:0] tag, int want);
    stage_probe(pipe, {word, 3'b000}, 3, tag, 1'b1, {word, 3'b000}, want);
    tick();
  endtask

  task automatic drain_probes();
    run_cycles(6);
  endtask

  function automatic void program_clear();
    body.delete();
    ren_pos = 0;
    ret_pos = 0;
    wrong_left = 0;
    wrong_timer = 0;
  endfunction

  // loads with a mix of strides
  function automatic void program_mix(int count, longint region);
    longint strides [12];
    int     sid;
    strides = '{8, 16, -8, 64, 0, 4, 24, 128, 4096, -64, 8, 512};
    for (int k = 0; k < count; k++) begin
      sid = new_stream(48'h0000_4000_0000 + 48'(k * 'h124) + 48'((k % 2) * 4),
                       region + longint'(k) * 64'h0100_0000 + ((strides[k % 12] < 0) ? 64'h0080_0000 : 64'd0),
                       strides[k % 12], (strides[k % 12] == 4) ? 2 : 3);
      body.push_back(sid);
    end
  endfunction

  task automatic traffic_on(int stores, int invalidates);
    traffic_rename = 1'b1;
    traffic_retire = 1'b1;
    traffic_stores = stores > 0 || invalidates > 0;
    store_percent = stores;
    invalidate_percent = invalidates;
    auto_probe = 1'b1;
  endtask

  // runs

  task automatic test_workload();
    int     lead_in;
    int     window;
    longint probes0;
    longint returns0;
    longint requests0;
    longint wrong0;
    longint exact0;
    longint predictions0;
    longint span_probes;
    longint span_retires;
    longint trains;
    longint drops;
    longint counted;
    int     loads;
    longint mismatches0;
    longint overtakes0;
    longint must_hit0;
    longint must_miss0;
    int     outstanding0;
    start_block(3'b111);

    // an L1 with a return queue answers in order of age
    l1.latency_min = 2;
    l1.latency_max = 12;
    l1.in_order = 1'b1;
    program_clear();
    if (!$value$plusargs("loads=%d", loads)) loads = 12;
    program_mix(loads, 64'h0000_1000_0000);

    // the load pipes issue wrong-path loads until the flush reaches them, so those probe too
    wrong_interval = 250;
    wrong_groups = 2;
    probe_wrong_path = 1'b1;
    traffic_on(15, 1);
    run_cycles(2500);
    quiesce();
    snapshot();
    check_counters("workload warm-up");
    keep_counters();

    // the counters span all of the traffic, and the rates a window that opens once fills return at full rate
    // the lead-in covers the fill round trip from an idle block: pick, request, up to 12 cycles of L1 latency, return.
    span_probes = n_probes;
    span_retires = n_retires;
    lead_in = 100;
    window = 3000;
    traffic_on(15, 1);
    run_cycles(lead_in);

    probes0 = n_probes;
    returns0 = n_returns;
    requests0 = n_transfers_total;
    wrong0 = n_wrong;
    exact0 = n_exact;
    predictions0 = n_predictions;
    run_cycles(window);
    probes0 = n_probes - probes0;
    returns0 = n_returns - returns0;
    requests0 = n_transfers_total - requests0;
    wrong0 = n_wrong - wrong0;
    exact0 = n_exact - exact0;
    predictions0 = n_predictions - predictions0;

    quiesce();
    snapshot();
    check_counters("workload window");
    span_probes = n_probes - span_probes;
    span_retires = n_retires - span_retires;

    trains = delta(C_TRAINS) + delta(C_TRAIN_CONFLICTS);
    counted = delta(C_TRAINS) + delta(C_TRAIN_CONFLICTS) + delta(C_TRAIN_IGNORED);
    drops = delta(C_TRAIN_IGNORED);
    if (counted != span_retires) drops += (counted > span_retires) ? counted - span_retires : span_retires - counted;
    if (delta(C_PROBES) != span_probes) drops += (delta(C_PROBES) > span_probes) ? delta(C_PROBES) - span_probes : span_probes - delta(C_PROBES);
    $display("window of %0d cycles after a lead-in of %0d: %0d probes, %0d predictions (%0d exact), %0d wrong-path renames, %0d fill requests, %0d fill returns",
             window, lead_in, probes0, predictions0, exact0, wrong0, requests0, returns0);
    $display("counters over %0d cycles of traffic: %0d probes, %0d hits, %0d conflicts, %0d retires, claims %0d, refused %0d, releases %0d, anchors %0d, delayed fills %0d, poisoned %0d",
             lead_in + window, span_probes, delta(C_PROBE_HITS), delta(C_PROBE_CONFLICTS), span_retires, delta(C_CLAIMS), delta(C_CLAIMS_REFUSED),
             delta(C_RELEASES), delta(C_ANCHORS), delta(C_FILLS_DELAYED), delta(C_FILLS_POISONED));
    for (int k = 0; k < body.size(); k++) begin
      $display("load %0d PC %h stride %0d: %0d predictions, %0d exact, %0d fills", k, stream_pc[body[k]], stream_stride[body[k]],
               stream_pred_count[body[k]], stream_exact_count[body[k]], stream_fill_count[body[k]]);
    end
    $display("FIGURE probes_per_kcycle %0d", probes0 * 1000 / window);
    $display("FIGURE fills_per_kcycle %0d", returns0 * 1000 / window);
    $display("FIGURE trains_per_kcycle %0d", trains * 1000 / (lead_in + window));
    $display("FIGURE drops_other %0d", drops);
    $display("FIGURE probe_hit_pct %0d", span_probes > 0 ? delta(C_PROBE_HITS) * 100 / span_probes : 0);
    $display("FIGURE prediction_exact_pct %0d", predictions0 > 0 ? exact0 * 100 / predictions0 : 0);
    $display("FIGURE cycles %0d", window);
    if (wrong0 > 0 && delta(C_ANCHORS) > 0) covered("O10", "wrong-path renames re-anchor their slots under sustained traffic");
    if (returns0 > 0) covered("O3", "probes that cannot hit leave the banks to fills at the sustained fill rate");

    // a second window with the L1 answering in any order, and wrong-path loads whose AGU address differs from
    // their prediction
    l1.latency_min = 1;
    l1.latency_max = 12;
    l1.in_order = 1'b0;
    wrong_interval = 100;
    wrong_groups = 2;
    wrong_agu_span = 4;
    auto_expect = 1'b1;
    keep_counters();
    span_probes = n_probes;
    span_retires = n_retires;
    window = 2000;
    traffic_on(15, 1);
    run_cycles(lead_in);

    probes0 = n_probes;
    returns0 = n_returns;
    requests0 = n_transfers_total;
    wrong0 = n_wrong;
    exact0 = n_exact;
    predictions0 = n_predictions;
    mismatches0 = n_mismatches;
    overtakes0 = n_overtakes;
    must_hit0 = n_must_hit;
    must_miss0 = n_must_miss;
    outstanding0 = l1.outstanding;
    run_cycles(window);
    probes0 = n_probes - probes0;
    returns0 = n_returns - returns0;
    requests0 = n_transfers_total - requests0;
    wrong0 = n_wrong - wrong0;
    exact0 = n_exact - exact0;
    predictions0 = n_predictions - predictions0;
    mismatches0 = n_mismatches - mismatches0;
    overtakes0 = n_overtakes - overtakes0;
    must_hit0 = n_must_hit - must_hit0;
    must_miss0 = n_must_miss - must_miss0;
    $display("out-of-order window: %0d probes had to hit and %0d had to miss; %0d fills outstanding at its start and %0d at its end",
             must_hit0, must_miss0, outstanding0, l1.outstanding);

    quiesce();
    snapshot();
    check_counters("out-of-order window");
    span_probes = n_probes - span_probes;
    span_retires = n_retires - span_retires;
    if (overtakes0 == 0) fail("no fill return overtook an older request in the out-of-order window");
    if (wrong0 == 0 || mismatches0 == 0) fail("no wrong-path load probed with an AGU address other than its prediction");

    trains = delta(C_TRAINS) + delta(C_TRAIN_CONFLICTS);
    counted = delta(C_TRAINS) + delta(C_TRAIN_CONFLICTS) + delta(C_TRAIN_IGNORED);
    drops = delta(C_TRAIN_IGNORED);
    if (counted != span_retires) drops += (counted > span_retires) ? counted - span_retires : span_retires - counted;
    if (delta(C_PROBES) != span_probes) drops += (delta(C_PROBES) > span_probes) ? delta(C_PROBES) - span_probes : span_probes - delta(C_PROBES);
    $display("out-of-order window of %0d cycles after a lead-in of %0d: %0d probes, %0d with a wrong AGU address, %0d predictions (%0d exact), %0d wrong-path renames, %0d fill requests, %0d fill returns, %0d overtaking an older request",
             window, lead_in, probes0, mismatches0, predictions0, exact0, wrong0, requests0, returns0, overtakes0);
    $display("counters over %0d cycles of out-of-order traffic: %0d probes, %0d hits, %0d conflicts, %0d retires, %0d train conflicts, claims %0d, refused %0d, releases %0d, anchors %0d, delayed fills %0d, poisoned %0d",
             lead_in + window, span_probes, delta(C_PROBE_HITS), delta(C_PROBE_CONFLICTS), span_retires, delta(C_TRAIN_CONFLICTS), delta(C_CLAIMS),
             delta(C_CLAIMS_REFUSED), delta(C_RELEASES), delta(C_ANCHORS), delta(C_FILLS_DELAYED), delta(C_FILLS_POISONED));
    $display("FIGURE probes_per_kcycle_ooo %0d", probes0 * 1000 / window);
    $display("FIGURE fills_per_kcycle_ooo %0d", returns0 * 1000 / window);
    $display("FIGURE trains_per_kcycle_ooo %0d", trains * 1000 / (lead_in + window));
    $display("FIGURE drops_other_ooo %0d", drops);
    $display("FIGURE probe_hit_pct_ooo %0d", span_probes > 0 ? delta(C_PROBE_HITS) * 100 / span_probes : 0);
    $display("FIGURE prediction_exact_pct_ooo %0d", predictions0 > 0 ? exact0 * 100 / predictions0 : 0);
    $display("FIGURE agu_mismatch_pct_ooo %0d", probes0 > 0 ? mismatches0 * 100 / probes0 : 0);
  endtask

  task automatic test_ring();
    logic [31:0] value;
    logic [31:0] answer;
    bit          lost;
    int          sid;
    int          limit;
    longint      previous;
    start_block(3'b000);

    // defaults and unlisted registers
    ring_read(REG_CTRL, value);
    ring_read(REG_THRESHOLD, value);
    ring_read(REG_DISTANCE, value);
    ring_read(REG_STORE_LIMIT, value);
    ring_read('h04, value);
    ring_read('h0F, value);
    ring_read('h20, value);
    ring_read('h3F, value);
    read_counters();
    for (int k = 0; k < 16; k++) begin
      if (counters[k] != 0) fail($sformatf("counter %0h reads %0d before any traffic", 'h10 + k, counters[k]));
    end

    // writes keep only the register's bits
    ring_write(REG_THRESHOLD, 32'hFFFF_FFFF);
    ring_read(REG_THRESHOLD, value);
    ring_write(REG_DISTANCE, 32'hFFFF_FFF5);
    ring_read(REG_DISTANCE, value);
    ring_write(REG_STORE_LIMIT, 32'h0000_0013);
    ring_read(REG_STORE_LIMIT, value);
    ring_write('h05, 32'h1234_5678);
    ring_read('h05, value);
    ring_write('h10 + C_PROBES, 32'h0000_0055);
    ring_read('h10 + C_PROBES, value);
    if (value != 0) fail($sformatf("a write to PROBES changed it to %0d", value));

    // hop counts above zero pass the node unchanged but for the hop
    for (int hop = 1; hop < 128; hop = hop * 2 + 1) begin
      ring_access(1'b1, REG_THRESHOLD, 32'd6, hop, 0, answer, lost);
      ring_access(1'b0, REG_THRESHOLD, 32'hA5A5_0001, hop, 0, answer, lost);
    end
    ring_read(REG_THRESHOLD, value);

    // back-to-back packets
    begin
      packet_t packet;
      int      first;
      first = ring_tickets;
      for (int k = 0; k < 12; k++) begin
        packet.write = k % 3 == 0;
        packet.hop = (k % 4 == 1) ? 3 : 0;
        packet.number = (k % 2 == 0) ? REG_STORE_LIMIT : REG_DISTANCE;
        packet.data = 32'(k);
        packet.ticket = ring_tickets;
        packet.not_before = 0;
        ring_tickets++;
        ring_queue.push_back(packet);
      end
      limit = cycle + 3000;
      while (!ring_done.exists(first + 11) && cycle < limit) tick();
      if (!ring_done.exists(first + 11)) fail("back-to-back ring packets were not all forwarded");
    end

    // configuration reaches the core: distance, then run-ahead off and on
    ring_write(REG_THRESHOLD, 32'd2);
    ring_write(REG_STORE_LIMIT, 32'd4);
    ring_write(REG_DISTANCE, 32'd3);
    ring_write(REG_CTRL, 32'd7);
    wait_ring(25);
    program_clear();
    sid = new_stream(48'h0000_0051_2040, 64'h0000_2200_0000, 64, 3);
    establish(sid, 20);
    wait_fills(20);
    previous = stream_fill_count[sid];
    run_cycles(40);
    if (stream_fill_count[sid] != previous) fail("the stream kept fetching past the distance");
    previous = stream_fill_count[sid];
    for (int k = 0; k < 2; k++) begin
      stage_rename(0, sid, 1'b0, 1);
      tick();
    end
    wait_fills(20);
    if (stream_fill_count[sid] - previous != 2) fail($sformatf("two renames opened %0d fills with DISTANCE 3", stream_fill_count[sid] - previous));

    previous = stream_fill_count[sid];
    ring_write(REG_DISTANCE, 32'd15);
    wait_ring(25);
    stage_rename(0, sid, 1'b0, 1);
    tick();
    wait_fills(20);
    if (stream_fill_count[sid] - previous != 6) fail($sformatf("DISTANCE 15 should act as 8, but the window grew by %0d fills", stream_fill_count[sid] - previous));

    ring_write(REG_CTRL, 32'd5);
    wait_ring(45);
    previous = stream_fill_count[sid];
    for (int k = 0; k < 4; k++) begin
      stage_rename(0, sid, 1'b0, 1);
      tick();
    end
    run_cycles(60);
    if (stream_fill_count[sid] != previous) fail("fills were requested with run-ahead off");
    ring_write(REG_CTRL, 32'd7);
    wait_ring(25);
    wait_fills(20);
    if (stream_fill_count[sid] - previous != 4) fail($sformatf("run-ahead on again opened %0d fills, expected 4", stream_fill_count[sid] - previous));

    // configuration latency: from the ring edge that takes a write of CTRL to the core edge after which
    // renames are predicted, with a rename in every core cycle while the phase of the two clocks moves
    begin
      packet_t packet;
      real     edge_at [16];
      real     latency;
      real     shortest;
      real     longest;
      int      ticket;
      int      first;
      int      limit;
      shortest = 1.0e9;
      longest = 0.0;
      for (int round = 0; round < 12; round++) begin
        ring_write(REG_CTRL, 32'd6);
        wait_ring(20);
        packet.write = 1'b1;
        packet.hop = 0;
        packet.number = REG_CTRL;
        packet.data = 32'd7;
        packet.ticket = ring_tickets;
        packet.not_before = 0;
        ticket = ring_tickets;
        ring_tickets++;
        ring_queue.push_back(packet);
        first = -1;
        limit = cycle + 200;
        while (first < 0 && cycle < limit) begin
          stage_rename(0, sid, 1'b0, 0);
          edge_at[cycle % 16] = $realtime + period_ns / 2.0;
          tick();
          if (ren_log[(cycle - 2) % 16][0].got) first = cycle - 2;
        end
        if (first < 0 || !ring_taken_at.exists(ticket)) begin
          fail("renames were not predicted again after CTRL was written with prediction on");
          continue;
        end
        latency = edge_at[first % 16] - ring_taken_at[ticket];
        if (latency <= 0.0) fail($sformatf("a rename was predicted %0.3f ns before the write of CTRL was taken", -latency));
        if (latency < shortest) shortest = latency;
        if (latency > longest) longest = latency;
        run_cycles(3);
      end
      $display("ring: a write of CTRL reaches the core %0.3f to %0.3f ns after the ring edge that takes it (%0.2f to %0.2f ring cycles, %0.2f to %0.2f core cycles)",
               shortest, longest, shortest / ring_period_ns, longest / ring_period_ns, shortest / period_ns, longest / period_ns);
    end

    // the ring reads the copy of PROBES in every ring cycle while a probe in every core cycle raises it,
    // so the copy changes once a round of 16 handshakes
    begin
      packet_t packet;
      int      first;
      int      start;
      int      last_change;
      int      shortest;
      int      longest;
      int      rounds;
      first = ring_tickets;
      start = ring_cycle + 2;
      for (int k = 0; k < 480; k++) begin
        packet.write = 1'b0;
        packet.hop = 0;
        packet.number = 'h10 + C_PROBES;
        packet.data = '0;
        packet.ticket = ring_tickets;
        packet.not_before = start + k;
        ring_tickets++;
        ring_queue.push_back(packet);
      end
      while (!ring_done.exists(first + 479)) begin
        stage_probe(0, 48'h0000_7E00_0000, 3, 6'h1F, 1'b0, '0, 0);
        tick();
      end
      last_change = -1;
      shortest = 1000;
      longest = 0;
      rounds = 0;
      for (int k = 1; k < 480; k++) begin
        if (ring_answer[first + k] == ring_answer[first + k - 1]) continue;
        if (last_change >= 0) begin
          rounds++;
          if (k - last_change < shortest) shortest = k - last_change;
          if (k - last_change > longest) longest = k - last_change;
        end
        last_change = k;
      end
      if (rounds < 2) fail($sformatf("the copy of PROBES changed over only %0d rounds in 480 ring cycles", rounds));
      $display("ring: the counter copies are renewed every %0d to %0d ring cycles, over %0d rounds of 16 handshakes", shortest, longest, rounds);

      // at the bench's clocks the core answers each edge of the request within one ring period, so a handshake
      // takes seven ring cycles: two synchronizer edges each way, the cycle in which the snapshot is copied after
      // the synchronized acknowledge, and one each to drop and to raise the request
      if (rounds >= 2 && (shortest != 112 || longest != 112)) begin
        fail($sformatf("a round of 16 counter handshakes took %0d to %0d ring cycles, expected 112", shortest, longest));
      end
      drain_probes();
    end

    // chain of three nodes
    for (int node = 0; node < 2; node++) begin
      for (int number = 0; number < 64; number++) node_regs[node][number] = 32'h5EED_0000 + 32'(node * 64 + number);
    end
    chain_on = 1'b1;
    wait_ring(2);
    for (int round = 0; round < 2; round++) begin
      for (int hop = 0; hop < 4; hop++) begin
        int ticket;
        bit write;
        int acts_front;
        int acts_behind;
        write = round == 0;
        ticket = ring_tickets;
        ring_access(write, REG_THRESHOLD, write ? 32'h10 + 32'(hop) : 32'd0, hop, 0, answer, lost);
        acts_front = node_acts[0].exists(ticket) ? node_acts[0][ticket] : 0;
        acts_behind = node_acts[1].exists(ticket) ? node_acts[1][ticket] : 0;
        if (lost) fail($sformatf("chained packet with hop %0d was lost", hop));
        if (acts_front != (hop == 0) || acts_behind != (hop == 2)) begin
          fail($sformatf("%s with hop %0d acted %0d times at the first node and %0d times at the third", write ? "write" : "read", hop, acts_front, acts_behind));
        end
        if (ring_answer_hop[ticket] != (hop == 3 ? 0 : 125 + hop)) fail($sformatf("packet with hop %0d left the chain with hop %0d", hop, ring_answer_hop[ticket]));
        if (!write) begin
          case (hop)
            0: if (answer != 32'h10) fail($sformatf("read of the first node returned %h", answer));
            1: if (answer != 32'h1) fail($sformatf("read of the block's node returned %h, it was written with 1", answer));
            2: if (answer != 32'h12) fail($sformatf("read of the third node returned %h", answer));
            default: if (answer != 32'h0) fail($sformatf("read beyond the chain came back with data %h", answer));
          endcase
        end
      end
    end
    ring_access(1'b1, REG_THRESHOLD, 32'd2, 1, 0, answer, lost);
    wait_ring(4);
    chain_on = 1'b0;
    covered("C5", "in a chain of three nodes, reads and writes act exactly once at the node their hop count names");

    // counters against the bench's own counts
    program_clear();
    program_mix(6, 64'h0000_3000_0000);
    traffic_on(10, 1);
    run_cycles(1500);
    quiesce();
    snapshot();
    check_counters("ring");
    if (counters[C_CLAIMS] == 0 || counters[C_ANCHORS] == 0) fail("CLAIMS or ANCHORS did not count");
    if (32'(counters[C_CLAIMS] + counters[C_ANCHORS]) < 32'(flips_seen)) fail("fewer claims and anchors were counted than generation changes were seen");
  endtask

  // core reset alone and ring reset alone, each in mid-traffic
  task automatic test_resets();
    int          sid;
    int          flush;
    int          row;
    int          first_out;
    logic [44:0] kept [$];
    logic [31:0] answer;
    bit          lost;
    int          limit;
    int          predicted;
    int          stale_id;
    longint      fills;

    start_block(3'b111);
    ring_write(REG_THRESHOLD, 32'd3);
    ring_write(REG_DISTANCE, 32'd6);
    wait_ring(25);
    l1.latency_min = 10;
    l1.latency_max = 40;
    program_clear();
    program_mix(6, 64'h0000_5000_0000);
    traffic_on(10, 1);
    run_cycles(1800);

    // core reset in mid-traffic, with returns outstanding
    kept.delete();
    for (int bank = 0; bank < 8 && kept.size() < 3; bank++) begin
      row = find_certain(bank, -1);
      if (row >= 0) kept.push_back(shadow[bank][row].word);
    end
    if (kept.size() == 0) fail("no valid word to probe after the core reset");

    // the L1 holds the last requests, so that some are outstanding across the reset
    l1.hold_new = 1'b1;
    run_cycles(40);
    l1.hold_new = 1'b0;
    if (l1.idle()) fail("no fill was outstanding when the core reset began");
    stale_hold = 400;
    core_reset(6);
    first_out = cycle + 2;
    stale_id = -1;
    for (int id = 0; id < 32; id++) begin
      if (l1.busy[id] && stale_id < 0 && !(rsp_presenting && s_fill_rsp_id == id)) stale_id = id;
    end
    l1.release_all(cycle);
    if (stale_id >= 0) begin
      l1.stale[stale_id] = 1'b0;
      l1.due[stale_id] = first_out;
    end
    while (cycle < first_out) tick();
    for (int k = 0; k < kept.size(); k++) probe_word_stage(k, kept[k]);
    stage_rename(0, body[0], 1'b0, 2);
    stage_store(0, {kept[0], 3'b000}, 3);
    stage_invalidate(kept[kept.size() - 1][44:3]);
    tick();
    if (n_dropped == 0) fail("no fill return was taken and dropped in the first cycle out of the core reset");
    covered("L1", "returns are dropped and no request is sent after a core reset until fill_idle is seen");
    stale_hold = 0;
    run_cycles(600);
    predicted = 0;
    limit = cycle + 2500;
    while (cycle < limit && predicted == 0) begin
      tick();
      predicted = n_predictions > 0;
    end
    if (!predicted) fail("no prediction after the core reset: the configuration was not reloaded");
    else covered("L2", "a core reset alone reloads the configuration from the ring");

    // the reloaded threshold of 3 claims on the fifth update of a fresh entry
    traffic_rename = 1'b0;
    traffic_retire = 1'b0;
    traffic_stores = 1'b0;
    run_cycles(20);
    flush = new_stream(48'h0000_0076_0000, 64'h0000_5800_0000, 8, 3);
    stream_random[flush] = 1'b1;
    for (int k = 0; k < 16; k++) begin
      stage_retire(0, flush);
      tick();
    end
    sid = new_stream(48'h0000_0077_0100, 64'h0000_5900_0000, 40, 3);
    for (int k = 0; k < 4; k++) begin
      stage_retire(0, sid);
      tick();
      run_cycles(2);
    end
    run_cycles(12);
    stream_ren[sid] = stream_ret[sid] + 3;
    stage_rename(0, sid, 1'b0, 2);
    tick();
    stage_retire(0, sid);
    tick();
    run_cycles(12);
    stage_rename(0, sid, 1'b0, 3);
    tick();
    run_cycles(4);

    quiesce();
    snapshot();
    check_counters("after the core reset");
    if (counters[C_TRAIN_IGNORED] == 0) fail("no retiring load was ignored during the sweep after the core reset");

    // core reset of an idle block, with its clock gates closed
    kept.delete();
    for (int bank = 0; bank < 8; bank++) begin
      row = find_certain(bank, -1);
      if (row >= 0) kept.push_back(shadow[bank][row].word);
    end
    run_cycles(60);
    core_reset(5);
    first_out = cycle + 2;
    while (cycle < first_out) tick();
    for (int k = 0; k < kept.size(); k += 3) begin
      for (int pipe = 0; pipe < 3 && k + pipe < kept.size(); pipe++) probe_word_stage(pipe, kept[k + pipe]);
      tick();
    end
    if (kept.size() > 0) covered("L4", "valid words behind idle clock gates are cleared by the core reset");
    run_cycles(150);

    // ring reset in mid-traffic after an even number of ring writes
    traffic_on(10, 1);
    run_cycles(1500);
    ring_write(REG_CTRL, 32'd7);
    ring_write(REG_CTRL, 32'd7);
    run_cycles(300);
    if (stream_pred_cycle[body[0]] < cycle - 300 && stream_pred_cycle[body[1]] < cycle - 300) fail("no prediction before the ring reset");
    ring_reset_request = 1'b1;
    wait_ring(3);
    ring_access(1'b0, REG_THRESHOLD, 32'd0, 0, 0, answer, lost);
    if (!lost) fail("a packet sent during the ring reset was forwarded");
    wait_ring(2);
    ring_reset_request = 1'b0;
    wait_ring(1);
    ring_access(1'b0, REG_CTRL, 32'd0, 0, ring_cycle + 2, answer, lost);
    if (lost) fail("the read in the first ring cycle out of reset was dropped");
    run_cycles(500);
    fills = n_fill_requests;
    run_cycles(700);
    if (n_fill_requests != fills) fail("fills were still requested after the ring reset turned run-ahead off");
    quiesce();
    snapshot();
    check_counters("after the ring reset");
    covered("L2", "a ring reset alone after an even number of writes returns the core to the defaults");

    // counter copies are zero in the first ring cycle out of a ring reset
    ring_reset_request = 1'b1;
    wait_ring(5);
    ring_reset_request = 1'b0;
    wait_ring(1);
    ring_access(1'b0, 'h10 + C_PROBES, 32'd0, 0, ring_cycle + 2, answer, lost);
    if (lost || answer != 0) fail($sformatf("PROBES read %0d in the first ring cycle out of reset", answer));
    ring_write(REG_CTRL, 32'd7);
    wait_ring(25);
    predicted = n_predictions;
    traffic_on(10, 1);
    run_cycles(400);
    if (n_predictions == predicted) fail("predictions did not resume after CTRL was written again");
    quiesce();
    snapshot();
    check_counters("after the second ring reset");
  endtask

  function automatic void probe_word_stage(int pipe, logic [44:0] word);
    stage_probe(pipe, {word, 3'b000}, 3, 6'd0, 1'b1, {word, 3'b000}, 2);
  endfunction

  // stores and invalidations against fills at every stage
  task automatic test_races();
    int          sid;
    int          id;
    int          id2;
    logic [44:0] word;
    logic [44:0] word2;
    logic [44:0] victim;
    logic [5:0]  tag;
    int          row;
    int          blocker_row;
    logic [44:0] blocker;
    logic [44:0] partner;
    longint      poisoned;
    bit [7:0]    valid_words;

    start_block(3'b111);
    ring_write(REG_STORE_LIMIT, 32'd0);
    wait_ring(25);
    program_clear();
    sid = new_stream(48'h0000_0033_0800, 64'h0000_6100_0000, 8, 3);
    establish(sid, 20);
    for (int k = 0; k < 16; k++) begin
      stage_rename(0, sid, 1'b0, 1);
      tick();
      tick();
    end
    wait_fills(12);
    tag = quiet_tag(sid);
    l1.hold_new = 1'b1;
    poisoned = 0;

    // requested: store while the L1 holds the request
    next_fill(sid, id, word);
    run_cycles(3);
    stage_store(0, {word, 3'b000}, 3);
    tick();
    run_cycles(5);
    l1.release_one(id, cycle);
    run_cycles(12);
    probe_word(0, word, tag, 2);
    poisoned++;

    // returning: store in the cycle of the return
    next_fill(sid, id, word);
    run_cycles(3);
    l1.release_one(id, cycle);
    stage_store(1, {word, 3'b000}, 3);
    tick();
    run_cycles(12);
    probe_word(1, word, tag, 2);
    poisoned++;

    // returned and waiting: probes hold the bank while the store arrives
    next_fill(sid, id, word);
    blocker_row = find_certain(word_bank(word), word_row(word));
    if (blocker_row < 0) begin
      fail("no valid word to hold the bank with");
    end else begin
      blocker = shadow[word_bank(word)][blocker_row].word;
      stage_probe(2, {blocker, 3'b000}, 3, tag, 1'b1, {blocker, 3'b000}, 3);
      tick();
      l1.release_one(id, cycle);
      for (int k = 0; k < 10; k++) begin
        // in the fill age grant revision the poisoned fill ages and takes the bank in P1 = R+6
        if (FILL_AGE_REVISION) stage_probe(2, {blocker, 3'b000}, 3, tag, 1'b1, {blocker, 3'b000}, k == 5 ? 2 : 1);
        else stage_probe(2, {blocker, 3'b000}, 3, tag, 1'b1, {blocker, 3'b000}, 3);
        if (k == 4) stage_store(0, {word, 3'b000}, 3);
        tick();
      end
      run_cycles(12);
      probe_word(0, word, tag, 2);
      poisoned++;
    end

    // write cycle: the store's compare falls in the cycle the entry is written
    next_fill(sid, id, word);
    run_cycles(3);
    l1.release_one(id, cycle);
    tick();
    stage_store(0, {word, 3'b000}, 3);
    tick();
    run_cycles(12);
    probe_word(0, word, tag, 2);
    poisoned++;
    covered("O4", "a store one cycle before the fill's write cycle leaves the word invalid");

    // store in the write cycle clears the word just written
    next_fill(sid, id, word);
    run_cycles(3);
    l1.release_one(id, cycle);
    tick();
    tick();
    stage_store(1, {word, 3'b000}, 3);
    tick();
    run_cycles(12);
    probe_word(1, word, tag, 2);

    // a clear of another word on the row in the write cycle beats the set
    next_fill(sid, id, word);
    partner = word ^ 45'h400 ^ 45'h2;
    run_cycles(3);
    l1.release_one(id, cycle);
    tick();
    stage_store(0, {partner, 3'b000}, 3);
    tick();
    run_cycles(12);
    probe_word(2, word, tag, 2);

    // a partial match on bank, row and bits 20:13 poisons too
    next_fill(sid, id, word);
    partner = word ^ (45'd1 << 27);
    run_cycles(2);
    stage_store(1, {partner, 3'b000}, 3);
    tick();
    run_cycles(3);
    l1.release_one(id, cycle);
    run_cycles(12);
    probe_word(0, word, tag, 2);
    poisoned++;

    // invalidation of the line while the return is in the port register
    next_fill(sid, id, word);
    run_cycles(3);
    l1.release_one(id, cycle);
    stage_invalidate(word[44:3]);
    tick();
    run_cycles(12);
    probe_word(1, word, tag, 2);
    poisoned++;

    // invalidation in the write cycle
    next_fill(sid, id, word);
    run_cycles(3);
    l1.release_one(id, cycle);
    tick();
    stage_invalidate(word[44:3]);
    tick();
    run_cycles(12);
    probe_word(2, word, tag, 2);
    poisoned++;

    // a store before the request is taken: the fill carries the new data
    word = element_word(sid, stream_ren[sid] + 8);
    stage_store(0, {word, 3'b000}, 3);
    tick();
    run_cycles(4);
    next_fill(sid, id, word2);
    if (word2 != word) fail($sformatf("the next fill was %h, expected %h", word2, word));
    run_cycles(2);
    l1.release_one(id, cycle);
    run_cycles(14);
    probe_word(0, word2, tag, 1);

    // crossing store into two fills in flight
    next_fill(sid, id, word);
    next_fill(sid, id2, word2);
    if (word2 != word + 1) fail("the two fills are not adjacent words");
    run_cycles(2);
    stage_store(1, {word, 3'b110}, 2);
    tick();
    run_cycles(2);
    l1.release_one(id, cycle);
    l1.release_one(id2, cycle + 1);
    run_cycles(14);
    probe_word(0, word, tag, 2);
    probe_word(1, word2, tag, 2);
    poisoned += 2;
    l1.hold_new = 1'b0;
    l1.release_all(cycle);
    for (int k = 0; k < 8; k++) begin
      stage_rename(0, sid, 1'b0, 1);
      tick();
    end
    wait_fills(12);

    // crossing store over two valid words, on each lane
    for (int lane = 0; lane < 2; lane++) begin
      word = element_word(sid, stream_ren[sid] + 2 + lane * 3);
      if (!certain(word) || !certain(word + 1)) begin
        fail($sformatf("words %h and %h are not both valid before the crossing store", word, word + 1));
      end
      stage_store(lane, {word, 3'b100}, 3);
      tick();
      stage_probe(0, {word, 3'b000}, 3, tag, 1'b1, {word, 3'b000}, 2);
      stage_probe(1, {word + 45'd1, 3'b000}, 3, tag, 1'b1, {word + 45'd1, 3'b000}, 2);
      tick();
    end
    covered("S2", "a store crossing a word clears and poisons both words");

    // an invalidation clears its row in every bank, whatever the tag
    word = element_word(sid, stream_ren[sid] + 6);
    row = 0;
    for (int k = 0; k < 8; k++) begin
      victim = {word[44:3], k[2:0]};
      valid_words[k] = certain(victim);
      row += valid_words[k];
    end
    if (row < 2) fail("fewer than two words of the line are valid before the row invalidation");
    stage_invalidate(word[44:3] ^ 42'h80);
    tick();
    for (int k = 0; k < 8; k++) begin
      if (!valid_words[k]) continue;
      victim = {word[44:3], k[2:0]};
      stage_probe(0, {victim, 3'b000}, 3, tag, 1'b1, {victim, 3'b000}, 2);
      tick();
    end
    drain_probes();

    quiesce();
    snapshot();
    check_counters("races");
    if (counters[C_FILLS_POISONED] < 32'(poisoned)) fail($sformatf("FILLS_POISONED reads %0d, at least %0d fills were poisoned", counters[C_FILLS_POISONED], poisoned));
    covered("S1", "a partial match on bank, row and address bits 20:13 poisons a fill");

    // crossing stores on both lanes from words whose address bits 43:0 are all ones but one; the second word
    // alone lies in the slot's window and releases it at a store limit of one
    ring_write(REG_STORE_LIMIT, 32'd1);
    wait_ring(25);
    for (int k = 0; k < 12; k++) begin
      logic [47:0] boundary;
      logic [44:0] below;
      if (k == 0 || k == 6) empty_slots();
      below = {1'b0, {44{1'b1}}} & ~(45'd1 << (2 + 7 * (k / 2)));
      boundary = {below + 45'd1, 3'b000};
      sid = new_stream(48'h0000_0035_0000 + 48'(k * 'h800), longint'(boundary) - 64'd8 * 24, 8, 3);
      establish(sid, 16);
      while (stream_ren[sid] < 24) begin
        stage_rename(0, sid, 1'b0, 1);
        tick();
      end
      wait_fills(10);
      word = boundary[47:3];
      if (!certain(word - 45'd1) || !certain(word)) begin
        fail($sformatf("words %h and %h are not both valid before the crossing store", word - 45'd1, word));
        continue;
      end
      stage_store(k % 2, boundary - 48'd4, 3);
      tick();
      stage_probe(0, {word - 45'd1, 3'b000}, 3, 6'd0, 1'b1, {word - 45'd1, 3'b000}, 2);
      stage_probe(1, {word, 3'b000}, 3, 6'd0, 1'b1, {word, 3'b000}, 2);
      tick();
      stage_rename(0, sid, 1'b0, 2);
      tick();
      drain_probes();
    end
  endtask

  function automatic int priority_pipe(int p1_cycle);
    return (p1_cycle - core_first_out) % 3;
  endfunction

  function automatic int first_in_priority(int p1_cycle, int one, int other);
    int pipe;
    for (int k = 0; k < 3; k++) begin
      pipe = (priority_pipe(p1_cycle) + k) % 3;
      if (pipe == one || pipe == other) return pipe;
    end
    return one;
  endfunction

  // bank conflicts, grant rotation, probe against fill, hit rule
  task automatic test_conflicts();
    int          sid;
    int          id;
    logic [44:0] word;
    logic [44:0] words [3];
    logic [44:0] blocker;
    logic [44:0] empty [3];
    logic [5:0]  tag;
    int          bank;
    int          rows [$];
    int          winner;
    int          conflicts;
    int          release_at;
    int          found;
    int          delayed;
    int          waits;
    int          seen [8];
    bit          complete;
    int          bases [8];
    int          steps [8];
    int          limit;
    longint      previous;

    start_block(3'b111);
    program_clear();
    sid = new_stream(48'h0000_0044_1000, 64'h0000_7200_0000, 8, 3);
    establish(sid, 20);
    for (int k = 0; k < 24; k++) begin
      stage_rename(0, sid, 1'b0, 1);
      tick();
      tick();
    end
    wait_fills(12);
    tag = quiet_tag(sid);
    run_cycles(10);
    snapshot();
    keep_counters();

    // three probes on one bank, over three cycles so that each pipe has priority, on every bank
    conflicts = 0;
    for (bank = 0; bank < 8; bank++) begin
      rows.delete();
      for (int row = 0; row < 128 && rows.size() < 3; row++) begin
        if (shadow[bank][row].filled && certain(shadow[bank][row].word)) rows.push_back(row);
      end
      if (rows.size() < 3) begin
        fail($sformatf("bank %0d holds fewer than three valid words", bank));
        continue;
      end
      for (int k = 0; k < 3; k++) words[k] = shadow[bank][rows[k]].word;
      for (int round = 0; round < 3; round++) begin
        winner = priority_pipe(cycle + 1);
        for (int pipe = 0; pipe < 3; pipe++) begin
          stage_probe(pipe, {words[(pipe + round) % 3], 3'b000}, 3, tag, 1'b1, {words[(pipe + round) % 3], 3'b000}, pipe == winner ? 1 : 2);
        end
        conflicts += 2;
        tick();
      end
      drain_probes();

      // two pipes on one bank
      for (int round = 0; round < 6; round++) begin
        winner = first_in_priority(cycle + 1, round % 3, (round + 1 + round / 3) % 3);
        stage_probe(round % 3, {words[0], 3'b000}, 3, tag, 1'b1, {words[0], 3'b000}, winner == round % 3 ? 1 : 2);
        stage_probe((round + 1 + round / 3) % 3, {words[1], 3'b000}, 3, tag, 1'b1, {words[1], 3'b000}, winner == round % 3 ? 2 : 1);
        conflicts += 1;
        tick();
      end
      drain_probes();
    end
    bank = 0;
    while (bank < 8 && find_certain(bank, -1) < 0) bank++;
    rows.delete();
    for (int row = 0; row < 128 && rows.size() < 3; row++) begin
      if (bank < 8 && shadow[bank][row].filled && certain(shadow[bank][row].word)) rows.push_back(row);
    end
    if (rows.size() < 3) begin
      fail("no bank holds three valid words");
    end else begin
      for (int k = 0; k < 3; k++) words[k] = shadow[bank][rows[k]].word;

      // three probes of one word
      winner = priority_pipe(cycle + 1);
      for (int pipe = 0; pipe < 3; pipe++) begin
        stage_probe(pipe, {words[0], 3'b000}, 3, tag, 1'b1, {words[0], 3'b000}, pipe == winner ? 1 : 2);
      end
      conflicts += 2;
      tick();
      drain_probes();

      // the pipe with priority probes a word whose valid bit is clear and does not take the bank
      found = 0;
      for (int row = 0; row < 128 && found < 3; row++) begin
        if (!shadow[bank][row].filled && l1.find(address_word(bank, row, 35'h1234)) < 0) begin
          empty[found] = address_word(bank, row, 35'h1234 + found);
          found++;
        end
      end
      for (int round = 0; round < 3; round++) begin
        winner = priority_pipe(cycle + 1);
        for (int pipe = 0; pipe < 3; pipe++) begin
          if (pipe == winner) stage_probe(pipe, {empty[pipe], 3'b000}, 3, tag, 1'b1, {empty[pipe], 3'b000}, 2);
          else if (pipe == (winner + 1) % 3) stage_probe(pipe, {words[1], 3'b000}, 3, tag, 1'b1, {words[1], 3'b000}, 1);
        end
        tick();
      end
      drain_probes();
    end

    // hit rule on a valid word
    word = words[2];
    stage_probe(0, {word, 3'b000}, 3, tag, 1'b1, {word, 3'b000} + 48'd8, 2);
    tick();
    stage_probe(0, {word, 3'b000}, 3, tag, 1'b0, {word, 3'b000}, 2);
    tick();
    stage_probe(0, {word, 3'b100}, 3, tag, 1'b1, {word, 3'b100}, 2);
    tick();
    stage_probe(0, {word, 3'b111}, 1, tag, 1'b1, {word, 3'b111}, 2);
    tick();
    stage_probe(0, {word, 3'b100}, 2, tag, 1'b1, {word, 3'b100}, 1);
    tick();
    stage_probe(0, {word, 3'b111}, 0, tag, 1'b1, {word, 3'b111}, 1);
    tick();
    stage_probe(0, {word, 3'b110}, 1, tag, 1'b1, {word, 3'b110}, 1);
    tick();
    drain_probes();

    snapshot();
    if (delta(C_PROBE_CONFLICTS) != conflicts) fail($sformatf("PROBE_CONFLICTS rose by %0d, expected %0d", delta(C_PROBE_CONFLICTS), conflicts));
    keep_counters();

    // a fill waits while probes hold its bank, and probes of its word see it from P1 = W+1
    l1.hold_new = 1'b1;
    next_fill(sid, id, word);
    bank = word_bank(word);
    found = find_certain(bank, word_row(word));
    if (found < 0) begin
      fail("no valid word to hold the bank with");
    end else begin
      blocker = shadow[bank][found].word;
      release_at = cycle + 2;
      for (int k = 0; k < 14; k++) begin
        if (cycle == release_at) l1.release_one(id, cycle);

        // in the fill age grant revision the fill takes the bank in W = R+6 and the blocker loses it there
        if (FILL_AGE_REVISION && cycle == release_at + 5) begin
          stage_probe(1, {blocker, 3'b000}, 3, tag, 1'b1, {blocker, 3'b000}, 2);
          break;
        end
        stage_probe(1, {blocker, 3'b000}, 3, tag, 1'b1, {blocker, 3'b000}, 1);
        tick();
      end
      stage_probe(2, {word, 3'b000}, 3, tag, 1'b1, {word, 3'b000}, 2);
      tick();
      stage_probe(0, {word, 3'b000}, 3, tag, 1'b1, {word, 3'b000}, 1);
      tick();
      drain_probes();
    end
    delayed = 1;

    // on every bank, a fill kept out three cycles is not delayed and one kept out four cycles is
    seen = '{default: 0};
    for (int k = 0; k < 40; k++) begin
      next_fill(sid, id, word);
      bank = word_bank(word);
      found = find_certain(bank, word_row(word));
      if (found < 0) begin
        fail($sformatf("no valid word to hold bank %0d with", bank));
        l1.release_one(id, cycle);
        continue;
      end
      blocker = shadow[bank][found].word;
      waits = seen[bank] == 0 ? 3 : 4;
      run_cycles(2);
      l1.release_one(id, cycle);
      tick();
      for (int n = 0; n < waits; n++) begin
        stage_probe(1, {blocker, 3'b000}, 3, tag, 1'b1, {blocker, 3'b000}, 1);
        tick();
      end
      run_cycles(8);
      if (waits == 4) delayed++;
      if (seen[bank] < 2) seen[bank]++;
      complete = 1'b1;
      for (int b = 0; b < 8; b++) complete &= seen[b] == 2;
      if (complete) break;
    end

    // probes whose valid bit is clear do not keep a fill out
    next_fill(sid, id, word);
    bank = word_bank(word);
    found = 0;
    for (int row = 0; row < 128 && found < 3; row++) begin
      if (row != word_row(word) && !shadow[bank][row].filled && l1.find(address_word(bank, row, 35'h2345)) < 0) begin
        empty[found] = address_word(bank, row, 35'h2345);
        found++;
      end
    end
    for (int k = 0; k < 3; k++) begin
      for (int pipe = 0; pipe < 3; pipe++) stage_probe(pipe, {empty[pipe], 3'b000}, 3, tag, 1'b1, {empty[pipe], 3'b000}, 2);
      tick();
    end
    l1.release_one(id, cycle);
    for (int pipe = 0; pipe < 3; pipe++) stage_probe(pipe, {empty[pipe], 3'b000}, 3, tag, 1'b1, {empty[pipe], 3'b000}, 2);
    tick();
    for (int pipe = 0; pipe < 3; pipe++) stage_probe(pipe, {empty[pipe], 3'b000}, 3, tag, 1'b1, {empty[pipe], 3'b000}, 2);
    tick();
    stage_probe(0, {empty[0], 3'b000}, 3, tag, 1'b1, {empty[0], 3'b000}, 2);
    stage_probe(1, {empty[1], 3'b000}, 3, tag, 1'b1, {empty[1], 3'b000}, 2);
    stage_probe(2, {word, 3'b000}, 3, tag, 1'b1, {word, 3'b000}, 1);
    tick();
    drain_probes();
    covered("O3", "probes whose valid bit is clear miss without taking the bank, and the waiting fill is written");

    l1.hold_new = 1'b0;
    l1.release_all(cycle);
    wait_fills(10);

    // a bank holds four fills, and the fifth takes the entry that frees
    bases = '{0, 8, 376, 24, 248, 240, 120, 16408};
    steps = '{504, 1008, 504, 2016, 504, 1008, 504, 2016};
    for (int b = 0; b < 8; b++) begin
      sid = new_stream(48'h0000_0045_0000 + 48'(b * 'h800), 64'h0000_7400_0000 + longint'(b) * 64'h0010_0000 + bases[b], steps[b], 3);
      stream_ret[sid] = -20;
      for (int k = 0; k < 20; k++) begin
        stage_retire(0, sid);
        tick();
      end
      run_cycles(8);
      stream_ren[sid] = 0;
      l1.hold_new = 1'b1;
      previous = n_transfers_total;
      stage_rename(0, sid, 1'b1, 3);
      tick();
      run_cycles(30);
      if (n_transfers_total - previous != 4) begin
        fail($sformatf("bank %0d sent %0d fills for a window of eight with four entries", b, n_transfers_total - previous));
      end else begin
        for (int k = 0; k < 4; k++) begin
          if (recent_ids[recent_ids.size() - 4 + k] != b * 4 + k) begin
            fail($sformatf("fill %0d of bank %0d took ID %0d, expected the lowest free entry %0d", k, b, recent_ids[recent_ids.size() - 4 + k], b * 4 + k));
          end
        end
        // entry 3 is kept out for three cycles, which is not a delayed fill
        found = find_certain(b, word_row(element_word(sid, 4)));
        l1.release_one(b * 4 + 3, cycle);
        tick();
        for (int n = 0; n < 3 && found >= 0; n++) begin
          stage_probe(1, {shadow[b][found].word, 3'b000}, 3, tag, 1'b1, {shadow[b][found].word, 3'b000}, 1);
          tick();
        end
        if (found < 0) fail($sformatf("no valid word to hold bank %0d with", b));
        limit = cycle + 30;
        while (n_transfers_total == previous + 4 && cycle < limit) tick();
        word = element_word(sid, 5);
        if (n_transfers_total != previous + 5 || last_transfer_id != b * 4 + 3 || last_transfer_word != word) begin
          fail($sformatf("bank %0d sent word %h with ID %0d after entry 3 was freed, expected word %h with ID %0d",
                         b, last_transfer_word, last_transfer_id, word, b * 4 + 3));
        end
      end
      l1.hold_new = 1'b0;
      l1.release_all(cycle);
      wait_fills(10);
    end
    quiesce();
    snapshot();
    check_counters("conflicts");
    if (delta(C_FILLS_DELAYED) != delayed) fail($sformatf("FILLS_DELAYED rose by %0d, expected %0d for the fills held out four cycles or more", delta(C_FILLS_DELAYED), delayed));
  endtask

`include "kanjira_lap_tb_fill_age.svh"

  function automatic int index_of_word(int sid, logic [44:0] word);
    for (int index = stream_ren[sid] - 128; index <= stream_ren[sid] + 16; index++) begin
      if (element_word(sid, index) == word) return index;
    end
    return -1000;
  endfunction

  // no two words on one bank and row, and at most four on a bank
  function automatic bit spread_out(int sid, int first, int count);
    int per_bank [8];
    per_bank = '{default: 0};
    for (int k = 0; k < count; k++) begin
      per_bank[word_bank(element_word(sid, first + k))]++;
      for (int j = 0; j < k; j++) begin
        if (word_bank(element_word(sid, first + j)) == word_bank(element_word(sid, first + k)) &&
            word_row(element_word(sid, first + j)) == word_row(element_word(sid, first + k))) return 1'b0;
      end
    end
    foreach (per_bank[bank]) if (per_bank[bank] > 4) return 1'b0;
    return 1'b1;
  endfunction

  // back-to-back picks of a lone slot
  task automatic check_run_ahead(int sid);
    int     first;
    int     limit;
    int     count;
    longint previous;
    if (stream_stride[sid] == 0 || stream_stride[sid] % 8 != 0) return;
    first = index_of_word(sid, stream_first_fill[sid]);
    if (spread_out(sid, first, 8) && stream_fill_eighth[sid] - stream_fill_first[sid] != 7) begin
      fail($sformatf("stride %0d: the first eight fills after the anchor took %0d cycles", stream_stride[sid], stream_fill_eighth[sid] - stream_fill_first[sid] + 1));
    end
    wait_fills(10);
    first = stream_ren[sid] + 8;
    previous = n_transfers_total;
    for (int lane = 0; lane < 3; lane++) stage_rename(lane, sid, 1'b0, 1);
    tick();
    limit = cycle + 30;
    while (n_transfers_total < previous + 3 && cycle < limit) tick();
    run_cycles(4);
    count = n_transfers_total - previous;
    if (count != 3) begin
      fail($sformatf("stride %0d: a rename group of three opened %0d fills", stream_stride[sid], count));
    end else begin
      for (int k = 0; k < 3; k++) begin
        if (transfer_words[transfer_words.size() - 3 + k] != element_word(sid, first + k)) begin
          fail($sformatf("stride %0d: fill %0d after the rename group was word %h, expected %h", stream_stride[sid], k,
                         transfer_words[transfer_words.size() - 3 + k], element_word(sid, first + k)));
        end
      end
      if (spread_out(sid, first, 3) && transfer_cycles[transfer_cycles.size() - 1] - transfer_cycles[transfer_cycles.size() - 3] != 2) begin
        fail($sformatf("stride %0d: the three fills after the rename group took %0d cycles", stream_stride[sid],
                       transfer_cycles[transfer_cycles.size() - 1] - transfer_cycles[transfer_cycles.size() - 3] + 1));
      end
    end
  endtask

  // renames overtake the window, which then refills from the new pointer without a gap or a repeat
  task automatic check_overtake(int sid);
    int first;
    int repeats;
    if (stream_stride[sid] > -8 && stream_stride[sid] < 8) return;
    wait_fills(10);
    repeats = stream_repeats[sid];
    for (int k = 0; k < 6; k++) begin
      for (int lane = 0; lane < 3; lane++) stage_rename(lane, sid, 1'b0, 1);
      tick();
    end
    wait_fills(10);
    first = stream_ren[sid];
    for (int index = first; index < first + 8; index++) begin
      if (!requests_of.exists(element_word(sid, index))) begin
        fail($sformatf("stride %0d: element %0d of the window after renames overtook it was never fetched", stream_stride[sid], index - first));
      end
    end
    if (stream_repeats[sid] != repeats) fail($sformatf("stride %0d: words were fetched twice after renames overtook the window", stream_stride[sid]));
  endtask

  // every element up to the end of the address space is fetched
  function automatic void check_to_end(int sid, int last);
    int first;
    first = index_of_word(sid, stream_first_fill[sid]);
    if (first < 0 || first > last) begin
      fail($sformatf("the stream toward the end of the address space began fetching at element %0d", first));
      return;
    end
    for (int index = first; index <= last; index++) begin
      if (!requests_of.exists(element_word(sid, index))) fail($sformatf("element %0d at %h, inside the address space, was never fetched", index, element(sid, index)));
    end
  endfunction

  // strides from 0 to 16,384 bytes, both signs, and the ends of the address space
  task automatic test_strides();
    longint      strides [9];
    int          sid;
    int          slot;
    int          banks;
    int          previous;
    logic [44:0] word;
    logic [44:0] first_word;
    int          first_index;
    logic [47:0] top;
    logic [5:0]  tag;
    int          empty_row;

    start_block(3'b111);
    program_clear();
    auto_probe = 1'b1;
    auto_expect = 1'b1;
    strides = '{8, 64, 4096, -64, -8, 8192, 16384, 4, 24};
    for (int k = 0; k < 9; k++) begin
      sid = new_stream(48'h0000_0060_0000 + 48'(k * 'h208), 64'h0000_2000_0000 + longint'(k) * 64'h0100_0000,
                       strides[k], strides[k] == 4 ? 2 : 3);
      establish(sid, 20);
      for (int n = 0; n < 40; n++) begin
        stage_rename(0, sid, 1'b1, 1);
        tick();
        run_cycles(2);
      end
      wait_fills(10);
      check_run_ahead(sid);
      check_overtake(sid);
      banks = 0;
      for (int bank = 0; bank < 8; bank++) banks += stream_fill_banks[sid][bank];
      $display("stride %0d: %0d fills over %0d banks, %0d repeated, %0d of %0d predictions exact",
               strides[k], stream_fill_count[sid], banks, stream_repeats[sid], stream_exact_count[sid], stream_pred_count[sid]);
      if ((strides[k] == 64 || strides[k] == 4096 || strides[k] == -64) && banks != 8) begin
        fail($sformatf("stride %0d fills used %0d banks instead of all eight", strides[k], banks));
      end
      if (stream_repeats[sid] != 0) fail($sformatf("stride %0d requested %0d words twice", strides[k], stream_repeats[sid]));
    end
    covered("O2", "streams with strides of 64 and 4,096 bytes fill all eight banks");
    covered("L7", "negative strides and strides of 8,192 and 16,384 bytes keep their words in flight on distinct bank rows");

    // stride 0 reads its word once, and again after a store or a tagged miss
    sid = new_stream(48'h0000_0061_4000, 64'h0000_2A00_0040, 0, 3);
    establish(sid, 20);
    wait_fills(10);
    previous = stream_fill_count[sid];
    if (previous != 1) fail($sformatf("the stride-0 stream fetched %0d times after anchoring", previous));
    for (int n = 0; n < 30; n++) begin
      stage_rename(n % 3, sid, 1'b1, 1);
      tick();
    end
    wait_fills(10);
    if (stream_fill_count[sid] != previous) fail($sformatf("the stride-0 stream fetched %0d more times", stream_fill_count[sid] - previous));
    stage_store(0, element(sid, 0), 3);
    tick();
    wait_fills(10);
    if (stream_fill_count[sid] != previous + 1) fail("the stride-0 stream did not fetch again after a store on its word");
    for (int n = 0; n < 6; n++) begin
      stage_rename(0, sid, 1'b1, 1);
      tick();
    end
    wait_fills(10);
    word = element_word(sid, 0);
    stage_invalidate(word[44:3]);
    tick();
    run_cycles(3);
    stage_rename(0, sid, 1'b1, 0);
    tick();
    wait_fills(10);
    if (stream_fill_count[sid] != previous + 2) fail("the stride-0 stream did not fetch again after a tagged miss");
    covered("O8", "a stride-0 stream reads its word once, and again after a store or a tagged miss");

    // no fill crosses the top of the address space
    top = '1;
    sid = new_stream(48'h0000_0062_0000, 64'h0001_0000_0000_0000 - 64'd64 * 24, 64, 3);
    fill_floor = element_word(sid, 0);
    fill_ceiling = top[47:3];
    establish(sid, 16);
    while (stream_ren[sid] < 24) begin
      stage_rename(0, sid, 1'b0, 0);
      tick();
    end
    wait_fills(20);
    check_to_end(sid, 23);

    // nor the bottom
    sid = new_stream(48'h0000_0063_0000, 64'd64 * 24, -64, 3);
    fill_floor = '0;
    fill_ceiling = element_word(sid, 0);
    establish(sid, 16);
    while (stream_ren[sid] < 24) begin
      stage_rename(0, sid, 1'b0, 0);
      tick();
    end
    wait_fills(20);
    check_to_end(sid, 24);
    fill_floor = '0;
    fill_ceiling = top[47:3];
    covered("L3", "run-ahead never issues across either end of the address space");
    quiesce();
    snapshot();
    check_counters("strides");

    // down to address 0 with a stride of -8, so that row 0 of every bank holds a word of tag 0; after a hit on
    // that word, pipe 0 probes a row of the bank that was never filled, with tag 0 too, and must miss
    empty_slots();
    sid = new_stream(48'h0000_0065_0000, 64'h1F8, -8, 3);
    establish(sid, 16);
    while (stream_ren[sid] < 64) begin
      stage_rename(0, sid, 1'b0, 0);
      tick();
      run_cycles(2);
    end
    wait_fills(10);
    run_cycles(8);
    for (int bank = 0; bank < 8; bank++) begin
      word = address_word(bank, 0, '0);
      empty_row = -1;
      for (int row = 127; row > 0; row--) begin
        if (!shadow[bank][row].filled) empty_row = row;
      end
      if (!certain(word) || empty_row < 0) begin
        fail($sformatf("bank %0d holds no word of tag 0 on row 0 or has no row left unfilled", bank));
        continue;
      end
      probe_word(1, word, quiet_tag(sid), 1);
      probe_word(0, address_word(bank, empty_row, '0), quiet_tag(sid), 2);
    end
    drain_probes();
    covered("O3", "a probe of a row never filled misses in every bank, next to a hit on a word of tag 0");

    // slots stopped at either end of the address space count stores inside their windows
    empty_slots();
    ring_write(REG_DISTANCE, 32'd8);
    ring_write(REG_STORE_LIMIT, 32'd1);
    wait_ring(25);
    snapshot();
    keep_counters();
    sid = new_stream(48'h0000_0066_0000, 64'h0000_0000_0004_0000, -4096, 3);
    store_after_stop(sid, slot);
    sid = new_stream(48'h0000_0067_0000, 64'h0001_0000_0000_0000 - 64'd65 * 4096, 4096, 3);
    store_after_stop(sid, slot);
    quiesce();
    snapshot();
    check_counters("stopped slots");
    if (delta(C_RELEASES) != 2) fail($sformatf("RELEASES rose by %0d for a store on each of two stopped slots, expected 2", delta(C_RELEASES)));
    if (delta(C_CLAIMS) != 4) fail($sformatf("CLAIMS rose by %0d for two loads claimed, released and claimed again, expected 4", delta(C_CLAIMS)));
    covered("L3", "a slot stopped at either end of the address space is released by a store on a word it fetched");
    ring_write(REG_STORE_LIMIT, 32'd4);

    // the whole buffer: 8 KB of consecutive words fill every bank and row once
    empty_slots();
    snapshot();
    keep_counters();
    sid = new_stream(48'h0000_0064_0000, 64'h0000_2C00_0000, 8, 3);
    establish(sid, 20);
    first_index = (stream_ren[sid] + 7) / 8 * 8;
    first_word = element_word(sid, first_index);
    while (stream_ren[sid] < first_index + 1024 - 8) begin
      stage_rename(0, sid, 1'b0, 0);
      tick();
      tick();
    end
    wait_fills(10);
    tag = {~stream_tag[sid][5], stream_tag[sid][4:0]};
    sweep_probes(first_word, tag);

    // clears from each source: store lane 0, store lane 1, a store crossing into the next word, an invalidation
    for (int line = 0; line < 128; line++) begin
      word = first_word + 45'(line * 8);
      case (line % 4)
        0: stage_store(0, {word, 3'b000}, 3);
        1: stage_store(1, {word + 45'd1, 3'b000}, 2);
        2: stage_store(0, {word + 45'd3, 3'b100}, 3);
        default: stage_invalidate(word[44:3]);
      endcase
      tick();
    end
    run_cycles(4);
    sweep_probes(first_word, tag);

    quiesce();
    snapshot();
    check_counters("strides");
    if (delta(C_FILLS_WRITTEN) < 1024) fail($sformatf("the buffer sweep wrote %0d fills", delta(C_FILLS_WRITTEN)));
  endtask

  // probes 1,024 consecutive words from the start of a line, three of one line a cycle on three banks
  task automatic sweep_probes(logic [44:0] first_word, logic [5:0] tag);
    logic [44:0] word;
    shadow_t     entry;
    int          want;
    int          hits;
    int          misses;
    hits = 0;
    misses = 0;
    for (int line = 0; line < 128; line++) begin
      for (int start = 0; start < 8; start += 3) begin
        for (int pipe = 0; pipe < 3 && start + pipe < 8; pipe++) begin
          word = first_word + 45'(line * 8 + start + pipe);
          entry = shadow[word_bank(word)][word_row(word)];
          want = 0;
          if (certain(word)) want = 1;
          else if (entry.filled && entry.word == word && entry.dead) want = 2;
          if (want == 1) hits++;
          if (want == 2) misses++;
          stage_probe(pipe, {word, 3'b000}, 3, tag, 1'b1, {word, 3'b000}, want);
        end
        tick();
      end
    end
    drain_probes();
    $display("buffer sweep: %0d hits and %0d misses specified of 1024 words", hits, misses);
    if (hits + misses < 1024) fail($sformatf("only %0d of 1024 words had a known state in the buffer sweep", hits + misses));
  endtask

  // one rename on lane 0, with its prediction
  task automatic rename_one(logic [47:0] pc, logic [47:0] truth, int want, output logic [47:0] pred, output logic [5:0] tag);
    int at;
    stage_rename_pc(0, pc, want);
    s_ren_truth[0] = truth;
    at = cycle;
    tick();
    run_cycles(2);
    pred = ren_log[at % 16][0].pred;
    tag = ren_log[at % 16][0].tag;
  endtask

  // one probe with a chosen AGU address
  task automatic report_one(logic [47:0] pred, logic [5:0] tag, logic [47:0] agu);
    stage_probe(0, pred, 3, tag, 1'b1, agu, 0);
    tick();
    run_cycles(5);
  endtask

  task automatic retire_one(logic [47:0] pc, logic [47:0] address);
    stage_retire_at(0, pc, address);
    tick();
    run_cycles(4);
  endtask

  // a load of stride 64 claims a slot and confirms its stride, unanchored with useful at 2
  task automatic claim_confirmed(int sid);
    for (int k = 0; k < 14; k++) begin
      stage_retire(0, sid);
      tick();
    end
    run_cycles(8);
  endtask

  // the matching anchoring report of an unanchored slot leaves useful at 2, so the first mismatch after it
  // re-anchors the slot and the second releases it. The renames are seven cycles apart, each probed two cycles later.
  task automatic anchor_then_mismatch(int sid, output int slot);
    logic [47:0] pred;
    logic [5:0]  tag;
    logic [47:0] offset [3];
    longint      fills;
    int          at;

    offset = '{48'd0, 48'(2 * stream_stride[sid]), 48'(-stream_stride[sid])};
    slot = -1;
    for (int round = 0; round < 3; round++) begin
      at = cycle;
      stage_rename(0, sid, 1'b0, 3);
      tick();
      tick();
      pred = ren_log[at % 16][0].pred;
      tag = ren_log[at % 16][0].tag;
      if (round == 0) slot = tag[4:0];
      stage_probe(0, pred, 3, tag, 1'b1, pred + offset[round], 0);
      tick();
      while (cycle < at + 7) tick();
      if (round == 1 && stream_fill_count[sid] == 0) fail($sformatf("slot %0d requested no fill after its anchoring report", slot));
    end

    // the last report acts at the end of at+6, and a word picked in that cycle is requested in at+8
    while (cycle < at + 10) tick();
    fills = stream_fill_count[sid];
    for (int k = 0; k < 4; k++) begin
      stage_rename(0, sid, 1'b0, 2);
      tick();
      run_cycles(2);
    end
    run_cycles(30);
    if (stream_fill_count[sid] != fills) begin
      fail($sformatf("slot %0d requested %0d fills after its second mismatch", slot, stream_fill_count[sid] - fills));
    end
  endtask

  // a slot of stride 4,096 or -4,096 whose element 64 is the last inside the address space runs ahead to it
  // and stops with faddr kept there. A store on its element 59 in cycle S releases it at the end of S+2.
  task automatic store_after_stop(int sid, output int slot);
    logic [44:0] last;
    int          since;
    int          limit;
    int          at;

    establish(sid, 14);
    slot = stream_tag[sid][4:0];
    since = cycle;
    while (stream_ren[sid] < 57) begin
      stage_rename(0, sid, 1'b0, 1);
      tick();
    end
    last = element_word(sid, 64);
    limit = cycle + 100;
    while (!(requests_of.exists(last) && requests_of[last] >= since) && cycle < limit) tick();
    if (!requests_of.exists(last) || requests_of[last] < since) begin
      fail($sformatf("slot %0d did not fetch element 64 at %h, the last before the end of the address space", slot, element(sid, 64)));
    end
    run_cycles(3);

    // a rename in S+1 is compared while the slot is still valid, one in S+2 after its release
    stage_store(0, element(sid, 59), 3);
    tick();
    stage_rename(0, sid, 1'b0, 1);
    tick();
    stage_rename(0, sid, 1'b0, 2);
    tick();
    run_cycles(2);
    stage_rename(0, sid, 1'b0, 2);
    tick();
    run_cycles(6);

    // the release offered a confidence clear, so one retire claims nothing and a second one claims the slot again
    stage_retire(0, sid);
    tick();
    run_cycles(12);
    stage_rename(0, sid, 1'b0, 2);
    tick();
    run_cycles(2);
    stage_retire(0, sid);
    tick();
    run_cycles(12);
    at = cycle;
    stage_rename(0, sid, 1'b0, 3);
    tick();
    run_cycles(2);
    if (ren_log[at % 16][0].got && ren_log[at % 16][0].tag[4:0] != slot) begin
      fail($sformatf("the load released from slot %0d was claimed again in slot %0d", slot, ren_log[at % 16][0].tag[4:0]));
    end
  endtask

  // stride confirmation
  task automatic test_confirmation();
    logic [47:0] pc;
    logic [47:0] base;
    logic [47:0] expected;
    logic [47:0] pred;
    logic [47:0] last;
    logic [5:0]  tag;
    logic [5:0]  first_tag;
    bit          gen;
    longint      transfers;

    pc = 48'h0000_0073_1000;
    base = 48'h0000_3500_0000;
    view_off = 1'b1;
    word_check = 0;
    counters_from_reset();

    // claim after four retires
    for (int k = 0; k < 4; k++) begin
      stage_retire_at(0, pc, base + 48'(16 * k));
      tick();
      run_cycles(2);
    end
    run_cycles(8);
    expected = base + 48'd64;

    // reports ignored while unconfirmed
    rename_one(pc, expected, 1, pred, first_tag);
    gen = first_tag[5];
    report_one(pred, first_tag, pred + 48'd800);
    expected += 48'd16;
    rename_one(pc, expected, 1, pred, tag);
    if (tag != first_tag) fail($sformatf("a report to an unconfirmed slot changed its tag from %h to %h", first_tag, tag));
    expected += 48'd16;

    // confirmation
    retire_one(pc, base + 48'd64);
    retire_one(pc, base + 48'd80);
    last = base + 48'd80;

    // anchor
    rename_one(pc, expected, 1, pred, tag);
    if (tag != first_tag) fail("the slot changed its tag before it was anchored");
    report_one(pred, tag, pred + 48'd32);
    expected += 48'd16 + 48'd32;
    rename_one(pc, expected, 1, pred, tag);
    if (tag[5] == gen || tag[4:0] != first_tag[4:0]) fail($sformatf("the anchoring report left the tag at %h", tag));
    gen = tag[5];
    first_tag = tag;
    report_one(pred, tag, pred);
    expected += 48'd16;
    rename_one(pc, expected, 1, pred, tag);
    report_one(pred, tag, pred);
    expected += 48'd16;

    // one irregular difference
    retire_one(pc, last + 48'd32);
    last += 48'd32;
    rename_one(pc, expected, 1, pred, tag);
    if (tag != first_tag) fail("one irregular retire of a confirmed slot restrided it");
    expected += 48'd16;
    retire_one(pc, last + 48'd16);
    last += 48'd16;

    // differences wider than 16 bits
    retire_one(pc, last + 48'h10_0000);
    retire_one(pc, last + 48'h20_0000);
    last += 48'h20_0000;
    rename_one(pc, expected, 1, pred, tag);
    if (tag != first_tag) fail("a retire difference wider than 16 bits restrided the slot");
    expected += 48'd16;
    retire_one(pc, last + 48'd16);
    last += 48'd16;

    // both lanes on the slot
    retire_one(pc, last + 48'd32);
    last += 48'd32;
    stage_retire_at(0, pc, last + 48'd80);
    stage_retire_at(1, pc, last + 48'd96);
    tick();
    run_cycles(4);
    last += 48'd96;
    rename_one(pc, expected, 1, pred, tag);
    if (tag != first_tag) fail("a retire pair whose lanes differ by the stride restrided the slot");
    expected += 48'd16;
    retire_one(pc, last + 48'd16);
    last += 48'd16;
    retire_one(pc, last + 48'd48);
    last += 48'd48;
    rename_one(pc, expected, 1, pred, tag);
    if (tag != first_tag) fail("a retire after a pair was compared with lane 0 of the pair");
    expected += 48'd16;

    // restride
    run_cycles(12);
    transfers = n_transfers_total;
    retire_one(pc, last + 48'd24);
    last += 48'd24;
    stage_rename_pc(0, pc, 1);
    s_ren_truth[0] = expected;
    stage_rename_pc(1, pc, 1);
    s_ren_truth[1] = expected + 48'd24;
    tick();
    run_cycles(2);
    tag = ren_log[(cycle - 3) % 16][0].tag;
    if (tag[4:0] != first_tag[4:0] || tag[5] == gen) fail($sformatf("the restride left the tag at %h", tag));
    if (ren_log[(cycle - 3) % 16][1].tag != tag) fail("the two lanes of the restrided slot carry different tags");
    first_tag = tag;
    expected += 48'd48;
    report_one(expected - 48'd48, tag, expected - 48'd40);
    rename_one(pc, expected, 1, pred, tag);
    if (tag != first_tag) fail("a report anchored the restrided slot before its new stride was confirmed");
    expected += 48'd24;
    run_cycles(20);
    if (n_transfers_total != transfers) fail("the restrided slot requested fills before it was anchored again");
    retire_one(pc, last + 48'd24);
    report_one(pred, tag, pred + 48'd8);
    expected += 48'd8;
    rename_one(pc, expected, 1, pred, tag);
    if (tag[5] == first_tag[5]) fail("the confirmed restrided slot was not anchored by its report");

    snapshot();
    if (delta(C_CLAIMS) != 2) fail($sformatf("CLAIMS rose by %0d for one claim and one restride", delta(C_CLAIMS)));
    if (delta(C_ANCHORS) != 2) fail($sformatf("ANCHORS rose by %0d, expected 2", delta(C_ANCHORS)));
    view_off = 1'b0;
    word_check = 1;
    forget_slots();
    covered("C4", "reports to an unconfirmed slot are ignored; confirmation, restride and the pair difference follow the retiring loads");
  endtask

  // an inner load of eight contiguous elements per outer iteration, whose table entries all learn the outer stride
  task automatic test_nested_loop();
    int outer;
    int inner;
    empty_slots();
    program_clear();
    outer = new_stream(48'h0000_0074_0004, 64'h0000_3700_0000, 4096, 3);
    inner = new_stream(48'h0000_0074_1000, 64'h0000_3800_0000, 8, 3);
    stream_span[inner] = 16;
    body.push_back(outer);
    for (int k = 0; k < 8; k++) body.push_back(inner);
    wrong_interval = 0;
    traffic_on(0, 0);
    run_cycles(900);
    quiesce();
    snapshot();
    keep_counters();
    stream_pred_count[inner] = 0;
    stream_exact_count[inner] = 0;
    traffic_on(0, 0);
    run_cycles(1000);
    quiesce();
    snapshot();
    check_counters("nested loop");
    $display("nested loop: inner load %0d predictions, %0d exact; claims %0d, anchors %0d in the window",
             stream_pred_count[inner], stream_exact_count[inner], delta(C_CLAIMS), delta(C_ANCHORS));
    if (stream_pred_count[inner] < 800 || stream_exact_count[inner] != stream_pred_count[inner]) begin
      fail($sformatf("the inner load got %0d predictions, %0d exact", stream_pred_count[inner], stream_exact_count[inner]));
    end
    if (delta(C_CLAIMS) != 0 || delta(C_ANCHORS) != 0) fail("claims of the outer stride still moved the inner load's slot");
    covered("C4", "an inner load claimed with the outer stride is restrided to its own and then predicted exactly");
  endtask

  // unanchored claims, anchoring, re-anchoring, stride change, release
  task automatic test_anchoring();
    int          sid;
    int          sid2;
    int          slot;
    int          previous;
    logic [44:0] word;

    start_block(3'b111);
    program_clear();
    run_cycles(10);
    test_confirmation();
    keep_counters();

    // claimed unanchored: predictions, but no fills and no store counting
    sid = new_stream(48'h0000_0070_1000, 64'h0000_3100_0000, 32, 3);
    for (int k = 0; k < 20; k++) begin
      stage_retire(0, sid);
      tick();
    end
    run_cycles(8);
    stream_ren[sid] = stream_ret[sid] + 40;
    previous = n_transfers_total;
    for (int k = 0; k < 6; k++) begin
      stage_rename(0, sid, 1'b0, 3);
      tick();
      stage_store(0, element(sid, stream_ren[sid] + 2), 3);
      tick();
    end
    run_cycles(40);
    if (n_transfers_total != previous) fail("an unanchored slot requested fills");
    stage_rename(0, sid, 1'b1, 3);
    tick();
    run_cycles(6);
    word = element_word(sid, stream_ren[sid]);
    wait_fills(10);
    if (stream_fill_count[sid] == 0) fail("the anchored slot requested no fill");
    else if (stream_first_fill[sid] != word) fail($sformatf("run-ahead started at word %h, not at the anchored pointer %h", stream_first_fill[sid], word));
    for (int k = 0; k < 20; k++) begin
      stage_rename(0, sid, 1'b1, 1);
      tick();
    end
    run_cycles(6);
    covered("O7", "an unanchored slot predicts but neither fetches nor counts stores until its first AGU result");

    // wrong-path renames put the pointer ahead, and the first mismatch re-anchors
    for (int k = 0; k < 5; k++) begin
      stage_rename(0, sid, 1'b0, 1);
      tick();
    end
    stream_ren[sid] -= 5;
    for (int k = 0; k < 8; k++) begin
      stage_rename(0, sid, 1'b1, 0);
      tick();
    end
    run_cycles(4);
    for (int k = 0; k < 10; k++) begin
      stage_rename(0, sid, 1'b1, 1);
      tick();
    end
    run_cycles(6);
    covered("O10", "the first mismatch after wrong-path renames re-anchors the slot");

    // the load changes its stride, and its own retiring loads restride the slot
    sid2 = new_stream(stream_pc[sid], longint'(element(sid, stream_ren[sid])), 48, 3);
    for (int k = 0; k < 10; k++) begin
      stage_retire(0, sid2);
      tick();
      run_cycles(2);
    end
    run_cycles(10);
    stream_ren[sid2] = stream_ret[sid2] + 6;
    stage_rename(0, sid2, 1'b1, 3);
    tick();
    run_cycles(10);
    for (int k = 0; k < 10; k++) begin
      stage_rename(0, sid2, 1'b1, 1);
      tick();
    end
    run_cycles(6);
    covered("O5", "the retiring loads of a load with a new stride restride its slot");

    // the load turns irregular, and mismatches wear its slot out
    word_check = 0;
    stream_random[sid2] = 1'b1;
    stream_base[sid2] = 64'h0000_3300_0000;
    for (int k = 0; k < 40; k++) begin
      stage_retire(0, sid2);
      stage_rename(0, sid2, 1'b1, 0);
      tick();
      run_cycles(3);
    end
    for (int k = 0; k < 10; k++) begin
      stage_rename(0, sid2, 1'b1, 2);
      tick();
      run_cycles(3);
    end
    quiesce();
    word_check = 1;
    snapshot();
    check_counters("anchoring");
    if (delta(C_RELEASES) == 0) fail("the slot of the irregular load was not released");
    covered("O5", "a slot whose predictions keep failing is released");
    keep_counters();

    // stores inside the window of an anchored slot release it at the store limit
    sid = new_stream(48'h0000_0071_2000, 64'h0000_3400_0000, 16, 3);
    establish(sid, 20);
    wait_fills(10);
    for (int k = 0; k < 4; k++) begin
      stage_store(k % 2, element(sid, stream_ren[sid] + 2), 3);
      tick();
    end
    run_cycles(30);
    stage_rename(0, sid, 1'b0, 2);
    tick();
    run_cycles(4);
    stage_retire(0, sid);
    tick();
    run_cycles(15);
    stage_rename(0, sid, 1'b0, 2);
    tick();
    run_cycles(4);
    stage_retire(0, sid);
    tick();
    run_cycles(15);
    stage_rename(0, sid, 1'b0, 3);
    tick();
    run_cycles(4);
    quiesce();
    snapshot();
    check_counters("store limit");
    if (delta(C_RELEASES) != 1) fail($sformatf("RELEASES rose by %0d for the store limit, expected 1", delta(C_RELEASES)));
    keep_counters();

    // store window timing, with a store limit of two
    ring_write(REG_STORE_LIMIT, 32'd2);
    wait_ring(25);
    sid = new_stream(48'h0000_0071_4000, 64'h0000_3600_0000, 16, 3);
    establish(sid, 20);
    wait_fills(10);
    stage_store(0, element(sid, stream_ren[sid] + 3), 3);
    tick();
    run_cycles(4);
    // the rename of the cycle before moves the pointer first
    stage_rename(0, sid, 1'b0, 1);
    tick();
    stage_store(1, element(sid, stream_ren[sid] - 1), 3);
    tick();
    run_cycles(6);
    stage_rename(0, sid, 1'b0, 1);
    tick();
    wait_fills(10);
    // a rename in the store's own cycle moves it after the compare
    stage_rename(0, sid, 1'b0, 1);
    stage_store(0, element(sid, stream_ren[sid] - 1), 3);
    tick();
    stage_rename(0, sid, 1'b0, 1);
    tick();
    stage_rename(0, sid, 1'b0, 2);
    tick();
    run_cycles(4);

    // the matching anchoring report of an unanchored slot keeps useful at 2, so the second mismatch releases it
    empty_slots();
    ring_write(REG_THRESHOLD, 32'd2);
    ring_write(REG_STORE_LIMIT, 32'd0);
    wait_ring(25);
    snapshot();
    keep_counters();
    sid = new_stream(48'h0000_0072_0000, 64'h0000_3A00_0000, 64, 3);
    claim_confirmed(sid);
    anchor_then_mismatch(sid, slot);
    quiesce();
    snapshot();
    check_counters("usefulness at the anchor");
    // the releasing mismatch counts as a re-anchor as well
    if (delta(C_ANCHORS) != 3) fail($sformatf("ANCHORS rose by %0d for an anchor and two mismatches, expected 3", delta(C_ANCHORS)));
    if (delta(C_RELEASES) != 1) fail($sformatf("RELEASES rose by %0d after the second mismatch of a slot anchored by a match, expected 1", delta(C_RELEASES)));
    covered("O5", "a slot anchored by a matching report is released by its second mismatch");
    ring_write(REG_STORE_LIMIT, 32'd4);

    test_nested_loop();
  endtask

  // PC bits 11 and 3 give table bank bits 0 and 1 while PC bit 2 and the history are zero
  function automatic logic [47:0] table_bank_bits(int bank);
    return (48'(bank & 1) << 11) | (48'((bank >> 1) & 1) << 3);
  endfunction

  function automatic int table_bank_of(logic [47:0] pc);
    return int'(pc[3:2] ^ pc[12:11]);
  endfunction

  // claim turn register, from the first cycle out of the core reset
  function automatic logic [15:0] turn_at(int at);
    logic [15:0] turn;
    turn = 16'hace1;
    for (int k = core_first_out; k < at; k++) turn = {turn[14:0], turn[15] ^ turn[13] ^ turn[12] ^ turn[10]};
    return turn;
  endfunction

  int turn_updates [int];
  int turn_claimed [$];

  function automatic void turn_start();
    turn_updates.delete();
    turn_claimed.delete();
  endfunction

  // retires two fresh loads together and notes which of them the claim goes to in R4
  function automatic void meet(int older, int younger);
    bit older_asks;
    bit younger_asks;
    int winner;
    logic [15:0] turn;
    stage_retire(0, older);
    stage_retire(1, younger);
    if (!turn_updates.exists(older)) turn_updates[older] = 0;
    if (!turn_updates.exists(younger)) turn_updates[younger] = 0;
    turn_updates[older]++;
    turn_updates[younger]++;

    // at threshold 2 a new entry with a steady stride requests from its fourth update
    older_asks = turn_updates[older] >= 4;
    younger_asks = turn_updates[younger] >= 4;
    if (!older_asks && !younger_asks) return;
    turn = turn_at(cycle + 4);
    if (older_asks && younger_asks) winner = turn[0] ? younger : older;
    else winner = older_asks ? older : younger;
    foreach (turn_claimed[k]) if (turn_claimed[k] == winner) return;
    turn_claimed.push_back(winner);
  endfunction

  // renames every load once, expecting the slots in claim order and no prediction for a load that never won
  task automatic check_turn_claims(int loads [$]);
    int slot;
    for (int k = 0; k < loads.size(); k++) begin
      slot = -1;
      foreach (turn_claimed[j]) if (turn_claimed[j] == loads[k]) slot = j;
      stream_ren[loads[k]] = stream_ret[loads[k]] + 2;
      stage_rename(k % 3, loads[k], 1'b0, slot >= 0 ? 3 : 2);
      if (k % 3 == 2 || k == loads.size() - 1) tick();
    end
    run_cycles(3);
    for (int k = 0; k < loads.size(); k++) begin
      slot = -1;
      foreach (turn_claimed[j]) if (turn_claimed[j] == loads[k]) slot = j;
      if (slot >= 0 && stream_tag[loads[k]][4:0] != 5'(slot)) begin
        fail($sformatf("load %0d of %0d retiring together got slot %0d, the turn register gives slot %0d",
                       k, loads.size(), stream_tag[loads[k]][4:0], slot));
      end
    end
  endtask

  // merged retire pairs, table bank conflicts, thresholds, training off, PC aliasing
  task automatic test_training();
    int          sid;
    int          other;
    int          threshold_sid;
    int          alias_sid;
    logic [8:0]  index_p;
    logic [8:0]  index_q;
    int          pair;
    bit          claimed;

    start_block(3'b111);
    program_clear();
    run_cycles(10);
    snapshot();
    keep_counters();

    // two iterations of a one-load loop retire together
    sid = new_stream(48'h0000_0080_1000, 64'h0000_4100_0000, 24, 3);
    for (int k = 0; k < 12; k++) begin
      stage_retire(0, sid);
      stage_retire(1, sid);
      tick();
    end
    run_cycles(10);
    stream_ren[sid] = stream_ret[sid] + 10;
    for (int lane = 0; lane < 3; lane++) stage_rename(lane, sid, 1'b1, 3);
    tick();
    run_cycles(10);
    for (int k = 0; k < 6; k++) begin
      for (int lane = 0; lane < 3; lane++) stage_rename(lane, sid, 1'b1, 1);
      tick();
    end
    run_cycles(6);
    quiesce();
    snapshot();
    if (delta(C_TRAINS) != 24) fail($sformatf("TRAINS rose by %0d for twelve merged pairs, expected 24", delta(C_TRAINS)));
    if (delta(C_TRAIN_CONFLICTS) != 0) fail($sformatf("merged pairs counted %0d training conflicts", delta(C_TRAIN_CONFLICTS)));
    covered("O1", "a merged retire pair of one load learns stride s, not 2s");
    keep_counters();

    // two loads on one table bank: lane 1 is dropped and only refreshes on its next update
    index_p = 9'(48'h0000_0081_0000 >> 2) ^ 9'(48'h0000_0081_0000 >> 11);
    sid = new_stream(48'h0000_0081_0000, 64'h0000_4200_0000, 8, 3);
    other = new_stream(48'h0000_0081_0010, 64'h0000_4300_0000, 40, 3);
    index_q = 9'(stream_pc[other] >> 2) ^ 9'(stream_pc[other] >> 11);
    if (index_p[1:0] != index_q[1:0] || index_p == index_q) fail("the two loads do not share a table bank");
    for (int round = 0; round < 8; round++) begin
      stage_retire(0, sid);
      stage_retire(1, other);
      tick();
      for (int k = 0; k < 3; k++) begin
        stage_retire(0, other);
        tick();
      end
    end
    run_cycles(10);
    stream_ren[other] = stream_ret[other] + 4;
    stage_rename(0, other, 1'b1, 3);
    tick();
    run_cycles(10);
    for (int k = 0; k < 4; k++) begin
      stage_rename(0, other, 1'b1, 1);
      tick();
    end
    quiesce();
    snapshot();
    if (delta(C_TRAIN_CONFLICTS) != 8) fail($sformatf("TRAIN_CONFLICTS rose by %0d, expected 8", delta(C_TRAIN_CONFLICTS)));
    covered("O1", "a load dropped on a table bank conflict only refreshes its address on its next update");
    keep_counters();

    // two loads on different table banks are both applied, for every order of banks
    for (int first_bank = 0; first_bank < 4; first_bank++) begin
      for (int second_bank = 0; second_bank < 4; second_bank++) begin
        if (first_bank == second_bank) continue;
        sid = new_stream(48'h0000_0085_0000 + 48'((first_bank * 4 + second_bank) * 'h40) + table_bank_bits(first_bank), 64'h0000_4700_0000 + longint'(first_bank * 4 + second_bank) * 64'h0010_0000, 8, 3);
        other = new_stream(48'h0000_0086_0000 + 48'((first_bank * 4 + second_bank) * 'h40) + table_bank_bits(second_bank), 64'h0000_4800_0000 + longint'(first_bank * 4 + second_bank) * 64'h0010_0000, 16, 3);
        for (int k = 0; k < 3; k++) begin
          stage_retire(0, sid);
          stage_retire(1, other);
          tick();
        end
      end
    end
    quiesce();
    snapshot();
    if (delta(C_TRAIN_CONFLICTS) != 0) fail($sformatf("loads on different table banks counted %0d training conflicts", delta(C_TRAIN_CONFLICTS)));
    if (delta(C_TRAINS) != 72) fail($sformatf("TRAINS rose by %0d for 36 pairs on different table banks, expected 72", delta(C_TRAINS)));

    // the same row of two table banks, one load on each lane: both learn and claim, six pairs
    // between core resets so that twelve slots are enough
    pair = 6;
    for (int first_bank = 0; first_bank < 4; first_bank++) begin
      for (int second_bank = 0; second_bank < 4; second_bank++) begin
        if (first_bank == second_bank) continue;
        if (pair == 6) begin
          empty_slots();
          pair = 0;
        end
        sid = new_stream(48'h0000_0087_0050 + (48'(first_bank * 4 + second_bank) << 20) + table_bank_bits(first_bank),
                         64'h0000_4900_0000 + longint'(first_bank * 4 + second_bank) * 64'h0010_0000, 24, 3);
        other = new_stream(48'h0000_0087_0050 + (48'(first_bank * 4 + second_bank + 16) << 20) + table_bank_bits(second_bank),
                           64'h0000_4A00_0000 + longint'(first_bank * 4 + second_bank) * 64'h0010_0000, 40, 3);
        claim_pair(sid, other, claimed);
        if (!claimed) fail($sformatf("loads on row 5 of table banks %0d and %0d, retiring together, were not both claimed", first_bank, second_bank));
        pair++;
      end
    end
    empty_slots();
    snapshot();
    keep_counters();

    // a threshold of 4 claims on the sixth update
    ring_write(REG_THRESHOLD, 32'd4);
    wait_ring(25);
    threshold_sid = new_stream(48'h0000_0082_0000, 64'h0000_4400_0000, 16, 3);
    for (int k = 0; k < 5; k++) begin
      stage_retire(0, threshold_sid);
      tick();
      run_cycles(3);
    end
    run_cycles(12);
    stream_ren[threshold_sid] = stream_ret[threshold_sid] + 2;
    stage_rename(0, threshold_sid, 1'b0, 2);
    tick();
    stage_retire(0, threshold_sid);
    tick();
    run_cycles(12);
    stage_rename(0, threshold_sid, 1'b0, 3);
    tick();
    run_cycles(4);
    ring_write(REG_THRESHOLD, 32'd2);

    // training off: retiring loads are ignored and claim nothing
    ring_write(REG_CTRL, 32'd3);
    wait_ring(25);
    quiesce();
    snapshot();
    keep_counters();
    sid = new_stream(48'h0000_0083_0000, 64'h0000_4500_0000, 8, 3);
    for (int k = 0; k < 10; k++) begin
      stage_retire(0, sid);
      tick();
    end
    run_cycles(12);
    stream_ren[sid] = stream_ret[sid] + 2;
    stage_rename(0, sid, 1'b0, 2);
    tick();
    run_cycles(4);
    quiesce();
    snapshot();
    if (delta(C_TRAIN_IGNORED) != 10) fail($sformatf("TRAIN_IGNORED rose by %0d with training off, expected 10", delta(C_TRAIN_IGNORED)));
    ring_write(REG_CTRL, 32'd7);
    wait_ring(25);

    // rename compares PC bits 33:2 only
    alias_sid = new_stream(48'h0000_0084_0000, 64'h0000_4600_0100, 0, 3);
    establish(alias_sid, 20);
    run_cycles(10);
    stage_rename_pc(0, stream_pc[alias_sid] ^ 48'h0100_0000_0003, 0);
    s_ren_truth[0] = element(alias_sid, 0);
    s_ren_want[0] = 1;
    stage_rename_pc(1, stream_pc[alias_sid] ^ 48'h0002_0000_0000, 2);
    tick();
    run_cycles(4);

    // pairs retiring together claim in the order the turn register gives
    empty_slots();
    counters_from_reset();
    turn_start();
    sid = new_stream(48'h0000_0088_0000 + table_bank_bits(2), 64'h0000_4B00_0000, 24, 3);
    other = new_stream(48'h0000_0089_0000 + table_bank_bits(1), 64'h0000_4C00_0000, 40, 3);

    // start where the two requesting meetings fall on the same turn, so that one load is left without a slot
    begin
      logic [15:0] fourth;
      logic [15:0] fifth;
      for (int k = 0; k < 16; k++) begin
        fourth = turn_at(cycle + 7);
        fifth = turn_at(cycle + 8);
        if (fourth[0] == fifth[0]) break;
        tick();
      end
    end
    for (int k = 0; k < 5; k++) begin
      meet(sid, other);
      tick();
    end
    run_cycles(10);
    if (turn_claimed.size() != 1) fail($sformatf("five meetings with both requests on one turn gave %0d claims", turn_claimed.size()));
    check_turn_claims('{sid, other});

    // the same pair until both hold slots, then a fresh pair
    for (int k = 0; k < 16 && turn_claimed.size() < 2; k++) begin
      meet(sid, other);
      tick();
    end
    run_cycles(10);
    if (turn_claimed.size() != 2) fail("a pair retiring together did not both win a claim in 21 meetings");
    check_turn_claims('{sid, other});
    threshold_sid = new_stream(48'h0000_008A_0000 + table_bank_bits(1), 64'h0000_4D00_0000, 56, 3);
    alias_sid = new_stream(48'h0000_008B_0000 + table_bank_bits(3), 64'h0000_4E00_0000, 72, 3);
    for (int k = 0; k < 6; k++) begin
      meet(threshold_sid, alias_sid);
      tick();
    end
    run_cycles(10);
    check_turn_claims('{threshold_sid, alias_sid});
    snapshot();
    if (delta(C_CLAIMS) != turn_claimed.size() || delta(C_CLAIMS_REFUSED) != 0) begin
      fail($sformatf("CLAIMS rose by %0d and CLAIMS_REFUSED by %0d, expected %0d and 0", delta(C_CLAIMS), delta(C_CLAIMS_REFUSED), turn_claimed.size()));
    end
    if (turn_claimed.size() == 2) fail("the turn register gave the second pair neither slot, so its order is unchecked");
    covered("S4", "a pair of loads that always retire together both claim slots, in the order the turn register gives");

    // two pairs in alternate cycles
    empty_slots();
    turn_start();
    begin
      int rotation [4];
      for (int k = 0; k < 4; k++) begin
        rotation[k] = new_stream(48'h0000_008D_0000 + 48'(k * 'h1_0000) + table_bank_bits(k), 64'h0000_5200_0000 + longint'(k) * 64'h0010_0000, 32 + 16 * k, 3);
      end
      for (int k = 0; k < 12 || (turn_claimed.size() < 4 && k < 48); k++) begin
        meet(rotation[(k % 2) * 2], rotation[(k % 2) * 2 + 1]);
        tick();
      end
      run_cycles(10);
      if (turn_claimed.size() != 4) fail($sformatf("two pairs retiring in alternate cycles won only %0d claims in 24 meetings each", turn_claimed.size()));
      check_turn_claims('{rotation[0], rotation[1], rotation[2], rotation[3]});
    end
    covered("S4", "two pairs of loads retiring in alternate cycles all claim slots");

    // a confident load on lane 1 beside a lane 0 load below the threshold claims on either turn, and the lane 0
    // load gets no slot; the lane 1 load has three updates alone first, the lane 0 load its first in the meeting
    empty_slots();
    turn_start();
    for (int side = 0; side < 2; side++) begin
      int below;
      int lone;
      logic [15:0] turn;
      below = new_stream(48'h0000_0092_0000 + 48'(side * 'h2_0000) + table_bank_bits(2), 64'h0000_5300_0000 + longint'(side) * 64'h0010_0000, 24, 3);
      lone = new_stream(48'h0000_0093_0000 + 48'(side * 'h2_0000) + table_bank_bits(1), 64'h0000_5400_0000 + longint'(side) * 64'h0010_0000, 40, 3);
      turn_updates[lone] = 0;
      for (int k = 0; k < 3; k++) begin
        stage_retire(1, lone);
        turn_updates[lone]++;
        tick();
      end
      // meet on turn bit 0 = side, so that the lane 1 request meets both values of the bit
      for (int k = 0; k < 32; k++) begin
        turn = turn_at(cycle + 4);
        if (turn[0] == side[0]) break;
        tick();
      end
      if (turn[0] != side[0]) fail($sformatf("the turn register did not give bit 0 = %0d in 32 cycles", side));
      meet(below, lone);
      tick();
      run_cycles(10);
      if (turn_claimed.size() != side + 1 || turn_claimed[side] != lone) fail($sformatf("the model gives the claim on turn bit 0 = %0d to the lane 0 load", side));
      check_turn_claims('{below, lone});
    end
    covered("S4", "a confident load on lane 1 claims beside a lane 0 load below the threshold, on either turn");

    // a confidence clear reaches its own table bank only, beside entries of the same row and tag on the other three
    for (int round = 0; round < 2; round++) begin
      int          loads [4];
      logic [47:0] pc;
      empty_slots();
      for (int bank = 0; bank < 4; bank++) begin
        pc = 48'h0000_008C_0000 + table_bank_bits(round) + 48'(round * 'h40_0000);
        pc ^= (48'((bank ^ round) & 1) * 48'h0800_0800) ^ (48'(((bank ^ round) >> 1) & 1) * 48'h1000_1000);
        loads[bank] = new_stream(pc, 64'h0000_4F00_0000 + longint'(round * 4 + bank) * 64'h0010_0000, 16 + 8 * bank, 3);
        index_p = 9'(pc >> 2) ^ 9'(pc >> 11);
        if (index_p[1:0] != 2'(bank) || (16'(pc >> 2) ^ 16'(pc >> 18)) != (16'(stream_pc[loads[0]] >> 2) ^ 16'(stream_pc[loads[0]] >> 18)) ||
            index_p[8:2] != 7'(stream_pc[loads[0]] >> 4 ^ stream_pc[loads[0]] >> 13)) begin
          fail($sformatf("load %0d does not share the row and tag of the others on table bank %0d", bank, bank));
        end
        establish(loads[bank], 20);
      end
      run_cycles(10);

      // usefulness 3, so three mismatches release the slots of the other banks' loads without a clear
      word_check = 0;
      for (int bank = 0; bank < 4; bank++) begin
        if (bank == round) continue;
        for (int miss = 0; miss < 3; miss++) begin
          logic [47:0] pred;
          logic [5:0]  tag;
          rename_one(stream_pc[loads[bank]], '0, 3, pred, tag);
          report_one(pred, tag, pred + 48'd8);
        end
        stream_ren[loads[bank]] = stream_ret[loads[bank]] + 2;
        stage_rename(0, loads[bank], 1'b0, 2);
        tick();
      end
      run_cycles(4);

      // the store limit releases the last slot and clears its entry
      for (int k = 0; k < 4; k++) begin
        stage_store(0, element(loads[round], stream_ren[loads[round]] + 2), 3);
        tick();
      end
      run_cycles(30);
      for (int bank = 0; bank < 4; bank++) begin
        stage_retire(0, loads[bank]);
        tick();
      end
      run_cycles(12);
      for (int bank = 0; bank < 4; bank++) begin
        stream_ren[loads[bank]] = stream_ret[loads[bank]] + 2;
        stage_rename(0, loads[bank], 1'b0, bank == round ? 2 : 3);
        tick();
      end
      stage_retire(0, loads[round]);
      tick();
      run_cycles(12);
      stage_rename(0, loads[round], 1'b0, 3);
      tick();
      run_cycles(4);
      quiesce();
      word_check = 1;
    end
    quiesce();
    word_check = 1;
    quiesce();
    snapshot();
    check_counters("training");
  endtask

  // more streams than any legal number of slots
  task automatic test_slots();
    int        sid;
    int        slots_used;
    int        doubled;
    int        live_count;
    bit        live [27];
    int        live_slot [27];
    bit [31:0] used;
    longint    strides [12];

    start_block(3'b111);
    program_clear();

    // loads whose table banks differ between neighbours, so that no retire pair conflicts
    strides = '{8, 16, -8, 64, 24, 4, 32, 128, 4096, -64, 40, 512};
    for (int k = 0; k < 27; k++) begin
      sid = new_stream(48'h0000_5000_0000 + 48'(k * 'h800), 64'h0000_8000_0000 + longint'(k) * 64'h0100_0000 + 64'h0080_0000,
                       strides[k % 12], (strides[k % 12] == 4) ? 2 : 3);
      body.push_back(sid);
    end
    traffic_on(0, 0);
    run_cycles(2500);
    for (int k = 0; k < 27; k++) begin
      sid = body[k];
      live[k] = stream_last_exact[sid] && stream_pred_cycle[sid] > cycle - 100;
      live_slot[k] = stream_tag[sid][4:0];
    end
    quiesce();
    snapshot();
    check_counters("slots warm-up");
    keep_counters();
    for (int k = 0; k < 27; k++) stream_pred_count[body[k]] = 0;
    traffic_on(0, 0);
    run_cycles(2000);
    live_count = 0;
    for (int k = 0; k < 27; k++) begin
      sid = body[k];
      if (!live[k]) continue;
      live_count++;
      if (stream_pred_cycle[sid] < cycle - 100 || stream_tag[sid][4:0] != live_slot[k] || !stream_last_exact[sid]) begin
        fail($sformatf("load %0d (PC %h) lost slot %0d, which it held with exact predictions, to a claim", k, stream_pc[sid], live_slot[k]));
      end
    end
    quiesce();
    snapshot();
    check_counters("slots");
    used = '0;
    slots_used = 0;
    for (int k = 0; k < 27; k++) begin
      if (stream_pred_count[body[k]] > 0 && !used[stream_tag[body[k]][4:0]]) begin
        used[stream_tag[body[k]][4:0]] = 1'b1;
        slots_used++;
      end
    end
    $display("slots: %0d claims, %0d refused, %0d releases, %0d training conflicts in the window, %0d slots predicting, %0d kept by their loads",
             delta(C_CLAIMS), delta(C_CLAIMS_REFUSED), delta(C_RELEASES), delta(C_TRAIN_CONFLICTS), slots_used, live_count);
    if (delta(C_CLAIMS_REFUSED) == 0) fail("no claim was refused with 27 streams");
    if (slots_used < 12) fail($sformatf("only %0d slots predicted in the window", slots_used));
    if (live_count < slots_used - 2) fail($sformatf("only %0d loads held their slots with exact predictions", live_count));
    covered("O6", "with 27 streams live slots keep their streams and refused claims age only idle slots");

    // the same count of loads with neighbours on one table bank
    program_clear();
    keep_counters();
    program_mix(27, 64'h0000_A000_0000);
    for (int k = 0; k < 27; k++) stream_pred_count[body[k]] = 0;
    traffic_on(0, 0);
    run_cycles(2000);
    quiesce();
    snapshot();
    check_counters("slots with training conflicts");
    doubled = 0;
    for (int k = 0; k < 27; k++) begin
      if (stream_pred_count[body[k]] > 0 && stream_exact_count[body[k]] * 2 < stream_pred_count[body[k]]) doubled++;
    end
    $display("slots with neighbours on one table bank: %0d retires, %0d training conflicts, %0d claims, %0d refused, %0d releases, %0d anchors, %0d of 27 loads mostly mispredicted",
             delta(C_TRAINS) + delta(C_TRAIN_CONFLICTS), delta(C_TRAIN_CONFLICTS), delta(C_CLAIMS), delta(C_CLAIMS_REFUSED), delta(C_RELEASES), delta(C_ANCHORS), doubled);
  endtask

  // claims two loads trained on both retire lanes, and reports whether both got a slot
  task automatic claim_pair(int first, int second, output bit claimed);
    int predicted_first;
    int predicted_second;
    predicted_first = stream_pred_count[first];
    predicted_second = stream_pred_count[second];
    for (int k = 0; k < 8; k++) begin
      stage_retire(0, first);
      stage_retire(1, second);
      tick();
    end
    // two more pairs confirm both strides
    run_cycles(6);
    for (int k = 0; k < 2; k++) begin
      stage_retire(0, first);
      stage_retire(1, second);
      tick();
      run_cycles(2);
    end
    run_cycles(8);
    // the two slots are anchored apart, so that each fills its window alone
    stream_ren[first] = stream_ret[first] + 4;
    stream_ren[second] = stream_ret[second] + 4;
    stage_rename(0, first, 1'b1, 0);
    tick();
    run_cycles(14);
    stage_rename(0, second, 1'b1, 0);
    tick();
    run_cycles(14);
    claimed = stream_pred_count[first] > predicted_first && stream_pred_count[second] > predicted_second;
  endtask

  // most stride-0 words lie in bank 0, each on a row of its own
  function automatic int pair_stream(int number, longint stride);
    longint base;
    base = 64'h0000_6000_0000 + longint'(number) * 64'h0010_0000 + 64'h0008_0000;
    if (stride == 0) base = longint'(address_of((number % 8) < 5 ? 0 : number % 8, 10 + number % 100, 35'h3_0000 + number));
    return new_stream(48'h0000_6000_0000 + 48'(number * 'h800), base, stride,
                      (stride == 4 || stride == -4) ? 2 : (stride == 2 || stride == -2) ? 1 : 3);
  endfunction

  // renames every load of a list once, three lanes a cycle
  task automatic rename_all(int loads [$], int want);
    for (int k = 0; k < loads.size(); k += 3) begin
      for (int lane = 0; lane < 3 && k + lane < loads.size(); lane++) stage_rename(lane, loads[k + lane], 1'b1, want);
      tick();
    end
  endtask

  // fills the slots with pairs of loads of one stride pattern, until a claim is refused or pairs are made
  task automatic claim_all(longint strides [8], int first_number, int pairs, output int owned [$]);
    int  first;
    int  second;
    bit  claimed;
    owned.delete();
    for (int pair = 0; pair < pairs; pair++) begin
      first = pair_stream(first_number + 2 * pair, strides[(2 * pair) % 8]);
      second = pair_stream(first_number + 2 * pair + 1, strides[(2 * pair + 1) % 8]);
      if (pair % 2 == 0) claim_pair(first, second, claimed);
      else claim_pair(second, first, claimed);
      if (!claimed) break;
      owned.push_back(first);
      owned.push_back(second);
      // each held slot is matched twice, so that refusals of the next pair cannot age it to zero, one probe a cycle
      // because a stride-0 slot refetches after a probe lost to a bank conflict
      for (int round = 0; round < 2; round++) begin
        foreach (owned[k]) begin
          stage_rename(0, owned[k], 1'b1, 0);
          tick();
        end
        run_cycles(4);
      end
    end
    run_cycles(6);
    wait_fills(10);
  endtask

  // every slot: run-ahead, repeated claims, store limit, confidence clear, usefulness, stride 0, fill entries, aging
  task automatic test_eachslot();
    int          slot;
    int          owned [$];
    int          fresh [$];
    int          bank_zero [$];
    longint      strides [8];
    longint      zeros [8];
    int          sid;
    int          limit;
    int          pairs;
    int          words_ahead;
    int          busy [4];
    longint      previous;
    logic [44:0] word;

    start_block(3'b111);
    program_clear();
    strides = '{8184, -8184, 840, 4, 7680, -7680, -3000, -2};
    l1.latency_min = 2;
    l1.latency_max = 4;

    // the refused pair that shows the number of slots ages the others, so a core reset empties them before the real fill
    claim_all(strides, 100, 13, owned);
    pairs = owned.size() / 2;
    $display("eachslot: %0d slots found", owned.size());
    if (owned.size() < 12) fail($sformatf("only %0d slots could be claimed", owned.size()));
    quiesce();
    core_reset(6);
    run_cycles(2);
    while (cycle < core_first_out + 140) tick();
    wait_ring(25);
    program_clear();
    claim_all(strides, 0, pairs, owned);
    if (owned.size() != 2 * pairs) fail($sformatf("%0d of %0d slots were claimed again after the core reset", owned.size(), 2 * pairs));
    rename_all(owned, 0);
    run_cycles(6);
    wait_fills(10);

    // every slot fetches its window and predicts exactly; alone after anchoring, a slot with
    // no two elements on one row and at most two on a bank is picked in eight cycles in a row
    foreach (owned[k]) begin
      sid = owned[k];
      if ((stream_stride[sid] == 8184 || stream_stride[sid] == -8184 || stream_stride[sid] == 7680 || stream_stride[sid] == -7680) &&
          stream_fill_eighth[sid] - stream_fill_first[sid] > 8) begin
        fail($sformatf("slot of PC %h took %0d cycles for the first eight fills after anchoring", stream_pc[sid], stream_fill_eighth[sid] - stream_fill_first[sid] + 1));
      end
      words_ahead = stream_stride[sid] >= 8 || stream_stride[sid] <= -8 ? 8 : 2;
      if (stream_fill_count[sid] < words_ahead) fail($sformatf("slot of PC %h fetched %0d words after anchoring", stream_pc[sid], stream_fill_count[sid]));
    end
    rename_all(owned, 1);
    run_cycles(4);

    // a slot renamed every cycle keeps fetching, counted from the sixth rename on
    foreach (owned[k]) begin
      sid = owned[k];
      wait_fills(6);
      for (int n = 0; n < 24; n++) begin
        if (n == 6) previous = stream_fill_count[sid];
        stage_rename(0, sid, 1'b0, 1);
        tick();
      end
      // strides of 8,184 and 7,680 bytes put at most two of eight elements on a bank and never two on one row,
      // so with a short L1 latency the slot is picked in every cycle
      words_ahead = stream_stride[sid] >= 8 || stream_stride[sid] <= -8 ? 3 : 1;
      if (stream_stride[sid] == 8184 || stream_stride[sid] == -8184 || stream_stride[sid] == 7680 || stream_stride[sid] == -7680) words_ahead = 15;
      if (stream_fill_count[sid] - previous < words_ahead) begin
        fail($sformatf("slot of PC %h fetched %0d words in the last 18 of 24 cycles in which it was renamed", stream_pc[sid], stream_fill_count[sid] - previous));
      end
    end
    wait_fills(6);
    foreach (owned[k]) begin
      if (stream_repeats[owned[k]] != 0) fail($sformatf("slot of PC %h stride %0d requested %0d words twice", stream_pc[owned[k]], stream_stride[owned[k]], stream_repeats[owned[k]]));
    end

    // refill after a rename group and after renames overtake the window, on every slot
    foreach (owned[k]) begin
      check_run_ahead(owned[k]);
      check_overtake(owned[k]);
    end

    // confident updates with the same stride leave every slot as it is
    for (int round = 0; round < 3; round++) begin
      for (int k = 0; k + 1 < owned.size(); k += 2) begin
        stage_retire(0, owned[k]);
        stage_retire(1, owned[k + 1]);
        tick();
      end
      run_cycles(6);
      rename_all(owned, 1);
    end
    run_cycles(6);
    wait_fills(10);

    // three stores in a window keep the slot, the fourth releases it; the confidence clear
    // waits while retires keep the load's table bank busy
    for (int bank = 0; bank < 4; bank++) begin
      busy[bank] = new_stream(48'h0000_0068_0000 + table_bank_bits(bank), 64'h0000_6C00_0000 + longint'(bank) * 64'h0010_0000, 8, 3);
      stream_random[busy[bank]] = 1'b1;
    end
    foreach (owned[k]) begin
      for (int store = 0; store < 3; store++) begin
        stage_store(0, element(owned[k], stream_ren[owned[k]] + 2), 3);
        tick();
      end
      run_cycles(3);
      stage_rename(0, owned[k], 1'b0, 1);
      tick();
      stage_store(1, element(owned[k], stream_ren[owned[k]] + 2), 3);
      for (int n = 0; n < 12; n++) begin
        stage_retire(0, busy[table_bank_of(stream_pc[owned[k]])]);
        if (n == 5) stage_rename(0, owned[k], 1'b0, 2);
        tick();
      end
    end
    run_cycles(30);

    // the release cleared the entry's confidence: one retire claims nothing, a second does
    foreach (owned[k]) begin
      stage_retire(0, owned[k]);
      tick();
    end
    run_cycles(12);
    rename_all(owned, 2);
    foreach (owned[k]) begin
      stage_retire(0, owned[k]);
      tick();
    end
    run_cycles(12);
    rename_all(owned, 3);
    run_cycles(6);
    for (int round = 0; round < 2; round++) begin
      foreach (owned[k]) begin
        stage_retire(0, owned[k]);
        tick();
      end
      run_cycles(4);
    end
    covered("O7", "every slot counts stores only inside its window and is released at the store limit");

    // usefulness: a match after anchoring saturates at 3, and three mismatches release the slot
    word_check = 0;
    run_cycles(10);
    rename_all(owned, 3);
    run_cycles(10);
    for (int round = 0; round < 3; round++) begin
      rename_all(owned, 1);
      run_cycles(6);
    end
    for (int round = 0; round < 3; round++) begin
      foreach (owned[k]) stream_base[owned[k]] += 8;
      rename_all(owned, 3);
      run_cycles(10);
    end
    rename_all(owned, 2);
    run_cycles(6);
    quiesce();
    word_check = 1;
    covered("O5", "every slot is released by its third mismatch after saturating at three matches");

    // stride 0 on every slot, five of the words in bank 0
    zeros = '{0, 0, 0, 0, 0, 0, 0, 0};
    claim_all(zeros, 40, pairs, fresh);
    if (fresh.size() != owned.size()) fail($sformatf("%0d stride-0 loads were claimed after %0d slots were released", fresh.size(), owned.size()));
    foreach (fresh[k]) begin
      if (stream_fill_count[fresh[k]] != 1) fail($sformatf("stride-0 load %h fetched %0d times", stream_pc[fresh[k]], stream_fill_count[fresh[k]]));
    end
    // one probe a cycle, because a probe lost to a bank conflict is a tagged miss and refetches
    foreach (fresh[k]) begin
      stage_rename(0, fresh[k], 1'b1, 1);
      tick();
    end
    run_cycles(6);
    foreach (fresh[k]) begin
      stage_store(0, element(fresh[k], 0), 3);
      tick();
    end
    wait_fills(10);
    foreach (fresh[k]) begin
      if (stream_fill_count[fresh[k]] != 2) fail($sformatf("stride-0 load %h fetched %0d times after one store on its word", stream_pc[fresh[k]], stream_fill_count[fresh[k]]));
    end
    foreach (fresh[k]) begin
      sid = fresh[k];
      previous = stream_fill_count[sid];
      for (int n = 0; n < 16; n++) begin
        stage_rename(0, sid, 1'b0, 1);
        if (n == 2) stage_store(0, element(sid, 0), 3);
        tick();
      end
      if (stream_fill_count[sid] != previous + 1) fail($sformatf("stride-0 load %h fetched %0d times after a store while renamed every cycle", stream_pc[sid], stream_fill_count[sid] - previous));
      wait_fills(6);
    end
    covered("O8", "every slot reads a stride-0 word once, and once more after a store");

    // a bank holds four fills: the fifth waits for a free entry and takes the lowest
    l1.hold_new = 1'b1;
    bank_zero.delete();
    foreach (fresh[k]) begin
      word = element_word(fresh[k], 0);
      if (word_bank(word) == 0) bank_zero.push_back(fresh[k]);
    end
    if (bank_zero.size() < 5) begin
      fail($sformatf("only %0d stride-0 words lie in bank 0", bank_zero.size()));
    end else begin
      previous = n_transfers_total;
      for (int k = 0; k < 5; k++) begin
        stage_store(0, element(bank_zero[k], 0), 3);
        tick();
        if (k < 4) begin
          limit = cycle + 20;
          while (n_transfers_total == previous + k && cycle < limit) tick();
          if (n_transfers_total != previous + k + 1 || last_transfer_id != k) begin
            fail($sformatf("refetch %0d of bank 0 took fill ID %0d, expected entry %0d of bank 0", k, last_transfer_id, k));
          end
        end
      end
      run_cycles(30);
      if (n_transfers_total != previous + 4) fail($sformatf("bank 0 sent %0d fills with four entries", n_transfers_total - previous));
      l1.release_one(2, cycle);
      limit = cycle + 40;
      while (n_transfers_total == previous + 4 && cycle < limit) tick();
      word = element_word(bank_zero[4], 0);
      if (n_transfers_total != previous + 5 || last_transfer_id != 2 || last_transfer_word != word) begin
        fail($sformatf("the fifth fill of bank 0 took ID %0d for word %h, expected the freed entry 2 for %h", last_transfer_id, last_transfer_word, word));
      end
    end
    l1.hold_new = 1'b0;
    l1.release_all(cycle);
    quiesce();

    // aging: new loads claim the idle slots one by one; the claimed ones are renamed between two refusals
    fresh.delete();
    for (int k = 0; k < owned.size(); k++) begin
      sid = pair_stream(80 + k, 16);
      limit = 0;
      while (stream_pred_count[sid] == 0 && limit < 120) begin
        stage_retire(0, sid);
        if (stream_ren[sid] < stream_ret[sid] + 4) stream_ren[sid] = stream_ret[sid] + 4;
        stage_rename(0, sid, 1'b1, 0);
        tick();
        for (int n = 0; n < fresh.size(); n += 3) begin
          for (int lane = 0; lane < 3 && n + lane < fresh.size(); lane++) stage_rename(lane, fresh[n + lane], 1'b1, 0);
          tick();
        end
        run_cycles(2);
        limit++;
      end
      if (stream_pred_count[sid] == 0) begin
        fail($sformatf("load %0d of %0d new loads never got a slot from the idle ones", k + 1, owned.size()));
        break;
      end
      fresh.push_back(sid);
    end
    covered("O6", "refused claims age every idle slot in turn until new loads hold all of them");
    quiesce();

    // every slot: differences that do not fit 16 bits, then a restride to a stride below one word
    view_off = 1'b1;
    word_check = 0;
    foreach (fresh[k]) restride_slot(fresh[k]);
    view_off = 1'b0;
    word_check = 1;
    forget_slots();
    quiesce();
    snapshot();
    check_counters("eachslot");

    // every slot: a matching anchoring report keeps useful at 2, and the second mismatch releases the slot.
    // One retire of the load claims the slot again, so that the next load takes the slot above it.
    empty_slots();
    ring_write(REG_STORE_LIMIT, 32'd0);
    wait_ring(25);
    snapshot();
    keep_counters();
    for (int k = 0; k < owned.size(); k++) begin
      sid = new_stream(48'h0000_006A_0000 + 48'(k * 'h100), 64'h0000_4200_0000 + longint'(k) * 64'h0010_0000, 64, 3);
      claim_confirmed(sid);
      anchor_then_mismatch(sid, slot);
      if (slot != k) fail($sformatf("load %0d of the usefulness case was claimed in slot %0d", k, slot));
      stage_retire(0, sid);
      tick();
      run_cycles(12);
      stage_rename(0, sid, 1'b0, 3);
      tick();
    end
    quiesce();
    snapshot();
    check_counters("usefulness on every slot");
    if (delta(C_ANCHORS) != 3 * owned.size()) fail($sformatf("ANCHORS rose by %0d on %0d slots, expected three each", delta(C_ANCHORS), owned.size()));
    if (delta(C_RELEASES) != owned.size()) fail($sformatf("RELEASES rose by %0d on %0d slots, expected one each", delta(C_RELEASES), owned.size()));
    covered("O5", "every slot anchored by a matching report is released by its second mismatch");

    // every slot: stopped at the bottom or the top of the address space, released by a store on a fetched word
    empty_slots();
    ring_write(REG_STORE_LIMIT, 32'd1);
    wait_ring(25);
    snapshot();
    keep_counters();
    for (int k = 0; k < owned.size(); k++) begin
      if (k % 2 == 0) sid = new_stream(48'h0000_006B_0000 + 48'(k * 'h100), 64'h0000_0000_0004_0000 + longint'(k) * 8, -4096, 3);
      else sid = new_stream(48'h0000_006B_0000 + 48'(k * 'h100), 64'h0001_0000_0000_0000 - 64'd65 * 4096 + longint'(k) * 8, 4096, 3);
      store_after_stop(sid, slot);
      if (slot != k) fail($sformatf("load %0d of the stopped slot case was claimed in slot %0d", k, slot));
    end
    quiesce();
    snapshot();
    check_counters("stopped slots on every slot");
    if (delta(C_RELEASES) != owned.size()) fail($sformatf("RELEASES rose by %0d on %0d stopped slots, expected one each", delta(C_RELEASES), owned.size()));
    covered("O7", "every slot stopped at an end of the address space is released by a store on a fetched word");
    ring_write(REG_STORE_LIMIT, 32'd4);
  endtask

  // a confirmed, anchored slot of stride 16 is restrided to 4, then to -64 near the bottom of the address space,
  // then to 16,384
  task automatic restride_slot(int sid);
    logic [47:0] element_address;
    logic [47:0] last;
    logic [47:0] pred;
    logic [47:0] anchor;
    logic [5:0]  tag;
    logic [5:0]  old_tag;
    logic [44:0] words [$];
    longint      transfers;
    int          first;

    // differences wider than 16 bits
    rename_one(stream_pc[sid], '0, 3, pred, old_tag);
    last = element(sid, stream_ret[sid] - 1) + 48'd16;
    retire_one(stream_pc[sid], last);
    for (int k = 0; k < 3; k++) begin
      last += k == 2 ? -48'h8008 : 48'h8000;
      retire_one(stream_pc[sid], last);
      rename_one(stream_pc[sid], '0, 3, pred, tag);
      if (tag != old_tag) fail($sformatf("slot %0d changed its tag to %h on a retire difference wider than 16 bits", old_tag[4:0], tag));
    end
    last += 48'd16;
    retire_one(stream_pc[sid], last);

    // restride to 4, ignoring reports and fetching nothing until confirmed and anchored again
    wait_fills(10);
    transfers = n_transfers_total;
    retire_one(stream_pc[sid], last + 48'd4);
    retire_one(stream_pc[sid], last + 48'd8);
    last += 48'd8;
    run_cycles(12);
    rename_one(stream_pc[sid], '0, 3, pred, tag);
    if (tag[4:0] != old_tag[4:0] || tag[5] == old_tag[5]) fail($sformatf("slot %0d did not restride to 4, its tag is %h", old_tag[4:0], tag));
    old_tag = tag;
    report_one(pred, tag, pred + 48'd8);
    rename_one(stream_pc[sid], '0, 3, pred, tag);
    if (tag != old_tag) fail($sformatf("slot %0d took a report before its new stride was confirmed", old_tag[4:0]));
    for (int n = 0; n < 4; n++) rename_one(stream_pc[sid], '0, 3, pred, tag);
    run_cycles(12);
    if (n_transfers_total != transfers) fail($sformatf("slot %0d requested fills while unanchored after its restride", old_tag[4:0]));
    last += 48'd4;
    retire_one(stream_pc[sid], last);
    rename_one(stream_pc[sid], '0, 3, pred, tag);
    anchor = {pred[47:20] + 28'h1, 20'h00000};
    transfers = n_transfers_total;
    report_one(pred, tag, anchor);
    for (int n = 0; n < 6; n++) rename_one(stream_pc[sid], '0, 3, pred, tag);
    wait_fills(10);
    words.delete();
    first = transfer_words.size() - int'(n_transfers_total - transfers);
    for (int k = first < 0 ? 0 : first; k < transfer_words.size(); k++) words.push_back(transfer_words[k]);
    if (words.size() < 4) fail($sformatf("slot %0d fetched %0d words after its restride to 4 and its anchor", old_tag[4:0], words.size()));
    foreach (words[k]) begin
      if (words[k] < anchor[47:3] || words[k] > anchor[47:3] + 45'd8) fail($sformatf("slot %0d fetched word %h outside its stride-4 window after %h", old_tag[4:0], words[k], anchor));
      for (int j = 0; j < k; j++) begin
        if (words[j] == words[k]) fail($sformatf("slot %0d fetched word %h twice with a stride of 4", old_tag[4:0], words[k]));
      end
    end

    // restride to -64 and anchor 384 bytes above address 0: every line down to 0 is fetched, and nothing below
    for (int k = 0; k < 3; k++) begin
      last -= 48'd64;
      retire_one(stream_pc[sid], last);
    end
    wait_fills(10);
    rename_one(stream_pc[sid], '0, 3, pred, tag);
    fill_floor = '0;
    fill_ceiling = 45'd48;
    transfers = n_transfers_total;
    report_one(pred, tag, 48'd384);
    wait_fills(10);
    words.delete();
    first = transfer_words.size() - int'(n_transfers_total - transfers);
    for (int k = first < 0 ? 0 : first; k < transfer_words.size(); k++) words.push_back(transfer_words[k]);
    for (int line = 0; line < 6; line++) begin
      if (!(45'(line * 8) inside {words})) fail($sformatf("slot %0d did not fetch the line at %h on its way down to address 0", old_tag[4:0], line * 64));
    end

    // this close to an end the slot offers no element after its next one, so alone it is picked every second cycle
    for (int k = (first < 0 ? 0 : first) + 1; k < transfer_cycles.size(); k++) begin
      if (transfer_cycles[k] - transfer_cycles[k - 1] != 2) begin
        fail($sformatf("slot %0d fetched word %h %0d cycles after the word before it on its way down to address 0, not 2",
                       old_tag[4:0], transfer_words[k], transfer_cycles[k] - transfer_cycles[k - 1]));
      end
    end
    fill_floor = '0;
    fill_ceiling = {45{1'b1}};

    // restride to 16,384 far from the ends: elements two apart share a bank and row, so the pick of the
    // element after the next one waits for the older fill, and the window still fills without a repeat
    for (int k = 0; k < 3; k++) begin
      last += 48'd16384;
      retire_one(stream_pc[sid], last);
    end
    wait_fills(10);
    rename_one(stream_pc[sid], '0, 3, pred, tag);
    anchor = 48'h0000_7000_0000 + 48'(old_tag[4:0]) * 48'h48;
    transfers = n_transfers_total;
    report_one(pred, tag, anchor);
    wait_fills(10);
    words.delete();
    first = transfer_words.size() - int'(n_transfers_total - transfers);
    for (int k = first < 0 ? 0 : first; k < transfer_words.size(); k++) words.push_back(transfer_words[k]);
    if (words.size() != 8) fail($sformatf("slot %0d fetched %0d words after its restride to 16,384 and its anchor", old_tag[4:0], words.size()));
    for (int k = 1; k <= 8; k++) begin
      element_address = anchor + 48'(k * 16384);
      if (!(element_address[47:3] inside {words})) begin
        fail($sformatf("slot %0d did not fetch element %0d at %h after its anchor with a stride of 16,384", old_tag[4:0], k, element_address));
      end
    end
    covered("L7", $sformatf("slot %0d keeps the words of a 16,384-byte stride in flight on distinct bank rows", old_tag[4:0]));
  endtask

  // words known to be valid
  function automatic void certain_words(output logic [44:0] words [$]);
    words.delete();
    for (int bank = 0; bank < 8; bank++) begin
      for (int row = 0; row < 128; row++) begin
        if (shadow[bank][row].filled && certain(shadow[bank][row].word)) words.push_back(shadow[bank][row].word);
      end
    end
  endfunction

  // three words a cycle on three banks
  task automatic probe_all(logic [44:0] words [$], logic [5:0] tag, int want);
    logic [44:0] left [$];
    bit [7:0]    used;
    int          pipe;
    left = words;
    while (left.size() > 0) begin
      used = '0;
      pipe = 0;
      for (int k = 0; k < left.size() && pipe < 3; k++) begin
        if (used[word_bank(left[k])]) continue;
        used[word_bank(left[k])] = 1'b1;
        stage_probe(pipe, {left[k], 3'b000}, 3, tag, 1'b1, {left[k], 3'b000}, want);
        left.delete(k);
        k--;
        pipe++;
      end
      tick();
    end
    drain_probes();
  endtask

  // flushes, drained stores and evictions
  task automatic test_coherence();
    int          sid;
    int          id;
    int          id_x;
    int          id_y;
    int          id_z;
    logic [44:0] word;
    logic [44:0] word_x;
    logic [44:0] word_y;
    logic [44:0] word_z;
    logic [44:0] kept [$];
    logic [5:0]  tag;
    bit [7:0]    banks;
    int          blocker_row;
    logic [44:0] blocker;
    int          renamed_at;
    int          offset;
    int          written_at;
    int          drain_at;
    int          first_out;
    int          limit;
    longint      poisoned;
    longint      previous;
    longint      hits;
    logic [41:0] line;
    logic [47:0] page;
    string       problem;

    start_block(3'b111);
    ring_write(REG_STORE_LIMIT, 32'd0);
    wait_ring(25);
    program_clear();
    sid = new_stream(48'h0000_0091_0800, 64'h0000_B100_0000, 8, 3);
    establish(sid, 20);
    for (int k = 0; k < 64; k++) begin
      stage_rename(0, sid, 1'b0, 1);
      tick();
      tick();
    end
    wait_fills(12);
    tag = quiet_tag(sid);
    snapshot();
    keep_counters();
    poisoned = 0;

    // flush of every bank
    certain_words(kept);
    banks = '0;
    foreach (kept[k]) banks[word_bank(kept[k])] = 1'b1;
    if (kept.size() < 48 || banks != 8'hFF) fail($sformatf("only %0d valid words in banks %b before the flush", kept.size(), banks));
    stage_probe(0, {kept[0], 3'b000}, 3, tag, 1'b1, {kept[0], 3'b000}, 1);
    tick();
    stage_probe(1, {kept[1], 3'b000}, 3, tag, 1'b1, {kept[1], 3'b000}, 2);
    stage_flush();
    tick();
    probe_all(kept, tag, 2);

    // flush against fills in every state
    l1.hold_new = 1'b1;
    next_fill(sid, id, word);
    run_cycles(3);
    stage_flush();
    tick();
    run_cycles(5);
    l1.release_one(id, cycle);
    run_cycles(12);
    probe_word(0, word, tag, 2);
    poisoned++;

    next_fill(sid, id, word);
    run_cycles(3);
    l1.release_one(id, cycle);
    stage_flush();
    tick();
    run_cycles(12);
    probe_word(1, word, tag, 2);
    poisoned++;

    l1.hold_new = 1'b0;
    l1.release_all(cycle);
    for (int k = 0; k < 16; k++) begin
      stage_rename(0, sid, 1'b0, 1);
      tick();
    end
    wait_fills(12);
    l1.hold_new = 1'b1;
    next_fill(sid, id, word);
    blocker_row = find_certain(word_bank(word), word_row(word));
    if (blocker_row < 0) begin
      fail("no valid word to hold the bank with before the flush");
    end else begin
      blocker = shadow[word_bank(word)][blocker_row].word;
      stage_probe(2, {blocker, 3'b000}, 3, tag, 1'b1, {blocker, 3'b000}, 1);
      tick();
      l1.release_one(id, cycle);
      for (int k = 0; k < 10; k++) begin
        stage_probe(2, {blocker, 3'b000}, 3, tag, 1'b1, {blocker, 3'b000}, k < 4 ? 1 : 2);
        if (k == 4) stage_flush();
        tick();
      end
      run_cycles(12);
      probe_word(0, word, tag, 2);
      poisoned++;
    end

    next_fill(sid, id, word);
    run_cycles(3);
    l1.release_one(id, cycle);
    tick();
    stage_flush();
    tick();
    run_cycles(12);
    probe_word(0, word, tag, 2);
    poisoned++;

    next_fill(sid, id, word);
    run_cycles(3);
    l1.release_one(id, cycle);
    tick();
    tick();
    stage_flush();
    tick();
    run_cycles(12);
    probe_word(1, word, tag, 2);
    l1.hold_new = 1'b0;
    l1.release_all(cycle);
    wait_fills(12);

    // entries allocated in the flush cycle and the cycle after
    for (int k = 0; k < 3; k++) begin
      wait_fills(12);
      previous = n_transfers_total;
      renamed_at = cycle;
      stage_rename(0, sid, 1'b0, 1);
      tick();
      while (k > 0 && cycle < renamed_at + offset + k - 2) tick();
      if (k > 0) stage_flush();
      limit = cycle + 40;
      while (n_transfers_total == previous && cycle < limit) tick();
      if (n_transfers_total != previous + 1) begin
        fail("one rename of a full window did not open exactly one fill");
        break;
      end
      if (k == 0) begin
        offset = last_transfer_cycle - 1 - renamed_at;
        if (offset < 1) fail($sformatf("a rename in cycle %0d was picked in cycle %0d", renamed_at, last_transfer_cycle - 1));
        continue;
      end
      if (last_transfer_cycle - 1 - renamed_at != offset) fail($sformatf("a rename opened its fill %0d cycles later than the first one did", last_transfer_cycle - 1 - renamed_at - offset));
      word = last_transfer_word;
      wait_fills(12);
      probe_word(0, word, tag, k == 1 ? 1 : 2);
      if (k == 2) poisoned++;
    end
    covered("C1", "a flush clears every bank and poisons fills in every state; fill entries allocated after it are written");

    // context switch
    for (int k = 0; k < 24; k++) begin
      stage_rename(0, sid, 1'b0, 1);
      tick();
    end
    wait_fills(12);
    word = element_word(sid, stream_ren[sid] - 3);
    if (!certain(word)) fail($sformatf("word %h of process A is not buffered before the switch", word));
    l1.hold_new = 1'b1;
    next_fill(sid, id, word_x);
    page = {word, 3'b000} & ~48'hFFF;
    for (int k = 0; k < 1024; k++) l1.overwrite(page[47:3] + 45'(k));
    stage_flush();
    stage_probe(0, {word, 3'b000}, 3, tag, 1'b1, {word, 3'b000}, 2);
    tick();
    run_cycles(3);
    l1.release_one(id, cycle);
    run_cycles(12);
    probe_word(0, word, tag, 2);
    probe_word(1, word_x, tag, 2);
    poisoned++;
    l1.hold_new = 1'b0;
    l1.release_all(cycle);
    hits = n_hits;
    for (int k = 0; k < 24; k++) begin
      stage_rename(0, sid, 1'b1, 3);
      tick();
      tick();
    end
    wait_fills(12);
    probe_word(2, element_word(sid, stream_ren[sid] + 2), tag, 1);
    drain_probes();
    if (n_hits - hits < 12) fail($sformatf("only %0d hits on the new contents after the context switch", n_hits - hits));

    // store buffer drain with racing fills
    l1.hold_new = 1'b1;
    next_fill(sid, id_x, word_x);
    next_fill(sid, id_z, word_z);
    word_y = element_word(sid, stream_ren[sid] + 8);
    drain_at = cycle;
    drain_store({word_x, 3'b000}, 3, 30);
    drain_store({word_y, 3'b000}, 3, 30);
    drain_store({word_z, 3'b000}, 3, 30);
    tick();
    next_fill(sid, id_y, word);
    if (word != word_y) fail($sformatf("the fill after the drained stores is %h, expected %h", word, word_y));
    l1.release_one(id_x, cycle);
    l1.release_one(id_y, cycle + 2);
    while (cycle < drain_at + 29) tick();
    stage_probe(0, {word_x, 3'b000}, 3, tag, 1'b1, {word_x, 3'b000}, 1);
    stage_probe(1, {word_y, 3'b000}, 3, tag, 1'b1, {word_y, 3'b000}, 1);
    tick();
    stage_probe(0, {word_x, 3'b000}, 3, tag, 1'b1, {word_x, 3'b000}, 2);
    stage_probe(1, {word_y, 3'b000}, 3, tag, 1'b1, {word_y, 3'b000}, 2);
    tick();
    run_cycles(4);
    l1.release_one(id_z, cycle);
    run_cycles(12);
    probe_word(2, word_z, tag, 2);
    poisoned++;
    l1.hold_new = 1'b0;
    l1.release_all(cycle);
    wait_fills(12);
    covered("C2", "stores written to the L1 before their report: old words hit only before the report cycle");
    quiesce();
    snapshot();
    check_counters("flush and drained stores");
    if (delta(C_FILLS_POISONED) < poisoned) fail($sformatf("FILLS_POISONED rose by %0d, at least %0d fills were poisoned", delta(C_FILLS_POISONED), poisoned));
    poisoned = 0;

    // flush in the first cycle out of reset
    quiesce();
    core_reset(6);
    first_out = cycle + 2;
    while (cycle < first_out) tick();
    stage_flush();
    tick();
    while (cycle < core_first_out + 140) tick();
    wait_ring(25);
    ring_write(REG_STORE_LIMIT, 32'd0);
    wait_ring(25);
    counters_from_reset();
    sid = new_stream(48'h0000_0092_0800, 64'h0000_B200_0000, 8, 3);
    establish(sid, 20);
    for (int k = 0; k < 16; k++) begin
      stage_rename(0, sid, 1'b0, 1);
      tick();
    end
    wait_fills(12);
    tag = quiet_tag(sid);
    certain_words(kept);
    if (kept.size() < 16) fail($sformatf("only %0d valid words after a flush in the first cycle out of reset", kept.size()));
    probe_all(kept, tag, 1);

    // eviction and a remote write
    l1.capacity = 48;
    stage_flush();
    tick();
    run_cycles(4);
    for (int k = 0; k < 40; k++) begin
      stage_rename(0, sid, 1'b0, 1);
      tick();
    end
    wait_fills(12);
    word = element_word(sid, stream_ren[sid] - 12);
    line = word[44:3];
    if (!certain(word)) fail($sformatf("word %h is not valid before its line leaves the L1", word));
    problem = l1.remote_write(line);
    if (problem == "") fail("the L1 model let another core write a line that it holds");
    l1.evict(line);
    tick();
    problem = l1.remote_write(line);
    if (problem != "") fail(problem);
    for (int k = 0; k < 8; k++) begin
      stage_probe(k % 3, {line, k[2:0], 3'b000}, 3, tag, 1'b1, {line, k[2:0], 3'b000}, 2);
      tick();
    end
    drain_probes();

    // eviction with the fill in flight
    l1.hold_new = 1'b1;
    next_fill(sid, id, word);
    l1.evict(word[44:3]);
    tick();
    problem = l1.remote_write(word[44:3]);
    if (problem != "") fail(problem);
    run_cycles(2);
    l1.release_one(id, cycle);
    run_cycles(12);
    probe_word(0, word, tag, 2);
    poisoned++;
    l1.hold_new = 1'b0;
    l1.release_all(cycle);
    wait_fills(12);
    covered("C3", "every line that leaves the L1 is reported, and a later remote write is never returned stale");
    quiesce();
    snapshot();
    check_counters("coherence directed");
    if (delta(C_FILLS_POISONED) < poisoned) fail($sformatf("FILLS_POISONED rose by %0d, at least %0d fills were poisoned", delta(C_FILLS_POISONED), poisoned));
    keep_counters();

    // traffic
    program_clear();
    program_mix(6, 64'h0000_C000_0000);
    l1.latency_min = 2;
    l1.latency_max = 16;
    l1.capacity = 40;
    drain_lag_max = 12;
    remote_percent = 4;
    traffic_on(15, 1);
    hits = n_hits;
    for (int k = 0; k < 6; k++) begin
      run_cycles(250);
      stage_flush();
      tick();
    end
    quiesce();
    drain_lag_max = 0;
    remote_percent = 0;
    snapshot();
    check_counters("coherence traffic");
    $display("coherence traffic: %0d hits, %0d evictions, %0d fills poisoned", n_hits - hits, l1.evictions, delta(C_FILLS_POISONED));
    if (n_hits - hits < 100) fail($sformatf("only %0d hits under drained stores and evictions", n_hits - hits));
    if (l1.evictions < 50) fail($sformatf("the L1 evicted only %0d lines", l1.evictions));
  endtask

  // random fill_req_ready, error returns
  task automatic test_l1errors();
    longint previous;
    start_block(3'b111);
    program_clear();
    program_mix(8, 64'h0000_9000_0000);
    l1.ready_percent = 55;
    l1.latency_min = 1;
    l1.latency_max = 24;
    l1.error_percent = 15;
    traffic_on(10, 1);
    run_cycles(1500);
    l1.error_percent = 100;
    run_cycles(300);
    l1.error_percent = 0;
    previous = n_fill_requests;
    run_cycles(1000);
    if (n_fill_requests - previous < 100) fail($sformatf("only %0d fill requests after a burst of error returns: entries were not freed", n_fill_requests - previous));
    l1.error_percent = 15;
    run_cycles(800);
    quiesce();
    snapshot();
    check_counters("l1errors");
    if (n_fill_errors == 0) fail("no error return was taken");
    covered("L3", "error returns free their entries without setting a valid bit");
    covered("L5", "requests hold through random fill_req_ready and are never lost or repeated");
  endtask

  // start
  initial begin
    longint seed;
    errors = 0;
    error_prints = 0;
    cycle = 0;
    drv_rst_n = 1'b0;
    rst_n = 1'b0;
    core_first_out = 0;
    stream_count = 0;
    flips_seen = 0;
    view_off = 1'b0;
    traffic_rename = 1'b0;
    traffic_retire = 1'b0;
    traffic_stores = 1'b0;
    auto_probe = 1'b0;
    auto_expect = 1'b0;
    store_percent = 0;
    invalidate_percent = 0;
    drain_lag_max = 0;
    remote_percent = 0;
    wrong_interval = 0;
    wrong_groups = 0;
    wrong_left = 0;
    wrong_timer = 0;
    probe_wrong_path = 1'b0;
    ren_pos = 0;
    ret_pos = 0;
    rsp_presenting = 1'b0;
    idle_from = 0;
    idle_seen = 1'b0;
    stale_hold = 0;
    prev_req_valid = 1'b0;
    prev_req_ready = 1'b0;
    prev_req_addr = '0;
    prev_req_id = '0;
    last_transfer_id = 0;
    last_transfer_cycle = 0;
    last_transfer_word = '0;
    n_transfers_total = 0;
    n_probe_sent_total = 0;
    n_exact = 0;
    n_wrong = 0;
    n_mismatches = 0;
    n_overtakes = 0;
    n_must_hit = 0;
    n_contested = 0;
    n_must_miss = 0;
    wrong_agu_span = 0;
    word_check = 1;
    fill_floor = '0;
    fill_ceiling = {45{1'b1}};
    ready_low_cycle = -1000;
    flush_cycle = -1000;
    cfg_predict = 1'b0;
    cfg_predict_cycle = 0;
    cfg_fill = 1'b0;
    cfg_fill_cycle = 0;
    cfg_model[0] = 32'd0;
    cfg_model[1] = 32'd2;
    cfg_model[2] = 32'd8;
    cfg_model[3] = 32'd4;
    for (int k = 0; k < 64; k++) rst_drive[k] = 1'b0;
    for (int bank = 0; bank < 8; bank++) begin
      bank_quiet[bank] = 0;
      for (int row = 0; row < 128; row++) row_clear[bank][row] = -1000;
    end
    for (int k = 0; k < 16; k++) begin
      counters[k] = '0;
      counters_before[k] = '0;
      for (int lane = 0; lane < 3; lane++) begin
        ren_log[k][lane] = '{default: '0};
        prb_log[k][lane] = '{default: '0};
      end
    end
    for (int pipe = 0; pipe < 3; pipe++) begin
      agu_next_valid[pipe] = 1'b0;
      agu_next_addr[pipe] = '0;
    end
    shadow_reset();
    forget_slots();
    unstage();
    rsp_presenting = 1'b0;
    s_fill_rsp_valid = 1'b0;
    s_fill_req_ready = 1'b0;
    s_fill_idle = 1'b1;
    drive();

    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (FILL_AGE_REVISION) $display("revision: fill age grant");
    else $display("revision: base");
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    random_seed(seed * 1000003 + longint'(test_name.len()));
    l1 = new();

    // Findings B1 (bank logic in the column channel), B2 (placed cell count) and B3 (macro
    // hold buffers) concern the floorplan, synthesis and clock tree, so no run covers them.
    // The placement and timing runs do.
    case (test_name)
      "workload": test_workload();
      "ring": test_ring();
      "resets": test_resets();
      "races": test_races();
      "conflicts": begin
        test_conflicts();
        test_fill_age();
      end
      "strides": test_strides();
      "anchoring": test_anchoring();
      "training": test_training();
      "slots": test_slots();
      "l1errors": test_l1errors();
      "eachslot": test_eachslot();
      "coherence": test_coherence();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    $display("%s: %0d core cycles, %0d probes sent, %0d fills transferred, %0d errors", test_name, cycle, n_probe_sent_total, n_transfers_total, errors);
    if (FILL_AGE_REVISION) $display("%s: %0d probes on a shared bank with a known winner", test_name, n_contested);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

  // watchdog
  initial begin
    #2000000;
    $display("BENCH FAIL watchdog: the run did not finish");
    $finish;
  end

endmodule

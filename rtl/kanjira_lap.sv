module kanjira_lap #(
  parameter int STREAM_SLOTS = 12
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic [2:0]   prb_valid,
  input  logic [143:0] prb_addr,
  input  logic [5:0]   prb_size,
  input  logic [17:0]  prb_tag,
  input  logic [2:0]   agu_valid,
  input  logic [143:0] agu_addr,
  output logic [2:0]   prb_hit,
  output logic [191:0] prb_data,

  output logic         fill_req_valid,
  input  logic         fill_req_ready,
  output logic [44:0]  fill_req_addr,
  output logic [4:0]   fill_req_id,
  input  logic         fill_rsp_valid,
  output logic         fill_rsp_ready,
  input  logic [4:0]   fill_rsp_id,
  input  logic [63:0]  fill_rsp_data,
  input  logic         fill_rsp_error,
  input  logic         fill_idle,
  input  logic [1:0]   st_valid,
  input  logic [95:0]  st_addr,
  input  logic [3:0]   st_size,
  input  logic         inv_valid,
  input  logic [41:0]  inv_addr,
  input  logic         inv_flush,

  input  logic [2:0]   ren_valid,
  input  logic [143:0] ren_pc,
  output logic [2:0]   ren_pred_valid,
  output logic [143:0] ren_pred_addr,
  output logic [17:0]  ren_pred_tag,
  input  logic [1:0]   ret_valid,
  input  logic [95:0]  ret_pc,
  input  logic [95:0]  ret_addr,

  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         ring_in_valid,
  input  logic [45:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [45:0]  ring_out_data,

  input  logic         scan_en,
  input  logic [16:0]  scan_in,
  output logic [16:0]  scan_out
);

  localparam int SLOTS = STREAM_SLOTS;

  // resets
  logic rst;
  logic ring_rst;

  lap_reset_sync u_core_reset (
    .clk   (clk),
    .rst_n (rst_n),
    .rst   (rst)
  );

  lap_reset_sync u_ring_reset (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .rst   (ring_rst)
  );

  // chains are stitched after placement
  assign scan_out = '0;

  // configuration
  logic       cfg_predict_en;
  logic       cfg_runahead_en;
  logic       cfg_train_en;
  logic [2:0] cfg_conf_threshold;
  logic [3:0] cfg_distance;
  logic [3:0] cfg_store_limit;

  // trainer to slots
  logic        claim_valid;
  logic [31:0] claim_pc;
  logic [15:0] claim_stride;
  logic [47:0] claim_addr;
  logic [8:0]  claim_index;
  logic [15:0] claim_tag;
  logic [1:0]  retired_valid;
  logic [63:0] retired_pc;
  logic [55:0] retired_addr;
  logic        unconf_valid;
  logic [8:0]  unconf_index;
  logic [15:0] unconf_tag;
  logic        unconf_ready;

  // slots and run-ahead
  logic [SLOTS-1:0]    fetch_ready;
  logic [SLOTS*48-1:0] fetch_addr;
  logic [SLOTS*3-1:0]  fetch_bank;
  logic [SLOTS-1:0]    fetch_moved;
  logic [SLOTS-1:0]    fetch_after_ready;
  logic [SLOTS*3-1:0]  fetch_after_bank;
  logic [SLOTS*7-1:0]  fetch_after_row;
  logic [SLOTS-1:0]    fetch_issue;

  // store words and invalidated line
  logic [3:0]   stw_valid;
  logic [179:0] stw_word;
  logic         invl_valid;
  logic [41:0]  invl_line;
  logic         invl_flush;

  // fill entries
  logic [31:0]  entry_busy;
  logic [223:0] entry_row;
  logic         alloc_valid;
  logic [2:0]   alloc_bank;
  logic [1:0]   alloc_entry;
  logic [44:0]  alloc_word;
  logic         rsp_valid;
  logic [4:0]   rsp_id;
  logic [63:0]  rsp_data;
  logic         rsp_error;

  // probe pipes and banks
  logic [23:0]  prq_bank;
  logic [167:0] prq_row;
  logic [104:0] prq_tag;
  logic [7:0]   res_valid;
  logic [15:0]  res_pipe;
  logic [7:0]   res_hit;
  logic [511:0] res_data;
  logic [23:0]  res_lost;

  // AGU reports
  logic [2:0]   rpt_valid;
  logic [2:0]   rpt_agu;
  logic [2:0]   rpt_match;
  logic [2:0]   rpt_hit;
  logic [14:0]  rpt_slot;
  logic [2:0]   rpt_gen;
  logic [143:0] rpt_delta;

  // events
  logic [2:0] ev_probe;
  logic [2:0] ev_probe_hit;
  logic [2:0] ev_probe_conflict;
  logic [2:0] ev_prediction;
  logic       ev_fill_request;
  logic [7:0] ev_fill_written;
  logic [7:0] ev_fill_poisoned;
  logic       ev_fill_error;
  logic [7:0] ev_fill_delayed;
  logic [1:0] ev_train;
  logic       ev_train_conflict;
  logic [1:0] ev_train_ignored;
  logic [1:0] ev_claim;
  logic       ev_claim_refused;
  logic [4:0] ev_release;
  logic [1:0] ev_anchor;

  lap_stream_slots #(
    .SLOTS (SLOTS)
  ) u_slots (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .cfg_predict_en   (cfg_predict_en),
    .cfg_runahead_en  (cfg_runahead_en),
    .cfg_distance     (cfg_distance),
    .cfg_store_limit  (cfg_store_limit),
    .ren_valid        (ren_valid),
    .ren_pc           (ren_pc),
    .ren_pred_valid   (ren_pred_valid),
    .ren_pred_addr    (ren_pred_addr),
    .ren_pred_tag     (ren_pred_tag),
    .claim_valid      (claim_valid),
    .claim_pc         (claim_pc),
    .claim_stride     (claim_stride),
    .claim_addr       (claim_addr),
    .claim_index      (claim_index),
    .claim_tag        (claim_tag),
    .retired_valid    (retired_valid),
    .retired_pc       (retired_pc),
    .retired_addr     (retired_addr),
    .unconf_valid     (unconf_valid),
    .unconf_index     (unconf_index),
    .unconf_tag       (unconf_tag),
    .unconf_ready     (unconf_ready),
    .rpt_valid        (rpt_valid),
    .rpt_agu          (rpt_agu),
    .rpt_match        (rpt_match),
    .rpt_hit          (rpt_hit),
    .rpt_slot         (rpt_slot),
    .rpt_gen          (rpt_gen),
    .rpt_delta        (rpt_delta),
    .stw_valid        (stw_valid),
    .stw_word         (stw_word),
    .fetch_ready      (fetch_ready),
    .fetch_addr       (fetch_addr),
    .fetch_bank       (fetch_bank),
    .fetch_moved      (fetch_moved),
    .fetch_after_ready (fetch_after_ready),
    .fetch_after_bank (fetch_after_bank),
    .fetch_after_row  (fetch_after_row),
    .fetch_issue      (fetch_issue),
    .ev_prediction    (ev_prediction),
    .ev_claim         (ev_claim),
    .ev_claim_refused (ev_claim_refused),
    .ev_release       (ev_release),
    .ev_anchor        (ev_anchor)
  );

  lap_runahead #(
    .SLOTS (SLOTS)
  ) u_runahead (
    .clk             (clk),
    .rst             (rst),
    .fetch_ready     (fetch_ready),
    .fetch_addr      (fetch_addr),
    .fetch_bank      (fetch_bank),
    .fetch_moved     (fetch_moved),
    .fetch_after_ready (fetch_after_ready),
    .fetch_after_bank  (fetch_after_bank),
    .fetch_after_row   (fetch_after_row),
    .fetch_issue     (fetch_issue),
    .entry_busy      (entry_busy),
    .entry_row       (entry_row),
    .alloc_valid     (alloc_valid),
    .alloc_bank      (alloc_bank),
    .alloc_entry     (alloc_entry),
    .alloc_word      (alloc_word),
    .fill_req_valid  (fill_req_valid),
    .fill_req_ready  (fill_req_ready),
    .fill_req_addr   (fill_req_addr),
    .fill_req_id     (fill_req_id),
    .fill_rsp_valid  (fill_rsp_valid),
    .fill_rsp_ready  (fill_rsp_ready),
    .fill_rsp_id     (fill_rsp_id),
    .fill_rsp_data   (fill_rsp_data),
    .fill_rsp_error  (fill_rsp_error),
    .fill_idle       (fill_idle),
    .rsp_valid       (rsp_valid),
    .rsp_id          (rsp_id),
    .rsp_data        (rsp_data),
    .rsp_error       (rsp_error),
    .st_valid        (st_valid),
    .st_addr         (st_addr),
    .st_size         (st_size),
    .inv_valid       (inv_valid),
    .inv_addr        (inv_addr),
    .inv_flush       (inv_flush),
    .stw_valid       (stw_valid),
    .stw_word        (stw_word),
    .invl_valid      (invl_valid),
    .invl_line       (invl_line),
    .invl_flush      (invl_flush),
    .ev_fill_request (ev_fill_request),
    .ev_fill_error   (ev_fill_error)
  );

  for (genvar pipe = 0; pipe < 3; pipe++) begin : g_pipe
    lap_probe_pipe #(
      .PIPE (pipe)
    ) u_pipe (
      .clk               (clk),
      .rst               (rst),
      .prb_valid         (prb_valid[pipe]),
      .prb_addr          (prb_addr[pipe*48 +: 48]),
      .prb_size          (prb_size[pipe*2 +: 2]),
      .prb_tag           (prb_tag[pipe*6 +: 6]),
      .agu_valid         (agu_valid[pipe]),
      .agu_addr          (agu_addr[pipe*48 +: 48]),
      .prb_hit           (prb_hit[pipe]),
      .prb_data          (prb_data[pipe*64 +: 64]),
      .prq_bank          (prq_bank[pipe*8 +: 8]),
      .prq_row           (prq_row[pipe*56 +: 56]),
      .prq_tag           (prq_tag[pipe*35 +: 35]),
      .res_valid         (res_valid),
      .res_pipe          (res_pipe),
      .res_hit           (res_hit),
      .res_data          (res_data),
      .res_lost          (res_lost),
      .rpt_valid         (rpt_valid[pipe]),
      .rpt_agu           (rpt_agu[pipe]),
      .rpt_match         (rpt_match[pipe]),
      .rpt_hit           (rpt_hit[pipe]),
      .rpt_slot          (rpt_slot[pipe*5 +: 5]),
      .rpt_gen           (rpt_gen[pipe]),
      .rpt_delta         (rpt_delta[pipe*48 +: 48]),
      .ev_probe          (ev_probe[pipe]),
      .ev_probe_hit      (ev_probe_hit[pipe]),
      .ev_probe_conflict (ev_probe_conflict[pipe])
    );
  end

  for (genvar bank = 0; bank < 8; bank++) begin : g_bank
    lap_bank #(
      .BANK (bank)
    ) u_bank (
      .clk              (clk),
      .rst              (rst),
      .scan_en          (scan_en),
      .prq_valid        ({prq_bank[16 + bank], prq_bank[8 + bank], prq_bank[bank]}),
      .prq_row          ({prq_row[112 + bank*7 +: 7], prq_row[56 + bank*7 +: 7], prq_row[bank*7 +: 7]}),
      .prq_tag          (prq_tag),
      .res_valid        (res_valid[bank]),
      .res_pipe         (res_pipe[bank*2 +: 2]),
      .res_hit          (res_hit[bank]),
      .res_data         (res_data[bank*64 +: 64]),
      .res_lost         (res_lost[bank*3 +: 3]),
      .alloc_valid      (alloc_valid),
      .alloc_bank       (alloc_bank),
      .alloc_entry      (alloc_entry),
      .alloc_word       (alloc_word),
      .entry_busy       (entry_busy[bank*4 +: 4]),
      .entry_row        (entry_row[bank*28 +: 28]),
      .rsp_valid        (rsp_valid),
      .rsp_id           (rsp_id),
      .rsp_data         (rsp_data),
      .rsp_error        (rsp_error),
      .stw_valid        (stw_valid),
      .stw_word         (stw_word),
      .invl_valid       (invl_valid),
      .invl_line        (invl_line),
      .invl_flush       (invl_flush),
      .ev_fill_written  (ev_fill_written[bank]),
      .ev_fill_poisoned (ev_fill_poisoned[bank]),
      .ev_fill_delayed  (ev_fill_delayed[bank])
    );
  end

  lap_trainer u_trainer (
    .clk                (clk),
    .rst                (rst),
    .scan_en            (scan_en),
    .cfg_train_en       (cfg_train_en),
    .cfg_conf_threshold (cfg_conf_threshold),
    .ret_valid          (ret_valid),
    .ret_pc             (ret_pc),
    .ret_addr           (ret_addr),
    .retired_valid      (retired_valid),
    .retired_pc         (retired_pc),
    .retired_addr       (retired_addr),
    .claim_valid        (claim_valid),
    .claim_pc           (claim_pc),
    .claim_stride       (claim_stride),
    .claim_addr         (claim_addr),
    .claim_index        (claim_index),
    .claim_tag          (claim_tag),
    .unconf_valid       (unconf_valid),
    .unconf_index       (unconf_index),
    .unconf_tag         (unconf_tag),
    .unconf_ready       (unconf_ready),
    .ev_train           (ev_train),
    .ev_train_conflict  (ev_train_conflict),
    .ev_train_ignored   (ev_train_ignored)
  );

  lap_ring u_ring (
    .clk                (clk),
    .rst                (rst),
    .ring_clk           (ring_clk),
    .ring_rst           (ring_rst),
    .scan_en            (scan_en),
    .ring_in_valid      (ring_in_valid),
    .ring_in_data       (ring_in_data),
    .ring_out_valid     (ring_out_valid),
    .ring_out_data      (ring_out_data),
    .cfg_predict_en     (cfg_predict_en),
    .cfg_runahead_en    (cfg_runahead_en),
    .cfg_train_en       (cfg_train_en),
    .cfg_conf_threshold (cfg_conf_threshold),
    .cfg_distance       (cfg_distance),
    .cfg_store_limit    (cfg_store_limit),
    .ev_probe           (ev_probe),
    .ev_probe_hit       (ev_probe_hit),
    .ev_probe_conflict  (ev_probe_conflict),
    .ev_prediction      (ev_prediction),
    .ev_fill_request    (ev_fill_request),
    .ev_fill_written    (ev_fill_written),
    .ev_fill_poisoned   (ev_fill_poisoned),
    .ev_fill_error      (ev_fill_error),
    .ev_fill_delayed    (ev_fill_delayed),
    .ev_train           (ev_train),
    .ev_train_conflict  (ev_train_conflict),
    .ev_train_ignored   (ev_train_ignored),
    .ev_claim           (ev_claim),
    .ev_claim_refused   (ev_claim_refused),
    .ev_release         (ev_release),
    .ev_anchor          (ev_anchor)
  );

endmodule

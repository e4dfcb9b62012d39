module lap_ring (
  input  logic         clk,
  input  logic         rst,
  input  logic         ring_clk,
  input  logic         ring_rst,
  input  logic         scan_en,

  input  logic         ring_in_valid,
  input  logic [45:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [45:0]  ring_out_data,

  output logic         cfg_predict_en,
  output logic         cfg_runahead_en,
  output logic         cfg_train_en,
  output logic [2:0]   cfg_conf_threshold,
  output logic [3:0]   cfg_distance,
  output logic [3:0]   cfg_store_limit,

  input  logic [2:0]   ev_probe,
  input  logic [2:0]   ev_probe_hit,
  input  logic [2:0]   ev_probe_conflict,
  input  logic [2:0]   ev_prediction,
  input  logic         ev_fill_request,
  input  logic [7:0]   ev_fill_written,
  input  logic [7:0]   ev_fill_poisoned,
  input  logic         ev_fill_error,
  input  logic [7:0]   ev_fill_delayed,
  input  logic [1:0]   ev_train,
  input  logic         ev_train_conflict,
  input  logic [1:0]   ev_train_ignored,
  input  logic [1:0]   ev_claim,
  input  logic         ev_claim_refused,
  input  logic [4:0]   ev_release,
  input  logic [1:0]   ev_anchor
);

  function automatic logic [3:0] ones(input logic [7:0] bits);
    ones = '0;
    for (int i = 0; i < 8; i++) begin
      ones = ones + {3'd0, bits[i]};
    end
  endfunction

  // ring side: configuration registers
  logic [2:0] control;
  logic [2:0] threshold;
  logic [3:0] distance;
  logic [3:0] store_limit;

  // ring side: counter copies
  logic [15:0][31:0] count_copy;

  // ring stage
  logic        packet_write;
  logic [6:0]  packet_hop;
  logic [5:0]  packet_number;
  logic [31:0] packet_data;
  logic        packet_act;
  logic        config_write;
  logic [31:0] read_value;
  logic        ring_data_gclk;

  assign packet_write = ring_in_data[45];
  assign packet_hop = ring_in_data[44:38];
  assign packet_number = ring_in_data[37:32];
  assign packet_data = ring_in_data[31:0];
  assign packet_act = ring_in_valid & (packet_hop == 7'd0);
  assign config_write = packet_act & packet_write & (packet_number[5:2] == 4'd0);

  always_comb begin
    if (packet_number[5:4] == 2'b01) begin
      read_value = count_copy[packet_number[3:0]];
    end else begin
      case (packet_number)
        6'h00: read_value = {29'd0, control};
        6'h01: read_value = {29'd0, threshold};
        6'h02: read_value = {28'd0, distance};
        6'h03: read_value = {28'd0, store_limit};
        default: read_value = '0;
      endcase
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      ring_out_valid <= 1'b0;
    end else begin
      ring_out_valid <= ring_in_valid;
    end
  end

  lap_clock_gate u_ring_data_gate (
    .clk         (ring_clk),
    .enable      (ring_in_valid),
    .test_enable (scan_en),
    .gclk        (ring_data_gclk)
  );

  always_ff @(posedge ring_data_gclk) begin
    if (!packet_act) begin
      ring_out_data <= {packet_write, packet_hop - 7'd1, packet_number, packet_data};
    end else if (packet_write) begin
      ring_out_data <= {packet_write, 7'd127, packet_number, packet_data};
    end else begin
      ring_out_data <= {packet_write, 7'd127, packet_number, read_value};
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      control <= 3'd0;
      threshold <= 3'd2;
      distance <= 4'd8;
      store_limit <= 4'd4;
    end else if (config_write) begin
      case (packet_number[1:0])
        2'd0: control <= packet_data[2:0];
        2'd1: threshold <= packet_data[2:0];
        2'd2: distance <= packet_data[3:0];
        default: store_limit <= packet_data[3:0];
      endcase
    end
  end

  // configuration crossing, ring side
  logic        config_request;
  logic        config_pending;
  logic        config_start;
  logic [13:0] config_word;
  logic        config_ack;
  logic        config_ack_sync;
  logic        reload;
  logic        reload_sync;

  lap_sync u_config_ack_sync (
    .clk (ring_clk),
    .rst (ring_rst),
    .d   (config_ack),
    .q   (config_ack_sync)
  );

  lap_sync u_reload_sync (
    .clk (ring_clk),
    .rst (ring_rst),
    .d   (reload),
    .q   (reload_sync)
  );

  assign config_start = ~config_request & ~config_ack_sync & (config_pending | reload_sync);

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      config_request <= 1'b0;
      config_pending <= 1'b1;
    end else begin
      if (config_start) begin
        config_request <= 1'b1;
      end else if (config_ack_sync) begin
        config_request <= 1'b0;
      end

      if (config_write) begin
        config_pending <= 1'b1;
      end else if (config_start) begin
        config_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge ring_clk) begin
    if (config_start) begin
      config_word <= {store_limit, distance, threshold, control};
    end
  end

  // counter snapshot crossing, ring side
  logic        count_request;
  logic [3:0]  count_number;
  logic        count_ack;
  logic        count_ack_sync;
  logic        count_done;
  logic [35:0] snapshot;
  logic [35:0] snapshot_sync;

  lap_sync u_count_ack_sync (
    .clk (ring_clk),
    .rst (ring_rst),
    .d   (count_ack),
    .q   (count_ack_sync)
  );

  lap_sync #(
    .WIDTH (36)
  ) u_snapshot_sync (
    .clk (ring_clk),
    .rst (1'b0),
    .d   (snapshot),
    .q   (snapshot_sync)
  );

  // the snapshot carries its counter number, because a core reset in the middle of
  // a handshake can answer one request twice and the second answer may be taken for the next.
  // It is taken one ring cycle after the synchronized acknowledge rises, when its own
  // synchronizer holds the word that settled ahead of the acknowledge.
  logic count_ack_seen;

  assign count_done = count_request & count_ack_sync & count_ack_seen;

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      count_ack_seen <= 1'b0;
    end else begin
      count_ack_seen <= count_ack_sync;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      count_request <= 1'b0;
      count_number <= '0;
    end else if (count_done) begin
      count_request <= 1'b0;
      count_number <= snapshot_sync[35:32] + 4'd1;
    end else if (!count_ack_sync) begin
      count_request <= 1'b1;
    end
  end

  for (genvar copy_index = 0; copy_index < 16; copy_index++) begin : g_copy
    logic        copy_load;
    logic        copy_gclk;
    logic [31:0] copy;

    assign copy_load = count_done & (snapshot_sync[35:32] == copy_index);

    lap_clock_gate u_copy_gate (
      .clk         (ring_clk),
      .enable      (copy_load | ring_rst),
      .test_enable (scan_en),
      .gclk        (copy_gclk)
    );

    always_ff @(posedge copy_gclk) begin
      if (ring_rst) begin
        copy <= '0;
      end else begin
        copy <= snapshot_sync[31:0];
      end
    end

    assign count_copy[copy_index] = copy;
  end

  // configuration crossing, core side
  logic        config_request_sync;
  logic        config_request_seen;
  logic        config_capture;
  logic [13:0] config_word_sync;
  logic [3:0]  config_distance;

  lap_sync u_config_request_sync (
    .clk (clk),
    .rst (rst),
    .d   (config_request),
    .q   (config_request_sync)
  );

  lap_sync #(
    .WIDTH (14)
  ) u_config_word_sync (
    .clk (clk),
    .rst (1'b0),
    .d   (config_word),
    .q   (config_word_sync)
  );

  // the word is taken two cycles after the request is seen synchronized: its bits may
  // leave the synchronizer one cycle later than the request that was raised with them,
  // and the second cycle leaves a core period for the clock skew between the two paths
  logic config_request_late;

  always_ff @(posedge clk) begin
    if (rst) begin
      config_request_seen <= 1'b0;
      config_request_late <= 1'b0;
      config_ack <= 1'b0;
      reload <= 1'b1;
    end else begin
      config_request_seen <= config_request_sync;
      config_request_late <= config_request_seen;
      config_ack <= config_request_late;
      if (config_capture) begin
        reload <= 1'b0;
      end
    end
  end

  assign config_capture = config_request_late & ~config_ack;
  assign config_distance = config_word_sync[9] ? 4'd8 : config_word_sync[9:6];

  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_predict_en <= 1'b0;
      cfg_runahead_en <= 1'b0;
      cfg_train_en <= 1'b0;
      cfg_conf_threshold <= 3'd2;
      cfg_distance <= 4'd8;
      cfg_store_limit <= 4'd4;
    end else if (config_capture) begin
      cfg_predict_en <= config_word_sync[0];
      cfg_runahead_en <= config_word_sync[1];
      cfg_train_en <= config_word_sync[2];
      cfg_conf_threshold <= config_word_sync[5:3];
      cfg_distance <= config_distance;
      cfg_store_limit <= config_word_sync[13:10];
    end
  end

  // event counters
  logic [52:0] events;
  logic [15:0][5:0] increment;
  logic [31:0] counter [16];

  always_ff @(posedge clk) begin
    if (rst) begin
      events <= '0;
    end else begin
      events <= {ev_anchor, ev_release, ev_claim_refused, ev_claim, ev_train_ignored, ev_train_conflict, ev_train, ev_fill_delayed, ev_fill_error, ev_fill_poisoned, ev_fill_written, ev_fill_request, ev_prediction, ev_probe_conflict, ev_probe_hit, ev_probe};
    end
  end

  assign increment[0] = {2'd0, ones({5'd0, events[2:0]})};
  assign increment[1] = {2'd0, ones({5'd0, events[5:3]})};
  assign increment[2] = {2'd0, ones({5'd0, events[8:6]})};
  assign increment[3] = {2'd0, ones({5'd0, events[11:9]})};
  assign increment[4] = {5'd0, events[12]};
  assign increment[5] = {2'd0, ones(events[20:13])};
  assign increment[6] = {2'd0, ones(events[28:21])};
  assign increment[7] = {5'd0, events[29]};
  assign increment[8] = {2'd0, ones(events[37:30])};
  assign increment[9] = {2'd0, ones({6'd0, events[39:38]})};
  assign increment[10] = {5'd0, events[40]};
  assign increment[11] = {2'd0, ones({6'd0, events[42:41]})};
  assign increment[12] = {4'd0, events[44:43]};
  assign increment[13] = {5'd0, events[45]};
  assign increment[14] = {1'd0, events[50:46]};
  assign increment[15] = {4'd0, events[52:51]};

  for (genvar index = 0; index < 16; index++) begin : g_counter
    always_ff @(posedge clk) begin
      if (rst) begin
        counter[index] <= '0;
      end else begin
        counter[index] <= counter[index] + {26'd0, increment[index]};
      end
    end
  end

  // counter snapshot crossing, core side
  logic       count_request_sync;
  logic [3:0] count_number_sync;
  logic       count_seen;
  logic       count_load;
  logic       snapshot_gclk;

  lap_sync u_count_request_sync (
    .clk (clk),
    .rst (rst),
    .d   (count_request),
    .q   (count_request_sync)
  );

  lap_sync #(
    .WIDTH (4)
  ) u_count_number_sync (
    .clk (clk),
    .rst (1'b0),
    .d   (count_number),
    .q   (count_number_sync)
  );

  // the snapshot is loaded one cycle ahead of the acknowledge, so that it is
  // settled in the ring's synchronizer by the time the acknowledge is seen there
  assign count_load = count_request_sync & ~count_seen;

  always_ff @(posedge clk) begin
    if (rst) begin
      count_seen <= 1'b0;
      count_ack <= 1'b0;
    end else begin
      count_seen <= count_request_sync;
      count_ack <= count_request_sync & count_seen;
    end
  end

  lap_clock_gate u_snapshot_gate (
    .clk         (clk),
    .enable      (count_load),
    .test_enable (scan_en),
    .gclk        (snapshot_gclk)
  );

  always_ff @(posedge snapshot_gclk) begin
    snapshot <= {count_number_sync, counter[count_number_sync]};
  end

endmodule

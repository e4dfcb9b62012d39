module lap_trainer (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         cfg_train_en,
  input  logic [2:0]   cfg_conf_threshold,

  input  logic [1:0]   ret_valid,
  input  logic [95:0]  ret_pc,
  input  logic [95:0]  ret_addr,

  output logic [1:0]   retired_valid,
  output logic [63:0]  retired_pc,
  output logic [55:0]  retired_addr,

  output logic         claim_valid,
  output logic [31:0]  claim_pc,
  output logic [15:0]  claim_stride,
  output logic [47:0]  claim_addr,
  output logic [8:0]   claim_index,
  output logic [15:0]  claim_tag,

  input  logic         unconf_valid,
  input  logic [8:0]   unconf_index,
  input  logic [15:0]  unconf_tag,
  output logic         unconf_ready,

  output logic [1:0]   ev_train,
  output logic         ev_train_conflict,
  output logic [1:0]   ev_train_ignored
);

  function automatic logic [2:0] saturate(input logic [2:0] conf);
    saturate = (conf == 3'd7) ? conf : conf + 3'd1;
  endfunction

  function automatic logic fits_stride(input logic [12:0] high);
    fits_stride = (&high) | ~(|high);
  endfunction

  // sweep after reset
  logic       sweeping;
  logic [6:0] sweep_row;

  always_ff @(posedge clk) begin
    if (rst) begin
      sweeping <= 1'b1;
      sweep_row <= '0;
    end else if (sweeping) begin
      sweeping <= sweep_row != 7'd127;
      sweep_row <= sweep_row + 7'd1;
    end
  end

  // retire port registers
  logic             retire_gclk;
  logic [1:0]       retire_valid;
  logic             train_open;
  logic [1:0][31:0] retire_pc;
  logic [1:0][47:0] retire_addr;

  always_ff @(posedge clk) begin
    if (rst) begin
      retire_valid <= '0;
      train_open <= 1'b0;
    end else begin
      retire_valid <= ret_valid;
      train_open <= cfg_train_en & ~sweeping;
    end
  end

  lap_clock_gate u_retire_gate (
    .clk         (clk),
    .enable      (|ret_valid),
    .test_enable (scan_en),
    .gclk        (retire_gclk)
  );

  always_ff @(posedge retire_gclk) begin
    retire_pc[0] <= ret_pc[33:2];
    retire_pc[1] <= ret_pc[81:50];
    retire_addr[0] <= ret_addr[47:0];
    retire_addr[1] <= ret_addr[95:48];
  end

  assign retired_valid = retire_valid;
  assign retired_pc = {retire_pc[1], retire_pc[0]};
  assign retired_addr = {retire_addr[1][27:0], retire_addr[0][27:0]};

  // path history and hash
  logic [1:0]       lane_live;
  logic [1:0]       lane_ignored;
  logic [15:0]      history;
  logic [15:0]      lane1_history;
  logic [1:0][8:0]  lane_index;
  logic [1:0][15:0] lane_tag;

  assign lane_live = retire_valid & {2{train_open}};
  assign lane_ignored = retire_valid & {2{~train_open}};
  assign lane1_history = lane_live[0] ? {history[14:0], retire_pc[0][0]} : history;

  assign lane_index[0] = retire_pc[0][8:0] ^ retire_pc[0][17:9] ^ history[8:0];
  assign lane_index[1] = retire_pc[1][8:0] ^ retire_pc[1][17:9] ^ lane1_history[8:0];
  assign lane_tag[0] = retire_pc[0][15:0] ^ retire_pc[0][31:16] ^ {history[7:0], history[15:8]};
  assign lane_tag[1] = retire_pc[1][15:0] ^ retire_pc[1][31:16] ^ {lane1_history[7:0], lane1_history[15:8]};

  always_ff @(posedge clk) begin
    if (rst) begin
      history <= '0;
    end else if (lane_live[1]) begin
      history <= {lane1_history[14:0], retire_pc[1][0]};
    end else begin
      history <= lane1_history;
    end
  end

  // lane pairing
  logic merge;
  logic conflict;
  logic lane1_alone;

  assign merge = (&lane_live) & (lane_index[0] == lane_index[1]) & (lane_tag[0] == lane_tag[1]);
  assign conflict = (&lane_live) & (lane_index[0][1:0] == lane_index[1][1:0]) & ~merge;
  assign lane1_alone = lane_live[1] & ~merge & ~conflict;

  // confidence clears take a bank that no lane uses
  logic [1:0] clear_bank;
  logic       clear_take;

  assign clear_bank = unconf_index[1:0];
  assign unconf_ready = ~rst & ~sweeping & ~(lane_live[0] & (lane_index[0][1:0] == clear_bank)) & ~(lane_live[1] & (lane_index[1][1:0] == clear_bank));
  assign clear_take = unconf_valid & unconf_ready;

  // read stage, one lane register each
  logic             stage_gclk;
  logic             stage_lane0;
  logic             stage_lane1;
  logic             stage_merged;
  logic             stage_conflict;
  logic [1:0]       stage_ignored;
  logic [1:0][47:0] stage_addr;
  logic [1:0][31:0] stage_pc;
  logic [1:0][8:0]  stage_index;
  logic [1:0][15:0] stage_tag;
  logic [15:0]      stage_clear_tag;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_lane0 <= 1'b0;
      stage_lane1 <= 1'b0;
      stage_merged <= 1'b0;
      stage_conflict <= 1'b0;
      stage_ignored <= '0;
    end else begin
      stage_lane0 <= lane_live[0];
      stage_lane1 <= lane1_alone;
      stage_merged <= merge;
      stage_conflict <= conflict;
      stage_ignored <= lane_ignored;
    end
  end

  lap_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      ((|lane_live) | clear_take),
    .test_enable (scan_en),
    .gclk        (stage_gclk)
  );

  always_ff @(posedge stage_gclk) begin
    stage_addr <= retire_addr;
    stage_pc <= retire_pc;
    stage_index <= lane_index;
    stage_tag <= lane_tag;
    stage_clear_tag <= unconf_tag;
  end

  assign ev_train = {stage_lane1 | stage_merged, stage_lane0};
  assign ev_train_conflict = stage_conflict;
  assign ev_train_ignored = stage_ignored;

  // second delta of a merged pair
  logic [27:0] merge_delta;
  logic        merge_fits;
  logic        merge_zero;

  assign merge_delta = stage_addr[1][27:0] - stage_addr[0][27:0];
  assign merge_fits = fits_stride(merge_delta[27:15]);
  assign merge_zero = merge_delta == '0;

  // update stage, one lane register each
  logic             hold_gclk;
  logic             hold_lane0;
  logic             hold_lane1;
  logic             hold_merged;
  logic [15:0]      hold_merge_delta;
  logic             hold_merge_fits;
  logic             hold_merge_zero;
  logic [1:0][1:0]  hold_bank;
  logic [1:0][31:0] hold_pc;
  logic [1:0][47:0] hold_addr;

  always_ff @(posedge clk) begin
    if (rst) begin
      hold_lane0 <= 1'b0;
      hold_lane1 <= 1'b0;
    end else begin
      hold_lane0 <= stage_lane0;
      hold_lane1 <= stage_lane1;
    end
  end

  lap_clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (stage_lane0 | stage_lane1),
    .test_enable (scan_en),
    .gclk        (hold_gclk)
  );

  always_ff @(posedge hold_gclk) begin
    hold_merged <= stage_merged;
    hold_merge_delta <= merge_delta[15:0];
    hold_merge_fits <= merge_fits;
    hold_merge_zero <= merge_zero;
    hold_bank[0] <= stage_index[0][1:0];
    hold_bank[1] <= stage_index[1][1:0];
    hold_pc <= stage_pc;
    hold_addr <= stage_addr;
  end

  // table bank pipelines
  logic        write_enable [4];
  logic [6:0]  write_row [4];
  logic [63:0] write_data [4];

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    logic        use_lane0;
    logic        use_lane1;
    logic        use_clear;
    logic        read_enable;
    logic [6:0]  read_row;
    logic [63:0] table_data;

    logic        op_valid;
    logic        op_clear;
    logic        op_lane1;
    logic        op_merged;
    logic        op_drop;
    logic        op_refresh;
    logic [6:0]  op_row;
    logic        forward_update;
    logic        forward_write;
    logic        forward_last;
    logic [63:0] last_data;

    logic        drop_valid;
    logic [6:0]  drop_row;
    logic        refresh_next;

    logic [44:0] head;
    logic [18:0] tail;
    logic        entry_hit;
    logic [27:0] first_addr;
    logic [27:0] last_addr;
    logic [15:0] op_tag;
    logic [15:0] delta_low;
    logic [12:0] first_above;
    logic [12:0] first_below;

    logic        update_gclk;
    logic        update_valid;
    logic        update_clear;
    logic        update_merged;
    logic        update_refresh;
    logic        update_forward;
    logic        update_hit;
    logic        update_same;
    logic        update_below;
    logic        update_above;
    logic        update_sign;
    logic [6:0]  update_row;
    logic [44:0] update_head;
    logic [18:0] update_tail;
    logic [15:0] update_delta;

    logic [15:0] stride;
    logic [2:0]  conf;
    logic        borrow;
    logic        first_fits;
    logic        first_equal;
    logic        merge_equal;
    logic        first_matches;
    logic        merge_entry;
    logic        merge_repeats;
    logic        merge_matches;
    logic [15:0] step_stride;
    logic [2:0]  step_conf;
    logic [15:0] new_stride;
    logic [2:0]  new_conf;
    logic [18:0] result_tail;

    // read address
    assign use_lane0 = lane_live[0] & (lane_index[0][1:0] == bank);
    assign use_lane1 = lane1_alone & (lane_index[1][1:0] == bank);
    assign use_clear = clear_take & (clear_bank == bank);
    assign read_enable = use_lane0 | use_lane1 | use_clear;

    always_comb begin
      if (use_lane0) begin
        read_row = lane_index[0][8:2];
      end else if (use_lane1) begin
        read_row = lane_index[1][8:2];
      end else begin
        read_row = unconf_index[8:2];
      end
    end

    // the drop record as the update in flight will leave it
    always_comb begin
      if (op_valid & op_drop) begin
        refresh_next = stage_index[1][8:2] == read_row;
      end else if (op_valid & ~op_clear & op_refresh) begin
        refresh_next = 1'b0;
      end else begin
        refresh_next = drop_valid & (drop_row == read_row);
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        op_valid <= 1'b0;
      end else begin
        op_valid <= read_enable;
      end
    end

    always_ff @(posedge clk) begin
      op_clear <= use_clear;
      op_lane1 <= use_lane1;
      op_merged <= use_lane0 & merge;
      op_drop <= use_lane0 & conflict;
      op_refresh <= refresh_next;
      op_row <= read_row;
      forward_update <= op_valid & (op_row == read_row);
      forward_write <= update_valid & (update_row == read_row);
      forward_last <= write_enable[bank] & (write_row[bank] == read_row);
    end

    lap_sram_2p u_table (
      .clk   (clk),
      .ren   (read_enable),
      .raddr (read_row),
      .rdata (table_data),
      .wen   (write_enable[bank]),
      .waddr (write_row[bank]),
      .wdata (write_data[bank])
    );

    // valid, tag and last of the entry with the three younger updates applied
    always_comb begin
      if (forward_update) begin
        head = update_head;
      end else if (forward_write) begin
        head = write_data[bank][63:19];
      end else if (forward_last) begin
        head = last_data[63:19];
      end else begin
        head = table_data[63:19];
      end
    end

    // stride and confidence of an update still in the next stage are taken there
    always_comb begin
      if (forward_write) begin
        tail = write_data[bank][18:0];
      end else if (forward_last) begin
        tail = last_data[18:0];
      end else begin
        tail = table_data[18:0];
      end
    end

    assign first_addr = op_lane1 ? stage_addr[1][27:0] : stage_addr[0][27:0];
    assign last_addr = (op_lane1 | op_merged) ? stage_addr[1][27:0] : stage_addr[0][27:0];
    assign first_above = first_addr[27:15] + 13'd1;
    assign first_below = first_addr[27:15] - 13'd1;

    always_comb begin
      if (op_clear) begin
        op_tag = stage_clear_tag;
      end else if (op_lane1) begin
        op_tag = stage_tag[1];
      end else begin
        op_tag = stage_tag[0];
      end
    end

    assign entry_hit = head[44] & (head[43:28] == op_tag);

    // difference to last, kept clear of a 28-bit carry chain
    assign delta_low = first_addr[15:0] - head[15:0];

    always_ff @(posedge clk) begin
      if (rst) begin
        update_valid <= 1'b0;
      end else begin
        update_valid <= op_valid;
      end
    end

    lap_clock_gate u_update_gate (
      .clk         (clk),
      .enable      (op_valid),
      .test_enable (scan_en),
      .gclk        (update_gclk)
    );

    always_ff @(posedge update_gclk) begin
      update_clear <= op_clear;
      update_merged <= op_merged;
      update_refresh <= op_refresh;
      update_forward <= forward_update;
      update_hit <= entry_hit;
      update_same <= first_addr[27:15] == head[27:15];
      update_below <= first_below == head[27:15];
      update_above <= first_above == head[27:15];
      update_sign <= first_addr[15] ^ head[15];
      update_row <= op_row;
      update_head <= op_clear ? head : {1'b1, op_tag, last_addr};
      update_tail <= tail;
      update_delta <= delta_low;
    end

    // stride and confidence, forwarded from the write stage
    assign stride = update_forward ? write_data[bank][18:3] : update_tail[18:3];
    assign conf = update_forward ? write_data[bank][2:0] : update_tail[2:0];
    assign first_equal = update_forward ? (write_data[bank][18:3] == update_delta) : (update_tail[18:3] == update_delta);
    assign merge_equal = update_forward ? (write_data[bank][18:3] == hold_merge_delta) : (update_tail[18:3] == hold_merge_delta);
    assign borrow = update_delta[15] ^ update_sign;
    assign first_fits = update_same | (borrow ? update_below : update_above);
    assign first_matches = first_fits & first_equal;
    assign merge_repeats = hold_merge_fits & (hold_merge_delta == update_delta);
    assign merge_entry = hold_merge_fits & merge_equal;

    // update, with a merged pair applied lane 0 first
    always_comb begin
      if (!update_hit) begin
        step_stride = '0;
        step_conf = '0;
        merge_matches = hold_merge_zero;
      end else if (update_refresh) begin
        step_stride = stride;
        step_conf = conf;
        merge_matches = merge_entry;
      end else if (first_matches) begin
        step_stride = stride;
        step_conf = saturate(conf);
        merge_matches = merge_entry;
      end else begin
        step_stride = first_fits ? update_delta : '0;
        step_conf = '0;
        merge_matches = first_fits ? merge_repeats : hold_merge_zero;
      end

      if (!update_merged) begin
        new_stride = step_stride;
        new_conf = step_conf;
      end else if (merge_matches) begin
        new_stride = step_stride;
        new_conf = saturate(step_conf);
      end else begin
        new_stride = hold_merge_fits ? hold_merge_delta : '0;
        new_conf = '0;
      end
    end

    always_comb begin
      if (!update_clear) begin
        result_tail = {new_stride, new_conf};
      end else if (update_hit) begin
        result_tail = {stride, 3'd0};
      end else begin
        result_tail = {stride, conf};
      end
    end

    // write back, or the sweep
    always_ff @(posedge clk) begin
      if (rst) begin
        write_enable[bank] <= 1'b0;
      end else begin
        write_enable[bank] <= sweeping | update_valid;
      end
    end

    always_ff @(posedge clk) begin
      write_row[bank] <= sweeping ? sweep_row : update_row;
      write_data[bank] <= sweeping ? '0 : {update_head, result_tail};
      last_data <= write_data[bank];
    end

    // drop record
    always_ff @(posedge clk) begin
      if (rst) begin
        drop_valid <= 1'b0;
      end else if (op_valid & op_drop) begin
        drop_valid <= 1'b1;
      end else if (op_valid & ~op_clear & op_refresh) begin
        drop_valid <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (op_valid & op_drop) begin
        drop_row <= stage_index[1][8:2];
      end
    end
  end

  // write stage, one lane register each
  logic             final_gclk;
  logic             final_lane0;
  logic             final_lane1;
  logic             final_merged;
  logic [1:0][1:0]  final_bank;
  logic [1:0][31:0] final_pc;
  logic [1:0][47:0] final_addr;

  always_ff @(posedge clk) begin
    if (rst) begin
      final_lane0 <= 1'b0;
      final_lane1 <= 1'b0;
    end else begin
      final_lane0 <= hold_lane0;
      final_lane1 <= hold_lane1;
    end
  end

  lap_clock_gate u_final_gate (
    .clk         (clk),
    .enable      (hold_lane0 | hold_lane1),
    .test_enable (scan_en),
    .gclk        (final_gclk)
  );

  always_ff @(posedge final_gclk) begin
    final_merged <= hold_merged;
    final_bank <= hold_bank;
    final_pc <= hold_pc;
    final_addr <= hold_addr;
  end

  // claim candidate of each lane, from the bank that lane updated
  logic [2:0]       threshold;
  logic [3:0]       confident;
  logic [16:0]      start_low [4];
  logic [1:0]       request;
  logic [1:0][15:0] candidate_stride;
  logic [1:0][15:0] candidate_tag;
  logic [1:0][6:0]  candidate_row;
  logic [1:0][47:0] candidate_start;

  always_ff @(posedge clk) begin
    threshold <= cfg_conf_threshold;
  end

  // the low half of the start address is summed from the last address and stride
  // each bank writes, so that no bank select sits ahead of the adder
  for (genvar bank = 0; bank < 4; bank++) begin : g_start
    assign confident[bank] = write_data[bank][2:0] >= threshold;
    assign start_low[bank] = {1'b0, write_data[bank][34:19]} + {1'b0, write_data[bank][18:3]};
  end

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    logic [16:0] low;
    logic [31:0] high;
    logic [31:0] high_up;
    logic [31:0] high_down;

    assign candidate_stride[lane] = write_data[final_bank[lane]][18:3];
    assign candidate_tag[lane] = write_data[final_bank[lane]][62:47];
    assign candidate_row[lane] = write_row[final_bank[lane]];
    assign request[lane] = (lane ? final_lane1 : final_lane0) & confident[final_bank[lane]];

    // start address, the upper 32 bits chosen from the carry and the stride sign
    assign low = start_low[final_bank[lane]];
    assign high = final_addr[lane][47:16];
    assign high_up = high + 32'd1;
    assign high_down = high - 32'd1;

    always_comb begin
      if (low[16] & ~candidate_stride[lane][15]) begin
        candidate_start[lane] = {high_up, low[15:0]};
      end else if (~low[16] & candidate_stride[lane][15]) begin
        candidate_start[lane] = {high_down, low[15:0]};
      end else begin
        candidate_start[lane] = {high, low[15:0]};
      end
    end
  end

  // claim, a pseudo-random bit choosing between two requests
  // any fixed or alternating order can starve a load that always meets the same other load on the same turn.
  logic [15:0] turn;
  logic pick1;
  logic take_lane1;
  logic claim_gclk;

  assign pick1 = request[1] & (~request[0] | turn[0]);
  assign take_lane1 = pick1 | final_merged;

  always_ff @(posedge clk) begin
    if (rst) begin
      claim_valid <= 1'b0;
      turn <= 16'hace1;
    end else begin
      claim_valid <= |request;
      turn <= {turn[14:0], turn[15] ^ turn[13] ^ turn[12] ^ turn[10]};
    end
  end

  lap_clock_gate u_claim_gate (
    .clk         (clk),
    .enable      (|request),
    .test_enable (scan_en),
    .gclk        (claim_gclk)
  );

  always_ff @(posedge claim_gclk) begin
    claim_pc <= take_lane1 ? final_pc[1] : final_pc[0];
    claim_stride <= pick1 ? candidate_stride[1] : candidate_stride[0];
    claim_addr <= take_lane1 ? candidate_start[1] : candidate_start[0];
    claim_index <= pick1 ? {candidate_row[1], final_bank[1]} : {candidate_row[0], final_bank[0]};
    claim_tag <= pick1 ? candidate_tag[1] : candidate_tag[0];
  end

endmodule

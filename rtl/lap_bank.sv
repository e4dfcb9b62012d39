module lap_bank #(
  parameter int BANK = 0
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic [2:0]   prq_valid,
  input  logic [20:0]  prq_row,
  input  logic [104:0] prq_tag,

  output logic         res_valid,
  output logic [1:0]   res_pipe,
  output logic         res_hit,
  output logic [63:0]  res_data,
  output logic [2:0]   res_lost,

  input  logic         alloc_valid,
  input  logic [2:0]   alloc_bank,
  input  logic [1:0]   alloc_entry,
  input  logic [44:0]  alloc_word,
  output logic [3:0]   entry_busy,
  output logic [27:0]  entry_row,

  input  logic         rsp_valid,
  input  logic [4:0]   rsp_id,
  input  logic [63:0]  rsp_data,
  input  logic         rsp_error,

  input  logic [3:0]   stw_valid,
  input  logic [179:0] stw_word,
  input  logic         invl_valid,
  input  logic [41:0]  invl_line,
  input  logic         invl_flush,

  output logic         ev_fill_written,
  output logic         ev_fill_poisoned,
  output logic         ev_fill_delayed
);

  function automatic logic [2:0] bank_of(input logic [11:0] word);
    return word[2:0] ^ word[5:3] ^ word[8:6] ^ word[11:9];
  endfunction

  function automatic logic [3:0] lowest(input logic [3:0] entries);
    return {entries[3] & ~|entries[2:0], entries[2] & ~|entries[1:0], entries[1] & ~entries[0], entries[0]};
  endfunction

  logic [127:0]     valid;
  logic [2:0]       request;
  logic [3:0]       busy;
  logic [3:0]       loaded;
  logic [3:0]       poisoned;
  logic [3:0]       poisoned_next;
  logic [3:0]       poison_hit;
  logic [3:0][2:0]  waited;
  logic [3:0]       late;
  logic [3:0][34:0] entry_tag;
  logic [3:0][63:0] entry_data;
  logic [3:0]       fill_pick;
  logic             fill_fresh;
  logic [3:0]       allocate;
  logic [3:0]       returning;
  logic [3:0]       fill_load;
  logic [3:0]       fill_fail;

  // valid read of each probe
  always_comb begin
    for (int pipe = 0; pipe < 3; pipe++) begin
      request[pipe] = prq_valid[pipe] & valid[prq_row[pipe*7 +: 7]];
    end
  end

  // grant, the only block that the functional ECO rewrites
  logic [1:0] turn;
  logic [2:0] grant;
  logic       fill_write;
  logic [3:0] write_entry;

  always_ff @(posedge clk) begin
    if (rst || turn == 2'd2) begin
      turn <= 2'd0;
    end else begin
      turn <= turn + 2'd1;
    end
  end

  // priority from pipe turn upwards, mod 3
  always_comb begin
    case (turn)
      2'd1: grant = {request[2] & ~request[1], request[1], request[0] & ~request[1] & ~request[2]};
      2'd2: grant = {request[2], request[1] & ~request[2] & ~request[0], request[0] & ~request[2]};
      default: grant = {request[2] & ~request[0] & ~request[1], request[1] & ~request[0], request[0]};
    endcase

    // the held candidate is written only in an idle bank
    fill_write = |fill_pick & ~|request;
  end

  assign write_entry = fill_pick & {4{fill_write}};

  // next fill candidate
  logic [3:0] held;
  logic [3:0] drained;
  logic [3:0] held_pick;
  logic [3:0] drained_pick;

  // the candidate is prepared for both outcomes of this cycle's write, so the late write decision only selects
  always_comb begin
    held = loaded | fill_load;
    drained = (loaded & ~fill_pick) | fill_load;
    held_pick = lowest(held);
    drained_pick = lowest(drained);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fill_pick <= '0;
    end else if (fill_write) begin
      fill_pick <= drained_pick;
    end else begin
      fill_pick <= held_pick;
    end
  end

  always_ff @(posedge clk) begin
    if (fill_write) begin
      fill_fresh <= ~|(drained_pick & poisoned_next);
    end else begin
      fill_fresh <= ~|(held_pick & poisoned_next);
    end
  end

  // macro port
  logic [6:0]  probe_row;
  logic [34:0] probe_tag;
  logic [6:0]  fill_row;
  logic [34:0] fill_tag;
  logic [63:0] fill_data;
  logic        fill_poisoned;
  logic [6:0]  macro_row;
  logic        macro_enable;
  logic [63:0] tag_word;
  logic [63:0] data_word;

  always_comb begin
    probe_row = '0;
    probe_tag = '0;
    for (int pipe = 0; pipe < 3; pipe++) begin
      probe_row |= {7{grant[pipe]}} & prq_row[pipe*7 +: 7];
      probe_tag |= {35{grant[pipe]}} & prq_tag[pipe*35 +: 35];
    end

    fill_row = '0;
    fill_tag = '0;
    fill_data = '0;
    for (int entry = 0; entry < 4; entry++) begin
      fill_row |= {7{fill_pick[entry]}} & entry_row[entry*7 +: 7];
      fill_tag |= {35{fill_pick[entry]}} & entry_tag[entry];
      fill_data |= {64{fill_pick[entry]}} & entry_data[entry];
    end
    fill_poisoned = |(fill_pick & (poisoned | poison_hit));
  end

  assign macro_row = fill_write ? fill_row : probe_row;
  assign macro_enable = |grant | fill_write;

  lap_sram_1rw u_data (
    .clk   (clk),
    .ce    (macro_enable),
    .we    (fill_write),
    .addr  (macro_row),
    .wdata (fill_data),
    .rdata (data_word)
  );

  lap_sram_1rw u_tag (
    .clk   (clk),
    .ce    (macro_enable),
    .we    (fill_write),
    .addr  (macro_row),
    .wdata ({29'd0, fill_tag}),
    .rdata (tag_word)
  );

  // p2 stage
  logic        p2_served;
  logic [1:0]  p2_pipe;
  logic [6:0]  p2_row;
  logic [34:0] p2_tag;
  logic [2:0]  p2_lost;

  always_ff @(posedge clk) begin
    if (rst) begin
      p2_served <= 1'b0;
      p2_lost <= '0;
    end else begin
      p2_served <= |grant;
      p2_lost <= request & ~grant;
    end
  end

  always_ff @(posedge clk) begin
    p2_pipe <= {grant[2], grant[1]};
    p2_row <= probe_row;
    p2_tag <= probe_tag;
  end

  // tag compare and valid re-read
  always_ff @(posedge clk) begin
    if (rst) begin
      res_valid <= 1'b0;
      res_lost <= '0;
    end else begin
      res_valid <= p2_served;
      res_lost <= p2_lost;
    end
  end

  always_ff @(posedge clk) begin
    res_pipe <= p2_pipe;
    res_hit <= tag_word[34:0] == p2_tag && valid[p2_row];
    res_data <= data_word;
  end

  // store and invalidation words
  logic [3:0]      store_here;
  logic [3:0][6:0] store_row;
  logic [3:0][7:0] store_key;

  always_comb begin
    for (int word = 0; word < 4; word++) begin
      store_here[word] = stw_valid[word] && bank_of(stw_word[word*45 +: 12]) == 3'(BANK);
      store_row[word] = stw_word[word*45 + 3 +: 7];
      store_key[word] = stw_word[word*45 + 10 +: 8];
    end
  end

  // row decode, split into eight groups of sixteen rows
  logic [4:0]       clear_valid;
  logic [4:0][6:0]  clear_row;
  logic [4:0][7:0]  clear_group;
  logic [4:0][15:0] clear_line;
  logic [7:0]       write_group;
  logic [15:0]      write_line;

  assign clear_valid = {invl_valid, store_here};
  assign clear_row = {invl_line[6:0], store_row};

  for (genvar source = 0; source < 5; source++) begin : g_clear
    assign clear_group[source] = {8{clear_valid[source]}} & (8'd1 << clear_row[source][6:4]);
    assign clear_line[source] = 16'd1 << clear_row[source][3:0];
  end

  assign write_group = {8{fill_write}} & (8'd1 << fill_row[6:4]);
  assign write_line = 16'd1 << fill_row[3:0];

  // valid bits
  logic [127:0][4:0] clear_hit;
  logic [127:0]      clear;
  logic [127:0]      write;

  for (genvar row = 0; row < 128; row++) begin : g_row
    for (genvar source = 0; source < 5; source++) begin : g_source
      assign clear_hit[row][source] = clear_group[source][row / 16] & clear_line[source][row % 16];
    end
    assign clear[row] = |clear_hit[row];
    assign write[row] = write_group[row / 16] & write_line[row % 16];
  end

  // a poisoned fill writes its row invalid, and a clear beats a set on the same row
  always_ff @(posedge clk) begin
    if (rst) begin
      valid <= '0;
    end else begin
      for (int row = 0; row < 128; row++) begin
        valid[row] <= (write[row] ? fill_fresh : valid[row]) & ~clear[row] & ~invl_flush;
      end
    end
  end

  // fill entries
  always_comb begin
    for (int entry = 0; entry < 4; entry++) begin
      allocate[entry] = alloc_valid && alloc_bank == 3'(BANK) && alloc_entry == 2'(entry);
      returning[entry] = rsp_valid && rsp_id == {3'(BANK), 2'(entry)} && busy[entry] && !loaded[entry];
    end
  end

  assign fill_load = returning & ~{4{rsp_error}};
  assign fill_fail = returning & {4{rsp_error}};

  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= '0;
      loaded <= '0;
    end else begin
      busy <= allocate | (busy & ~fill_fail & ~write_entry);
      loaded <= fill_write ? drained : held;
    end
  end

  // poison flags and wait counters
  assign poisoned_next = ~allocate & (poisoned | poison_hit);

  always_ff @(posedge clk) begin
    poisoned <= poisoned_next;
    for (int entry = 0; entry < 4; entry++) begin
      if (fill_load[entry]) begin
        waited[entry] <= '0;
      end else if (loaded[entry] && waited[entry] != 3'd7) begin
        waited[entry] <= waited[entry] + 3'd1;
      end
    end
  end

  for (genvar entry = 0; entry < 4; entry++) begin : g_entry
    logic word_clock;
    logic data_clock;

    lap_clock_gate u_word_gate (
      .clk         (clk),
      .enable      (allocate[entry]),
      .test_enable (scan_en),
      .gclk        (word_clock)
    );

    lap_clock_gate u_data_gate (
      .clk         (clk),
      .enable      (fill_load[entry]),
      .test_enable (scan_en),
      .gclk        (data_clock)
    );

    logic [6:0]  row;
    logic [34:0] tag;
    logic [63:0] data;

    always_ff @(posedge word_clock) begin
      row <= alloc_word[9:3];
      tag <= alloc_word[44:10];
    end

    always_ff @(posedge data_clock) begin
      data <= rsp_data;
    end

    assign entry_row[entry*7 +: 7] = row;
    assign entry_tag[entry] = tag;
    assign entry_data[entry] = data;

    // poison compare on bank, row and address bits 20:13
    logic poison;

    always_comb begin
      poison = invl_flush || (invl_valid && invl_line[6:0] == row && invl_line[14:7] == tag[7:0]);
      for (int word = 0; word < 4; word++) begin
        if (store_here[word] && store_row[word] == row && store_key[word] == tag[7:0]) begin
          poison = 1'b1;
        end
      end
    end

    assign poison_hit[entry] = poison;
    assign late[entry] = waited[entry][2];
  end

  assign entry_busy = busy;

  // events
  always_ff @(posedge clk) begin
    ev_fill_written <= fill_write & ~fill_poisoned;
    ev_fill_poisoned <= fill_write & fill_poisoned;
    ev_fill_delayed <= |(write_entry & late);
  end

endmodule

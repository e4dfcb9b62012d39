module lap_runahead #(
  parameter int SLOTS = 16
) (
  input  logic                clk,
  input  logic                rst,

  input  logic [SLOTS-1:0]    fetch_ready,
  input  logic [SLOTS*48-1:0] fetch_addr,
  output logic [SLOTS-1:0]    fetch_issue,

  input  logic [31:0]         entry_busy,
  input  logic [223:0]        entry_row,
  output logic                alloc_valid,
  output logic [2:0]          alloc_bank,
  output logic [1:0]          alloc_entry,
  output logic [44:0]         alloc_word,

  output logic                fill_req_valid,
  input  logic                fill_req_ready,
  output logic [44:0]         fill_req_addr,
  output logic [4:0]          fill_req_id,

  input  logic                fill_rsp_valid,
  output logic                fill_rsp_ready,
  input  logic [4:0]          fill_rsp_id,
  input  logic [63:0]         fill_rsp_data,
  input  logic                fill_rsp_error,
  input  logic                fill_idle,

  output logic                rsp_valid,
  output logic [4:0]          rsp_id,
  output logic [63:0]         rsp_data,
  output logic                rsp_error,

  input  logic [1:0]          st_valid,
  input  logic [95:0]         st_addr,
  input  logic [3:0]          st_size,
  input  logic                inv_valid,
  input  logic [41:0]         inv_addr,

  output logic [3:0]          stw_valid,
  output logic [179:0]        stw_word,
  output logic                invl_valid,
  output logic [41:0]         invl_line,

  output logic                ev_fill_request,
  output logic                ev_fill_error
);

  // fill_idle seen since the core reset
  logic idle_seen;

  always_ff @(posedge clk) begin
    if (rst) begin
      idle_seen <= 1'b0;
    end else if (fill_idle) begin
      idle_seen <= 1'b1;
    end
  end

  function automatic logic [SLOTS-1:0] lower_than(input int s);
    return (SLOTS'(1) << s) - SLOTS'(1);
  endfunction

  function automatic logic [SLOTS-1:0] lowest(input logic [SLOTS-1:0] bits);
    for (int s = 0; s < SLOTS; s++) begin
      lowest[s] = bits[s] && !(|(bits & lower_than(s)));
    end
  endfunction

  // each slot checks its next word against its bank's fill entries, so the cancel is known when the pick is.
  logic [2:0]       slot_bank [SLOTS];
  logic [3:0]       slot_busy [SLOTS];
  logic [27:0]      slot_rows [SLOTS];
  logic [SLOTS-1:0] conflict;
  logic [1:0]       slot_entry [SLOTS];
  logic [SLOTS-1:0] candidate;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      logic [7:0] bank_hot;
      logic [6:0] row;
      slot_bank[s] = fetch_addr[s*48+3 +: 3] ^ fetch_addr[s*48+6 +: 3] ^ fetch_addr[s*48+9 +: 3] ^ fetch_addr[s*48+12 +: 3];
      bank_hot = 8'd1 << slot_bank[s];
      row = fetch_addr[s*48+6 +: 7];
      slot_busy[s] = '0;
      slot_rows[s] = '0;
      for (int b = 0; b < 8; b++) begin
        slot_busy[s] = slot_busy[s] | ({4{bank_hot[b]}} & entry_busy[b*4 +: 4]);
        slot_rows[s] = slot_rows[s] | ({28{bank_hot[b]}} & entry_row[b*28 +: 28]);
      end
      conflict[s] = 1'b0;
      for (int e = 0; e < 4; e++) begin
        conflict[s] = conflict[s] || (slot_busy[s][e] && slot_rows[s][e*7 +: 7] == row);
      end
      casez (slot_busy[s])
        4'b???0: slot_entry[s] = 2'd0;
        4'b??01: slot_entry[s] = 2'd1;
        4'b?011: slot_entry[s] = 2'd2;
        default: slot_entry[s] = 2'd3;
      endcase
      candidate[s] = fetch_ready[s] && !(&slot_busy[s]);
    end
  end

  // rotating pick, starting after the slot picked last
  logic [SLOTS-1:0] after_last;
  logic [SLOTS-1:0] pick;
  logic [SLOTS-1:0] pick_above;
  logic             pick_on;
  logic             push_room;

  always_comb begin
    logic [SLOTS-1:0] upper;
    upper = candidate & after_last;
    if (!push_room) begin
      pick = '0;
    end else if (|upper) begin
      pick = lowest(upper);
    end else begin
      pick = lowest(candidate);
    end
    pick_on = |pick;
    for (int s = 0; s < SLOTS; s++) begin
      pick_above[s] = |(pick & lower_than(s));
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      after_last <= '1;
    end else if (pick_on) begin
      after_last <= pick_above;
    end
  end

  // picked word
  logic [44:0] word;
  logic [2:0]  bank;
  logic [1:0]  entry;

  always_comb begin
    word = '0;
    bank = '0;
    entry = '0;
    for (int s = 0; s < SLOTS; s++) begin
      word = word | ({45{pick[s]}} & fetch_addr[s*48+3 +: 45]);
      bank = bank | ({3{pick[s]}} & slot_bank[s]);
      entry = entry | ({2{pick[s]}} & slot_entry[s]);
    end
  end

  // a row already in flight in the bank cancels the pick
  assign fetch_issue = pick & ~conflict;
  assign alloc_valid = |fetch_issue;
  assign alloc_bank = bank;
  assign alloc_entry = entry;
  assign alloc_word = word;

  // request skid buffer, head drives the port
  logic        tail_valid;
  logic [49:0] tail;
  logic [49:0] head;
  logic        pop;
  logic        push;
  logic        head_load;
  logic        tail_load;

  // the data registers load whenever they are free, so the late push reaches only the valid bits.
  assign push_room = !rst && idle_seen && !tail_valid;
  assign push = alloc_valid;
  assign pop = fill_req_valid && fill_req_ready;
  assign head_load = !fill_req_valid || pop;
  assign tail_load = fill_req_valid && !pop && !tail_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      fill_req_valid <= 1'b0;
      tail_valid <= 1'b0;
    end else begin
      if (head_load) begin
        fill_req_valid <= tail_valid || push;
      end
      if (tail_valid) begin
        tail_valid <= !pop;
      end else begin
        tail_valid <= tail_load && push;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (head_load) begin
      head <= tail_valid ? tail : {word, bank, entry};
    end
    if (tail_load) begin
      tail <= {word, bank, entry};
    end
  end

  assign fill_req_addr = head[49:5];
  assign fill_req_id = head[4:0];

  // fill return port register
  // ready comes from the reset synchronizer itself, so it is high in the first cycle out of reset.
  assign fill_rsp_ready = !rst;

  always_ff @(posedge clk) begin
    if (rst) begin
      rsp_valid <= 1'b0;
    end else begin
      rsp_valid <= fill_rsp_valid && idle_seen;
    end
  end

  always_ff @(posedge clk) begin
    rsp_id <= fill_rsp_id;
    rsp_data <= fill_rsp_data;
    rsp_error <= fill_rsp_error;
  end

  // store port register, split into words
  logic [1:0] store_cross;

  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      store_cross[lane] = {1'b0, st_addr[lane*48 +: 3]} + (4'd1 << st_size[lane*2 +: 2]) > 4'd8;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      stw_valid <= '0;
      invl_valid <= 1'b0;
    end else begin
      stw_valid <= {st_valid[1] && store_cross[1], st_valid[1], st_valid[0] && store_cross[0], st_valid[0]};
      invl_valid <= inv_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 2; lane++) begin
      stw_word[lane*90 +: 45] <= st_addr[lane*48+3 +: 45];
      stw_word[lane*90+45 +: 45] <= st_addr[lane*48+3 +: 45] + 45'd1;
    end
    invl_line <= inv_addr;
  end

  // events
  always_ff @(posedge clk) begin
    if (rst) begin
      ev_fill_request <= 1'b0;
    end else begin
      ev_fill_request <= pop;
    end
  end

  assign ev_fill_error = rsp_valid && rsp_error;

endmodule

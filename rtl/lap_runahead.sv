module lap_runahead #(
  parameter int SLOTS = 16
) (
  input  logic                clk,
  input  logic                rst,

  input  logic [SLOTS-1:0]    fetch_ready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SLOTS*48-1:0] fetch_addr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [SLOTS*3-1:0]  fetch_bank,
  input  logic [SLOTS-1:0]    fetch_moved,
  input  logic [SLOTS-1:0]    fetch_after_ready,
  input  logic [SLOTS*3-1:0]  fetch_after_bank,
  input  logic [SLOTS*7-1:0]  fetch_after_row,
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
  input  logic                inv_flush,

  output logic [3:0]          stw_valid,
  output logic [179:0]        stw_word,
  output logic                invl_valid,
  output logic [41:0]         invl_line,
  output logic                invl_flush,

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

  // fill entry state, registered here a cycle after the banks
  logic [31:0]  busy_seen;
  logic [223:0] row_seen;

  always_ff @(posedge clk) begin
    if (rst) begin
      busy_seen <= '0;
    end else begin
      busy_seen <= entry_busy;
    end
  end

  always_ff @(posedge clk) begin
    row_seen <= entry_row;
  end

  // the last two picks are not yet in busy_seen, so they are held here and counted as busy
  logic        picked_valid;
  logic [2:0]  picked_bank;
  logic [1:0]  picked_entry;
  logic [6:0]  picked_row;
  logic        older_valid;
  logic [2:0]  older_bank;
  logic [1:0]  older_entry;
  logic [6:0]  older_row;

  always_ff @(posedge clk) begin
    if (rst) begin
      older_valid <= 1'b0;
    end else begin
      older_valid <= picked_valid;
    end
  end

  always_ff @(posedge clk) begin
    older_bank <= picked_bank;
    older_entry <= picked_entry;
    older_row <= picked_row;
  end

  // free entries of each bank, lowest first
  logic [3:0] taken [8];
  logic [7:0] bank_open;
  logic [1:0] bank_entry [8];

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      taken[b] = busy_seen[b*4 +: 4];
      if (picked_valid && picked_bank == 3'(b)) begin
        taken[b][picked_entry] = 1'b1;
      end
      if (older_valid && older_bank == 3'(b)) begin
        taken[b][older_entry] = 1'b1;
      end
      bank_open[b] = !(&taken[b]);
      casez (taken[b])
        4'b???0: bank_entry[b] = 2'd0;
        4'b??01: bank_entry[b] = 2'd1;
        4'b?011: bank_entry[b] = 2'd2;
        default: bank_entry[b] = 2'd3;
      endcase
    end
  end

  // each slot checks the word it would fetch against the fill entries of its bank
  // a slot that advances in this cycle offers the element after its next one
  // a slot whose row is already in flight in its bank waits, so the rotation never spends a cycle on it
  logic [2:0]       slot_bank [SLOTS];
  logic [6:0]       slot_row [SLOTS];
  logic [SLOTS-1:0] conflict;
  logic [1:0]       slot_entry [SLOTS];
  logic [SLOTS-1:0] candidate;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      logic [3:0]  busy;
      logic [27:0] rows;
      if (fetch_issue[s]) begin
        slot_bank[s] = fetch_after_bank[s*3 +: 3];
        slot_row[s] = fetch_after_row[s*7 +: 7];
        candidate[s] = fetch_after_ready[s];
      end else begin
        slot_bank[s] = fetch_bank[s*3 +: 3];
        slot_row[s] = fetch_addr[s*48+6 +: 7];
        candidate[s] = fetch_ready[s];
      end
      busy = busy_seen[slot_bank[s]*4 +: 4];
      rows = row_seen[slot_bank[s]*28 +: 28];
      conflict[s] = (picked_valid && picked_bank == slot_bank[s] && picked_row == slot_row[s])
                    || (older_valid && older_bank == slot_bank[s] && older_row == slot_row[s]);
      for (int e = 0; e < 4; e++) begin
        conflict[s] = conflict[s] || (busy[e] && rows[e*7 +: 7] == slot_row[s]);
      end
      slot_entry[s] = bank_entry[slot_bank[s]];
      candidate[s] = candidate[s] && bank_open[slot_bank[s]] && !conflict[s];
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
    if (|upper) begin
      pick = lowest(upper);
    end else begin
      pick = lowest(candidate);
    end
    pick_on = push_room && |candidate;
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

  // picked word, bank, entry and row
  logic [44:0] word;
  logic [2:0]  bank;
  logic [1:0]  entry;
  logic [6:0]  row;

  always_comb begin
    word = '0;
    bank = '0;
    entry = '0;
    row = '0;
    for (int s = 0; s < SLOTS; s++) begin
      word = word | ({45{pick[s]}} & fetch_addr[s*48+3 +: 45]);
      bank = bank | ({3{pick[s]}} & slot_bank[s]);
      entry = entry | ({2{pick[s]}} & slot_entry[s]);
      row = row | ({7{pick[s]}} & slot_row[s]);
    end
  end

  // pick register: in the next cycle the slot advances and the bank allocates
  logic [SLOTS-1:0] issue;
  logic [44:0]      picked_word;
  logic             picked_after;

  assign issue = pick & {SLOTS{push_room}};

  always_ff @(posedge clk) begin
    if (rst) begin
      fetch_issue <= '0;
      picked_valid <= 1'b0;
    end else begin
      fetch_issue <= issue;
      picked_valid <= |issue;
    end
  end

  always_ff @(posedge clk) begin
    picked_word <= word;
    picked_after <= |(pick & fetch_issue);
    picked_bank <= bank;
    picked_entry <= entry;
    picked_row <= row;
  end

  // the element after the next one is the slot's faddr once it has advanced, unless faddr has moved,
  // in which case the slot ignores the pick and the allocation is dropped
  logic [44:0] after_word;

  always_comb begin
    after_word = '0;
    for (int s = 0; s < SLOTS; s++) begin
      after_word = after_word | ({45{fetch_issue[s]}} & fetch_addr[s*48+3 +: 45]);
    end
  end

  assign alloc_valid = !rst && picked_valid && !(picked_after && |(fetch_issue & fetch_moved));
  assign alloc_bank = picked_bank;
  assign alloc_entry = picked_entry;
  assign alloc_word = picked_after ? after_word : picked_word;

  // request skid buffer, head drives the port
  logic        tail_valid;
  logic        tail_next;
  logic [49:0] tail;
  logic [49:0] head;
  logic        pop;
  logic        push;
  logic        head_load;
  logic        tail_load;

  // a pick pushes in the next cycle, so it needs the tail free at the end of this one
  assign push = alloc_valid;
  assign pop = fill_req_valid && fill_req_ready;
  assign head_load = !fill_req_valid || pop;
  assign tail_load = fill_req_valid && !pop && !tail_valid;
  assign tail_next = tail_valid ? !pop : tail_load && push;
  assign push_room = idle_seen && !tail_next;

  always_ff @(posedge clk) begin
    if (rst) begin
      fill_req_valid <= 1'b0;
      tail_valid <= 1'b0;
    end else begin
      if (head_load) begin
        fill_req_valid <= tail_valid || push;
      end
      tail_valid <= tail_next;
    end
  end

  always_ff @(posedge clk) begin
    if (head_load) begin
      head <= tail_valid ? tail : {alloc_word, alloc_bank, alloc_entry};
    end
    if (tail_load) begin
      tail <= {alloc_word, alloc_bank, alloc_entry};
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

  // store words before the port register
  // the increment is written as a carry per bit, so that it maps to a tree rather than a ripple chain.
  function automatic logic [44:0] plus_one(input logic [44:0] value);
    for (int i = 0; i < 45; i++) begin
      plus_one[i] = value[i] ^ (&(value | ~((45'd1 << i) - 45'd1)));
    end
  endfunction

  logic [1:0]   port_cross;
  logic [179:0] port_words;

  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      port_cross[lane] = {1'b0, st_addr[lane*48 +: 3]} + (4'd1 << st_size[lane*2 +: 2]) > 4'd8;
      port_words[lane*90 +: 45] = st_addr[lane*48+3 +: 45];
      port_words[lane*90+45 +: 45] = plus_one(st_addr[lane*48+3 +: 45]);
    end
  end

  // store and invalidation port registers
  logic [1:0] store_valid;
  logic [1:0] store_cross;

  always_ff @(posedge clk) begin
    if (rst) begin
      store_valid <= '0;
      invl_valid <= 1'b0;
      invl_flush <= 1'b0;
    end else begin
      store_valid <= st_valid;
      invl_valid <= inv_valid;
      invl_flush <= inv_flush;
    end
  end

  always_ff @(posedge clk) begin
    store_cross <= port_cross;
    stw_word <= port_words;
    invl_line <= inv_addr;
  end

  assign stw_valid = {store_valid[1] && store_cross[1], store_valid[1], store_valid[0] && store_cross[0], store_valid[0]};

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

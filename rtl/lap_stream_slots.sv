module lap_stream_slots #(
  parameter int SLOTS = 16
) (
  input  logic                clk,
  input  logic                rst,
  input  logic                scan_en,

  input  logic                cfg_predict_en,
  input  logic                cfg_runahead_en,
  input  logic [3:0]          cfg_distance,
  input  logic [3:0]          cfg_store_limit,

  input  logic [2:0]          ren_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [143:0]        ren_pc,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [2:0]          ren_pred_valid,
  output logic [143:0]        ren_pred_addr,
  output logic [17:0]         ren_pred_tag,

  input  logic                claim_valid,
  input  logic [31:0]         claim_pc,
  input  logic [15:0]         claim_stride,
  input  logic [47:0]         claim_addr,
  input  logic [8:0]          claim_index,
  input  logic [15:0]         claim_tag,

  input  logic [1:0]          retired_valid,
  input  logic [63:0]         retired_pc,
  input  logic [55:0]         retired_addr,

  output logic                unconf_valid,
  output logic [8:0]          unconf_index,
  output logic [15:0]         unconf_tag,
  input  logic                unconf_ready,

  input  logic [2:0]          rpt_valid,
  input  logic [2:0]          rpt_agu,
  input  logic [2:0]          rpt_match,
  input  logic [2:0]          rpt_hit,
  input  logic [14:0]         rpt_slot,
  input  logic [2:0]          rpt_gen,
  input  logic [143:0]        rpt_delta,

  input  logic [3:0]          stw_valid,
  input  logic [179:0]        stw_word,

  output logic [SLOTS-1:0]    fetch_ready,
  output logic [SLOTS*48-1:0] fetch_addr,
  output logic [SLOTS*3-1:0]  fetch_bank,
  output logic [SLOTS-1:0]    fetch_moved,
  output logic [SLOTS-1:0]    fetch_after_ready,
  output logic [SLOTS*3-1:0]  fetch_after_bank,
  output logic [SLOTS*7-1:0]  fetch_after_row,
  input  logic [SLOTS-1:0]    fetch_issue,

  output logic [2:0]          ev_prediction,
  output logic [1:0]          ev_claim,
  output logic                ev_claim_refused,
  output logic [4:0]          ev_release,
  output logic [1:0]          ev_anchor
);

  function automatic logic [SLOTS-1:0] lower_than(input int s);
    return (SLOTS'(1) << s) - SLOTS'(1);
  endfunction

  function automatic logic [SLOTS-1:0] lowest(input logic [SLOTS-1:0] bits);
    for (int s = 0; s < SLOTS; s++) begin
      lowest[s] = bits[s] && !(|(bits & lower_than(s)));
    end
  endfunction

  function automatic logic [2:0] bank_of(input logic [11:0] word);
    return word[2:0] ^ word[5:3] ^ word[8:6] ^ word[11:9];
  endfunction

  function automatic logic [11:0] word_after(input logic [14:0] base, input logic [14:0] step);
    return 12'((base + step) >> 3);
  endfunction

  // the element before faddr lies in faddr's word (strides below 8)
  function automatic logic same_word(input logic narrow_stride, input logic [2:0] low, input logic [3:0] stride_low);
    return narrow_stride && {1'b0, low} - stride_low < 4'd8;
  endfunction

  function automatic logic [4:0] count(input logic [SLOTS-1:0] bits);
    logic [31:0] padded;
    logic [1:0]  pairs [16];
    logic [2:0]  quads [8];
    logic [3:0]  octets [4];
    padded = 32'(bits);
    for (int i = 0; i < 16; i++) begin
      pairs[i] = {1'b0, padded[2*i]} + {1'b0, padded[2*i+1]};
    end
    for (int i = 0; i < 8; i++) begin
      quads[i] = {1'b0, pairs[2*i]} + {1'b0, pairs[2*i+1]};
    end
    for (int i = 0; i < 4; i++) begin
      octets[i] = {1'b0, quads[2*i]} + {1'b0, quads[2*i+1]};
    end
    return ({1'b0, octets[0]} + {1'b0, octets[1]}) + ({1'b0, octets[2]} + {1'b0, octets[3]});
  endfunction

  // a < b as a tree of bit pairs rather than a carry chain
  function automatic logic below(input logic [15:0] a, input logic [15:0] b);
    logic [15:0] less;
    logic [15:0] same;
    logic [7:0]  less2;
    logic [7:0]  same2;
    logic [3:0]  less4;
    logic [3:0]  same4;
    logic [1:0]  less8;
    logic [1:0]  same8;
    less = ~a & b;
    same = ~(a ^ b);
    for (int i = 0; i < 8; i++) begin
      less2[i] = less[2*i+1] | (same[2*i+1] & less[2*i]);
      same2[i] = same[2*i+1] & same[2*i];
    end
    for (int i = 0; i < 4; i++) begin
      less4[i] = less2[2*i+1] | (same2[2*i+1] & less2[2*i]);
      same4[i] = same2[2*i+1] & same2[2*i];
    end
    for (int i = 0; i < 2; i++) begin
      less8[i] = less4[2*i+1] | (same4[2*i+1] & less4[2*i]);
      same8[i] = same4[2*i+1] & same4[2*i];
    end
    return less8[1] | (same8[1] & less8[0]);
  endfunction

  // shared slot signals
  logic [SLOTS-1:0]    slot_valid;
  logic [SLOTS-1:0]    slot_gen;
  logic [SLOTS-1:0]    slot_referenced;
  logic [SLOTS-1:0]    lane0_match;
  logic [SLOTS-1:0]    lane1_match;
  logic [SLOTS-1:0]    lane2_match;
  logic [SLOTS-1:0]    lane0_match_next;
  logic [SLOTS-1:0]    lane1_match_next;
  logic [SLOTS-1:0]    lane2_match_next;
  logic [SLOTS*48-1:0] slot_ptr;
  logic [SLOTS*16-1:0] slot_stride;
  logic [SLOTS*25-1:0] slot_entry;
  logic [SLOTS-1:0]    claim_same_pc;
  logic [SLOTS-1:0]    claim_take;
  logic [SLOTS-1:0]    restrided;
  logic [SLOTS-1:0]    retire0_match;
  logic [SLOTS-1:0]    retire1_match;
  logic [SLOTS*18-1:0] slot_rlast;
  logic [SLOTS-1:0]    age;
  logic [SLOTS-1:0]    referenced_clear;
  logic [SLOTS-1:0]    released;
  logic [SLOTS-1:0]    store_released;
  logic [SLOTS-1:0]    anchored_now;

  // claim port register
  logic        taken_valid;
  logic [31:0] taken_pc;
  logic [15:0] taken_stride;
  logic [17:0] taken_stride3;
  logic        taken_zero;
  logic        taken_narrow;
  logic [47:0] taken_addr;
  logic [8:0]  taken_index;
  logic [15:0] taken_tag;
  logic        taken_gclk;

  always_ff @(posedge clk) begin
    if (rst) begin
      taken_valid <= 1'b0;
    end else begin
      taken_valid <= claim_valid;
    end
  end

  lap_clock_gate u_taken_gate (
    .clk         (clk),
    .enable      (claim_valid | rst),
    .test_enable (scan_en),
    .gclk        (taken_gclk)
  );

  always_ff @(posedge taken_gclk) begin
    taken_pc <= claim_pc;
    taken_stride <= claim_stride;
    taken_stride3 <= {claim_stride[15], claim_stride, 1'b0} + {{2{claim_stride[15]}}, claim_stride};
    taken_zero <= claim_stride == 16'd0;
    taken_narrow <= claim_stride != 16'd0 && claim_stride[15:3] == {13{claim_stride[15]}};
    taken_addr <= claim_addr;
    taken_index <= claim_index;
    taken_tag <= claim_tag;
  end

  // the next claim compares with the slots as they leave this cycle
  logic taken_same_pc;

  assign taken_same_pc = taken_pc == claim_pc;

  // rename lanes at the port
  logic [2:0]  ren_on;
  logic [95:0] ren_word;
  logic [2:0]  ren_claim_pc;

  always_comb begin
    for (int lane = 0; lane < 3; lane++) begin
      ren_on[lane] = ren_valid[lane] && !rst;
      ren_word[lane*32 +: 32] = ren_pc[lane*48+2 +: 32];
      ren_claim_pc[lane] = ren_word[lane*32 +: 32] == taken_pc;
    end
  end

  // run-ahead distance
  logic [3:0] distance;

  assign distance = cfg_distance > 4'd8 ? 4'd8 : cfg_distance;

  // store lanes: first word, the word after it, and whether the store runs into that word
  logic [44:0] store_first [2];
  logic [44:0] store_second [2];
  logic [1:0]  store_on;
  logic [1:0]  store_cross;

  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      store_on[lane] = stw_valid[2*lane];
      store_cross[lane] = stw_valid[2*lane+1];
      store_first[lane] = stw_word[90*lane +: 45];
      store_second[lane] = stw_word[90*lane+45 +: 45];
    end
  end

  // retire lanes from the trainer's port register, compared with the slot PCs in this cycle
  logic [31:0] retired_word [2];
  logic [27:0] retired_low [2];
  logic [27:0] pair_difference;

  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      retired_word[lane] = retired_pc[lane*32 +: 32];
      retired_low[lane] = retired_addr[lane*28 +: 28];
    end
    pair_difference = retired_low[1] - retired_low[0];
  end

  // lane values for the difference stage
  // three times the address plus two lets a lane form three times its difference with one adder.
  logic        observe_gclk;
  logic [27:0] observed_addr [2];
  logic [12:0] observed_up [2];
  logic [12:0] observed_down [2];
  logic [12:0] observed_low_up [2];
  logic [12:0] observed_low_down [2];
  logic [17:0] observed_three [2];
  logic        pair_same;
  logic [15:0] pair_stride;
  logic        pair_fits;

  lap_clock_gate u_observe_gate (
    .clk         (clk),
    .enable      (|retired_valid),
    .test_enable (scan_en),
    .gclk        (observe_gclk)
  );

  always_ff @(posedge observe_gclk) begin
    for (int lane = 0; lane < 2; lane++) begin
      observed_addr[lane] <= retired_low[lane];
      observed_up[lane] <= retired_low[lane][27:15] + 13'd1;
      observed_down[lane] <= retired_low[lane][27:15] - 13'd1;
      observed_low_up[lane] <= retired_low[lane][15:3] + 13'd1;
      observed_low_down[lane] <= retired_low[lane][15:3] - 13'd1;
      observed_three[lane] <= {retired_low[lane][16:0], 1'b0} + retired_low[lane][17:0] + 18'd2;
    end
    pair_same <= retired_valid[0] && retired_word[0] == retired_word[1];
    pair_stride <= pair_difference[15:0];
    pair_fits <= pair_difference[27:15] == {13{pair_difference[15]}};
  end

  // restride values of each lane, taken against the matching slot's rlast or, for two lanes of one PC, lane 0
  // narrow uses the borrow of the low three bits, in the way the slots test the 16-bit fit.
  logic [SLOTS-1:0] rlast_bit [18];
  logic [17:0]      lane_last [2];
  logic [15:0]      lane_difference [2];
  logic [17:0]      lane_three_half [2];
  logic [17:0]      lane_three_sum [2];
  logic [17:0]      lane_three_carry [2];
  logic [17:0]      lane_three [2];
  logic [1:0]       lane_zero;
  logic [1:0]       lane_borrow;
  logic [1:0]       lane_up;
  logic [1:0]       lane_down;
  logic [1:0]       lane_narrow;

  always_comb begin
    for (int b = 0; b < 18; b++) begin
      for (int s = 0; s < SLOTS; s++) begin
        rlast_bit[b][s] = slot_rlast[s*18+b];
      end
      lane_last[0][b] = |(retire0_match & rlast_bit[b]);
      lane_last[1][b] = pair_same ? observed_addr[0][b] : |(retire1_match & rlast_bit[b]);
    end
    for (int lane = 0; lane < 2; lane++) begin
      lane_difference[lane] = observed_addr[lane][15:0] - lane_last[lane][15:0];
      lane_three_half[lane] = ~lane_last[lane] ^ {~lane_last[lane][16:0], 1'b1};
      lane_three_sum[lane] = observed_three[lane] ^ lane_three_half[lane];
      lane_three_carry[lane] = (~lane_last[lane] & {~lane_last[lane][16:0], 1'b1}) | (observed_three[lane] & lane_three_half[lane]);
      lane_three[lane] = lane_three_sum[lane] + {lane_three_carry[lane][16:0], 1'b0};
      lane_zero[lane] = observed_addr[lane][15:0] == lane_last[lane][15:0];
      lane_borrow[lane] = observed_addr[lane][2:0] < lane_last[lane][2:0];
      lane_up[lane] = observed_low_up[lane] == lane_last[lane][15:3];
      lane_down[lane] = observed_low_down[lane] == lane_last[lane][15:3];
      lane_narrow[lane] = !lane_zero[lane] && (observed_addr[lane][15:3] == lane_last[lane][15:3]
                                               || (lane_borrow[lane] && lane_down[lane]) || (!lane_borrow[lane] && lane_up[lane]));
    end
  end

  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    logic        valid;
    logic        anchored;
    logic        gen;
    logic        referenced;
    logic [1:0]  useful;
    logic [47:0] ptr;
    logic [3:0]  ahead;
    logic [47:0] faddr;
    logic        fetched0;
    logic        stopped;
    logic        self_advance;
    logic [3:0]  stores;
    logic [31:0] pc;
    logic [15:0] stride;
    logic [17:0] stride3;
    logic        zero;
    logic        narrow;
    logic [8:0]  index;
    logic [15:0] ttag;
    logic        confirmed;
    logic [27:0] rlast;
    logic        rseen;
    logic        restride;

    // claim fields
    logic gclk;

    lap_clock_gate u_claim_gate (
      .clk         (clk),
      .enable      (claim_take[s] | rst),
      .test_enable (scan_en),
      .gclk        (gclk)
    );

    always_ff @(posedge gclk) begin
      pc <= taken_pc;
      index <= taken_index;
      ttag <= taken_tag;
    end

    assign slot_valid[s] = valid;
    assign slot_gen[s] = gen;
    assign slot_referenced[s] = referenced;
    assign slot_ptr[s*48 +: 48] = ptr;
    assign slot_stride[s*16 +: 16] = stride;
    assign slot_entry[s*25 +: 25] = {index, ttag};
    assign fetch_addr[s*48 +: 48] = faddr;

    // claim compare, registered
    logic same_pc;

    always_ff @(posedge clk) begin
      same_pc <= claim_take[s] ? taken_same_pc : pc == claim_pc;
    end

    assign claim_same_pc[s] = valid && same_pc;

    // retire compare, registered
    logic [1:0] retire_match;

    always_ff @(posedge clk) begin
      for (int lane = 0; lane < 2; lane++) begin
        if (rst) begin
          retire_match[lane] <= 1'b0;
        end else begin
          retire_match[lane] <= retired_valid[lane] && valid && retired_word[lane] == pc;
        end
      end
    end

    assign retire0_match[s] = retire_match[0];
    assign retire1_match[s] = retire_match[1];
    assign slot_rlast[s*18 +: 18] = rlast[17:0];

    // one lane against rlast, without a carry chain
    // the difference fits 16 bits when address bits 27:15 equal those of rlast or lie one from them on the side
    // of the low borrow, and it equals the stride when rlast + stride - address is zero in bits 15:0.
    logic        retire_seen;
    logic        retire_pair;
    logic [27:0] retire_addr;
    logic [12:0] retire_up;
    logic [12:0] retire_down;
    logic        single_borrow;
    logic        single_up;
    logic        single_down;
    logic        single_fits;
    logic [15:0] expect_half;
    logic [15:0] expect_sum;
    logic [15:0] expect_carry;
    logic        single_equal;

    always_comb begin
      retire_seen = |retire_match;
      retire_pair = &retire_match;
      retire_addr = retire_match[1] ? observed_addr[1] : observed_addr[0];
      retire_up = retire_match[1] ? observed_up[1] : observed_up[0];
      retire_down = retire_match[1] ? observed_down[1] : observed_down[0];
      single_borrow = below({1'b0, retire_addr[14:0]}, {1'b0, rlast[14:0]});
      single_up = retire_up == rlast[27:15];
      single_down = retire_down == rlast[27:15];
      single_fits = retire_addr[27:15] == rlast[27:15] || (single_borrow && single_down) || (!single_borrow && single_up);
      expect_half = rlast[15:0] ^ stride;
      expect_sum = ~(expect_half ^ retire_addr[15:0]);
      expect_carry = (rlast[15:0] & stride) | (expect_half & ~retire_addr[15:0]);
      single_equal = &(expect_sum ^ {expect_carry[14:0], 1'b0});
    end

    // confirmation and restride
    logic differ;
    logic pair_equal;
    logic equal;

    always_comb begin
      differ = valid && (retire_pair || (retire_seen && rseen));
      pair_equal = pair_stride == stride;
      equal = retire_pair ? pair_fits && pair_equal : single_fits && single_equal;
      restride = differ && !confirmed && (retire_pair ? pair_fits && !pair_equal : single_fits && !single_equal);
    end

    assign restrided[s] = restride;

    always_ff @(posedge clk) begin
      if (rst) begin
        confirmed <= 1'b0;
        rseen <= 1'b0;
      end else begin
        confirmed <= !claim_take[s] && (differ ? equal : confirmed);
        rseen <= !claim_take[s] && (rseen || retire_seen);
      end
    end

    logic rlast_gclk;

    lap_clock_gate u_rlast_gate (
      .clk         (clk),
      .enable      (retire_seen | rst),
      .test_enable (scan_en),
      .gclk        (rlast_gclk)
    );

    always_ff @(posedge rlast_gclk) begin
      rlast <= retire_addr;
    end

    // stride, taken at a claim or a restride
    logic stride_gclk;

    lap_clock_gate u_stride_gate (
      .clk         (clk),
      .enable      (restride | (claim_take[s] | rst)),
      .test_enable (scan_en),
      .gclk        (stride_gclk)
    );

    always_ff @(posedge stride_gclk) begin
      if (claim_take[s]) begin
        stride <= taken_stride;
        stride3 <= taken_stride3;
        zero <= taken_zero;
        narrow <= taken_narrow;
      end else begin
        stride <= retire_match[1] ? lane_difference[1] : lane_difference[0];
        stride3 <= retire_match[1] ? lane_three[1] : lane_three[0];
        zero <= retire_match[1] ? lane_zero[1] : lane_zero[0];
        narrow <= retire_match[1] ? lane_narrow[1] : lane_narrow[0];
      end
    end

    // rename match, registered at the port
    logic [2:0] match;

    assign match[0] = lane0_match[s];
    assign match[1] = lane1_match[s];
    assign match[2] = lane2_match[s];

    // pointer step
    logic [1:0]  step;
    logic [17:0] step_amount;

    always_comb begin
      step = {1'b0, match[0]} + {1'b0, match[1]} + {1'b0, match[2]};
      case (step)
        2'd1: step_amount = {{2{stride[15]}}, stride};
        2'd2: step_amount = {stride[15], stride, 1'b0};
        2'd3: step_amount = stride3;
        default: step_amount = '0;
      endcase
    end

    // report decode, one cycle ahead of its use
    // the slot picks its report and difference against its present generation and registers them, so the
    // pointer add waits only for one gate; a report is dropped when the slot flips its generation in that cycle.
    logic [2:0]  on [2];
    logic [2:0]  missed [2];
    logic [1:0]  miss_in;
    logic [2:0]  first_now;
    logic        match_now;
    logic [47:0] delta_now;

    always_comb begin
      for (int g = 0; g < 2; g++) begin
        for (int pipe = 0; pipe < 3; pipe++) begin
          on[g][pipe] = rpt_valid[pipe] && rpt_agu[pipe] && rpt_slot[pipe*5 +: 5] == 5'(s) && rpt_gen[pipe] == 1'(g);
          missed[g][pipe] = rpt_valid[pipe] && !rpt_hit[pipe] && rpt_slot[pipe*5 +: 5] == 5'(s) && rpt_gen[pipe] == 1'(g);
        end
      end
      first_now = gen ? {on[1][2] && !on[1][1] && !on[1][0], on[1][1] && !on[1][0], on[1][0]}
                      : {on[0][2] && !on[0][1] && !on[0][0], on[0][1] && !on[0][0], on[0][0]};
      match_now = |(first_now & rpt_match);
      delta_now = '0;
      for (int pipe = 0; pipe < 3; pipe++) begin
        delta_now = delta_now | ({48{first_now[pipe]}} & rpt_delta[pipe*48 +: 48]);
      end
    end

    always_ff @(posedge clk) begin
      for (int g = 0; g < 2; g++) begin
        if (rst) begin
          miss_in[g] <= 1'b0;
        end else begin
          miss_in[g] <= |missed[g];
        end
      end
    end

    // reports
    logic        report_on;
    logic        report_keep;
    logic        report_equal;
    logic [47:0] report_delta;
    logic [47:0] delta;
    logic        probe_miss;
    logic        report;
    logic        report_match;
    logic        anchor;

    always_comb begin
      report = report_on;
      report_match = report_on && report_equal;
      delta = {48{report_on}} & report_delta;
      anchor = report && (!anchored || !report_match);
      probe_miss = gen ? miss_in[1] : miss_in[0];
    end

    // pointer loop, carry-save before the one add
    // a matching report carries a zero difference, so the difference is added without waiting for the anchor decision.
    logic [47:0] step_wide;
    logic [47:0] csa_sum;
    logic [47:0] csa_carry;
    logic [47:0] ptr_sum;

    assign step_wide = {{30{step_amount[17]}}, step_amount};
    assign csa_sum = ptr ^ step_wide ^ delta;
    assign csa_carry = {(ptr[46:0] & step_wide[46:0]) | (ptr[46:0] & delta[46:0]) | (step_wide[46:0] & delta[46:0]), 1'b0};
    assign ptr_sum = csa_sum + csa_carry;

    // usefulness: the report saturates before the refusal ages the slot
    logic [1:0] useful_report;
    logic       useful_out;
    logic [1:0] useful_next;

    always_comb begin
      if (report && report_match && anchored) begin
        useful_report = useful == 2'd3 ? 2'd3 : useful + 2'd1;
      end else if (report && anchored) begin
        useful_report = useful - 2'd1;
      end else begin
        useful_report = useful;
      end
      useful_out = useful_report == 2'd0 || (useful_report == 2'd1 && age[s]);
      useful_next = useful_out ? 2'd0 : useful_report - {1'b0, age[s]};
    end

    // store window: words from ptr's word up to faddr's word, faddr's word excluded
    // faddr lies within eight strides of ptr, so the low 16 word bits tell whether the window is empty.
    // a store that runs into the next word is caught by its first word, or by its second word being the
    // window's lowest word, so no word is compared by magnitude twice.
    logic        positive;
    logic        negative;
    logic        window_on;
    logic [45:0] bound_high;
    logic [45:0] bound_low;
    logic        edge_on;
    logic [1:0]  store_in;
    logic        store_hit;
    logic        store_seen;
    logic        store_count;
    logic        store_out;

    always_comb begin
      positive = !stride[15] && !zero;
      negative = stride[15];
      window_on = valid && anchored && (zero ? fetched0 : faddr[18:3] != ptr[18:3]);
      bound_high = positive ? {faddr[47:3], 1'b0} : {ptr[47:3], 1'b1};
      bound_low = negative ? {faddr[47:3], 1'b1} : {ptr[47:3], 1'b0};
      edge_on = !negative || !(&faddr[47:3]);
      for (int lane = 0; lane < 2; lane++) begin
        store_in[lane] = store_on[lane] && {store_first[lane], 1'b1} <= bound_high
                         && ({store_first[lane], 1'b0} >= bound_low
                             || (store_cross[lane] && edge_on && (negative ? store_first[lane] == faddr[47:3] : store_second[lane] == ptr[47:3])));
      end
      store_hit = window_on && |store_in;
      store_count = store_seen && valid && !claim_take[s];
      store_out = store_count && cfg_store_limit != 4'd0 && {1'b0, stores} + 5'd1 >= {1'b0, cfg_store_limit};
    end

    // release
    logic release_slot;

    assign release_slot = !claim_take[s] && ((valid && useful_out && !restride) || store_out);
    assign released[s] = release_slot;
    assign store_released[s] = !claim_take[s] && store_out;
    assign anchored_now[s] = !restride && (!claim_take[s] && anchor);

    // next element
    logic [47:0] faddr_plus;
    logic        faddr_carry;
    logic        wrap;

    assign {faddr_carry, faddr_plus} = {1'b0, faddr} + {1'b0, {32{stride[15]}}, stride};
    assign wrap = faddr_carry ^ stride[15];

    logic       advance;
    logic       restart;
    logic [3:0] ahead_up;
    logic       over_hold;
    logic       over_advance;
    logic [3:0] ahead_hold;
    logic [3:0] ahead_advance;
    logic       stopped_hold;
    logic       stopped_advance;
    logic       same_hold;
    logic       same_advance;
    logic       fetched0_hold;
    logic       fetched0_advance;
    logic       may_base;
    logic       may_hold;
    logic       may_advance;
    logic       follow;
    logic       valid_next;
    logic       valid_kept;
    logic       anchored_next;

    // the pick was made a cycle ago on the old faddr, so a slot whose faddr has moved since ignores it
    // (a stride-0 slot that rename overtakes keeps its faddr)
    logic       moved;
    logic       after_ready;
    logic [2:0] after_bank;
    logic [6:0] after_row;

    always_comb begin
      advance = (fetch_issue[s] && !moved) || self_advance;
      restart = claim_take[s] || anchor;
      ahead_up = ahead + 4'd1;
      over_hold = {2'b00, step} > ahead;
      over_advance = {2'b00, step} > ahead_up;
      ahead_hold = restart || over_hold ? 4'd0 : ahead - {2'b00, step};
      ahead_advance = restart || over_advance ? 4'd0 : ahead_up - {2'b00, step};
      stopped_hold = !restart && stopped;
      stopped_advance = !restart && (stopped || (wrap && !over_advance));
      same_hold = same_word(narrow, anchor || over_hold ? ptr_sum[2:0] : faddr[2:0], stride[3:0]);
      same_advance = same_word(narrow, anchor || over_advance ? ptr_sum[2:0] : faddr_plus[2:0], stride[3:0]);
      fetched0_hold = !restart && fetched0 && !(zero && store_count) && !probe_miss;
      fetched0_advance = !restart && (zero || fetched0_hold);
      valid_kept = claim_take[s] || (valid && !useful_out && !store_out);
      valid_next = (restride && !store_out) || valid_kept;
      anchored_next = !claim_take[s] && (anchored || anchor);
      may_base = valid_kept && anchored_next && cfg_runahead_en;
      may_hold = may_base && !stopped_hold && ahead_hold < distance && !(zero && fetched0_hold);
      may_advance = may_base && !stopped_advance && ahead_advance < distance && !(zero && fetched0_advance);
      follow = anchor || (advance ? over_advance : over_hold);
    end

    // element after the next one, so that a slot can be picked again in the cycle it advances
    // faddr kept 2^18 bytes from either end cannot wrap within two strides.
    logic        clear_of_ends;
    logic [11:0] after_advance;
    logic        after_hold_ok;
    logic        after_advance_ok;

    always_comb begin
      clear_of_ends = !(&faddr[47:18]) && |faddr[47:18];
      after_advance = word_after(faddr[14:0], {stride[13:0], 1'b0});
      after_hold_ok = may_base && !stopped_hold && {1'b0, ahead_hold} + 5'd1 < {1'b0, distance};
      after_advance_ok = may_base && !stopped_advance && {1'b0, ahead_advance} + 5'd1 < {1'b0, distance};
    end

    // the lanes at the port are compared with this slot as it will be in the next cycle
    logic [2:0] match_next;

    always_comb begin
      for (int lane = 0; lane < 3; lane++) begin
        match_next[lane] = ren_on[lane] && valid_next && (claim_take[s] ? ren_claim_pc[lane] : ren_word[lane*32 +: 32] == pc);
      end
    end

    // report register: the slot as it will be in the next cycle must still count this generation
    always_comb begin
      report_keep = |first_now && !(restride || restart) && valid_kept
                    && (anchored || (!claim_take[s] && (differ ? equal : confirmed)));
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        report_on <= 1'b0;
      end else begin
        report_on <= report_keep;
      end
    end

    always_ff @(posedge clk) begin
      report_equal <= match_now;
      report_delta <= delta_now;
    end

    assign lane0_match_next[s] = match_next[0];
    assign lane1_match_next[s] = match_next[1];
    assign lane2_match_next[s] = match_next[2];

    always_ff @(posedge clk) begin
      if (rst) begin
        valid <= 1'b0;
        anchored <= 1'b0;
        gen <= 1'b0;
        referenced <= 1'b0;
        useful <= 2'd0;
        ahead <= 4'd0;
        fetched0 <= 1'b0;
        stopped <= 1'b0;
        self_advance <= 1'b0;
        moved <= 1'b0;
        after_ready <= 1'b0;
        stores <= 4'd0;
        store_seen <= 1'b0;
        fetch_ready[s] <= 1'b0;
      end else begin
        valid <= valid_next;
        gen <= gen ^ (restride || restart);
        referenced <= !claim_take[s] && ((referenced && !referenced_clear[s]) || |match);
        // a refusal in the restride cycle still ages the slot
        useful <= claim_take[s] ? 2'd2 : restride ? 2'd2 - {1'b0, age[s]} : useful_next;
        moved <= restride || (claim_take[s] || anchor || (follow && !zero));
        if (claim_take[s]) begin
          stores <= 4'd0;
        end else if (store_count && stores != 4'hf) begin
          stores <= stores + 4'd1;
        end
        store_seen <= !claim_take[s] && store_hit;

        // a restride clears the run-ahead state at the last gate, to keep it off the pointer and fetch paths
        anchored <= anchored_next && !restride;
        ahead <= restride ? 4'd0 : advance ? ahead_advance : ahead_hold;
        fetched0 <= !restride && (advance ? fetched0_advance : fetched0_hold);
        stopped <= !restride && (advance ? stopped_advance : stopped_hold);
        self_advance <= !restride && (advance ? may_advance && same_advance : may_hold && same_hold);
        fetch_ready[s] <= !restride && (advance ? may_advance && !same_advance : may_hold && !same_hold);
        // a stride of -8 counts as narrow but never shares a word, so it takes the look-ahead too
        after_ready <= !restride && (!claim_take[s] && !follow && !zero && (!narrow || stride[3:0] == 4'b1000) && clear_of_ends && (advance ? after_advance_ok : after_hold_ok));
      end
    end

    // bank of the next element, hashed from each source of faddr
    // a restride keeps the pointer and leaves faddr alone, because an unanchored slot never reads faddr
    // and the anchor that follows sets it.
    logic [2:0] bank;

    always_ff @(posedge clk) begin
      if (claim_take[s]) begin
        ptr <= taken_addr;
        faddr <= taken_addr;
        bank <= bank_of(taken_addr[14:3]);
      end else begin
        if (!restride) begin
          ptr <= ptr_sum;
        end
        if (follow) begin
          faddr <= ptr_sum;
          bank <= bank_of(ptr_sum[14:3]);
        end else if (advance && !wrap) begin
          faddr <= faddr_plus;
          bank <= bank_of(faddr_plus[14:3]);
        end
      end
    end

    always_ff @(posedge clk) begin
      if (advance) begin
        after_bank <= bank_of(after_advance);
        after_row <= after_advance[9:3];
      end else begin
        after_bank <= bank_of(faddr_plus[14:3]);
        after_row <= faddr_plus[12:6];
      end
    end

    assign fetch_bank[s*3 +: 3] = bank;
    assign fetch_moved[s] = moved;
    assign fetch_after_ready[s] = after_ready;
    assign fetch_after_bank[s*3 +: 3] = after_bank;
    assign fetch_after_row[s*7 +: 7] = after_row;
  end

  // rename port register
  always_ff @(posedge clk) begin
    lane0_match <= lane0_match_next;
    lane1_match <= lane1_match_next;
    lane2_match <= lane2_match_next;
  end

  // claim target
  logic [SLOTS-1:0] free_first;
  logic             claim_refused;

  always_comb begin
    free_first = lowest(~slot_valid);
    claim_take = taken_valid && !(|claim_same_pc) ? free_first : '0;
    claim_refused = taken_valid && !(|claim_same_pc) && &slot_valid;
  end

  // refusal hand, kept as a mask of the slots at or after it
  logic [SLOTS-1:0] hand;
  logic [SLOTS-1:0] unreferenced;
  logic [SLOTS-1:0] after_hand;
  logic [SLOTS-1:0] age_pick;
  logic [SLOTS-1:0] age_below;
  logic [SLOTS-1:0] age_above;
  logic [SLOTS-1:0] passed;

  always_comb begin
    unreferenced = ~slot_referenced;
    after_hand = unreferenced & hand;
    age_pick = |after_hand ? lowest(after_hand) : lowest(unreferenced);
    for (int s = 0; s < SLOTS; s++) begin
      age_above[s] = |(age_pick & lower_than(s));
      age_below[s] = |(age_pick & ~lower_than(s + 1));
    end
    if (|after_hand) begin
      passed = hand & age_below;
    end else if (|unreferenced) begin
      passed = hand | age_below;
    end else begin
      passed = '1;
    end
    age = claim_refused ? age_pick : '0;
    referenced_clear = claim_refused ? passed : '0;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      hand <= '1;
    end else if (claim_refused && |unreferenced) begin
      hand <= age_above;
    end
  end

  // confidence clear buffer, loaded in the cycle after the release
  // a released slot keeps its index and tag through that cycle, since a new claim writes them only at its end.
  logic [SLOTS-1:0] store_released_late;
  logic [SLOTS-1:0] clear_first;
  logic [24:0]      clear_entry;
  logic             clear_load;

  always_ff @(posedge clk) begin
    if (rst) begin
      store_released_late <= '0;
    end else begin
      store_released_late <= store_released;
    end
  end

  always_comb begin
    clear_first = lowest(store_released_late);
    clear_entry = '0;
    for (int s = 0; s < SLOTS; s++) begin
      clear_entry = clear_entry | ({25{clear_first[s]}} & slot_entry[s*25 +: 25]);
    end
    clear_load = |store_released_late && (!unconf_valid || unconf_ready);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      unconf_valid <= 1'b0;
    end else if (clear_load) begin
      unconf_valid <= 1'b1;
    end else if (unconf_ready) begin
      unconf_valid <= 1'b0;
    end
  end

  logic unconf_gclk;

  lap_clock_gate u_unconf_gate (
    .clk         (clk),
    .enable      (clear_load | rst),
    .test_enable (scan_en),
    .gclk        (unconf_gclk)
  );

  always_ff @(posedge unconf_gclk) begin
    {unconf_index, unconf_tag} <= clear_entry;
  end

  // prediction, ptr + k*stride
  logic [SLOTS-1:0] lane_match [3];
  logic [2:0]       lane_hit;
  logic [47:0]      lane_ptr [3];
  logic [15:0]      lane_stride [3];
  logic [5:0]       lane_tag [3];
  logic [16:0]      lane_offset [3];
  logic [47:0]      lane_addr [3];
  logic             pair01;
  logic             pair02;
  logic             pair12;

  always_comb begin
    lane_match[0] = lane0_match;
    lane_match[1] = lane1_match;
    lane_match[2] = lane2_match;
    for (int lane = 0; lane < 3; lane++) begin
      lane_hit[lane] = |lane_match[lane];
      lane_ptr[lane] = '0;
      lane_stride[lane] = '0;
      lane_tag[lane] = '0;
      for (int s = 0; s < SLOTS; s++) begin
        lane_ptr[lane] = lane_ptr[lane] | ({48{lane_match[lane][s]}} & slot_ptr[s*48 +: 48]);
        lane_stride[lane] = lane_stride[lane] | ({16{lane_match[lane][s]}} & slot_stride[s*16 +: 16]);
        lane_tag[lane] = lane_tag[lane] | ({6{lane_match[lane][s]}} & {slot_gen[s], 5'(s)});
      end
    end
    pair01 = |(lane0_match & lane1_match);
    pair02 = |(lane0_match & lane2_match);
    pair12 = |(lane1_match & lane2_match);
    lane_offset[0] = '0;
    lane_offset[1] = pair01 ? {lane_stride[1][15], lane_stride[1]} : 17'd0;
    if (pair02 && pair12) begin
      lane_offset[2] = {lane_stride[2], 1'b0};
    end else if (pair02 || pair12) begin
      lane_offset[2] = {lane_stride[2][15], lane_stride[2]};
    end else begin
      lane_offset[2] = 17'd0;
    end
    lane_addr[0] = lane_ptr[0];
    for (int lane = 1; lane < 3; lane++) begin
      lane_addr[lane] = lane_ptr[lane] + {{31{lane_offset[lane][16]}}, lane_offset[lane]};
    end
  end

  // prediction output register; with prediction off the lanes still match and move the pointers
  logic [2:0] lane_out;

  assign lane_out = lane_hit & {3{cfg_predict_en && !rst}};

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 3; lane++) begin
      ren_pred_valid[lane] <= lane_out[lane];
      ren_pred_addr[lane*48 +: 48] <= {48{lane_out[lane]}} & lane_addr[lane];
      ren_pred_tag[lane*6 +: 6] <= {6{lane_out[lane]}} & lane_tag[lane];
    end
  end

  assign ev_prediction = ren_pred_valid;

  // events
  // claims, releases and anchors are counted a cycle late to keep the counts off the store compare and restride paths.
  logic [SLOTS-1:0] released_late;
  logic [SLOTS-1:0] anchored_late;
  logic [SLOTS-1:0] claimed_late;
  logic [4:0]       release_count;
  logic [1:0]       anchor_count;

  always_ff @(posedge clk) begin
    if (rst) begin
      released_late <= '0;
      anchored_late <= '0;
      claimed_late <= '0;
    end else begin
      released_late <= released;
      anchored_late <= anchored_now;
      claimed_late <= claim_take | restrided;
    end
  end

  // each pipe anchors at most one slot, and a cycle holds at most one claim and two restrides, so two bits hold each count.
  assign release_count = count(released_late);
  assign anchor_count = 2'(count(anchored_late));

  always_ff @(posedge clk) begin
    if (rst) begin
      ev_claim <= '0;
      ev_claim_refused <= 1'b0;
      ev_release <= '0;
      ev_anchor <= '0;
    end else begin
      ev_claim <= 2'(count(claimed_late));
      ev_claim_refused <= claim_refused;
      ev_release <= release_count;
      ev_anchor <= anchor_count;
    end
  end

endmodule

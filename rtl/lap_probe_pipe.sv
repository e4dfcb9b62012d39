module lap_probe_pipe #(
  parameter int PIPE = 0
) (
  input  logic         clk,
  input  logic         rst,

  input  logic         prb_valid,
  input  logic [47:0]  prb_addr,
  input  logic [1:0]   prb_size,
  input  logic [5:0]   prb_tag,
  input  logic         agu_valid,
  input  logic [47:0]  agu_addr,
  output logic         prb_hit,
  output logic [63:0]  prb_data,

  output logic [7:0]   prq_bank,
  output logic [55:0]  prq_row,
  output logic [34:0]  prq_tag,

  input  logic [7:0]   res_valid,
  input  logic [15:0]  res_pipe,
  input  logic [7:0]   res_hit,
  input  logic [511:0] res_data,
  input  logic [23:0]  res_lost,

  output logic         rpt_valid,
  output logic         rpt_agu,
  output logic         rpt_match,
  output logic         rpt_hit,
  output logic [4:0]   rpt_slot,
  output logic         rpt_gen,
  output logic [47:0]  rpt_delta,

  output logic         ev_probe,
  output logic         ev_probe_hit,
  output logic         ev_probe_conflict
);

  // probe port register, loaded with the bank already chosen
  logic [2:0]      probe_bank;
  logic [7:0]      probe_hot;
  logic            p1_valid;
  logic [47:0]     p1_addr;
  logic [1:0]      p1_size;
  logic [5:0]      p1_tag;
  logic [7:0]      p1_bank;
  logic [7:0][6:0] p1_row;
  logic            p1_fits;

  assign probe_bank = prb_addr[5:3] ^ prb_addr[8:6] ^ prb_addr[11:9] ^ prb_addr[14:12];
  assign probe_hot = {8{prb_valid}} & (8'd1 << probe_bank);

  always_ff @(posedge clk) begin
    if (rst) begin
      p1_valid <= 1'b0;
      p1_bank <= '0;
    end else begin
      p1_valid <= prb_valid;
      p1_bank <= probe_hot;
    end
  end

  always_ff @(posedge clk) begin
    p1_addr <= prb_addr;
    p1_size <= prb_size;
    p1_tag <= prb_tag;
  end

  // each bank has its own copy of the row, which stays zero unless the probe addresses that bank
  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 8; bank++) begin
      p1_row[bank] <= {7{probe_hot[bank]}} & prb_addr[12:6];
    end
  end

  // bank request
  assign prq_bank = p1_bank;
  assign prq_row = p1_row;
  assign prq_tag = p1_addr[47:13];

  // access lies in one word
  always_comb begin
    case (p1_size)
      2'd0: p1_fits = 1'b1;
      2'd1: p1_fits = p1_addr[2:0] != 3'd7;
      2'd2: p1_fits = !p1_addr[2] || p1_addr[1:0] == 2'd0;
      default: p1_fits = p1_addr[2:0] == 3'd0;
    endcase
  end

  // agu port register and p2 stage
  logic        p2_agu_valid;
  logic [47:0] p2_agu_addr;
  logic        p2_valid;
  logic [47:0] p2_addr;
  logic [7:0]  p2_bank;
  logic        p2_fits;
  logic [5:0]  p2_tag;

  always_ff @(posedge clk) begin
    if (rst) begin
      p2_agu_valid <= 1'b0;
      p2_valid <= 1'b0;
      p2_bank <= '0;
    end else begin
      p2_agu_valid <= agu_valid;
      p2_valid <= p1_valid;
      p2_bank <= p1_bank;
    end
  end

  always_ff @(posedge clk) begin
    p2_agu_addr <= agu_addr;
    p2_addr <= p1_addr;
    p2_fits <= p1_fits;
    p2_tag <= p1_tag;
  end

  // address check
  logic        p2_equal;
  logic [47:0] p2_delta;

  assign p2_equal = p2_agu_addr == p2_addr;
  assign p2_delta = p2_agu_addr - p2_addr;

  // p3 stage
  logic        p3_valid;
  logic        p3_agu_valid;
  logic        p3_match;
  logic        p3_usable;
  logic [7:0]  p3_bank;
  logic [5:0]  p3_tag;
  logic [47:0] p3_delta;

  always_ff @(posedge clk) begin
    if (rst) begin
      p3_valid <= 1'b0;
      p3_agu_valid <= 1'b0;
      p3_bank <= '0;
    end else begin
      p3_valid <= p2_valid;
      p3_agu_valid <= p2_agu_valid;
      p3_bank <= p2_bank;
    end
  end

  always_ff @(posedge clk) begin
    p3_match <= p2_agu_valid & p2_equal;
    p3_usable <= p2_agu_valid & p2_equal & p2_fits;
    p3_tag <= p2_tag;
    p3_delta <= p2_delta;
  end

  // bank result select
  logic        bank_hit;
  logic        hit;
  logic        lost;
  logic [63:0] word;

  always_comb begin
    bank_hit = 1'b0;
    lost = 1'b0;
    word = '0;
    for (int bank = 0; bank < 8; bank++) begin
      bank_hit |= p3_bank[bank] & res_valid[bank] & res_hit[bank] & (res_pipe[bank*2 +: 2] == 2'(PIPE));
      lost |= p3_bank[bank] & res_lost[bank*3 + PIPE];
      word |= {64{p3_bank[bank]}} & res_data[bank*64 +: 64];
    end
  end

  assign hit = bank_hit & p3_usable;

  // output registers
  logic conflict;

  always_ff @(posedge clk) begin
    if (rst) begin
      prb_hit <= 1'b0;
      prb_data <= '0;
    end else begin
      prb_hit <= hit;
      prb_data <= {64{hit}} & word;
    end
  end

  always_ff @(posedge clk) begin
    conflict <= lost;
  end

  // slot report
  assign rpt_valid = p3_valid;
  assign rpt_agu = p3_agu_valid;
  assign rpt_match = p3_match;
  assign rpt_hit = hit;
  assign rpt_slot = p3_tag[4:0];
  assign rpt_gen = p3_tag[5];
  assign rpt_delta = p3_delta;

  // events
  assign ev_probe = p3_valid;
  assign ev_probe_hit = prb_hit;
  assign ev_probe_conflict = conflict;

endmodule

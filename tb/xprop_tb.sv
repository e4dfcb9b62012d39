`timescale 1ns/1ps

module xprop_tb;

  localparam real CORE_PERIOD = 1.176;
  localparam real RING_PERIOD = 10.0;
  localparam real RESET_END = 61.3;
  localparam real RUN_END = RESET_END + 40 * RING_PERIOD;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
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
  logic         ring_clk = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic         ring_in_valid;
  logic [45:0]  ring_in_data;
  logic         ring_out_valid;
  logic [45:0]  ring_out_data;
  logic         scan_en = 1'b0;
  logic [16:0]  scan_in;
  logic [16:0]  scan_out;

  kanjira_lap dut (.*);

  // clocks
  // the ring clock starts a third of a core period late, so that no edge of the two clocks coincides
  always #(CORE_PERIOD / 2) clk = !clk;

  initial begin
    #(CORE_PERIOD / 3);
    forever #(RING_PERIOD / 2) ring_clk = !ring_clk;
  end

  // stimulus
  // every input but the clocks, the resets and scan_en is unknown during reset
  // when the resets end, the valid and ready inputs fall to 0 and fill_idle rises, while every data input stays unknown
  initial begin
    {prb_valid, agu_valid, fill_req_ready, fill_rsp_valid, fill_idle} = 'x;
    {st_valid, inv_valid, inv_flush, ren_valid, ret_valid, ring_in_valid} = 'x;
    {prb_addr, prb_size, prb_tag, agu_addr} = 'x;
    {fill_rsp_id, fill_rsp_data, fill_rsp_error} = 'x;
    {st_addr, st_size, inv_addr} = 'x;
    {ren_pc, ret_pc, ret_addr} = 'x;
    ring_in_data = 'x;
    scan_in = 'x;
    #(RESET_END);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    {prb_valid, agu_valid, fill_req_ready, fill_rsp_valid} = '0;
    fill_idle = 1'b1;
    {st_valid, inv_valid, inv_flush, ren_valid, ret_valid, ring_in_valid} = '0;
  end

  // check
  int unknown_count = 0;
  int core_cycle = 0;

  function automatic int unknown_bits(input logic [191:0] value, input int width);
    int count = 0;
    for (int i = 0; i < width; i++) begin
      if ($isunknown(value[i])) begin
        count++;
      end
    end
    return count;
  endfunction

  task automatic report(input string name, input logic [191:0] value, input int width);
    string bits = "";
    if (unknown_bits(value, width) != 0) begin
      for (int i = width - 1; i >= 0; i--) begin
        bits = {bits, $sformatf("%b", value[i])};
      end
      unknown_count++;
      $display("xprop: FAIL %s is %s at %0.3f ns, core cycle %0d after reset", name, bits, $realtime, core_cycle);
    end
  endtask

  always @(negedge clk) begin
    if ($realtime > RESET_END) begin
      core_cycle++;
      report("prb_hit", prb_hit, 3);
      report("ren_pred_valid", ren_pred_valid, 3);
      report("fill_req_valid", fill_req_valid, 1);
      report("fill_rsp_ready", fill_rsp_ready, 1);
      report("ring_out_valid", ring_out_valid, 1);
      if (unknown_count > 20) begin
        $display("xprop: FAIL stopped after %0d unknown samples", unknown_count);
        $finish;
      end
    end
  end

  initial begin
    #(RUN_END);
    $display("xprop: data outputs unknown at the end: prb_data %0d of 192, fill_req_addr %0d of 45, ren_pred_addr %0d of 144, ring_out_data %0d of 46",
             unknown_bits(prb_data, 192), unknown_bits(fill_req_addr, 45), unknown_bits(ren_pred_addr, 144), unknown_bits(ring_out_data, 46));
    if (unknown_count == 0) begin
      $display("xprop: PASS control outputs known in all %0d core cycles after reset", core_cycle);
    end
    $finish;
  end

endmodule

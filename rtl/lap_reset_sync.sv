module lap_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic rst
);

  logic stage1;
  logic stage2;

  // synchronous on both edges: no kit scan flop has an asynchronous reset
  always_ff @(posedge clk) begin
    stage1 <= rst_n;
    stage2 <= stage1;
  end

  assign rst = ~stage2;

endmodule

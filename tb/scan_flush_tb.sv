`timescale 1ns/1ps

module scan_flush_tb;

  `include "scan_chains.svh"

  localparam real PERIOD = 10.0;

  logic              clk = 1'b0;
  logic              ring_clk = 1'b0;
  logic              scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  // functional inputs are left open, because scan_en selects the scan input of every flop
  kanjira_lap dut (
    .clk        (clk),
    .ring_clk   (ring_clk),
    .rst_n      (1'b1),
    .ring_rst_n (1'b1),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  bit pattern [CHAINS][SHIFTS];
  bit observed [CHAINS][SHIFTS];
  int failures = 0;

  // the bit shifted in before edge n leaves scan_out after edge n + delay - 1
  function automatic bit shows_pattern(int chain, int delay, bit inverted);
    for (int n = delay - 1; n < SHIFTS; n++) begin
      if (observed[chain][n] != (pattern[chain][n - delay + 1] ^ inverted)) begin
        return 0;
      end
    end
    return 1;
  endfunction

  function automatic int first_wrong(int chain, int delay, bit inverted);
    for (int n = delay - 1; n < SHIFTS; n++) begin
      if (observed[chain][n] != (pattern[chain][n - delay + 1] ^ inverted)) begin
        return n;
      end
    end
    return -1;
  endfunction

  task automatic shift(input bit ring);
    int unknown [CHAINS];
    for (int chain = 0; chain < CHAINS; chain++) begin
      unknown[chain] = -1;
    end

    for (int n = 0; n < SHIFTS; n++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (chain_ring(chain) == ring) begin
          scan_in[chain] = pattern[chain][n];
        end
      end
      #(PERIOD / 2);
      if (ring) begin
        ring_clk = 1'b1;
      end else begin
        clk = 1'b1;
      end
      #(PERIOD / 2);
      ring_clk = 1'b0;
      clk = 1'b0;
      #(PERIOD / 10);

      // the chain holds its unknown start state until its length has gone by
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (chain_ring(chain) == ring) begin
          observed[chain][n] = scan_out[chain];
          if ($isunknown(scan_out[chain]) && n >= chain_length(chain) - 1 && unknown[chain] < 0) begin
            unknown[chain] = n;
          end
        end
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (unknown[chain] >= 0) begin
        $display("scan: FAIL chain %0d is unknown after %0d shifts", chain, unknown[chain] + 1);
        failures++;
      end
    end
  endtask

  initial begin
    bit [31:0] state;
    int        wrong;
    int        found;
    bit        found_inverted;

    // a different pseudo-random pattern for every chain
    for (int chain = 0; chain < CHAINS; chain++) begin
      state = 32'h9e37_79b9 ^ (chain + 1);
      for (int n = 0; n < SHIFTS; n++) begin
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        pattern[chain][n] = state[0];
      end
    end

    // core chains on clk, then the ring chain on ring_clk
    shift(1'b0);
    shift(1'b1);

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (shows_pattern(chain, chain_length(chain), chain_inverted(chain))) begin
        $display("scan: chain %0d on %s passes, %0d shifts, scan_out %s", chain, chain_ring(chain) ? "ring_clk" : "clk",
                 chain_length(chain), chain_inverted(chain) ? "inverted" : "true");
        continue;
      end
      failures++;
      wrong = first_wrong(chain, chain_length(chain), chain_inverted(chain));
      found = 0;
      for (int delay = 1; delay < SHIFTS - 64 && found == 0; delay++) begin
        for (int inverted = 0; inverted < 2 && found == 0; inverted++) begin
          if (shows_pattern(chain, delay, inverted != 0)) begin
            found = delay;
            found_inverted = inverted != 0;
          end
        end
      end
      if (found != 0) begin
        $display("scan: FAIL chain %0d shows the pattern %s after %0d shifts, where the netlist gives %0d shifts %s",
                 chain, found_inverted ? "inverted" : "true", found, chain_length(chain), chain_inverted(chain) ? "inverted" : "true");
      end else begin
        $display("scan: FAIL chain %0d has a wrong bit after %0d shifts, and shows the pattern at no length", chain, wrong + 1);
      end
    end

    if (failures == 0) begin
      $display("scan: PASS %0d chains", CHAINS);
    end
    $finish;
  end

endmodule

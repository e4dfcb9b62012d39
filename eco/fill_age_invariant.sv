// reachable states of a bank's fill entries in the fill age grant revision, from the specification's bound on waits
module fill_age_invariant (
  input  logic [3:0]  loaded,
  input  logic [3:0]  pick,
  input  logic [11:0] waited,
  input  logic        fresh,
  input  logic [3:0]  poisoned,
  output logic        holds
);

  logic [3:0][2:0] count;
  logic [3:0]      aged;
  logic [3:0]      lowest;
  logic            distinct;
  logic            bounded;

  assign count = waited;

  always_comb begin
    distinct = 1'b1;
    bounded = 1'b1;
    for (int entry = 0; entry < 4; entry++) begin
      aged[entry] = loaded[entry] && count[entry][2];
      if (loaded[entry] && count[entry] > 3'd4) begin
        bounded = 1'b0;
      end
      for (int other = entry + 1; other < 4; other++) begin
        if (loaded[entry] && loaded[other] && count[entry] == count[other]) begin
          distinct = 1'b0;
        end
      end
    end
    lowest = loaded & ~(loaded - 4'd1);
  end

  // the held candidate is the aged entry, else the lowest returned entry, and its fresh flag is that of the
  // candidate whenever there is one
  assign holds = distinct && bounded && pick == (aged != 4'd0 ? aged : lowest) && (pick == 4'd0 || fresh == ~|(pick & poisoned));

endmodule

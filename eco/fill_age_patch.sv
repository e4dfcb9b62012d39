// the base netlist has no loaded[0] register: synthesis merged it into fill_pick[0], which equals it in the base
// revision, so the patch adds that register and corrects the logic that read the merged one in the one state in
// which the two now differ (divergent: entry 0 returned while another entry is the held candidate)
module fill_age_patch (
  input  logic [3:0] loaded_n,
  input  logic [3:0] late_n,
  input  logic [3:0] count0_n,
  input  logic [3:0] count1_n,
  input  logic [3:0] pick_n,
  input  logic [3:0] pick_old,
  input  logic [3:0] poisoned_next,
  input  logic       fresh_old,
  input  logic       busy_first_n,
  input  logic       busy_first_old,
  input  logic       allocate_first,
  input  logic       fill_load_first,
  input  logic       fill_write,
  input  logic       rst,
  output logic       fill_aged,
  output logic       fill_aged_n,
  output logic [3:0] pick_next,
  output logic       fresh_next,
  output logic       busy_first_next,
  output logic       loaded_first_next,
  output logic       loaded_first
);

  logic [3:0] loaded;
  logic [3:0] pick;
  logic [3:0] ripe;
  logic       divergent;

  assign loaded = ~loaded_n;
  assign pick = ~pick_n;
  assign loaded_first = loaded[0];

  // aged entry and its mask
  assign fill_aged = |(loaded & ~late_n);
  assign fill_aged_n = ~fill_aged;

  // ripe entry and divergent state
  assign ripe = loaded & ~count1_n & ~count0_n;
  assign divergent = loaded[0] & ~pick[0];

  // candidate register: in the divergent state the base logic reads entry 0 as free, while both candidates of the
  // revision are entry 0
  always_comb begin
    if (fill_write && |(ripe & ~pick)) begin
      pick_next = ripe & ~pick & {4{~rst}};
      fresh_next = ~|(ripe & ~pick & poisoned_next);
    end else if (!fill_write && |ripe) begin
      pick_next = ripe & {4{~rst}};
      fresh_next = ~|(ripe & poisoned_next);
    end else if (divergent) begin
      pick_next = {3'b000, ~rst};
      fresh_next = ~poisoned_next[0];
    end else begin
      pick_next = pick_old;
      fresh_next = fresh_old;
    end
  end

  // entry 0 busy flag: no return is taken for a returned entry, and only the held entry is written
  assign busy_first_next = divergent ? ~rst & (allocate_first | ~busy_first_n) : busy_first_old;

  // returned flag of entry 0
  assign loaded_first_next = ~rst & (fill_load_first | loaded[0] & ~(fill_write & pick[0]));

endmodule

// The base netlist keeps loaded[0] and fill_pick[0] in one register, and its candidate registers hold the lowest
// returned entry. The revision's candidate is the aged entry when there is one, so it is formed here from those
// registers and read in their place, and so is its fresh flag. The cells are placed by hand because they are few
// and the mapper spends more on them.
module fill_age_patch (
  input  [3:0] loaded_n,
  input  [3:0] late_n,
  input  [3:0] pick_n,
  input  [3:0] poisoned_n,
  input        fill_write,
  output       aged,
  output       aged_n,
  output       next_pick,
  output [3:0] next_pick_n,
  output       next_write,
  output       next_write_n,
  output       next_fresh_n
);

  wire other_n;
  wire fresh_low;
  wire fresh_high;

  // aged entry, at most one, and one of entries 1 to 3
  OA222x2_ASAP7_75t_R u_other (.A1(loaded_n[1]), .A2(late_n[1]), .B1(loaded_n[2]), .B2(late_n[2]), .C1(loaded_n[3]),
    .C2(late_n[3]), .Y(other_n));
  OA21x2_ASAP7_75t_R u_aged_n (.A1(loaded_n[0]), .A2(late_n[0]), .B(other_n), .Y(aged_n));
  INVx1_ASAP7_75t_R u_aged (.A(aged_n), .Y(aged));

  // candidate: the aged entry, else the base candidate, which for entry 0 is loaded[0]
  AO21x1_ASAP7_75t_R u_pick_n0 (.A1(late_n[0]), .A2(aged), .B(pick_n[0]), .Y(next_pick_n[0]));
  AOI21x1_ASAP7_75t_R u_pick0 (.A1(late_n[0]), .A2(aged), .B(pick_n[0]), .Y(next_pick));
  OA22x2_ASAP7_75t_R u_pick_n1 (.A1(loaded_n[1]), .A2(late_n[1]), .B1(aged), .B2(pick_n[1]), .Y(next_pick_n[1]));
  OA22x2_ASAP7_75t_R u_pick_n2 (.A1(loaded_n[2]), .A2(late_n[2]), .B1(aged), .B2(pick_n[2]), .Y(next_pick_n[2]));
  OA22x2_ASAP7_75t_R u_pick_n3 (.A1(loaded_n[3]), .A2(late_n[3]), .B1(aged), .B2(pick_n[3]), .Y(next_pick_n[3]));

  // an aged entry other than 0 is written while entry 0 stays returned, which the base logic of the candidate
  // registers must see as a cycle without a write
  OA21x2_ASAP7_75t_R u_write (.A1(loaded_n[0]), .A2(other_n), .B(fill_write), .Y(next_write));
  OAI21x1_ASAP7_75t_R u_write_n (.A1(loaded_n[0]), .A2(other_n), .B(fill_write), .Y(next_write_n));

  // fresh flag of the candidate, from the poison flags, which the RTL's fresh flag equals whenever a candidate is
  // held
  OA22x2_ASAP7_75t_R u_fresh_low (.A1(next_pick_n[0]), .A2(poisoned_n[0]), .B1(next_pick_n[1]), .B2(poisoned_n[1]),
    .Y(fresh_low));
  OA22x2_ASAP7_75t_R u_fresh_high (.A1(next_pick_n[2]), .A2(poisoned_n[2]), .B1(next_pick_n[3]), .B2(poisoned_n[3]),
    .Y(fresh_high));
  NAND2x1_ASAP7_75t_R u_fresh (.A(fresh_low), .B(fresh_high), .Y(next_fresh_n));

endmodule

r39: slew repaired on the final wires (repair round 5), and r40: every net routed again after it
===============================================================================================

Input: r38's block after round 4 (``7_eco4``: r37's three repair rounds, every net routed again, six
threshold-voltage swaps; flow of ef120db). Flow of afd21b2.

Cause being fixed: r38's sign-off found 51 / 47 / 48 pins over the 320 ps slew limit at SS / TT / FF in each mode,
on two nets, which our extraction of the same wires reproduced to 0.1 ps (385.3 ps at FF):

- ``g_bank[0].u_bank/net10022``: a BUFx8 (``place10022``) drives 128 OA21x2 B pins of bank 0 over a box of about
  9 x 17 um. The full route laid it on M2 and M3 (149 M2 and 151 M3 segments, 17 on M4, 3 on M5; 23.5 fF of wire,
  375 resistors). At SS the driver's output reads 92 ps and its far loads 382 ps, so the wire's own RC makes the
  slew. A probe that swapped the driver to SLVT (``replace_cell`` on the extracted parasitics) left the loads at
  382 ps: a threshold-voltage swap, the only move after the full route (round 4), cannot mend it.
- ``res_data[449]``: an INVx1 in bank 7 drives the three pipes over 83 um, 325 ps at the pipes' pins. The same probe
  with the inverter in SLVT read 233 ps.

Round 5 (``flow/eco_round.tcl``, ``flow/eco.tcl``): ``repair_design -slew_margin 10`` on the extracted parasitics
of ``7_eco4`` at SS, TT and FF, with ``scan_en`` freed from its case analysis as in round 3, and no setup or hold
repair. The nets that it changed are routed alone with every other net held (``flow/eco_route.tcl``), then
extracted.

- Before: setup +4.4 ps at SS, hold +10.3 / +11.5 / +4.6 ps at SS / TT / FF, 51 pins over their slew limit
  (``reports/7_eco5_slew_before.rpt``).
- repair_design: 28 nets over 288 ps, 35 buffers inserted and one cell resized; 0 pins over their limit on its
  estimate. 36 new or resized cells, the wires of 29 nets taken up, 64 nets routed with 135,416 held: 534
  violations after pass 0, 3 shorts left after the last pass (1,834 s of detailed route), each between a new net and
  a held one (one of them a clock leaf net, ``clknet_leaf_109_clk_regs``).
- ``flow/eco_resume.tcl``, attempt 1: the 6 nets named in those markers routed again with 135,474 held; 127
  violations after pass 0 and none after pass 3 (438 s).
- On the extraction of the result, constraints read on the parasitics: setup +4.5 ps at SS, hold +10.3 / +11.5 /
  +4.6 ps at SS / TT / FF. 756,155 instances in the final database.

The resume session's own slew count was taken before it read the constraints; the count now follows the constraint
read in every session (commit 95865c3). The sign-off run below judges slew on the final database.

Round 5 routes its nets with the others held, which the full route (r38) was brought in to avoid: r35's and r37's
held routes of hundreds of nets left spacing markers that the router had not counted. Here 70 nets were routed so;
sign-off's drc and routing checks on the final database decide whether any marker was left.

Sign-off on r39's final database and GDS (``signoff run --record -j 4`` at afd21b2, whole run, started 01:21;
``flow/final.tcl`` and ``flow/gds.py`` run directly on ``7_eco5``, since make would rebuild the chain from its
stamps):

- pass: lock, size, design, structure, equiv, bench, coverage, lvs (7 of 7), placement, gatesim (24 of 24), mutants,
  grid, rtl, crossings, power, macros, electrical (13 of 13: no pin over the slew limit in either mode at any
  corner), parasitics, slack (36 of 36: setup and hold at every corner in both modes), corners.
- fail: drc, 3 of 6 items: 10 M2.S.6 and 23 M3.S.6 (corner-to-corner spacing, 20 nm) and 2 M4.S.2 (spacing, 40 nm)
  markers in the 97 windows drawn, at bank 0 (x 219 to 228 um), at the probe pipes (276.47, 86.91 um, where round 5's
  route had left a short before its resume) and elsewhere along the nets that round 5 routed with the others held.
  This is the held route's known weakness (``runs/r38_reroute.rst``: r35 and r37), now on 70 nets.
- fail: routing, 5 of 11 items: 18 M2, 41 M3 and 2 M4 corner-spacing markers, 3 M4 and 3 M5 end-of-line keep-out
  markers and one M4 end-of-line spacing marker, each between two nets of which one was routed by round 5 (a new
  buffer's net such as ``net24808`` or ``net24819``, ``g_bank[0].u_bank/net10022``, or a net of the resume session),
  and the other held.
- pass: exceptions, clocks (16 of 16), constrained, sdc, ir (2 of 2), goals (5 of 5).
- SIGNOFF FAIL with 26 checks passing; failed routing and drc; frozen, antenna, rebuilt, levels, faults and record
  not applicable. 12,350 s. ``--record`` wrote its 27 figures to ``runs/signoff.csv`` (setup +4.5 ps, hold +4.6 ps,
  125.91 mW, 1,147,600 um of wire, 18,673 um2 of cells).

Decided: the held route stays for the changed nets of a repair, but every net is routed again after it, as after
round 3 (``7_reroute2``, commit 95865c3), and a sixth round swaps threshold voltages on those wires as the fourth
does. r40 is that run on r39's ``7_eco5``.

The fill age grant revision's layout (``make eco-layout`` with r39's final database as ``ECO_BASE``, 226 cells added,
full detailed route of every net) was started beside the sign-off run and stopped in its fourth pass (violations
7,112, 419, 194 after passes 0 to 2; 43.5 GB peak) once the drc result showed that r39's block is not the final one.

r40: every net routed again after round 5
-----------------------------------------

``flow/reroute.tcl`` of 95865c3 with ``REROUTE_FROM=7_eco5 REROUTE_TO=7_reroute2``, 10 threads, 20 passes allowed,
run directly on r39's ``7_eco5``, beside the last two hours of r39's sign-off run: the wires of all 135,480 signal
nets taken up, every net routed again from its stored guides. Violations after each pass: 40,858, 6,834, 5,714,
196, 8, 1, 1, 0 (pass 7). 2 h 03 min of detailed route, 2 h 14 min from start to database, peak 44.8 GB.
1,147,613 um of wire, 1,575,001 vias.

Not yet run on it: its extraction, round 6 (threshold-voltage swaps, if setup needs them), the final stage and GDS,
a slew count on its wires, and its sign-off.

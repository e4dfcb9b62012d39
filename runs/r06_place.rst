r06: placement with folded scan chains
======================================

``make check-flow`` on a clean clone of commit 743d16b (the RTL, constraints and
flow of the landed revision), then ``flow/report.tcl`` and ``flow/picture.tcl``
on its placed database. The RTL adds to r05c the claim turn register and the -8
look-ahead; the flow folds each scan chain so that it starts and ends on the
east edge, and gives ``scan_en`` a buffer tree in placement.

::

    report: die 432.540 x 109.890 um; core 430.380 x 107.730 um, 46364.8 um2;
            cells 127555 (taps, fill and decap left out), 17721.1 um2; macros 6902.0 um2;
            utilization 53.1% (cells and macros over the core);
            setup wns -0.3 ps, tns -0.3 ps (SS, 5% derates, 35 ps uncertainty, ideal clocks)
    check_slvt: 22585 of 127555 cells are SLVT (17.7%, limit 28.0%)
    check_utilization: starting 52.00% (target 52.0% within 0.25), now 53.54%
    scan: 14353 flops on clk, 674 on ring_clk; chains of 883 to 902 flops on clk

The synthesized netlist has 125,958 cells at ``STREAM_SLOTS`` = 12. One
endpoint fails, by 0.3 ps: the registered run-ahead pick into bank 6's
fill-valid flop (``fetch_issue`` to ``fill_fresh``). The ``scan_out`` paths of
r05c are gone with the folded chains.

=====================================  ========  ========  ========
                                       r04       r05c      r06
=====================================  ========  ========  ========
Cells from synthesis                   115,503   125,498   125,958
Placed cells (taps left out)           116,364   123,881   127,555
WNS (ps)                               -389.9    -28.7     -0.3
TNS (ns)                               -48.8     -0.05     -0.0003
Utilization (cells and macros)         52.4%     51.9%     53.1%
=====================================  ========  ========  ========

The same clean clone passed the flow's CI gate, the own checks and their
planted cases, and the scan flush simulation of all 17 chains; its
``signoff run --early`` result is in the run table.

Not checked in this run: hold after the clock tree, routing, power and IR,
and timing in the mode ``shift``.

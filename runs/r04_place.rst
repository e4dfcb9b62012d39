r04: placement after the timing repair
======================================

The RTL of commit 7167578 (12 stream slots, the timing repair of r02) was run
by ``make check`` on a clean clone: ORFS synthesis, the floorplan, power grid,
timing-driven global placement with scan stitching, and detailed placement,
then ``make flow-report``.

::

    report: die 420.228 x 106.650 um; core 418.068 x 104.490 um, 43683.9 um2;
            cells 116364 (taps left out), 15994.3 um2; macros 6902.0 um2;
            utilization 52.4% (cells and macros over the core);
            setup wns -389.9 ps, tns -48803.5 ps (SS, 5% derates, 35 ps uncertainty, ideal clocks)
    check_slvt: 20410 of 116364 cells are SLVT (17.5%, limit 28.0%)
    check_utilization: starting 52.00% (target 52.0% within 0.25), now 52.85%
    check_floorplan: 13894 scan flops, 20 macros, 1424 ports
    place: 122964 instances

The synthesized netlist has 115,503 cells. Total negative slack fell from
-1,222.9 ns (r02) to -48.8 ns, and all failing endpoints but ten lie in one
path family:

==================================  =========  ======
Start to end                        Endpoints  Worst
==================================  =========  ======
``u_runahead`` to ``u_slots``       183        -389.9
``u_trainer`` to ``scan_out[*]``    1          -90.3
``u_runahead`` to ``g_bank``        9          -39.1
==================================  =========  ======

Diagnosis
---------

The worst path starts at the store port register (``store_addr[64]``), runs
through the increment that forms a crossing store's second word (mapped as a
chain of eleven OR gates), into every slot's store window compare, the store
limit release, and on through the slot's next state into the rename match bits
that are precomputed against it (``lane1_match``). Each of those steps is
short; together they are 36 cells. The trainer to ``scan_out`` path is the last
chain flop to its output port under the functional output budget, and the
run-ahead to bank path is the word of a registered pick.

Next fix
--------

Not made in this run: compare a crossing store's second word as the first word
against the window's lowest word less one (kept in a register), so no
increment sits in front of the compare; register the store-limit release one
cycle before it reaches the slot's next state; and decide whether
``scan_out`` carries a functional budget at all.

Not checked in this run: hold, the clock tree, routing, power and IR, and the
mode ``shift``.

r07: clock tree and global route
================================

The stages after placement (``flow/cts.tcl``, ``flow/global_route.tcl``) of
commit 94fdde5, run on r06's placed database (commit 743d16b, whose RTL and
flow through placement are unchanged since), at 8 threads. The report and
picture after the tree come from ``make flow-report FLOW_STAGE=5_cts``.

Clock tree
----------

The macro clock pins are taken off the net before the tree is built and hung
on leaf buffers of their own afterwards, 36 to 66 ps ahead of the flops
around them. Setup repair then resized 44 cells and inserted two buffers, and hold repair
at FF inserted 5,008 hold buffers (3.0% more cell area).

::

    report: cells 138408 (taps, fill and decap left out), 19060.0 um2; macros 6902.0 um2;
            utilization 56.0% (cells and macros over the core)
            setup wns 0.9 ps, tns 0.0 ps (SS, 5% derates, placement estimate parasitics, propagated clocks)
            hold wns -11.0 ps, tns -73.3 ps (FF, 5% derates, placement estimate parasitics, propagated clocks)

Insertion delay is 410 to 500 ps at SS. The worst setup path runs from the
run-ahead engine's ``fetch_issue`` to ``picked_word`` and meets timing by
0.9 ps, although its capture flop is clocked 72 ps before its launch flop.
The ten worst hold misses (11 ps at most, 73 ps summed over all) are SRAM
data inputs of bank 3, whose clock pin is reached 29 ps after the launching
flops at FF. The repair, which timed both corners in one session, saw them as
met.

Global route
------------

The first two attempts with double spacing on the clock nets did not
converge: after 30 rounds the router began to drop the rule from one gated
slot clock at a time, ten more rounds for each, and both were stopped after
about two hours. Without the rule, ten rounds left this overflow:

::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              511118        318081           62.23%             1 /  0 / 36
    M3              950649        509974           53.64%             0 /  1 /  2
    M4              964262        632008           65.54%             5 /  0 / 1134
    M5             1227221        519430           42.33%             1 /  1 /  7
    M6              882409        464260           52.61%             3 /  0 / 537
    M7              894587         94944           10.61%             1 /  1 /  3
    Total          5430246       2538697           46.75%            11 /  3 / 1719
    Total wirelength: 1793991 um

Summed over 20 um squares of the congestion report, 1,604 of the 1,719
overflowing tracks lie between x = 60 and 80 um and y = 60 and 110 um, in the
10.8 um channel of the second pair of table macros. That channel holds the
pins of both macros, the table banks' data buses and the slots' gated clocks.
The row of table macros stands eight cell rows below the north edge, so the
east-west wires of the trainer cross it on M6 only above the macros, or in
the channels. The first pair's channel, at the west end where no traffic
passes through, shows almost none. The same global route on r06's placed database, before the tree and its hold
buffers (ten rounds, no repair), left 1,143 tracks, 1,112 of them in the same
place, so the tree did not cause it. The next floorplan must widen the second
pair's channel or give the trainer's wires a way round the table row; a
setting of the router will not clear it.

After this route, the stage's incremental reroute following ``repair_design``
ran for more than 45 minutes without ending, and was left running when this
record was written. A backtrace of the running process showed it in the
router's maze routing of the nets that the repair had touched
(``endIncremental``, ``updateDirtyRoutes``, ``mazeRouteMSMD``), so the same
congestion holds it. No figure after global-route repair exists.

Checks on the clock-tree netlist
--------------------------------

``signoff run --only lock,size,structure,crossings,gatesim,equiv,rtl,placement,macros,grid``
on the tree's database (taken as the final one) passed all ten checks in 25
minutes: equivalence with the synthesized netlist, the RTL proof, and the
bench on both netlists from random starts and from all ones included.
``make scan-flush`` on the same database shifted through all 17 chains, with
78 to 598 buffers between the flops of a chain. The own checks on it:

::

    check_slvt: 23006 of 138408 cells are SLVT (16.6%, limit 28.0%)
    check_utilization: starting 52.00% (target 52.0% within 0.25), now 56.43%
    check_floorplan: 15027 scan flops, 20 macros, 1425 ports
    check_floorplan: PASS

Not run in r07: detailed route, fill, GDS, the timing, power, IR, DRC and LVS
checks, and the whole sign-off run.

r10: a channel for each table, and a corridor north of the row
==============================================================

The floorplan of ``flow/floorplan.tcl`` as committed with this record: the
four table macros stand in a row from the west band, 23.16 um apart, each
mirrored with its pins facing east into a channel of 10.8 um that holds its
bank's read-modify-write pipeline, and the row lies 48 rows (13 um) below the
core's north edge, so that east-west wires can pass north of it. In r06 and r07
two pairs of tables faced each other across shared 10.8 um channels, eight rows
below the edge. Synthesis netlist of r06 and r07 (the frozen RTL); floorplan,
power grid and placement by ``make place`` at 8 threads.

.. image:: r10_place.png

Trial global route
------------------

``flow/grt_probe.tcl`` (``make grt-probe``) on the placed database, at
4 threads, 19 minutes:

::

    Layer  Resource  Demand   Usage   Overflow
    M2       511044  300240   58.75%         9
    M3       951112  498740   52.44%         1
    M4       964367  599212   62.14%        23
    M5      1227631  488127   39.76%         0
    M6       882409  471563   53.44%        13
    M7       894587  110612   12.36%         0
    Total   5431150 2468494   45.45%        46

    probe: tile x 120-140 y  20- 40 um: overflow 14
    probe: tile x 140-160 y  40- 60 um: overflow 8
    probe: tile x 140-160 y  20- 40 um: overflow 7
    probe: 46 tracks of overflow in the congestion report

Against the same route on the earlier floorplans (r07's trial on r06's
placement: 1,143; r08: 10,777), the overflow fell to 46 tracks, spread over
the slots' area with at most 14 in any 20 um tile, and none is left beside the
tables. Wire length 1,736,259 um (1,735,404 on r06's placement). Timing-driven
placement grew cell area by 5.66%.

The probe's report parser was seen to fail on a bad input: a congestion
report holding one unknown line stops it with ``probe: unparsed line in the
congestion report``.

Decided
-------

This floorplan is taken for the first route to GDS. The stages after
placement were started on it with the flow of this commit; their results
follow in a later record.

Clock tree
----------

``make route`` at 8 threads continued on this placement with the flow of
commit 287c72a. The report and picture come from ``flow/report.tcl`` and
``flow/picture.tcl`` (what ``make flow-report FLOW_STAGE=5_cts`` runs) on the
clock-tree database, in a session of their own:

.. image:: r10_clock_tree.png

::

    report: cells 138789 (taps, fill and decap left out), 19087.8 um2; macros 6902.0 um2;
            utilization 56.1% (cells and macros over the core)
            setup wns -11.4 ps, tns -37.7 ps (SS, 5% derates, placement estimate parasitics, propagated clocks)
            hold wns 9.5 ps, tns 0.0 ps (FF, 5% derates, placement estimate parasitics, propagated clocks)
    start -> end                 endpoints   worst (ps)
    st_addr[*] -> u_runahead             5        -11.4
    ren_pc[*] -> u_slots                 4         -1.6

Hold repair with the tree legalized first inserted hold buffers for 2.9% more
cell area. Legalization after it broke 150 endpoints again, and the second
repair mended them with 165 buffers. Hold at FF in a session of its own now
reads +9.5 ps, where r07 read -11.0 ps. Setup misses on nine port paths. The
repairing session read -8.3 ps for them.

The macro leaf buffers stand 42 to 58 ps ahead of the flops within 25 um of
their pins. ``report_clock_skew`` gives 240 ps of setup skew on ``clk``, from a bank
flop's clock pin (498 ps) to the clock pin of a word clock gate (293 ps), which
stands ahead of its own registers in the tree. It is not the skew between the
two registers of a path.

Own checks on the clock-tree database: ``check_slvt`` 16.6% SLVT (PASS),
``check_utilization`` 56.50% (PASS), ``check_floorplan`` on the placed
database PASS, and ``make scan-flush`` shifted all 17 chains of the
clock-tree netlist (PASS). ``signoff run --only
lock,placement,size,structure,grid,macros,crossings,equiv,rtl,gatesim`` on the
clock-tree database (as ``6_final.odb`` in a scratch build) passed all ten in
31 minutes at ``-j 6``.

Global route
------------

Pin access and ten rounds (25 minutes for the route) after the tree, at
8 threads:

::

    Layer  Resource  Demand   Usage   Overflow
    M2       510537  316509   62.00%        70
    M3       951112  515684   54.22%         0
    M4       964367  635721   65.92%       148
    M5      1227631  526305   42.87%         3
    M6       882409  490878   55.63%        94
    M7       894587  103790   11.60%         1
    Total   5430643 2588887   47.67%       316

Wire length 1,831,436 um. The tree and its hold buffers raised the overflow
from the trial's 46 to 316 tracks (r07 on the earlier floorplan: 1,719). The
congestion report's boxes hold 277 of them, all in 20 um tiles at x 120 to
160 um, over the slots. The nets named there are mostly ``u_slots`` (2,593
mentions), then ``u_runahead`` (250).

``repair_design`` on the route's parasitics mended 192 slew violations with
334 buffers and 20 resized cells. Setup at SS then read:

::

    1,751 endpoints; WNS -482.0 ps, TNS -140.1 ns (u_runahead fetch_issue[11])

That is 470 ps worse than on the placement estimate of the same database. r09
saw the same on r07's congested route (-354.1 ps), so the detours of
congestion do not explain it. The worst endpoints are the run-ahead engine's
issue registers and the slots' claim clock-gate enables, the paths that
placement had met. The cause was not found in this run. Clock wires are one
candidate: global route lays them on M4 to M7, and the tree was estimated on
M5. Setup and hold repair on this route were still running when this record
was written. The second route and detailed routing come after them.

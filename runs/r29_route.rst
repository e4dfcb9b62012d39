r29: r27's global route routed to no violation, repaired on its extracted parasitics, and signed off as routed
================================================================================================================

The route stage of the flow (``flow/route.tcl``, ``make route``, 20 passes allowed, 10 threads) ran on r27's
repaired global route (``6_grt.odb``, flow of commit 4509da3), on the machine that made it. The repair stage's two
scripts differ from 4509da3's only in comments added at commit b522c97, so the saved database is that flow's result.

Detailed route
--------------

From the router's log (``DRT-0199`` and ``DRT-0267`` lines)::

    step          violations   elapsed    peak memory
    pin access                 11.4 min    2.3 GB
    pass 0        58,843       46.5 min   45.2 GB
    pass 1        12,981       51.5 min   47.8 GB
    pass 2        10,927       39.3 min   47.8 GB
    pass 3           489       20.8 min
    pass 4            39        3.3 min
    passes 5 to 8   7, 7, 1, 1  2.6 min
    pass 9             0        0.5 min
    router in all              2 h 44 min 50 s, peak 47.8 GB (about 1 GB of the 16 GB swap file in use)

Wire 1,440,580 um (M2 190,548, M3 315,635, M4 406,423, M5 233,823, M6 250,574, M7 43,574), 1,844,839 vias,
745,626 instances with fill. r27's global route had planned 1,733,802 um, so the router laid 17% less wire.
Three short probe sessions of two threads each (the SDC order below) ran beside the first ten minutes of pass 0,
which took 46.5 minutes where r25's took 33.6 alone. As in r16, the first three passes lay every net again and the
later ones work around the markers; this block needed ten passes where r16 needed six.

Layout: ``r29_route.png`` (signal and clock wires over the cells, the final stage's database).

Constraints read on the parasitics
----------------------------------

The port budgets count from the register whose clock arrives nearest the mean (``at_mean_arrival``), which the SDC
picks from the parasitics in force when it is read. The repair stages read the SDC right after the database, with no
parasitics, so the pick was close to arbitrary, and a later session that picked another register read other hold
figures on the input-port paths. On r27's saved global route, in sessions of two threads (probe scripts, not
committed)::

    SDC read                          reference register                        setup SS   hold FF   hold SS
    before the parasitics             g_bank[5].u_bank/fill_pick[1]             -22.74     -29.41    -42.35
    after them, parasitics again      u_trainer/claim_addr[5]                   -22.74     +3.48     +6.03

This was the cause of r27's open gap between the repair session (+3.0 ps) and its saved database read again
(-29.4 ps). Sign-off reads the parasitics first. Commit 17ba2b1 makes ``flow/eco.tcl`` and ``flow/report.tcl`` read
the SDC after the parasitics and the parasitics again after it (the SDC's ``set_load`` is timed on the next read);
the global-route stages still read it first, and so did r27. On the same database, read with ``shift``'s SDC after
the parasitics, hold was +5.75 ps at FF and +11.13 ps at SS.

r30: repair on the routed block (``make eco``, commit 17ba2b1)
--------------------------------------------------------------

``flow/eco.tcl`` on r29's routed database and its extracted parasitics (``7_route.spef``, read for each corner, the
SDC read after them), 10 threads, beside r29's sign-off run. From its log::

    before repair           setup -104.4 ps, TNS -13.97 ns at SS     hold -6.0 ps, TNS -57.3 ps at FF
    repair_design           89 slew violations: 64 buffers in 89 nets, 11 cells resized
    setup repair            462 endpoints: 469 cells resized (369 of them to a faster Vt), 6 buffers, 3 clones,
                            39 pin swaps
    hold repair             204 endpoints, 186 hold buffers
    after repair            setup -24.7 ps, TNS -0.08 ns at SS       hold +5.0 ps at FF
                            (the resizer's own figures; its new nets on wire load models)
    changed                 685 new or resized cells, wires of 1,242 nets taken up, 1,562 nets to route (48 with
                            no wire), 140,369 nets held as special wiring

Routing the changed nets alone (``flow/eco_route.tcl``)::

    pass    0      1      2      3     4     5    6    7    8    9    10 to 20
    viol.   9,520  2,180  1,717  344   143   88   44   37   37   20   16, 15, 15, 14, 14, 14, 14, 18, 14, 14, 14
    time    15.4 and 15.9 min for passes 0 and 1, 2 to 5 min for 2 and 3, 13.4 min for the first stubborn-tiles pass

The router held at 14 violations from pass 13 on, and the stage was stopped in pass 21.
Its database was not written, since the stage writes it only after a clean route; the
stage now writes ``7_eco_unclean.odb`` before it stops on violations. r17 on r16's block had routed 3,298 changed
nets and left 13,489 violations after its first pass; here, from 104 ps short where r16 was 176 ps short, the
repair changed half as many nets, and the router came within 14 markers of clean. What the 14 are was not read (the router writes its
marker report at its end); that the held nets beside them cannot move is the likely reason. ``flow/eco_route.tcl``
now releases the held nets that the markers name and routes them with the changed ones, for at most two more
rounds. Its parsing found every one of the 76 net names in the main route's pass-4 marker report in the database;
``make eco-route-cases`` passes with it on the gcd example, where no marker arose, so the release itself has not run
yet.

Sign-off of r29
---------------

``signoff run signoff/kanjira_lap.toml --record -j 8`` on the final and GDS stages of this flow on r29's routed
database (``7_route.odb``, no repair after routing), with r30's repair running beside it for its first 105
minutes; it took 8,096 s and ended::

    SIGNOFF FAIL kanjira_lap (not signed off): 24 passed; failed: routing, electrical; open: slack, clocks;
    not applicable: frozen, antenna, rebuilt, levels, faults, record

    PASS  lock, size, design, structure, bench, coverage, equiv, lvs, gatesim, mutants, drc (97 of 484 windows),
          rtl, parasitics, corners, power (126.8 mW), placement, grid, crossings, ir, exceptions, constrained, sdc,
          macros, goals
    FAIL  routing      6 of 7: its only failing item is the pending row, under which nothing fails any more
    FAIL  electrical   7 of 14: slew/func/SS 439 pins over 320 ps (worst g_bank[1].u_bank/_7045_/B, 428.2 ps),
                       121 at FF and 128 at TT, the same in shift; pending/port_buffers: nothing fails under the row
    OPEN  slack        29 of 36: setup/func/SS -104.4 ps, 480 of 31,723 endpoints, 13.97 ns in all;
                       hold/func/FF -6.0 ps, 33 endpoints (0.057 ns in all), at SS -5.8 ps (4), at TT -0.03 ps (1);
                       shift the same

Routing and electrical failed only on their rows of ``signoff/pending``, which no longer failed: both rows are
removed, so the same figures now give slack, clocks and electrical (slew) open. The routing check's tiled rule
check drew markers in its first tiling (230 end-of-line keep-out, 61 metal spacing, 26 corner spacing, 15
end-of-line spacing and 12 minimum width over five strips, 68 of the 72 in the first strip on M2 at y = 54.99 to
55.01 um); how it settled them was not read, and every rule item passed in the end. Cell area 19,231.6 um2 (56.4% with the macros over the core); the run's figures
are in ``runs/signoff.csv``.

Worst setup paths at SS (``timing/func/SS/setup.rpt``)::

    -104.4  u_runahead/fetch_issue[10] to u_runahead/fetch_issue[11]
     -83.0  u_runahead/fetch_issue[10] to u_runahead/picked_word[32]
     -80.9  u_runahead/fetch_issue[10] to u_runahead/picked_word[35]
     -80.2  u_slots/lane2_match[2] to u_slots/ren_pred_addr[143]
     -78.7  u_slots/lane2_match[2] to u_slots/ren_pred_addr[118]

The worst runs 1.11 ns from clock to data through 21 stages; three placement buffers in a row on one net of the
run-ahead engine (``place10654`` to ``place10652``, 39 and 22 fF) take 237 ps of it. Its launch and capture flops
are clocked 494 and 548 ps after ``clk`` at SS, through ten buffer stages. Every hold miss at FF ends on a scan
input (``SI``) of a bank entry or slot register, the worst -6.0 ps.

The clocks check::

    OPEN  clocks       11 of 16: port_skew/func/SS/clk 71.9 ps (at most 58.8), 76 of 1,526 port registers over,
                       the earliest g_pipe[1].u_pipe/prq_row[49] at 358.1 ps against a mean of 430 ps; 63.6 ps at TT
                       (15 over), 59.0 ps at FF (1 over); clock-pin slew at TT 221.0 ps (at most 60), 1,388 of
                       15,027 pins over, the worst u_slots/g_slot[7].pc[1]

That pin hangs on ``u_slots/g_slot[7].gclk_leaf_2``, driven by the claim gate's leaf clone ``u_icg_leaf_2``
(ICGx4) with 14 flops. r13 had 33 pins over the slew limit, before the gates were cloned at their leaves (commit
857b93e); which of the 1,388 hang on gate leaves, and how long those nets are, was not counted.

Behind the clock gates (a script on the final database, not committed): 414 clock-gate outputs drive 6,978 flops
with no buffer between, and 133 of those nets span more than 30 um of half-perimeter, up to 142 um (slot 8's claim
gate leaf 2, 14 flops; bank 7's entry word clocks, 21 flops, 104 um). An ICGx4 into 100 um or more of wire is the
likely cause of the clock-pin slew misses; the next tree buffers below each gate whose net spans so far, or keeps
its flops together.

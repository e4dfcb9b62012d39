r13: the first routed block, GDS and whole sign-off run
=======================================================

r13 runs the route, final and GDS stages of commit 0779003 on r12's saved
second global route (``6_grt.odb``: flow of commit 6e357b3 on r10's
clock-tree database, frozen RTL). The router was stopped after two passes, as
``make gds FLOW_ROUTE_PASSES=2`` does at 0779003, so that the whole sign-off
run could be made on a routed GDS. Everything ran at 8 threads; the sign-off
run at 12 cores (``-j 12``).

.. image:: r13_route.png

Signal and clock wires of the routed block (``flow/picture.tcl`` on
``6_final.odb``; supplies hidden).

Detailed route
--------------

::

    pin access            15 min 59 s
    pass 0                57 min  9 s    52,726 violations    wire 1,463,481 um
    pass 1                65 min 42 s    10,157 violations    wire 1,460,106 um, 1,845,200 vias
    router in all       2 h  2 min 54 s, peak 47.8 GB (the machine's 24 GB swap file took about 1 GB)

    after pass 1
    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6
    Corner Spacing       0      2      0      0      0      0      0      0      0      0      0
    CutSpcTbl            0      0      0      0    329      0    159      0     32      0     19
    EOL                  0    687      0     85      0    293      0     20      0      3      0
    Metal Spacing      158    156      0   1221      0    242      0     14      0      5      0
    Recheck             11    427      0    280      0     28      0      0      0      0      0
    Short                0    366      5    187      7    362      3     24      0      3      0
    eolKeepOut           0   3330      0    347      0   1241      0     99      0     12      0

Pass 0 left exactly r12's 52,726 violations, with the same table: at a fixed
thread count the router repeats. Pass 1 cut them to 10,157.

The router's report after pass 1 (``7_route_drc.rpt``) places them. By 20 um
of x, they peak at x = 120 to 160 um (1,059 and 981), where r11 found the
strip's horizontal tracks exhausted, and fall to 36 to 270 a bin at both
ends. 3,704 violations touch a net of the stream slots, 3,362 a net of the
top level (mostly nets between units, and buffers' nets), 1,959 a supply net,
1,179 a net of the run-ahead engine, and 210 to 438 a net of each bank. r12
read the first pass as local to the pins, since its count did not follow the
global overflow; after the second pass, what is left follows the crowded
centre of the strip. Both readings point at the slots' spread over the strip.

The router asked for a violation report after every pass writes one from
pass 1 on (``7_route_drc.rpt-1.rpt``), none after pass 0. ``-droute_end_iter``
names the last pass, numbered from 0: the run was started with
``FLOW_ROUTE_PASSES=1`` on a working copy and made two passes, and commit
0779003 now passes ``FLOW_ROUTE_PASSES - 1``.

Timing on extracted parasitics
------------------------------

``flow/report.tcl`` on ``6_final.odb`` (OpenRCX with the platform's rules, a
SPEF read for each corner, 5% derates, propagated clocks):

::

    setup (SS)   WNS -185.7 ps   TNS -82.6 ns
    hold (FF)    WNS  -41.7 ps   TNS  -1.9 ns
    max slew     739 pins over their limit (worst 544 ps against 320)

    setup violations by the blocks they start and end in
    u_slots -> u_slots                       595 endpoints   -185.7 ps
    u_runahead -> u_runahead                  72             -181.6
    u_runahead -> g_bank[*].u_bank           705             -166.7
    agu_addr[*] -> g_pipe[*].u_pipe            1             -131.5
    prb_addr[*] -> g_pipe[*].u_pipe           28             -112.3
    st_addr[*] -> u_runahead                  26             -107.1
    (and nine groups between -94.9 and -4.4 ps)

On the second global route, setup read -144.2 ps and 18.7 ns summed (r12):
the worst path lost 42 ps to the routed wires, and the sum grew fourfold, as
the routed clock and data nets carry the detours and the violations' wires.
The worst path ends on a slot's claim clock gate (``g_slot[7].u_claim_gate``),
whose clock pin is reached 295.3 ps after the clock source while the
launching slot register is reached at 601.5 ps: the gate's setup check gives up the
difference. Its last net, from a BUFx12f, is 48 fF with 355 ps of slew. Hold
misses are on scan shift paths inside the slots (``taken_addr`` into a
neighbouring slot's ``SI``), where the capture register's clock comes 101 ps
after the launch's. The clock reaches the slot registers at up to 604 ps: the
tree's wires detour with the rest.

No timing repair ran on the routed database: ``make eco`` is not yet in the
chain.

Scan
----

``scripts/scan_flush.sh`` on ``6_final.odb``: 15,027 scan flops on 17
chains, every chain shifts (Verilator).

Whole sign-off run
------------------

``signoff run signoff/kanjira_lap.toml --record -j 12`` on a working copy equal to
commit 0779003 that holds r13's build folder, with ``signoff/pending`` empty. Its
last long check, routing, ended 5,284 s after the start, and the run
ended::

    SIGNOFF FAIL kanjira_lap (not signed off): 22 passed; failed: routing, drc,
    lvs, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt,
    levels, faults, record

Its figures are in ``runs/signoff.csv`` (written by ``--record``).

=============  ======  ==============================================================
Check          Result  Figure or first failing item
=============  ======  ==============================================================
lock           pass    2 of 2
design         pass    14 of 14
bench          pass    16 of 16; probes 3,000, fills 1,000, trains 2,000 a kcycle
coverage       pass    3 of 3
mutants        pass    2 of 2
gatesim        pass    24 of 24, on the synthesized and the final netlist
size           pass    125,938 synthesized cells
equiv          pass    6 of 6 (compared with ``scan_en`` = 0)
rtl            pass    6 of 6
structure      pass    7 of 7
crossings      pass    5 of 5
placement      pass    4 of 4; cells 19,449.6 um2 on a core of 46,364.8 um2
macros         pass    11 of 11
grid           pass    7 of 7
routing        fail    4 of 34: no open among 142,972 signal nets; 9,406 rule markers
                       in 28 rules (3,330 end-of-line keep-out on M2) and 904 shorts
power          pass    126.9 mW at the signed-off period (workload activity)
ir             pass    VDD 1.11% (7.8 mV), VSS 0.93% (6.5 mV), supplies ideal at the
                       M9 pins
drc            fail    3 of 12; 636 markers in 9 judged rules on the 97 windows drawn
                       (M4.S.2 245, M4.AUX.3 180, M4.S.1 122, V4.S 41, M5.S.2 20,
                       V5.S 11, M6.S.2 6, V6.S 6, V3.W.1 5)
lvs            fail    6 of 7; 426 shorts, no open among 142,974 nets
corners        pass    11 of 11
parasitics     pass    3 of 3
slack          fail    25 of 36; setup -185.7 ps at SS (1,624 of 31,439 endpoints,
                       90.1 ns summed); hold -41.7 ps at FF (247 endpoints), -26.0 ps
                       at TT, -0.6 ps at SS; output hold on ``scan_out[1]`` -12.8 ps
                       at FF
clocks         fail    11 of 16; clk's port registers up to 83.3 ps from their mean
                       at SS (limit 58.8; 313 of 1,526 over), 33 clock pins over
                       60 ps of slew at TT
electrical     fail    6 of 13; 710 pins over the 320 ps slew limit at SS (186 at TT,
                       188 at FF); 17 ``scan_out`` ports with no buffer
sdc            pass    21 of 21
constrained    pass    19 of 19
exceptions     pass    3 of 3; 18 exceptions, 244 endpoints
goals          pass    4 of 4
=============  ======  ==============================================================

The checks that fail all come from one of three causes:

- the unfinished route (routing, drc, lvs): the router stopped with 10,157
  violations, so shorts and spacing faults stand in the GDS;
- no repair on the routed database (slack, electrical slew, clocks): the
  tree's and the data nets' detours are in the extracted wires, and
  ``make eco`` has not run;
- the scan outputs (electrical ``port_buffers``): the flow buffers the ports
  before the chains are stitched, so each ``scan_out`` is driven straight by
  its chain's last flop. The -12.8 ps output hold on ``scan_out[1]`` is on
  such a path, with no buffer's delay in it.

The routing check recounts the router's violations. Its counts by rule and
layer agree with the router's within a few markers (end-of-line keep-out on
M2: 3,330 in both; spacing on M3: 1,218 against 1,221), and the router's 746
recheck markers have no rule of their own there. The drc check ran the kit's deck on 97 of the die's 484
windows, and did not judge 90,690 markers in 20 rules that the stock blocks
break too.

After the run, ``signoff/pending`` lists these failing checks with their
reasons. No whole run has been made with those rows in place.

What next
---------

1. Scan outputs: buffer each ``scan_out`` where the chains are stitched.
2. The strip's crowded centre: an RTL or floorplan answer to the slots'
   spread (grouping the slots' logic, or fewer cross-slot nets), then the
   route run to convergence.
3. ``make eco`` in the chain after the route, for slew, setup and hold on the
   extracted parasitics; the clock-gate enable paths of the slots (the worst
   path) need the gates' clock pins reached later, or the enables earlier.

r16 and r17: routing to no violation, and repair on the routed block
====================================================================

r16 runs the route stage of this flow (``flow/route.tcl``, filler cells only,
20 passes allowed, the router at 10 threads) on r12's second global route, the
database from which r13 made its two passes. r17 runs the repair of
``flow/eco.tcl`` on r13's routed block, and again on r16's. Both start from the
frozen RTL and the stages of commits 6e357b3 (placement, tree, global routes)
and 0779003 (the second global route), so neither has the scan output buffers
of edfec7d nor the clock gates of 857b93e.

Routing (r16)
-------------

r13 stopped the router after two passes with 10,157 violations. With more
passes allowed, the same global route routed to none:

::

    pass   violations   time      peak memory
    0      52,754       42.4 min  43.1 GB
    1      10,383       52.6 min  46.8 GB
    2       8,655       37.0 min
    3         321       21.4 min
    4          27        2.7 min
    5           0        0.4 min
    [INFO DRT-0198] Complete detail routing.
    [INFO DRT-0267] cpu time = 23:35:37, elapsed time = 02:36:41, memory = 37004.18 (MB), peak = 46772.87 (MB)

The first three passes lay every net again, and the router works only around
its markers from the fourth pass on, which is where the violations of the
crowded centre went. Pin access took 11.8 minutes. The stage took 2 h 52 min in
all with a peak of 47.9 GB, 3 to 5 GB of it in swap, on a machine of 47 GB.
Since the router's memory hardly follows its thread count (44.8 GB at 6 threads
in r14, 47.8 at 8 in r13), the flow now runs it at 10 threads
(``FLOW_ROUTE_THREADS``).

The M2 end-of-line keep-out markers that dominated every first pass (r14:
13,881) are the router's own intermediate state: none is left after pass 5.
The global route and placement therefore stand as they are for routing. The
picture is ``r16_route.png``.

Repair on the routed block (r17)
--------------------------------

``flow/eco.tcl`` now repairs on the extracted parasitics. The routed wires are
extracted in a session of their own (``flow/extract.tcl``), because
``extract_parasitics`` rewrites every wire and drops the router's patches, and
the SPEF is read once for each corner. The fillers come out and
``global_route -start_incremental`` starts before ``repair_design`` and
``repair_timing``; in that order the resizer runs through, where it had crashed
on extracted parasitics alone and stopped with RSZ-0074 on a fresh global
route (r13's record). It warns that it builds its new nets on wire load
models (EST-0027), so its own figures for them are estimates until the
changed nets are routed and extracted again.

On r13's routed block (6 threads, 17.5 min, 5.1 GB):

::

    eco: before setup wns -185.7 ps, tns -82634.4 ps at SS
    eco: before hold wns -41.7 ps, tns -1900.6 ps at FF
    [INFO RSZ-0038] Inserted 92 buffers in 167 nets.
    [INFO RSZ-0094] Found 1445 endpoints with setup violations.
    [INFO RSZ-0051] Resized 1181 instances: 196 up, 0 up match, 0 down, 985 VT
    [INFO RSZ-0032] Inserted 330 hold buffers.
    eco: after repair setup wns -130.6 ps, tns -3430.7 ps at SS
    eco: after repair hold wns 5.0 ps, tns 0.0 ps at FF

131 endpoints were left short of setup. The worst are the enables of the
slots' claim and stride clock gates (-134.8 and -129.6 ps), where r13's tree
clocks the gate about 280 ps before the launching register, and the run-ahead
engine's store-window and pick registers (-50 to -92 ps), whose input paths
from ``st_addr`` carry four hold buffers of about 110 ps each at SS from the
earlier repairs.

The incremental route
---------------------

A detailed route of a routed database keeps no wire: it reads the stored guides
and lays every net again from pass 0, so each repair would cost a full route.
``flow/eco_route.tcl`` routes only the nets that a repair or the functional ECO
changed. It holds every other net by making it special for the run, with its
shapes copied to special wiring and entered as routing obstructions, and puts
each held net back afterwards with its own wire unchanged. On the flow's gcd
example (``make eco-route-cases``) 11 changed nets routed in 7 s with no
violation and none of the 423 other nets changed, where a plain route took 66
s and moved 5 of them. The router checks corner spacing against special
wiring less strictly than between its own nets: on gcd, ``check_drc`` found
two M2 corner-spacing markers between a routed and a held net that the router
had not counted.

On r16's routed block the repair ran as on r13's (1,431 new or resized cells,
setup -175.8 to -118.2 ps on its own figures, hold -40.8 to +5.0 ps), and the
step then held 139,737 nets and routed 3,298. Its global route took seconds,
but the router's pin access took the full 12 minutes and its first pass 40.8
minutes at 6 threads and 36.9 GB, and left 13,489 violations:

::

    eco_route: 3298 nets to route, 139737 held
    [INFO DRT-0199]   Number of violations = 13489.
    [INFO DRT-0267] cpu time = 03:44:23, elapsed time = 00:40:49, memory = 34147.51 (MB), peak = 36913.59 (MB)

The run was stopped there, with four times as many violations as nets to
route. At this size the router visits every worker box whatever it has to
route, and it cannot move a held wire to make room, so holding the routed
block did not make the repair cheap, and its first pass did not come near a
clean route. The stage therefore stays out of the chain, and a repaired, routed
database has not been made yet. What was not run: the later passes, the
extraction after the repair, and sign-off on a repaired block.

Sign-off of r16
---------------

``signoff run signoff/kanjira_lap.toml --record`` on r16's GDS and database
(the final and GDS stages of this flow on its routed database), without any
repair after routing:

::

    FAIL  lvs          7 of 8 items passed
            fail pending/*: nothing fails under the pending row kanjira_lap:lvs: remove the row
    FAIL  drc          3 of 4 items passed
            fail pending/*: nothing fails under the pending row kanjira_lap:drc: remove the row
    OPEN  electrical   6 of 13 items passed
            fail slew/func/SS: 709 pins over; worst u_runahead/_11829_/B1 0.5368 ns (at most 0.32)
            fail port_buffers: 17 ports meet logic with no buffer or pad between: scan_out[0], ...
    OPEN  slack        27 of 36 items passed
            fail setup/func/SS: -0.17581 ns (at least 0), u_runahead/fetch_issue[0]$_SDFF_PP0_/QN to
                 u_runahead/fetch_issue[11]$_SDFF_PP0_/D; 1636 of 31439 endpoints miss, by 91.02 ns in all
            fail hold/func/FF: -0.040827 ns (at least 0), u_slots/taken_addr[20]$_DFF_P_/QN to
                 u_slots/g_slot[4].pc[28]$_DFF_P_/SI; 236 of 31383 endpoints miss, by 1.815 ns in all

lvs and drc pass for the first time (r13: 426 shorts, 636 markers), so their
rows have left ``signoff/pending``; the drc check drew 97 of the die's 484
windows. Lock, size, structure, design, bench, coverage, equiv, mutants, grid,
placement, gatesim, rtl, crossings, parasitics, corners and power passed as
well.

The run was stopped, with the machine it ran on, before its routing, clocks,
sdc, constrained, exceptions, ir, goals and record checks reported, so it gave
no verdict and wrote no line of ``signoff.csv``. Its routing check had already
drawn rule markers in its tiled check (one tile, x = 151 to 212 um, held 107:
end-of-line keep-out, metal spacing and minimum width), so the routing row of
``signoff/pending`` stays, with r13's figures until a whole run reports it.

Runs
====

Every run is of the full design, ``kanjira_lap``, with the flow in ``flow/``.
Slack is setup at SS with 5% derates and 35 ps uncertainty, on ideal clocks
before the tree and propagated clocks after it; hold (ps) is at FF; overflow
is in global-route tracks. Overflow and DRC are not measured before routing.
Cell counts leave out taps; area is standard-cell area over core area.

=====  ========  ============  ===================  ========  ===========  ======  ========  ========  ============================
Run    Commit    Stage         Cells                WNS (ps)  TNS (ns)     Hold    Overflow  DRC       Area
=====  ========  ============  ===================  ========  ===========  ======  ========  ========  ============================
r01    0a66f85   synthesis     109,084 (16 slots)   n/a       n/a          n/a     n/a       n/a       20,531 um2 with macros
r02    0a66f85   placement     138,046 (16 slots)   -762.6    -1,222.9     n/a     n/a       n/a       17,805 of 44,786 um2 (55.2%)
r03    none      placement     134,113 (16 slots)   -319.9    -371.2       n/a     n/a       n/a       17,397 of 44,478 um2 (54.6%)
r04    7167578   placement     116,364 (12 slots)   -389.9    -48.8        n/a     n/a       n/a       15,994 of 43,684 um2 (52.4%)
r05a   none      placement     115,619 (12 slots)   -91.1     -0.92        n/a     n/a       n/a       15,885 of 43,599 um2 (52.3%)
r05b   none      placement     126,800 (12 slots)   -206.0    -6.41        n/a     n/a       n/a       17,406 of 46,121 um2 (52.7%)
r05c   none      placement     123,881 (12 slots)   -28.7     -0.05        n/a     n/a       n/a       17,130 of 46,272 um2 (51.9%)
r06    743d16b   placement     127,555 (12 slots)   -0.3      -0.0003      n/a     n/a       n/a       17,721 of 46,365 um2 (53.1%)
r07    94fdde5   clock tree    138,408 (12 slots)   +0.9      0.0          -11.0   n/a       n/a       19,060 of 46,365 um2 (56.0%)
r07    94fdde5   global route  138,408 (12 slots)   n/a       n/a          n/a     1,719     n/a       n/a
r08    none      placement     127,909 (12 slots)   n/a       n/a          n/a     10,777 t  n/a       17,762 of 46,365 um2 (53.2%)
r08    none      clock tree    n/a                  -4.5      -0.046       n/a     n/a       n/a       n/a
r09    none      global route  n/a                  -158.8 g  -13.8 g      -84.1   1,719     n/a       n/a
r10    287c72a   placement     127,926 (12 slots)   n/a       n/a          n/a     46 t      n/a       17,752 of 46,365 um2 (53.2%)
r10    287c72a   clock tree    138,789 (12 slots)   -11.4     -0.038       +9.5    n/a       n/a       19,088 of 46,365 um2 (56.1%)
r10    287c72a   global route  n/a                  -482.0 b  -140.1 b     n/a     316       n/a       n/a
r11    none      global route  n/a                  -205.1 s  -29.5 s      -102.3  336       n/a       n/a
r11    none      route pass 0  n/a                  n/a       n/a          n/a     n/a       54,586 r  n/a
r12    6e357b3   global route  n/a                  -144.2 s  -18.7 s      -37.8   23        n/a       n/a
r12    6e357b3   route pass 0  n/a                  n/a       n/a          n/a     n/a       52,726 r  n/a
r13    0779003   route pass 1  142,153 (12 slots)   -185.7 e  -82.6 e      -41.7   n/a       10,157 r  19,450 of 46,365 um2 (56.8%)
r14    none      placement     129,465 (12 slots)   -99.4     -4.18        n/a     146 t     n/a       17,916 of 46,365 um2 (53.5%)
r14    none      clock tree    140,323 (12 slots)   -12.2     -0.070       +3.6    n/a       n/a       19,349 of 46,365 um2 (56.6%)
r14    none      global route  n/a                  -417.9 b  -67.1 b      n/a     1,268     n/a       n/a
r14    none      route pass 0  n/a                  n/a       n/a          n/a     n/a       48,883 r  n/a
r15    none      placement     136,403 inst.        n/a       n/a          n/a     3,218 t   n/a       n/a
r15    none      clock tree    137,569 (12 slots)   -82.1     -1.35        +5.0    n/a       n/a       18,988 of 46,365 um2 (55.8%)
r16    33d2e37   route         142,153 (12 slots)   -175.8 e  -91.0 e      -40.8   n/a       0 r       19,450 of 46,365 um2 (56.8%)
r17    33d2e37   repair        n/a                  -118.2 w  -3.2 w       +5.0 w  n/a       13,489 p  n/a
r18    6c2d476   ECO patch     142,674 (12 slots)   n/a       n/a          n/a     n/a       n/a       n/a
r19    c27d0c1   ECO patch     142,395 (12 slots)   n/a       n/a          n/a     n/a       n/a       n/a
r20    dd1d980   clock tree    144,098 (12 slots)   -12.4     -0.042       +9.8    n/a       n/a       n/a
r20    dd1d980   global route  n/a                  n/a       n/a          n/a     26        n/a       n/a
r21    5d3ef63   placement     135,106 inst.        n/a       n/a          n/a     5 t       n/a       n/a
r21    5d3ef63   clock tree    144,098 (12 slots)   -12.4     -0.042       +9.8    n/a       n/a       n/a
r21    5d3ef63   global route  146,761 inst.        -219.0    -22.65       -43.7   26 f      n/a       n/a
r22    5d3ef63   placement     n/a                  n/a       n/a          n/a     n/a       n/a       n/a
r23    9113139   global route  146,780 inst.        -114.6    -12.06       -10.9   0 i       n/a       n/a
r24    none      global route  147,120 inst.        -227.0    -20.14       +3.1    0 i       n/a       n/a
r25    df7449c   global route  147,152 inst.        -48.9     -3.33        -14.0   0 i       n/a       n/a
r26    none      global route  146,985 inst.        -158.8    -9.20        -11.9   0 i       n/a       n/a
r25    df7449c   route pass 0  n/a                  n/a       n/a          n/a     n/a       58,967 r  n/a
r27    4509da3   global route  147,187 inst.        -22.7     -0.57        +3.0    0 i       n/a       n/a
r28    none      clock tree    144,104 inst.        -7.3      -0.016       +8.5    n/a       n/a       n/a
r28    none      global route  147,462 inst.        -23.3     -0.29        -7.1    0 i       n/a       n/a
r29    4509da3   route         n/a                  -104.4 e  -13.97 e     -6.0    n/a       0 r       19,232 of 46,365 um2 (56.4%)
r30    17ba2b1   repair        n/a                  -24.7 w   -0.08 w      +5.0 w  n/a       14 p      n/a
r31    none      repair        n/a                  -24.7 w   -0.08 w      +5.0 w  n/a       14 p      n/a
r32    none      clock tree    144,144 inst.        -11.1     -0.019       +9.6    n/a       n/a       n/a
r32    none      global route  147,942 inst.        -43.2     -0.68        -9.2    0 i       n/a       n/a
r35    8ccd080   clock tree    140,246 inst.        -3.7      -0.004       +9.8    n/a       n/a       n/a
r35    8ccd080   global route  140,876 inst.        -11.6     -0.020       +7.3    0 i       n/a       n/a
r35    8ccd080   route         140,876 inst.        n/a       n/a          n/a     n/a       1 r       n/a
r35    aaa4b6a   repair        n/a                  +0.1 w    0.0 w        +5.0 w  n/a       3 p       n/a
r35    515cc62   repair        n/a                  -32.3 e   -0.126 e     +5.1    n/a       0 r       n/a
r36    f3e4f6a   repair 2      n/a                  -10.8 e   -0.072 e     +4.9    n/a       0 r       n/a
r37    f3e4f6a   repair 3      n/a                  -0.76 e   -0.001 e     +5.0    n/a       n/a       n/a
r38    ef120db   reroute       756,241 inst.        -2.6 x    -0.005 x     +4.6    n/a       0 r       n/a
r38    ef120db   repair 4      756,241 inst.        +4.4 x    0.0 x        +4.6    n/a       0 r       18,877 of 46,249 um2 (55.7%)
r39    afd21b2   repair 5      756,155 inst.        +4.5 x    0.0 x        +4.6    n/a       0 r       n/a
r40    95865c3   reroute 2     756,155 inst.        -9.7 x    -0.018 x     +4.5    n/a       0 r       n/a
r40    95865c3   repair 6      756,155 inst.        +3.8 x    0.0 x        +4.5    n/a       0 r       18,881 of 46,249 um2 (55.7%)
r41    95865c3   ECO layout    758,429 inst.        n/a       n/a          n/a     n/a       0 r       18,907 of 46,249 um2 (55.8%)
r41b   edcd399   ECO placed    756,381 inst.        n/a       n/a          n/a     n/a       n/a       n/a
=====  ========  ============  ===================  ========  ===========  ======  ========  ========  ============================

r03 ran on a working copy with part of the timing repair of r02 and decided
nothing; it is kept for the trend. r04 is the run of CI's flow on a clean
clone of 7167578, with ``make flow-report`` added. r05a to r05c ran on working
copies between commits and decided the RTL fixes of commit 1fd39bf. r06 is
``make check-flow`` on a clean clone of 743d16b, with the report and picture
made on its database. r07 ran the stages after placement of 94fdde5 on r06's
placed database. Overflow marked t is from the trial global route on the
placed database (``make grt-probe``), before the tree. Slack marked g is on
global-route parasitics after setup repair, and marked b on global-route parasitics before repair; r09's hold
figure is before hold repair. r08 and r09 ran on working copies of 9fe7ce4 with the floorplan and
global-route changes that their records name; r08's hold after the tree was
read only in the repairing session, so it is not given. r11 ran the stages
after r10's first global route on a working copy of 287c72a with the
global-route stages of 7a43e87 and the route stage of 36028be. Slack marked s
is on the second global route's parasitics after repair. r12 ran the stages
after the tree of 6e357b3 on r10's clock-tree database. DRC marked r counts
the detailed router's own violations after the pass named. r13 ran the route,
final and GDS stages of 0779003 on r12's second global route, with two router
passes; slack marked e is on parasitics extracted from the routed wires. r14 ran the flow of commits a946ff9 to
c521163 (padding, clock gates at their leaves) from r13's power grid on a working copy, and its first global route
and detailed-route pass with the clock rule of 19f9d5a; the detailed router ran on the first global route, without
the repair stage. r15 added a trainer region in global placement (dropped) and the tree of 90cea8c. r15's placement
row counts instances, taps included, since no report was made on it. r18 placed the fill age grant revision's patch on
a copy of r13's routed database, with no routing and no timing, and r19 placed the smaller patch that replaced it the
same way.
r16 ran the route stage of 33d2e37 (20 passes allowed, 10 threads) on r12's second global route, as r13 did with
two; its slack (e) is ``signoff``'s, on the whole sign-off run of its GDS, and its area is r13's, since the route
moves no cell. r17 ran the repair of ``flow/eco.tcl`` on r16's routed block: its slack (w) is the resizer's own
figure after repair, with its new nets on wire load models, and DRC marked p counts the router's violations after
the first pass of routing the changed nets alone, when the run was stopped. r20 runs the flow of dd1d980 (scan
output buffers, clock gates at their leaves) from synthesis, on working copies whose files differ from that
commit's only in comments.
r21 runs the flow of 5d3ef63 from synthesis to the repaired global route on a new machine; its placement row's
overflow (t) is the trial global route of ``make grt-probe``, its global-route overflow (f) the first route's, and its
slack is read on the full second route. r22 fenced the slots into bands in global placement and was stopped in its
placement stage (no figures). r23 reran the repair stage on r21's first route with the second route made incremental
(commit 9113139); its overflow (i) is the incremental route's.
r24 to r26 ran the repair stage again on r21's first route, rebuilt from synthesis on a new machine with the same
figures: r24 with the clock gates delayed at their enables (``flow/gate_skew.tcl``), r25 with that and buffer removal
off in the repair (commit df7449c), r26 with buffer removal off and no gate delayed. Their hold is the repair session's
worst over both corners; read again from r25's saved database it is -46.4 ps at FF.
r25's route row is the router's first pass on its database, after which the route was stopped. r27 adds a second
setup round and hold repair with a setup margin (commit 4509da3); read again from its saved database, hold is -29.4 ps
at FF. r28 is r27 with a setup margin of 100 ps in the hold repairs after the tree, run on a working copy.
r29 ran the route stage (10 threads) on r27's database; its slack (e) and hold are ``signoff``'s, on the whole
sign-off run of its GDS. r30 ran ``flow/eco.tcl`` of 17ba2b1 on r29's routed block: slack (w) is the resizer's own
figure after repair, and DRC marked p counts the router's violations on the changed nets when the run was stopped in
its 21st pass.
r31 repeated r30's repair (same figures) with a second routing round in the same session, which stopped at once
(DRT-0218); p counts the first round's violations after its 24th pass. r32 ran the clock tree with the gates split by
span (the tree of commit 043f2cb) on r27's placement, then the first route and the repair stage as committed, in a
second checkout; its global-route slack and hold are the repair session's.
r38 ran ``flow/reroute.tcl`` and round 4 (``flow/eco.tcl``, ``flow/vt_apply.tcl``) of ef120db on r37's ``7_eco3``;
slack marked x is on our own extraction of its wires (``flow/extract.tcl``) with the constraints read on the
parasitics, and its area is ``check_utilization``'s placed cells, and in brackets its utilization with the macros.
r39 ran round 5 of afd21b2 (``flow/eco.tcl``, then one ``flow/eco_resume.tcl`` session) on r38's ``7_eco4``; slack
marked x as for r38. Its DRC counts the router's markers after the resume; sign-off's deck found 35 spacing markers.
r40 ran the extraction, round 6 (``flow/eco.tcl``, ``flow/vt_apply.tcl``), final stage and GDS of 95865c3 on its
``7_reroute2``; its reroute row's slack is on the extraction of that route before round 6, slack marked x as for r38.
r41 laid the fill age grant revision out on r40's final database (``make eco-layout``, 95865c3); its area is
``check_utilization``'s. r41b placed the plan of edcd399, which leaves scan paths alone, on the same database
(``ECO_ROUTE=0``); its full route was stopped in its first pass.

Records:

- ``r01_first_synthesis.rst``: first synthesis, and ``STREAM_SLOTS`` set to 12.
- ``r02_first_placement.rst``: first placement, 763 ps short, and the RTL
  timing repair that followed.
- ``r04_place.rst``: placement after the repair, 390 ps short on one path
  family.
- ``r05_store_window.rst``: the store-window fix, then stride confirmation and
  the paths it brought, to 28.7 ps short.
- ``r06_place.rst``: placement of the trial netlist with folded scan chains,
  0.3 ps short on one endpoint.
- ``r07_clock_tree.rst``: clock tree and global route on r06's database;
  setup met after the tree, and global-route overflow beside the table macros.
- ``r08_spread_tables.rst``: tables spread over the west region; overflow
  rose to 10,777 around the slots, and legalization was found to break hold
  after the tree's repair.
- ``r09_grt_repair.rst``: repairs on r07's global route; setup 159 ps and hold
  84 ps short on global-route parasitics, stopped in hold repair.
- ``r10_table_channels.rst``: a channel for each table and a corridor north of
  the row; trial overflow 46 tracks.
- ``r11_route.rst``: repair on r10's global route, a second route and the
  first detailed route; the centre of the strip runs out of horizontal tracks.
- ``r12_route.rst``: the route stages again with M4 derated by 0.15; overflow
  23 tracks and hold 37.8 ps short after the second route; the router's
  first pass still leaves 52,726 violations, at the cells' pins.
- ``r13_route.rst``: two router passes on r12's route (10,157 violations, most
  in the crowded centre), the first GDS and the first whole sign-off run.
- ``r14_padding_gates.rst``: cell padding, clock gates cloned at their leaves, the slots' crossing nets by kind,
  and r15's trainer region in the table row, which failed.
- ``r16_route_repair.rst``: routing to no violation in six passes, repair on the extracted parasitics, the
  incremental route of the changed nets, and the sign-off run of the routed block.
- ``r22_slot_bands.rst``: the stream slots fenced into bands for global placement; its placement stage failed.
- ``r21_grt_incremental.rst``: the flow again from synthesis, the repair lost on a full second global route, and
  r23's incremental second route, 104 ps better.
- ``r24_gate_skew.rst``: clock gates delayed where their enables miss; r25 reaches -48.9 ps on the global route,
  within 5% of the period, and r27, with a second setup round, -22.7 ps; r25's first router pass.
- ``r18_eco_layout.rst``: the fill age grant layout on r13's database; 521 cells added against the bound of 300.
- ``r19_eco_layout.rst``: the patch without a new register, proved against the patched RTL; 242 cells added.
- ``r29_route.rst``: r27's global route routed to no violation in ten passes, its sign-off run, the SDC read after
  the parasitics, and r30's repair on the routed block, whose changed nets' route stayed at 14 violations.
- ``r31_eco_sessions.rst``: the repair's second routing round, which cannot run in the session of the first; the
  clock gates split by span (r32), the port registers' clock arrival on the global route against the routed block,
  and a trial that balanced them on the global route, which was dropped.
- ``r35_route.rst``: the whole flow again on the mended RTL; its repaired global route reads -11.6 ps, the best
  so far. r33 and r34 did not end: their build folder was lost with the machine.
- ``r36_repair_rounds.rst``: r35's whole sign-off run, the second and third repair rounds on its routed block, r37's
  partial sign-off run (setup -0.76 ps) and the spacing stage's first check.

- ``r38_reroute.rst``: every net routed again after the three repair rounds (no violation at pass 7), a fourth
  round of threshold-voltage swaps made on the routed wires, and its partial sign-off runs.
- ``r39_slew.rst``: slew repaired on the final wires by a fifth round, its whole sign-off run (drc and routing fail
  on the held route's spacing markers; slack, electrical and clocks pass), and r40, every net routed again after it
  (no violation at pass 7).

- ``r40_final.rst``: round 6 on the block routed again after round 5, its final database's own checks, views and
  whole sign-off run; the fill age grant revision laid out on it (r41), the scan paths that its patch broke, its
  sign-off run, and r41b.

``signoff.csv`` is written by ``signoff run --record``, not by hand: it holds
the figures of r13's whole sign-off run, which a later recorded run is
compared with.

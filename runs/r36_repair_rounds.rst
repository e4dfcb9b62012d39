r36 and r37: more repair rounds on r35's routed block, and the sign-off runs
===========================================================================

r35's whole sign-off run (``signoff run --record``, commit 337b720, on r35's final database after one repair
round) ended SIGNOFF FAIL: 23 checks pass; failed: routing (88 router rule markers, each between a net that the
repair routed and a held net), drc (22 M2/M3 corner-spacing and M4 spacing markers in the deck's 97 windows), slack
(setup -32.3 ps at SS, 7 endpoints, slot 11's claim-gate enables; every hold row passed, so they are removed),
clocks (only its pending row, which no longer failed); open: electrical (48 SE pins of the ring's copy gates on
scan_en's net over 320 ps, worst 466 ps at FF). The project's own checks (check_slvt 15.3% SLVT, check_utilization
55.74%, check_floorplan, the scan flush of all 17 chains, the reset simulation) passed on that final database.

r36 (round 2, flow of f3e4f6a's round 2 settings): resizing alone to a 10 ps margin, TT loaded. The first try with
rebuffering stopped on RSZ-0074. The resizer read +10.2 ps; 33 cells resized, 3 input swaps; 77 nets were routed
again (48 had lost their wires while the incremental route was open), 3 markers, one resumed session clean. On the
extracted parasitics: setup -10.8 ps (TNS 0.072 ns), hold +11.3 / +9.7 / +4.9 ps at SS / TT / FF. ``signoff
--only lvs`` passed on its GDS.

r37 (round 3): the incremental route closed before timing repair, threshold-voltage swaps (4) and input swaps,
repair_design with scan_en free (1 buffer), 1 hold buffer; 6 nets routed, none of the swapped cells' nets lost its
wire. Our extraction: setup +0.4 ps, hold +5.0 ps at FF. ``signoff run --only slack,electrical,clocks,lvs,drc`` on
its final database and GDS: slack open at -0.76 ps (1 endpoint, ``st_addr[4]`` to ``u_runahead/stw_word[89]``), hold
+5.0 ps; electrical passes (the slew row is removed); clocks and lvs pass; drc fails with 6 M2.S.6, 29 M3.S.6 and 4
M4.S.2 markers in its 97 windows. Routing was not judged in that run.

The spacing stage (``make drc``, flow/drc.sh) ran on r37's repaired database at 6 and 8 threads: the deck's
spacing rules over the whole die found 120 markers naming 285 nets, the router's check 688 markers between two nets.
It was stopped there, before routing them again.

# the databases, setup margin, moves and corners of a repair round on the routed block, chosen by ECO_ROUND (1 when
# unset). Round 1 repairs the routed block (7_route) and writes 7_eco; round 2 repairs round 1's result and writes
# 7_eco2; round 3 repairs that and writes 7_eco3. Every net is then routed again (flow/reroute.tcl, 7_reroute); round 4
# swaps threshold voltages on those wires (7_eco4) and round 5 repairs slew (7_eco5). Every net is routed again once
# more (7_reroute2), and round 6 swaps threshold voltages on those wires (7_eco6), which the final stage reads.
# The repair times the nets that it builds without wires, since only the other nets carry extracted parasitics, so
# its estimate is optimistic: r35's first round read +0.1 ps of setup after repair and -32.3 ps once its 139 nets were
# routed and extracted, worst at a claim gate's enable. Round 2 therefore repairs setup to a margin by resizing and
# threshold-voltage swaps alone, building no net: its nets keep their extracted parasitics up to the pins' new places,
# and a cell swapped in threshold voltage alone keeps its wires (flow/eco.tcl). Rebuffering in round 2 also stopped
# on r35's block with RSZ-0074: a tree built from the stored global route of a net that round 1 had routed again did
# not reach every pin. Round 2 also loads TT, so that hold is repaired at every corner that sign-off times (r29's
# sign-off run missed hold at TT by 0.03 ps).
# Round 2 read +10.2 ps after repair and -10.8 ps once its 77 nets were routed again and extracted (r36). Round 3 closes
# the incremental route before it repairs timing, by threshold-voltage swaps (and the input swaps that the resizer
# makes with them, whose nets flow/eco.tcl routes again), so that almost no net is routed again for timing and the
# repair's figures are those of the extracted wires: without the input swaps it ended at -2.3 ps, with them at +8.7 ps. It also frees scan_en from its case analysis for
# repair_design: sign-off found 48 clock-gate SE pins of the ring's copy gates over the slew limit on r35's block,
# which the flow had not timed under the constant
set eco_round 1
# every round repairs slew, capacitance and fanout and then hold, unless it says otherwise below
set eco_repair_design 1
set eco_repair_setup 1
set eco_repair_hold 1
# repair_design's slew target below each pin's limit, in percent
set eco_slew_margin 0
# a round of threshold-voltage swaps alone writes them out (flow/eco.tcl) for flow/vt_apply.tcl, and builds nothing
set eco_swap_list 0
if {[info exists ::env(ECO_ROUND)]} {
    set eco_round $::env(ECO_ROUND)
}
switch -- $eco_round {
    1 {
        set eco_from 7_route
        set eco_to 7_eco
        set eco_setup_margin 0
        set eco_setup_moves {}
        set eco_corners {SS FF}
        set eco_design_free {}
        set eco_swap_routed 0
    }
    2 {
        set eco_from 7_eco
        set eco_to 7_eco2
        set eco_setup_margin 10
        set eco_setup_moves {-skip_buffering -skip_gate_cloning -skip_buffer_removal}
        set eco_corners {SS TT FF}
        set eco_design_free {}
        set eco_swap_routed 0
    }
    3 {
        set eco_from 7_eco2
        set eco_to 7_eco3
        set eco_setup_margin 5
        set eco_setup_moves {-sequence vt_swap}
        set eco_corners {SS TT FF}
        set eco_design_free {scan_en}
        set eco_swap_routed 1
    }
    4 {
        # after the detailed route of every net again (flow/reroute.tcl): threshold-voltage swaps alone, without
        # pin swaps, and no repair that builds a net (slew, capacitance, fanout or hold buffers), so that no wire moves
        # and the block stays as the full route left it. The swaps are written out and made on the routed database
        # by flow/vt_apply.tcl; hold is reported for each corner there
        set eco_from 7_reroute
        set eco_to 7_eco4
        set eco_setup_margin 5
        set eco_setup_moves {-sequence vt_swap -skip_pin_swap}
        set eco_corners {SS TT FF}
        set eco_design_free {}
        set eco_swap_routed 1
        set eco_repair_design 0
        set eco_repair_hold 0
        set eco_swap_list 1
    }
    5 {
        # slew on the final wires: the full route of every net laid some nets longer than the routes that round 3's
        # repair had timed, and r38's block read 47 to 51 pins over the 320 ps limit at each corner in sign-off, on
        # two nets (128 loads of a bank's word-select buffer on M2 and M3, 385 ps at FF; a probe result bit to the
        # three pipes, 325 ps). Round 4 swaps threshold voltages alone and cannot mend a wire's own delay: a probe on
        # r38's block that swapped both drivers to SLVT left the bank's pins at 382 ps. So this round repairs slew,
        # capacitance and fanout with a margin under the limit, as round 1 does, routes the nets that it changed
        # alone with every other wire held (flow/eco_route.tcl), and repairs neither setup nor hold, so that
        # nothing else moves
        set eco_from 7_eco4
        set eco_to 7_eco5
        set eco_corners {SS TT FF}
        set eco_design_free {scan_en}
        set eco_swap_routed 0
        set eco_slew_margin 10
        set eco_repair_setup 0
        set eco_repair_hold 0
    }
    6 {
        # after the second full route (7_reroute2, flow/reroute.tcl on round 5's database): threshold-voltage swaps
        # alone, as in round 4, since round 5's route of its changed nets with the others held left spacing markers
        # (r39) and every net is routed again after it
        set eco_from 7_reroute2
        set eco_to 7_eco6
        set eco_setup_margin 5
        set eco_setup_moves {-sequence vt_swap -skip_pin_swap}
        set eco_corners {SS TT FF}
        set eco_design_free {}
        set eco_swap_routed 1
        set eco_repair_design 0
        set eco_repair_hold 0
        set eco_swap_list 1
    }
    drc {
        # no repair: flow/eco_resume.tcl routes again the nets at the spacing markers of flow/eco_drc.py
        set eco_from 7_eco3
        set eco_to 7_drc
        set eco_corners {SS TT FF}
    }
    default {
        error "eco: no repair round $eco_round"
    }
}

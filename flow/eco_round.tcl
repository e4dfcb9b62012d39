# the databases, setup margin, moves and corners of a repair round on the routed block, chosen by ECO_ROUND (1 when
# unset). Round 1 repairs the routed block (7_route) and writes 7_eco; round 2 repairs round 1's result and writes
# 7_eco2; round 3 repairs that and writes 7_eco3, which the final stage reads.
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
set eco_repair_hold 1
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

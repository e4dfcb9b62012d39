# clock gate skew on the global route's parasitics
# A clock gate's enable is captured at the gate's own clock pin, which the tree reaches one gate delay and the gated
# cluster's wire ahead of the flops that it drives and of the free flops that launch the enable. On the global
# route of r23 the worst setup endpoint was such an enable (a slot's stride gate, -114.6 ps), while the flops behind
# the gate had slack on the paths that they launch. Each gate whose enable misses therefore gets its clock pin
# delayed by buffers placed beside it, one at a time, while the enable misses and while every path launched by the
# flops that it drives keeps the guard below. Delaying the gate moves its flops by the same time: paths into them
# gain it, paths out of them lose it (the guard bounds that) and hold into them loses it (the hold repair after
# this step takes it). The enable's paths from the gate's own flops launch and capture on the same delayed clock.
# The new buffers stand beside their gates, so their short nets are timed on pin loads alone until the parasitics
# are estimated again once at the end: estimating them after each buffer took two minutes a gate.
proc clock_gates {} {
    set gates {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match ICG* [[$inst getMaster] getName]]} {
            lappend gates $inst
        }
    }
    return $gates
}

proc gate_skew {gates buffer_cell guard max_buffers {parasitics -global_routing}} {
    set block [ord::get_db_block]
    set delayed 0
    set inserted 0
    set limited 0
    set number 0
    foreach gate $gates {
        set name [$gate getName]
        set enable [get_pins "$name/ENA"]
        set before [get_property $enable slack_max]
        if {$before >= 0} {
            continue
        }
        # the outputs of the flops that the gate drives
        set outputs {}
        set gclk [[$gate findITerm GCLK] getNet]
        foreach iterm [$gclk getITerms] {
            if {[$iterm isInputSignal]} {
                set flop [[$iterm getInst] getName]
                foreach pin [get_pins -quiet "$flop/QN $flop/Q"] {
                    lappend outputs $pin
                }
            }
        }
        set count 0
        while {$count < $max_buffers} {
            set slack [get_property $enable slack_max]
            if {$slack >= 0} {
                break
            }
            set room [tcl::mathfunc::min 1e9 {*}[lmap pin $outputs {get_property $pin slack_max}]]
            set box [[$gate findITerm CLK] getBBox]
            set x [expr {[$box xMin] / double([$block getDefUnits])}]
            set y [expr {[$box yMin] / double([$block getDefUnits])}]
            insert_buffer -buffer_cell $buffer_cell -load_pins [get_pins "$name/CLK"] -location [list $x $y] \
                -buffer_name "gate_skew_buffer_$number" -net_name "gate_skew_net_$number"
            incr number
            set after [get_property $enable slack_max]
            set room_after [tcl::mathfunc::min 1e9 {*}[lmap pin $outputs {get_property $pin slack_max}]]
            # a buffer stays if the gated flops' paths keep the guard and the worse of the enable and those paths gains
            if {$room_after < $guard || $after <= $slack || min($after, $room_after) <= min($slack, $room)} {
                # undo: the gate's clock pin goes back to the buffer's input net
                # the buffer is the driver of the gate's clock net (insert_buffer adds its scope and a number to the names)
                set inst ""
                foreach iterm [[[$gate findITerm CLK] getNet] getITerms] {
                    if {[$iterm isOutputSignal]} {
                        set inst [$iterm getInst]
                    }
                }
                set input [[$inst findITerm A] getNet]
                set output [[$inst findITerm Y] getNet]
                [$gate findITerm CLK] disconnect
                [$gate findITerm CLK] connect $input
                odb::dbInst_destroy $inst
                odb::dbNet_destroy $output
                incr limited
                break
            }
            incr count
            incr inserted
        }
        if {$count > 0} {
            incr delayed
            puts [format "gate skew: %s enable %.1f to %.1f ps, %d buffers, gated flops' worst launch slack %.1f ps" \
                $name $before [get_property $enable slack_max] $count \
                [tcl::mathfunc::min 1e9 {*}[lmap pin $outputs {get_property $pin slack_max}]]]
        }
    }
    estimate_parasitics $parasitics
    puts "gate skew: $delayed gates delayed by $inserted buffers, $limited stopped at the guard"
}

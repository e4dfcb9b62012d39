set start $::env(FLOW_DB)
source [file join [file dirname [info script]] setup.tcl]
if {[info exists ::env(CI_CASE)]} {
    source $::env(CI_CASE)
}
set block [ord::get_db_block]
set failures 0
proc fail {message} {
    puts "ci: FAIL $message"
    incr ::failures
}

# constraints that match nothing
set sdc [dict create \
    func $::env(PROJECT_ROOT)/constraints/kanjira_lap.func.sdc \
    shift $::env(PROJECT_ROOT)/constraints/kanjira_lap.shift.sdc]
if {[info exists ::env(CI_SDC)]} {
    dict set sdc func $::env(CI_SDC)
}
# shift is read first, so that functional constraints stand for the checks below
foreach mode {shift func} {
    utl::teeStringBegin
    read_sdc [dict get $sdc $mode]
    set text [utl::teeStringEnd]
    foreach line [split $text "\n"] {
        if {[string match {*WARNING*} $line] || [string match {*ERROR*} $line]} {
            fail "$mode sdc: $line"
        }
    }
}

# unconstrained endpoints, in functional mode
# the asynchronous resets have no input delay and are bounded by set_max_delay alone, so a port or pin that check_setup
# lists passes only where a path with a finite slack runs through it
estimate_parasitics -placement
utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
set text [utl::teeStringEnd]
set heading ""
foreach line [split $text "\n"] {
    set item [string trim $line]
    if {$item eq ""} {
        continue
    }
    if {[string match "Warning: There are *" $line]} {
        set heading $item
        continue
    }
    if {[string match "*missing set_input_delay*" $heading]} {
        set paths [find_timing_paths -from [get_ports -quiet $item] -path_delay max]
    } elseif {[string match "*unconstrained endpoints*" $heading]} {
        set paths [find_timing_paths -to [get_pins -quiet $item] -path_delay max]
    } else {
        fail "check_setup: $heading $item"
        continue
    }
    if {[llength $paths] == 0 || [[lindex $paths 0] slack] > 1e20} {
        fail "check_setup: $heading $item"
    }
}

# macros
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        fail "macro $name is not fixed ([$inst getPlacementStatus])"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "macro $name lies outside the core"
    }
    set row [lindex [$block getRows] 0]
    set site [[$row getSite] getWidth]
    set height [[$row getSite] getHeight]
    if {([$box xMin] - [$core xMin]) % $site != 0 || ([$box yMin] - [$core yMin]) % $height != 0} {
        fail "macro $name is off the placement grid"
    }
    foreach other $macros {
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
            && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            fail "macro $name overlaps [$other getName]"
        }
    }
    lappend macros $inst
}

# supply pins
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
        }
    }
}
# cells are not on their rows before detailed placement, so only the grid itself is checked here
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -floorplanning} message]} {
        fail "power grid $net: $message"
    }
}

puts "ci: [llength $macros] macros, $failures failures"
if {$failures > 0} {
    exit 1
}

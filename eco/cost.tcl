set rtl $::env(ECO_RTL)
set revision $::env(FILL_AGE_GRANT)
set libraries $::env(ECO_COST_LIBRARIES)
set sequential [lsearch -inline $libraries *_SEQ_*]

# the bank alone, its macros and clock gates as library cells
yosys read_liberty -lib $sequential
yosys read_liberty -lib $::env(ECO_COST_MACRO)
yosys read_slang $rtl/lap_bank.sv $rtl/lap_sram_1rw.sv $rtl/lap_clock_gate.sv --top lap_bank -G FILL_AGE_GRANT=$revision
yosys hierarchy -top lap_bank
yosys proc
yosys flatten
yosys opt_clean
yosys design -save elaborated

# cells of one part of the bank, mapped as a module of its own with the flow's cells
proc part_cells {selection} {
    yosys design -load elaborated
    yosys select -set part {*}$selection
    yosys submod -name part @part
    yosys synth -top lap_bank
    yosys dfflibmap -liberty $::sequential
    set options {}
    foreach library $::libraries {
        lappend options -liberty $library
    }
    foreach pattern $::env(ECO_COST_DONT_USE) {
        lappend options -dont_use $pattern
    }
    yosys abc -D 1176 {*}$options
    yosys opt_clean
    set report $::env(ECO_COST_BUILD)/count.txt
    yosys tee -q -o $report select -count part/c:*
    yosys tee -q -a $report stat -liberty [lindex $::libraries 0] {*}[concat {*}[lmap library [lrange $::libraries 1 end] {list -liberty $library}]] part
    set file [open $report]
    set text [read $file]
    close $file
    if {![regexp {(\d+) objects} $text -> count] || $count == 0 || ![regexp {Chip area for module '\\part': ([0-9.]+)} $text -> area]} {
        error "eco cost: no cells counted in $report"
    }
    return [list $count $area]
}

# grant and candidate cones, from flops, ports and the valid read to the grant, the fill write and both candidates
# the return decode of the entries feeds them but is left out
lassign [part_cells {w:grant w:fill_write %u w:held_pick %u w:drained_pick %u %cie*:-$bmux[A,S] t:$bmux %d w:fill_load %cie* %d}] cells area
puts [format "eco cost: FILL_AGE_GRANT=%d, grant and candidate cones %d cells (%.2f um2) a bank, %d for eight" \
    $revision $cells $area [expr {8 * $cells}]]

# the logic that the revision adds beside the base cones: the aged flag and request mask, the ripe flags and the
# candidate multiplexers, up to the base's lowest-entry picks
if {$revision != 0} {
    lassign [part_cells {w:contend w:held_pick %u w:drained_pick %u %cie*:-$bmux[A,S]:-$mux[A] t:$bmux %d}] cells area
    puts [format "eco cost: FILL_AGE_GRANT=%d, added logic %d cells (%.2f um2) a bank, %d for eight" \
        $revision $cells $area [expr {8 * $cells}]]
}

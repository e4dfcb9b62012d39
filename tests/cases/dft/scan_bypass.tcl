# the second flop of chain 5 takes scan_in[5] directly, which leaves the first flop off every chain
set block [ord::get_db_block]
set input [[$block findBTerm "scan_in\[5\]"] getNet]

proc scan_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "SI"} {
            lappend loads [$iterm getInst]
        }
    }
    return $loads
}

set first [lindex [scan_loads $input] 0]
set second [lindex [scan_loads [[$first findITerm QN] getNet]] 0]
[$second findITerm SI] disconnect
[$second findITerm SI] connect $input
puts "case: [$second getName] now takes scan_in\[5\], [$first getName] is left out"

# the first flop of chain 5 gets its scan enable from a tie-low cell, so it captures its functional input in shift
set block [ord::get_db_block]
set input [[$block findBTerm "scan_in\[5\]"] getNet]

set first ""
foreach iterm [$input getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
        set first [$iterm getInst]
    }
}
set low ""
foreach inst [$block getInsts] {
    if {[string match TIELO* [[$inst getMaster] getName]]} {
        set low [[$inst findITerm L] getNet]
        break
    }
}
[$first findITerm SE] disconnect
[$first findITerm SE] connect $low
puts "case: [$first getName] has its scan enable tied low"

lassign $argv source target
set file [open $source]
set text [read $file]
close $file

# the budgets of clk count from a register that the netlist lacks, as in a view of another database
if {![regsub -all {(-clock clk -reference_pin \[get_pins \{)[^\}]+(\}\])} $text {\1u_missing_reg/CLK\2} text]} {
    error "no reference register of clk in $source"
}

set file [open $target w]
puts -nonewline $file $text
close $file

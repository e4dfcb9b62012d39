lassign $argv source target
set file [open $source]
set text [read $file]
close $file

# the budgets count from the clock edge at the block's pins, as in a view written before the tree
if {![regsub -all { -reference_pin \[get_pins \{[^\}]+\}\]} $text {} text]} {
    error "no reference register in $source"
}

set file [open $target w]
puts -nonewline $file $text
close $file

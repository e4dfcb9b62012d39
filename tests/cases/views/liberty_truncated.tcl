lassign $argv source target
set file [open $source]
set text [read $file]
close $file

# the model ends in the middle of its cell, as a full disk or a killed run would leave it
set file [open $target w]
puts -nonewline $file [string range $text 0 [expr {[string length $text] / 2}]]
close $file

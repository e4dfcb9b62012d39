lassign $argv source target
set file [open $source]
set text [read $file]
close $file

# the VDD shapes move down to M8
if {![regexp -indices {\n  PIN VDD\n.*?\n  END VDD\n} $text span]} {
    error "no pin VDD in $source"
}
lassign $span first last
set pin [string map {"LAYER M9 ;" "LAYER M8 ;"} [string range $text $first $last]]
set text [string replace $text $first $last $pin]

set file [open $target w]
puts -nonewline $file $text
close $file

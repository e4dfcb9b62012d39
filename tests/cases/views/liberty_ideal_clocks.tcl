lassign $argv source target
set file [open $source]
set text [read $file]
close $file

# clk loses its insertion delay
if {![regexp -indices {\n    pin\("clk"\) \{\n.*?\n    \}\n} $text span]} {
    error "no pin clk in $source"
}
lassign $span first last
set pin [regsub -all {values\("[-\d.]+"\)} [string range $text $first $last] {values("0.0")}]
set text [string replace $text $first $last $pin]

set file [open $target w]
puts -nonewline $file $text
close $file

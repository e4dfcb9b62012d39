lassign $argv source target
set file [open $source]
set text [read $file]
close $file

if {![regsub {\n    pin\("fill_idle"\) \{\n.*?\n    \}\n} $text "\n" text]} {
    error "no pin fill_idle in $source"
}

set file [open $target w]
puts -nonewline $file $text
close $file

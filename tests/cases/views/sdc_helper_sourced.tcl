lassign $argv source target
set file [open $source]
set text [read $file]
close $file

# the view sources the sign-off helper again, as the copy of the constraints did
if {![regsub {\n(# port budgets count from [^\n]*\n)} $text "\n\\1source /opt/signoff/sdc.tcl\n" text]} {
    error "no port budgets in $source"
}

set file [open $target w]
puts -nonewline $file $text
close $file

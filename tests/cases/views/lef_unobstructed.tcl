lassign $argv source target
set file [open $source]
set text [read $file]
close $file

if {![regsub {\n  OBS\n.*?\n  END\n} $text "\n" text]} {
    error "no obstructions in $source"
}

set file [open $target w]
puts -nonewline $file $text
close $file

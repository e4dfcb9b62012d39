lassign $argv source target
set file [open $source]
set text [read $file]
close $file

if {![regsub {\n  PIN fill_idle\n.*?\n  END fill_idle\n} $text "\n" text]} {
    error "no pin fill_idle in $source"
}

set file [open $target w]
puts -nonewline $file $text
close $file

lassign $argv source target
set file [open $source]
set text [read $file]
close $file

# the slow model under the fast corner's name, much as a run with SS and FF both loaded writes its FF model
if {![regsub {library \(kanjira_lap_SS\)} $text {library (kanjira_lap_FF)} text]} {
    error "no library kanjira_lap_SS in $source"
}

set file [open $target w]
puts -nonewline $file $text
close $file

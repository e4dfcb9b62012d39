lassign $argv source target
set file [open $source]
set lines [split [string trimright [read $file] "\n"] "\n"]
close $file

set at [lsearch -regexp $lines {^\S+\s+\d+\s+rst_n\s}]
if {$at < 0} {
    error "no line for rst_n in $source"
}
set lines [linsert $lines $at [lindex $lines $at]]

set file [open $target w]
puts $file [join $lines "\n"]
close $file

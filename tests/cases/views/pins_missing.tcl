lassign $argv source target
set file [open $source]
set lines [split [string trimright [read $file] "\n"] "\n"]
close $file

set at [lsearch -regexp $lines {^\S+\s+\d+\s+fill_idle\s}]
if {$at < 0} {
    error "no line for fill_idle in $source"
}
set lines [lreplace $lines $at $at]

set file [open $target w]
puts $file [join $lines "\n"]
close $file

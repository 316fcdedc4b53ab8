# A copy of the RTL without one reset line (tclsh remove_reset.tcl RTL_DIR COPY_DIR FILE LINE)

lassign $argv source target victim text

file mkdir $target
foreach path [glob $source/*.sv] {
  file copy -force $path $target
}

# The first line of FILE that reads LINE, once trimmed, is dropped from the copy.
set channel [open $target/$victim]
set lines [split [read $channel] \n]
close $channel
set index [lsearch -exact [lmap line $lines {string trim $line}] $text]
if {$index < 0} {
  puts stderr "$victim has no line '$text'"
  exit 1
}
set channel [open $target/$victim w]
puts -nonewline $channel [join [lreplace $lines $index $index] \n]
close $channel
puts "$victim: line [expr {$index + 1}] '$text' removed"

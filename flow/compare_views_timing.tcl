# Compares the worst slacks that the committed SDCs give on the final database with those
# that the stand-alone SDCs give on the netlist view (flow/views_timing.tcl), and checks
# that each plain OpenSTA session read its files without a warning beyond the kit's
# Liberty notes (STA-1212). Exit 1 on any difference over 0.01 ps, a missing or unparsed
# result, or a warning or error in a session log.
# Usage: tclsh compare_views_timing.tcl DIR MODE... ; DIR holds committed_MODE_CORNER.txt,
# standalone_MODE_CORNER.txt and standalone_MODE_CORNER.log.

set dir [lindex $argv 0]
set modes [lrange $argv 1 end]
set keys {setup hold in_setup in_hold out_setup out_hold}
set failed 0
if {![llength $modes]} {
  puts "FAIL  no mode given"
  exit 1
}

proc result {file mode corner} {
  if {![file exists $file]} {
    error "missing $file"
  }
  set handle [open $file]
  set text [string trim [read $handle]]
  close $handle
  if {[llength $text] != 14 || [lindex $text 0] ne $mode || [lindex $text 1] ne $corner} {
    error "unparsed result in $file: $text"
  }
  set values [lrange $text 2 end]
  foreach key $::keys {
    if {![dict exists $values $key] || ![string is double -strict [dict get $values $key]]} {
      error "no $key in $file"
    }
  }
  return $values
}

foreach mode $modes {
  foreach corner {slow fast} {
    set name ${mode}_$corner
    if {[catch {
      set committed [result $dir/committed_$name.txt $mode $corner]
      set standalone [result $dir/standalone_$name.txt $mode $corner]
    } message]} {
      puts "FAIL  $name: $message"
      set failed 1
      continue
    }
    set log $dir/standalone_$name.log
    if {![file exists $log]} {
      puts "FAIL  $name: missing $log"
      set failed 1
      continue
    }
    set handle [open $log]
    set warnings 0
    foreach line [split [read $handle] \n] {
      if {[regexp {Warning|Error|ERROR|WARNING} $line] && ![regexp {Warning 1212:} $line]} {
        puts "FAIL  $name: $line"
        incr warnings
      }
    }
    close $handle
    if {$warnings} {
      set failed 1
    }
    set row {}
    foreach key $keys {
      set a [dict get $committed $key]
      set b [dict get $standalone $key]
      if {abs($a - $b) > 0.01} {
        puts "FAIL  $name $key: committed $a ps, stand-alone $b ps"
        set failed 1
      }
      lappend row [format "%s %+.1f" $key $a]
    }
    puts "$name  [join $row {, }]"
  }
}
if {$failed} {
  puts "views-sdc: FAIL"
  exit 1
}
puts "views-sdc: PASS, the stand-alone SDCs give the committed slacks to within 0.01 ps"

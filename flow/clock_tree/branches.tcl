# Leaf branches of the clk tree and their clock arrivals

# The tap above a clock net, through the buffers and delay cells between them.
proc branch_tap {net} {
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    if {[string match clock_tap_* [$inst getName]]} {
      return [$inst getName]
    }
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} break
    set net [[$inst findITerm A] getNet]
  }
  error "no tap above clock net [$net getName]"
}

# Returns a dict: leaf driver name -> {tap gated arrivals pins}, with each register's late
# rise arrival at its clock pin, in ps, at the slowest corner loaded.
proc branch_arrivals {} {
  set branches [dict create]
  foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {[[[$iterm getInst] getMaster] isBlock]} continue
    set leaf [[[$iterm getNet] getFirstOutput] getInst]
    set name [$leaf getName]
    if {![dict exists $branches $name]} {
      set gated [string match ICG* [[$leaf getMaster] getName]]
      if {!$gated && ![string match clock_leaf_* $name]} {
        error "[get_full_name $pin] is driven by $name, neither a leaf buffer nor a clock gate"
      }
      set input [expr {$gated ? "CLK" : "A"}]
      dict set branches $name [list [branch_tap [[$leaf findITerm $input] getNet]] $gated {} {}]
    }
    set entry [dict get $branches $name]
    lset entry 2 [concat [lindex $entry 2] [get_property $pin arrival_max_rise]]
    lset entry 3 [concat [lindex $entry 3] [list $pin]]
    dict set branches $name $entry
  }
  return $branches
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Per tap: the mean of its free registers, or of all its registers where it has none free.
proc tap_means {branches} {
  set free [dict create]
  set all [dict create]
  dict for {leaf entry} $branches {
    lassign $entry tap gated arrivals
    dict lappend all $tap {*}$arrivals
    if {!$gated} {
      dict lappend free $tap {*}$arrivals
    }
  }
  set means [dict create]
  dict for {tap arrivals} $all {
    if {[dict exists $free $tap]} {
      dict set means $tap [mean [dict get $free $tap]]
    } else {
      dict set means $tap [mean $arrivals]
    }
  }
  return $means
}

proc branch_report {label} {
  set branches [branch_arrivals]
  set means [tap_means $branches]
  set all {}
  set widest 0.0
  set widest_leaf ""
  dict for {leaf entry} $branches {
    lassign $entry tap gated arrivals
    set all [concat $all $arrivals]
    set offset [expr {[mean $arrivals] - [dict get $means $tap]}]
    if {abs($offset) > abs($widest)} {
      set widest $offset
      set widest_leaf $leaf
    }
  }
  set sorted [lsort -real $all]
  set tap_values [lsort -real [dict values $means]]
  puts [format "Clock tree %s: %d registers, mean %.1f ps, %.1f to %.1f ps; tap means %.1f to %.1f ps; widest branch %s %+.1f ps from its tap" \
    $label [llength $all] [mean $all] [lindex $sorted 0] [lindex $sorted end] \
    [lindex $tap_values 0] [lindex $tap_values end] $widest_leaf $widest]
  return $branches
}

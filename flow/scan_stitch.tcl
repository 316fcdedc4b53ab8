# Scan chains: 16 chains stitched by location after global placement

set block [ord::get_db_block]
set db [ord::get_db]
set chains 16
set ::clock_roots [dict create]

# The port a clock net comes from, through buffers, inverters and clock gates.
proc clock_root {net} {
  set name [$net getName]
  if {[dict exists $::clock_roots $name]} {
    return [dict get $::clock_roots $name]
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      dict set ::clock_roots $name [$bterm getName]
      return [$bterm getName]
    }
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    error "clock net $name has no driver"
  }
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master]} {
    set root [clock_root [[$inst findITerm CLK] getNet]]
  } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
    set root [clock_root [[$inst findITerm A] getNet]]
  } else {
    error "clock net $name is driven by $master [$inst getName]"
  }
  dict set ::clock_roots $name $root
  return $root
}

# A flop whose D comes straight from an input port or from a flop of the other clock
# looks like a synchronizer's first stage, and no chain may end on it.
proc first_stage {flop} {
  set net [[$flop findITerm D] getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return 1
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return 0
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      set own [clock_root [[$flop findITerm CLK] getNet]]
      return [expr {[clock_root [[$inst findITerm CLK] getNet]] ne $own}]
    }
    if {![regexp {^(BUF|INV|HB)} $master]} {
      return 0
    }
    set net [[$inst findITerm A] getNet]
  }
  return 0
}

# The clock gate whose branch clocks a flop, or "free" for the ungated tree.
proc clock_gate {flop} {
  set net [[$flop findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      return [$inst getName]
    }
    if {![regexp {^(BUF|INV|CKINV|HB)} $master]} break
    set net [[$inst findITerm A] getNet]
  }
  return free
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Serpentine through bands of 20 rows, so that neighbours in a chain are near each other.
proc serpentine {flops} {
  set band_height [expr {5.4 * [[ord::get_db_block] getDbUnitsPerMicron]}]
  set keyed {}
  foreach flop $flops {
    lassign [center $flop] x y
    set band [expr {int($y / $band_height)}]
    set along [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list $band $along $flop]
  }
  return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]
}

proc output_net {flop} {
  set iterm [$flop findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$flop getName]_scan_qn"]
    $iterm connect $net
  }
  return $net
}

# flops by clock
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  lassign [center $inst] x y
  lappend flops [list $x [clock_root [[$inst findITerm CLK] getNet]] $inst]
}
set count [llength $flops]
set domains [lsort -unique [lmap entry $flops {lindex $entry 1}]]
puts "Scan stitch: $count flops on clocks $domains"

# chains
# Equal slices of the flops sorted from west to east give each chain a vertical strip.
# Inside a chain the clk flops come first and the axi_clk flops last, so a chain changes
# clock at most once, through one lockup latch. The flops of one clock are grouped by
# clock gate, each group in a serpentine and the groups from south to north. Each step
# between two gated branches, or between a branch and the free tree, is a hold path
# across their insertion difference, so a chain takes as few of them as its strip allows.
set flops [lsort -integer -index 0 $flops]
set order {}
set branch_steps 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set first [expr {$chain * $count / $chains}]
  set last [expr {($chain + 1) * $count / $chains - 1}]
  set members {}
  foreach domain {clk axi_clk} {
    set groups [dict create]
    foreach entry [lrange $flops $first $last] {
      if {[lindex $entry 1] eq $domain} {
        set flop [lindex $entry 2]
        dict lappend groups [clock_gate $flop] $flop
      }
    }
    set keyed {}
    dict for {gate group} $groups {
      set sum 0
      foreach flop $group {
        incr sum [lindex [center $flop] 1]
      }
      lappend keyed [list [expr {$sum / [llength $group]}] $gate]
    }
    set part {}
    foreach entry [lsort -integer -index 0 $keyed] {
      set part [concat $part [serpentine [dict get $groups [lindex $entry 1]]]]
    }
    if {[dict size $groups] > 1} {
      incr branch_steps [expr {[dict size $groups] - 1}]
    }
    lappend members $part
  }
  foreach entry [lrange $flops $first $last] {
    if {[lindex $entry 1] ni {clk axi_clk}} {
      error "[[lindex $entry 2] getName] is clocked from [lindex $entry 1]"
    }
  }

  # Move a first-stage flop away from the end of the chain.
  set tail [expr {[llength [lindex $members 1]] ? 1 : 0}]
  set part [lindex $members $tail]
  set end [expr {[llength $part] - 1}]
  while {$end > 0 && [first_stage [lindex $part $end]]} {
    incr end -1
  }
  if {[first_stage [lindex $part $end]]} {
    error "every flop at the end of chain $chain looks like a synchronizer's first stage"
  }
  set part [concat [lreplace $part $end $end] [list [lindex $part $end]]]
  lset members $tail $part
  lappend order $members
}

# stitching
set report [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $report "chain\tposition\tinstance\tclock"
set lengths {}
set lockups 0
set lockup_master [$db findMaster DLLx1_ASAP7_75t_L]
for {set chain 0} {$chain < $chains} {incr chain} {
  lassign [lindex $order $chain] clk_part axi_part

  # chain input, past the port buffer if there is one
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in_$chain"]
    $bterm connect $net
  }
  set loads [$net getITerms]
  if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    set net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
  }

  set position 0
  set previous ""
  foreach flop [concat $clk_part $axi_part] {
    if {$previous ne "" && [lsearch -exact $axi_part $flop] == 0 && [llength $clk_part]} {
      # The chain passes from clk to axi_clk here. A latch open while clk is low holds the
      # shifted bit for half a cycle, so skew between the clocks cannot race it through.
      set latch [odb::dbInst_create $block $lockup_master "scan_lockup_$chain"]
      [$latch findITerm D] connect $net
      [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
      set net [odb::dbNet_create $block "scan_lockup_${chain}_q"]
      [$latch findITerm Q] connect $net
      lassign [center $previous] x y
      $latch setLocation $x $y
      $latch setPlacementStatus PLACED
      incr lockups
    }
    [$flop findITerm SI] connect $net
    puts $report "$chain\t$position\t[$flop getName]\t[clock_root [[$flop findITerm CLK] getNet]]"
    set net [output_net $flop]
    set previous $flop
    incr position
  }
  lappend lengths $position

  # chain output: the RTL ties scan_out low, through a port buffer if there is one
  set bterm [$block findBTerm "scan_out\[$chain\]"]
  set load $bterm
  set tie_net [$bterm getNet]
  set driver [$tie_net getFirstOutput]
  if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set load [[$driver getInst] findITerm A]
    set tie_net [$load getNet]
    set driver [$tie_net getFirstOutput]
  }
  if {$driver eq "NULL" || ![string match TIE* [[[$driver getInst] getMaster] getName]]} {
    error "scan_out\[$chain\] is not tied off in the netlist"
  }
  $load disconnect
  $load connect $net
  if {[llength [$tie_net getITerms]] == 1 && [llength [$tie_net getBTerms]] == 0} {
    odb::dbInst_destroy [$driver getInst]
    odb::dbNet_destroy $tie_net
  }
}
close $report
global_connect

# balance
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
puts "Scan stitch: $chains chains of $shortest to $longest flops, $lockups lockup latches, $branch_steps steps between clock branches"
if {$shortest < 0.95 * $longest} {
  error "scan chains are out of balance: $shortest to $longest flops"
}

# scan_en and test_mode
# Both are constant in the functional SDC, so neither port buffering nor the flow's design
# repair touches their nets, which reach thousands of pins. Each gets a port buffer and a
# planned tree with at most 32 loads on any buffer, with the case analysis lifted meanwhile.
# Left to repair_design alone, the test_mode tree ended in buffers of over 100 loads whose
# slew the routed block could not hold (run r10).
set tree_fanout 32
set held [get_ports {scan_en test_mode}]
unset_case_analysis $held
estimate_parasitics -placement
set dbu [$block getDbUnitsPerMicron]
foreach port {scan_en test_mode} {
  set box [[$block findBTerm $port] getBBox]
  set x [expr {([$box xMax] + 2 * $dbu) / double($dbu)}]
  set y [expr {[$box yMin] / double($dbu)}]
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [get_nets $port] -location [list $x $y] \
    -buffer_name ${port}_buffer -net_name ${port}_buffered

  # Loads are taken in bands from south to north, west to east in each band, and each run
  # of $tree_fanout gets a buffer at its centre. The new buffers are the next level's loads.
  set buffer [[lindex [[[$block findBTerm $port] getNet] getITerms] 0] getInst]
  set net [[$buffer findITerm Y] getNet]
  set level 0
  while {1} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    set count [llength $loads]
    if {$count <= $tree_fanout} break
    set bands [expr {max(1, int(sqrt(double($count) / $tree_fanout)))}]
    set keyed {}
    foreach iterm $loads {
      lassign [center [$iterm getInst]] x y
      lappend keyed [list $x $y $iterm]
    }
    set keyed [lsort -integer -index 1 $keyed]
    set per_band [expr {($count + $bands - 1) / $bands}]
    set index 0
    for {set band 0} {$band < $bands} {incr band} {
      set row [lsort -integer -index 0 [lrange $keyed [expr {$band * $per_band}] [expr {($band + 1) * $per_band - 1}]]]
      for {set first 0} {$first < [llength $row]} {incr first $tree_fanout} {
        set group [lrange $row $first [expr {$first + $tree_fanout - 1}]]
        set sum_x 0
        set sum_y 0
        set pins {}
        foreach entry $group {
          lassign $entry x y iterm
          incr sum_x $x
          incr sum_y $y
          lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        }
        set x [expr {$sum_x / double([llength $group]) / $dbu}]
        set y [expr {$sum_y / double([llength $group]) / $dbu}]
        insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [get_nets [$net getName]] -load_pins $pins \
          -location [list $x $y] -buffer_name ${port}_tree_${level}_$index -net_name ${port}_tree_${level}_$index
        incr index
      }
    }
    puts "Scan stitch: $port tree level $level, $count loads under $index buffers"
    incr level
  }
}
estimate_parasitics -placement
repair_design
set_case_analysis 0 $held

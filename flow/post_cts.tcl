# SRAM clock buffers, axi_clk delay, port budgets from the built tree, timing repair

# The collar register that drives an SRAM input pin, through buffers and inverters.
proc address_register {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set source [$driver getInst]
    set master [[$source getMaster] getName]
    if {[string match SDFH* $master]} {
      return $source
    }
    if {![regexp {^(BUF|INV|HB)} $master]} break
    set net [[$source findITerm A] getNet]
  }
  error "no collar register drives [$inst getName]/$pin"
}

# Each SRAM gets a clock buffer of its own beside its clock pins, fed from the tree a
# few levels above the leaf that clocks its collar's read address register. The SRAM
# then sees its clock ahead of its collar's registers. Its inputs need 50 ps of hold
# (55 with the derate), which the short collar-to-SRAM paths cannot give, while its
# setup needs only 50 ps of a 1 ns cycle, and its read data gains the same time. With the
# SRAM on the collar's own latency, hold repair ran out of buffers at -15 ps after 9,250.
set sram_clock_levels 5
set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster BUFx24_ASAP7_75t_L]
set index 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_64x64"} continue
  set source [[[address_register $inst raddr_in[0]] findITerm CLK] getNet]
  for {set level 0} {$level < $sram_clock_levels} {incr level} {
    set driver [$source getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^(BUF|CKBUF)} [[[$driver getInst] getMaster] getName]]} break
    set source [[[$driver getInst] findITerm A] getNet]
  }

  set buffer [odb::dbInst_create $block $buffer_master "sram_clock_buffer_$index"]
  set net [odb::dbNet_create $block "sram_clock_$index"]
  [$buffer findITerm A] connect $source
  [$buffer findITerm Y] connect $net
  foreach pin {rclk wclk} {
    [$inst findITerm $pin] connect $net
  }

  set pin_box [[$inst findITerm rclk] getBBox]
  set macro_box [$inst getBBox]
  set step [expr {2 * [$block getDbUnitsPerMicron]}]
  if {[$pin_box xMin] == [$macro_box xMin]} {
    set x [expr {[$pin_box xMin] - $step}]
  } else {
    set x [expr {[$pin_box xMax] + $step}]
  }
  $buffer setLocation $x [$pin_box yMin]
  $buffer setPlacementStatus PLACED
  incr index
}

# Gated branches
# The SRAM taps above load the register tree's trunk after the tree builder has balanced
# it against the clock gates, which left every gated branch early, by up to 43 ps at SS
# in run r10's estimate. Each scan step or data path from a free register into an early
# branch is then a hold path across that difference. Each gate whose registers' mean
# arrival is more than 6 ps ahead of the free tree's gets delay buffers ahead of it.
proc branch_arrivals {} {
  set free {}
  set gates [dict create]
  foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {[[[$iterm getInst] getMaster] isBlock]} continue
    set gate free
    set net [$iterm getNet]
    while {$net ne "NULL"} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} break
      set inst [$driver getInst]
      set master [[$inst getMaster] getName]
      if {[string match ICG* $master]} {
        set gate [$inst getName]
        break
      }
      if {![regexp {^(BUF|INV|CKINV|HB)} $master]} break
      set net [[$inst findITerm A] getNet]
    }
    set arrival [get_property $pin arrival_max_rise]
    if {$gate eq "free"} {
      lappend free $arrival
    } else {
      dict lappend gates $gate $arrival
    }
  }
  set offsets [dict create]
  set free_mean [expr {[tcl::mathop::+ {*}$free] / [llength $free]}]
  dict for {gate arrivals} $gates {
    dict set offsets $gate [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals] - $free_mean}]
  }
  return $offsets
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
set delay_cell BUFx2_ASAP7_75t_L
set added 0
for {set round 0} {$round < 8} {incr round} {
  set early {}
  dict for {gate offset} [branch_arrivals] {
    if {$offset < -6.0} {
      lappend early $gate
    }
  }
  if {![llength $early]} break
  foreach gate $early {
    set inst [$block findInst $gate]
    set clock_pin [get_pins [$inst getName]/CLK]
    lassign [$inst getLocation] x y
    insert_buffer -buffer_cell $delay_cell -load_pins $clock_pin \
      -location [list [expr {$x / double([$block getDbUnitsPerMicron])}] [expr {$y / double([$block getDbUnitsPerMicron])}]] \
      -buffer_name gate_delay_$added -net_name gate_delay_$added
    incr added
  }
  estimate_parasitics -placement
}
dict for {gate offset} [branch_arrivals] {
  puts [format "Gated branch %s: %+.1f ps from the free tree" $gate $offset]
}
puts "Gated branches: $added delay buffers"

# axi_clk insertion delay
# The axi_clk tree is far smaller than clk's. Buffers at its root bring its mean latency up
# to clk's, so that paths between the domains see little skew.
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
estimate_parasitics -placement
set root [[$block findBTerm axi_clk] getNet]
set delay_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set index 0
while {[mean_clock_arrival axi_clk slow] < [mean_clock_arrival clk slow] - 10} {
  if {$index == 40} {
    error "axi_clk latency stays short of clk's after $index delay buffers"
  }
  set buffer [odb::dbInst_create $block $delay_master "axi_clk_delay_$index"]
  set net [odb::dbNet_create $block "axi_clk_delay_$index"]
  set loads [$root getITerms]
  lassign [[[lindex $loads 0] getInst] getLocation] x y
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  [$buffer findITerm A] connect $root
  [$buffer findITerm Y] connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  estimate_parasitics -placement
  incr index
}
puts "axi_clk: $index delay buffers, mean latency [format %.1f [mean_clock_arrival axi_clk slow]] ps against clk's [format %.1f [mean_clock_arrival clk slow]] ps"
global_connect
detailed_placement

# The port budgets count from the registers' mean clock arrival, which exists only now.
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement

# Hold in scan shift
# The functional SDC holds scan_en at 0, so the repair above never sees the scan_en tree
# or the shift paths at their 10 ns clocks. Hold is repaired once more under the
# scan_shift SDC, with scan_en free, and the functional constraints are then restored.
unset_case_analysis [get_ports scan_en]
read_sdc [file dirname $::env(FLOW_SDC)]/scan_shift.sdc
estimate_parasitics -placement
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
detailed_placement
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

# Tree step of release 1.2, after the tree builder: leaf branches matched to their taps,
# axi_clk matched to clk, port budgets, timing repair, and the match again on global-route
# parasitics

source [file join [file dirname [file normalize [info script]]] branches.tcl]
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Leaf drivers, smallest first
set ::leaf_sizes {
  buffer {BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f}
  gate {ICGx1 ICGx2 ICGx3 ICGx4 ICGx5}
}
set ::leaf_sizes [dict map {family masters} $::leaf_sizes {
  lmap master $masters {string cat $master _ASAP7_75t_L}
}]

# Leaf drivers start at sizes that held their slew under 45 ps at SS on placement parasitics
# in a trial: free leaves of about 30 registers at BUFx6f, gate copies of about 16 at ICGx4.
foreach leaf [dict keys [branch_arrivals]] {
  set inst [$block findInst $leaf]
  set master [expr {[string match ICG* [[$inst getMaster] getName]] ? "ICGx4_ASAP7_75t_L" : "BUFx6f_ASAP7_75t_L"}]
  $inst swapMaster [$db findMaster $master]
}
estimate_parasitics -placement
branch_report sized

# Branch matching
# Every leaf branch, free or gated, is brought to the free registers of its own tap: a late
# one is sized up a step, an early one sized down a step while its slew allows. A gated
# branch that stays late at its largest size raises its tap's target, by at most
# raise_limit, so that the free registers come towards it. Parasitics are estimated again
# after every round, since a resized driver's net loses them. A branch still early by more
# than pad_early gets a delay cell ahead of its driver, on placement parasitics only; a
# BUFx2 there adds 25 to 30 ps at SS, too coarse for a smaller miss.
set ::pad_count 0
set ::pad_early 20.0
set ::raise_limit 8.0

proc add_pad {inst} {
  set block [ord::get_db_block]
  set input [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
  set source [$input getNet]
  set pad [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] clock_pad_$::pad_count]
  set net [odb::dbNet_create $block clock_pad_${::pad_count}_net]
  $net setSigType CLOCK
  $input disconnect
  $input connect $net
  [$pad findITerm A] connect $source
  [$pad findITerm Y] connect $net
  $pad setLocation {*}[$inst getLocation]
  $pad setPlacementStatus PLACED
  incr ::pad_count
}

proc match_branches {label tolerance slew_limit parasitics} {
  set block [ord::get_db_block]
  for {set round 0} {$round < 12} {incr round} {
    set branches [branch_arrivals]
    set free [tap_means $branches]
    set targets $free
    dict for {leaf entry} $branches {
      lassign $entry tap gated arrivals
      set sizes [dict get $::leaf_sizes [expr {$gated ? "gate" : "buffer"}]]
      if {[[[$block findInst $leaf] getMaster] getName] ne [lindex $sizes end]} continue
      set value [expr {min([mean $arrivals] - $tolerance, [dict get $free $tap] + $::raise_limit)}]
      if {$value > [dict get $targets $tap]} {
        dict set targets $tap $value
      }
    }
    set changed 0
    set padded 0
    dict for {leaf entry} $branches {
      lassign $entry tap gated arrivals
      set offset [expr {[mean $arrivals] - [dict get $targets $tap]}]
      if {abs($offset) <= $tolerance} continue
      set inst [$block findInst $leaf]
      set sizes [dict get $::leaf_sizes [expr {$gated ? "gate" : "buffer"}]]
      set index [lsearch -exact $sizes [[$inst getMaster] getName]]
      if {$offset > 0} {
        if {$index < [llength $sizes] - 1} {
          $inst swapMaster [[ord::get_db] findMaster [lindex $sizes [expr {$index + 1}]]]
          incr changed
        }
        continue
      }
      set output [get_pins $leaf/[expr {$gated ? "GCLK" : "Y"}]]
      if {$index > 0} {
        $inst swapMaster [[ord::get_db] findMaster [lindex $sizes [expr {$index - 1}]]]
        if {[get_property $output slew_max_rise] <= $slew_limit} {
          incr changed
          continue
        }
        $inst swapMaster [[ord::get_db] findMaster [lindex $sizes $index]]
      }
      if {$offset < -$::pad_early && $parasitics eq "-placement"} {
        add_pad $inst
        incr padded
      }
    }
    if {!$changed && !$padded} break
    estimate_parasitics $parasitics
  }
  puts "Clock tree $label: $::pad_count delay cells ahead of leaf drivers so far"
  branch_report $label
}
match_branches placement 4.0 60.0 -placement

# Tap balance
# The taps' means are brought together by sizing their buffers: a tap more than the
# tolerance later than the mean of all taps is sized up a step, an earlier one down a step
# while its slew allows. The leaf branches are then matched again inside each tap.
set ::tap_sizes [lmap master {BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24} {string cat $master _ASAP7_75t_L}]
proc match_taps {label tolerance slew_limit parasitics} {
  set block [ord::get_db_block]
  for {set round 0} {$round < 8} {incr round} {
    set all [dict create]
    dict for {leaf entry} [branch_arrivals] {
      lassign $entry tap gated arrivals
      dict lappend all $tap {*}$arrivals
    }
    set means [dict map {tap arrivals} $all {mean $arrivals}]
    set target [mean [dict values $means]]
    set changed 0
    dict for {tap value} $means {
      set offset [expr {$value - $target}]
      if {abs($offset) <= $tolerance} continue
      set inst [$block findInst $tap]
      set index [lsearch -exact $::tap_sizes [[$inst getMaster] getName]]
      if {$offset > 0 && $index < [llength $::tap_sizes] - 1} {
        $inst swapMaster [[ord::get_db] findMaster [lindex $::tap_sizes [expr {$index + 1}]]]
        incr changed
      } elseif {$offset < 0 && $index > 0} {
        $inst swapMaster [[ord::get_db] findMaster [lindex $::tap_sizes [expr {$index - 1}]]]
        if {[get_property [get_pins $tap/Y] slew_max_rise] <= $slew_limit} {
          incr changed
        } else {
          $inst swapMaster [[ord::get_db] findMaster [lindex $::tap_sizes $index]]
        }
      }
    }
    if {!$changed} break
    estimate_parasitics $parasitics
  }
  set values [lsort -real [dict values $means]]
  puts [format "Clock tree %s: tap means %.1f to %.1f ps against their mean %.1f ps" $label [lindex $values 0] [lindex $values end] $target]
}
match_taps placement 3.0 60.0 -placement
match_branches placement 4.0 60.0 -placement

# SRAM leads
# Each SRAM against the mean clock arrival of the collar registers that drive its pins.
proc collar_registers {inst} {
  set registers {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]
    while {$net ne "NULL"} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} break
      set source [$driver getInst]
      if {[string match SDFH* [[$source getMaster] getName]]} {
        lappend registers [$source getName]
        break
      }
      if {![regexp {^(BUF|INV|HB)} [[$source getMaster] getName]]} break
      set net [[$source findITerm A] getNet]
    }
  }
  return [lsort -unique $registers]
}
proc sram_leads {} {
  set leads {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "fakeregfile_64x64"} continue
    set arrivals [lmap register [collar_registers $inst] {get_property [get_pins $register/CLK] arrival_max_rise}]
    set sram [get_property [get_pins [$inst getName]/rclk] arrival_max_rise]
    lappend leads [expr {[mean $arrivals] - $sram}]
  }
  set leads [lsort -real $leads]
  puts [format "Clock tree: SRAM leads over their collars %.1f to %.1f ps" [lindex $leads 0] [lindex $leads end]]
}
sram_leads

# axi_clk insertion delay
# Delay cells at the axi_clk root bring its mean latency to clk's: a BUFx4 (31 to 35 ps at
# SS) while it is more than 20 ps short, then a BUFx2 while more than 6 ps short. The means
# are taken as the figures script takes them, over every register clock pin and, for clk,
# the SRAM clock pins.
proc clock_mean {clock} {
  set pins [all_registers -clock $clock -edge_triggered -clock_pins]
  if {$clock eq "clk"} {
    foreach inst [[ord::get_db_block] getInsts] {
      if {[[$inst getMaster] getName] eq "fakeregfile_64x64"} {
        lappend pins [get_pins [$inst getName]/rclk] [get_pins [$inst getName]/wclk]
      }
    }
  }
  return [mean [lmap pin $pins {get_property $pin arrival_max_rise}]]
}

source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
estimate_parasitics -placement
set root [[$block findBTerm axi_clk] getNet]
set index 0
foreach {master window} {BUFx4_ASAP7_75t_L 20 BUFx2_ASAP7_75t_L 6} {
  while {[clock_mean axi_clk] < [clock_mean clk] - $window} {
    if {$index == 40} {
      error "axi_clk latency stays short of clk's after $index delay cells"
    }
    set loads [$root getITerms]
    lassign [[[lindex $loads 0] getInst] getLocation] x y
    set buffer [odb::dbInst_create $block [$db findMaster $master] "axi_clk_delay_$index"]
    set net [odb::dbNet_create $block "axi_clk_delay_${index}_net"]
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
}
puts [format "axi_clk: %d delay cells, mean latency %.1f ps against clk's %.1f ps" $index [clock_mean axi_clk] [clock_mean clk]]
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

# Match on global-route parasitics
# Branches matched on placement parasitics moved by 9 to 15 ps once routed, so the match is
# made again on a global route of the whole block. The route stage routes it again.
global_route -congestion_iterations 30
estimate_parasitics -global_routing
branch_report global_route
match_branches global_route 4.0 60.0 -global_routing
match_taps global_route 3.0 60.0 -global_routing
match_branches global_route 4.0 60.0 -global_routing
sram_leads
global_connect
detailed_placement
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

# Worst setup path of release 1.1
# It runs from the BIST run flop through the kept select buffer to a collar's write data
# register and shares only the root and trunk of the tree, so its margin rests on the skew
# between its two taps.
puts "Clock tree: worst setup path through the BIST select buffer"
report_checks -through [get_pins u_control.u_bist.u_select_buffer.u_cell/Y] -path_delay max -digits 1

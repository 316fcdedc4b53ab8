# Targets that sign-off does not measure: SLVT share, utilization, and clock insertion
# delay and skew per clock, at one corner per session.
# Environment: FIGURES_ODB, FIGURES_SPEF, FIGURES_CORNER (slow or fast), FIGURES_OUT,
# FIGURES_BAD=1 to damage the database in memory first, FIGURES_CLOCK_TREE=1 to judge
# release 1.2's clock tree targets as well, and FIGURES_BAD=2 to damage one gate copy.

set kit $::env(FLOW_HOME)/platforms/asap7
set corner $::env(FIGURES_CORNER)
set tag [dict get {slow SS fast FF} $corner]
set failed 0
set passed 0
set out [open $::env(FIGURES_OUT) w]
set bad [expr {[info exists ::env(FIGURES_BAD)] ? $::env(FIGURES_BAD) : 0}]
set clock_tree [expr {[info exists ::env(FIGURES_CLOCK_TREE)] && $::env(FIGURES_CLOCK_TREE) == 1}]
if {$bad == 2 && !$clock_tree} {
  error "FIGURES_BAD=2 damages a gate copy for the per-tap check, which needs FIGURES_CLOCK_TREE=1"
}

proc judge {name ok text} {
  global failed passed out
  set verdict [expr {$ok ? "PASS" : "FAIL"}]
  if {$ok} { incr passed } else { incr failed }
  puts "$verdict  $name  $text"
  puts $out "$verdict\t$name\t$text"
}

# The kit holds a second, later SIMPLE_RVT_FF library. Only the first of each set is
# read, as sign-off does.
set loaded {}
foreach lib [lsort [glob $kit/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_{LVT,RVT,SLVT}_${tag}_nldm_*.lib*]] {
  regexp {asap7sc7p5t_(\w+?)_nldm} [file tail $lib] -> family
  if {$family in $loaded} continue
  lappend loaded $family
  read_liberty $lib
}
read_liberty $kit/lib/NLDM/fakeregfile_64x64.lib
read_db $::env(FIGURES_ODB)
set block [ord::get_db_block]
set db [ord::get_db]

# damaged copy for the check's own test
if {$bad == 1} {
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[$inst isDoNotTouch] || ![regexp {^(.*)_ASAP7_75t_[LR]$} $name -> base]} continue
    set twin [$db findMaster ${base}_ASAP7_75t_SL]
    if {$twin ne "NULL"} {
      $inst swapMaster $twin
    }
  }
  set root [[$block findBTerm axi_clk] getNet]
  set loads [$root getITerms]
  lassign [[[lindex $loads 0] getInst] getLocation] x y
  set previous $root
  for {set index 0} {$index < 12} {incr index} {
    set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_SL] bad_delay_$index]
    set net [odb::dbNet_create $block bad_delay_$index]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set previous $net
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $previous
  }
}

# cell counts and Vt mix
set cells 0
set slvt 0
set lvt 0
set rvt 0
set cell_area 0.0
set macro_area 0.0
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set name [$master getName]
  if {[string match TAPCELL* $name]} {
    set cell_area [expr {$cell_area + $area}]
    continue
  }
  if {[regexp {^(FILLER|DECAP)} $name]} continue
  set cell_area [expr {$cell_area + $area}]
  incr cells
  switch -glob $name {
    *_ASAP7_75t_SL { incr slvt }
    *_ASAP7_75t_L { incr lvt }
    *_ASAP7_75t_R { incr rvt }
  }
}
if {$cells == 0} {
  error "no standard cells in $::env(FIGURES_ODB)"
}
set share [expr {100.0 * $slvt / $cells}]
judge slvt_share [expr {$share <= 32.0}] [format "%.1f%% of %d cells (LVT %d, RVT %d, SLVT %d); limit 32%%" $share $cells $lvt $rvt $slvt]

set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
puts $out [format "INFO\tutilization\t%.1f%% (cells and taps %.0f um2, SRAMs %.0f um2, core %.0f um2)" $utilization $cell_area $macro_area $core_area]
puts [format "INFO  utilization  %.1f%%" $utilization]

# timing at this corner
read_spef $::env(FIGURES_SPEF)
set ::clock_tree_built 1
read_sdc $::env(FIGURES_SDC)
set_propagated_clock [all_clocks]

proc arrival_figures {pins} {
  set arrivals {}
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} {
      error "no clock arrival at [get_full_name $pin]"
    }
    lappend arrivals $arrival
  }
  if {![llength $arrivals]} {
    error "no clock pins to measure"
  }
  set sorted [lsort -real $arrivals]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  return [list [llength $arrivals] [lindex $sorted 0] $mean [lindex $sorted end]]
}

# Registers that a port drives or that drive a port, through combinational cells. Clock,
# scan and test ports are left out, since case analysis holds them in functional mode.
proc sequential {inst} {
  return [regexp {^(SDFH|DFF|DHL|DLL|ICG|fakeregfile)} [[$inst getMaster] getName]]
}

set port_registers {}
foreach bterm [$block getBTerms] {
  if {[regexp {^(clk|axi_clk|scan_en|test_mode|scan_in|scan_out)} [$bterm getName]]} continue
  set net [$bterm getNet]
  if {$net eq "NULL"} continue
  set queue [list $net]
  set seen [dict create]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {[$bterm getIoType] eq "INPUT"} {
        if {![$iterm isInputSignal]} continue
        if {[sequential $inst]} {
          if {$pin eq "D"} { lappend port_registers [$inst getName] }
          continue
        }
        foreach other [$inst getITerms] {
          if {[$other isOutputSignal] && [$other getNet] ne "NULL"} { lappend queue [$other getNet] }
        }
      } else {
        if {![$iterm isOutputSignal]} continue
        if {[sequential $inst]} {
          lappend port_registers [$inst getName]
          continue
        }
        foreach other [$inst getITerms] {
          if {[$other isInputSignal] && [$other getNet] ne "NULL"} { lappend queue [$other getNet] }
        }
      }
    }
  }
}
set port_registers [lsort -unique [string map {\\ ""} $port_registers]]

# Leaf branches of release 1.2's clk tree
# A register's branch is the driver of its clock net, a clock_leaf_* buffer or a clock
# gate copy, and its tap is the first clock_tap_* above that driver through buffers and
# delay cells. Registers that cannot be placed so are counted by cause.
proc trace_taps {} {
  set branches [dict create]
  set tap_of [dict create]
  set free [dict create]
  set causes [dict create]
  set untraced [dict create]
  foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {[[[$iterm getInst] getMaster] isBlock]} continue
    set driver NULL
    if {[$iterm getNet] ne "NULL"} {
      set driver [[$iterm getNet] getFirstOutput]
    }
    if {$driver eq "NULL"} {
      dict incr untraced "the clock pin [get_full_name $pin] has no driver"
      continue
    }
    set leaf [$driver getInst]
    set name [$leaf getName]
    set label [string map {\\ ""} $name]
    if {![dict exists $tap_of $name] && ![dict exists $causes $name]} {
      set master [[$leaf getMaster] getName]
      set gate [string match ICG* $master]
      if {!$gate && ![string match clock_leaf_* $name]} {
        dict set causes $name "$label ($master) drives registers and is neither a clock_leaf_* buffer nor a clock gate"
      } else {
        set input [$leaf findITerm [expr {$gate ? "CLK" : "A"}]]
        set tap ""
        set stop "a chain of more than 64 buffers"
        for {set step 0} {$step < 64} {incr step} {
          set net [$input getNet]
          set above NULL
          if {$net ne "NULL"} {
            set above [$net getFirstOutput]
          }
          if {$above eq "NULL"} {
            set stop [expr {$net eq "NULL" ? "an unconnected clock input" : "the net [$net getName], which no cell drives"}]
            break
          }
          set inst [$above getInst]
          if {[string match clock_tap_* [$inst getName]]} {
            set tap [$inst getName]
            break
          }
          if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
            set stop "[string map {\\ ""} [$inst getName]] ([[$inst getMaster] getName])"
            break
          }
          set input [$inst findITerm A]
        }
        if {$tap eq ""} {
          dict set causes $name "no clock_tap_* above $label, the trace ends at $stop"
        } else {
          dict set tap_of $name $tap
          dict set free $name [expr {!$gate}]
        }
      }
    }
    if {[dict exists $tap_of $name]} {
      dict lappend branches $name $pin
    } else {
      dict incr untraced [dict get $causes $name]
    }
  }
  return [dict create branches $branches tap $tap_of free $free untraced $untraced]
}

# Mean arrival of a tap's free registers, or of all its registers when it has no free
# branch, with the count and whether they are free
proc tap_reference {trace tap} {
  set free_pins {}
  set all_pins {}
  dict for {leaf pins} [dict get $trace branches] {
    if {[dict get $trace tap $leaf] ne $tap} continue
    lappend all_pins {*}$pins
    if {[dict get $trace free $leaf]} {
      lappend free_pins {*}$pins
    }
  }
  if {[llength $free_pins]} {
    return [list [lindex [arrival_figures $free_pins] 2] [llength $free_pins] 1]
  }
  return [list [lindex [arrival_figures $all_pins] 2] [llength $all_pins] 0]
}

proc branch_offset {trace tap pins} {
  return [expr {[lindex [arrival_figures $pins] 2] - [lindex [tap_reference $trace $tap] 0]}]
}

# Damaged gate copy for the per-tap check's own test
# Delay cells go ahead of the copy's clock pin one at a time until its branch is 15 ps late
# on its tap, and the last one takes the fastest size that gets there, so that the branch
# moves little further whatever the corner's delays. The copy with the most room below the
# block's latest register is taken, to keep the skew figure where it was.
if {$bad == 2} {
  set trace [trace_taps]
  set latest [lindex [arrival_figures [concat {*}[dict values [dict get $trace branches]]]] 3]
  set copy ""
  dict for {leaf pins} [dict get $trace branches] {
    if {[dict get $trace free $leaf]} continue
    set room [expr {$latest - [lindex [arrival_figures $pins] 3]}]
    if {$copy eq "" || $room > $most_room} {
      set copy $leaf
      set most_room $room
    }
  }
  if {$copy eq ""} {
    error "FIGURES_BAD=2: no clock gate copy under a clock_tap_* to damage"
  }
  set tap [dict get $trace tap $copy]
  set pins [dict get $trace branches $copy]
  set clock_pin [[$block findInst $copy] findITerm CLK]
  lassign [[$block findInst $copy] getLocation] x y
  set sizes {}
  foreach size {BUFx12f BUFx10 BUFx8 BUFx6f BUFx5 BUFx4f BUFx4 BUFx3 BUFx2} {
    set master [$db findMaster ${size}_ASAP7_75t_SL]
    if {$master ne "NULL"} {
      lappend sizes $master
    }
  }
  set index 0
  while {[branch_offset $trace $tap $pins] <= 15.0} {
    if {$index == 12} {
      error "FIGURES_BAD=2: twelve delay cells did not make [string map {\\ ""} $copy] 15 ps late"
    }
    set buffer [odb::dbInst_create $block [lindex $sizes end] bad_tap_delay_$index]
    set net [odb::dbNet_create $block bad_tap_delay_$index]
    set previous [$clock_pin getNet]
    $clock_pin disconnect
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $net
    $clock_pin connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    if {[branch_offset $trace $tap $pins] > 15.0} {
      foreach master $sizes {
        $buffer swapMaster $master
        if {[branch_offset $trace $tap $pins] > 15.0} break
      }
    }
    incr index
  }
  puts [format "FIGURES_BAD=2: %s under %s has %s ahead of its clock pin, the last a %s, and is %+.1f ps from its tap" \
    [string map {\\ ""} $copy] $tap [expr {$index == 1 ? "one delay cell" : "$index delay cells"}] \
    [[$buffer getMaster] getName] [branch_offset $trace $tap $pins]]
}

foreach clock {clk axi_clk} {
  set pins [all_registers -clock $clock -edge_triggered -clock_pins]
  if {$clock eq "clk"} {
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] eq "fakeregfile_64x64"} {
        lappend pins [get_pins [$inst getName]/rclk] [get_pins [$inst getName]/wclk]
      }
    }
  }
  lassign [arrival_figures $pins] count low mean high
  set latency($clock) $mean
  puts $out [format "INFO\tinsertion_%s\t%d clock pins, late arrival %.1f to %.1f ps, mean %.1f ps, skew %.1f ps" $clock $count $low $high $mean [expr {$high - $low}]]
  puts [format "INFO  insertion_%s  %d pins, %.1f to %.1f ps, mean %.1f ps, skew %.1f ps" $clock $count $low $high $mean [expr {$high - $low}]]

  set at_ports {}
  foreach cell [all_registers -clock $clock -edge_triggered -cells] {
    if {[lsearch -sorted -exact $port_registers [get_full_name $cell]] >= 0} {
      lappend at_ports [get_pins [get_full_name $cell]/CLK]
    }
  }
  if {[llength $at_ports]} {
    lassign [arrival_figures $at_ports] count low mean high
    puts $out [format "INFO\tport_registers_%s\t%d registers, late arrival %.1f to %.1f ps, mean %.1f ps, spread %.1f ps" $clock $count $low $high $mean [expr {$high - $low}]]
    puts [format "INFO  port_registers_%s  %d registers, %.1f to %.1f ps, spread %.1f ps" $clock $count $low $high [expr {$high - $low}]]
  }
}

# Gated branches
# Each clock gate's registers, reached through clock buffers, against the registers on
# the free clk tree. A gated branch that arrives late turns every scan step and data path
# from a free register into it into a hold path across that difference.
set free_pins {}
set gate_pins [dict create]
foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  if {[[[$iterm getInst] getMaster] isBlock]} continue
  set net [$iterm getNet]
  set gate free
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
  if {$gate eq "free"} {
    lappend free_pins $pin
  } else {
    dict lappend gate_pins $gate $pin
  }
}
lassign [arrival_figures $free_pins] count low mean high
set free_mean $mean
puts $out [format "INFO\tfree_clk\t%d registers, late arrival %.1f to %.1f ps, mean %.1f ps" $count $low $high $mean]
set widest 0.0
dict for {gate pins} $gate_pins {
  lassign [arrival_figures $pins] count low mean high
  set offset [expr {$mean - $free_mean}]
  if {abs($offset) > abs($widest)} {
    set widest $offset
  }
  puts $out [format "INFO\tgated_branch\t%s: %d registers, mean %.1f ps, %+.1f ps from the free tree, %.1f to %.1f ps" [string map {\\ ""} $gate] $count $mean $offset $low $high]
}
puts $out [format "INFO\tgated_offset\t%d gates, widest mean difference %+.1f ps from the free tree" [dict size $gate_pins] $widest]
puts [format "INFO  gated_offset  %d gates, widest %+.1f ps" [dict size $gate_pins] $widest]

# The clock tree's own targets, from the floorplan (plan, section "Clock tree"). They
# are reported against the figures here and judged by the timing that they serve.
# Release 1.2's tree is built to them, so with FIGURES_CLOCK_TREE=1 insertion and skew
# are judged as well, and the block-wide gated figure stays a report.
set registers [concat $free_pins {*}[dict values $gate_pins]]
lassign [arrival_figures $registers] count low mean high
lassign [dict get {slow {300 40 10} fast {190 25 10}} $corner] insertion_target skew_target offset_target
set tree_figures [list insertion $mean $insertion_target skew [expr {$high - $low}] $skew_target \
    gated_offset [expr {abs($widest)}] $offset_target]
if {$clock_tree} {
  judge clock_insertion [expr {$mean <= $insertion_target}] \
    [format "mean of %d clk registers %.1f ps; limit %d ps" $count $mean $insertion_target]
  judge clock_skew [expr {$high - $low <= $skew_target}] \
    [format "%.1f ps over %d clk registers, %.1f to %.1f ps; limit %d ps" [expr {$high - $low}] $count $low $high $skew_target]
  set tree_figures [lrange $tree_figures 6 end]

  # Latest register and the cells on its clock path, from the port
  set latest ""
  foreach pin $registers {
    if {[get_property $pin arrival_max_rise] == $high} {
      set latest $pin
      break
    }
  }
  set stages {}
  set net [[sta::sta_to_db_pin $latest] getNet]
  while {$net ne "NULL" && [$net getFirstOutput] ne "NULL"} {
    set inst [[$net getFirstOutput] getInst]
    set stages [linsert $stages 0 "[string map {\\ ""} [$inst getName]] ([[$inst getMaster] getName])"]
    set input [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
    set net [$input getNet]
  }
  puts $out [format "INFO\tlatest_register\t%s at %.1f ps, %d cells from the pin: %s" [get_full_name $latest] $high [llength $stages] [join $stages ", "]]
}
foreach {name value target} $tree_figures {
  set state [expr {$value <= $target ? "within" : "over"}]
  puts $out [format "INFO\tclock_tree_%s\t%.1f ps against the target of %d ps (%s)" $name $value $target $state]
  puts [format "INFO  clock_tree_%s  %.1f ps, target %d ps, %s" $name $value $target $state]
}

# Leaf branches against their own tap
if {$clock_tree} {
  set trace [trace_taps]
  set taps [dict create]
  dict for {leaf tap} [dict get $trace tap] {
    dict lappend taps $tap $leaf
  }
  set traced [llength [concat {*}[dict values [dict get $trace branches]]]]
  set worst ""
  foreach tap [lsort -dictionary [dict keys $taps]] {
    lassign [tap_reference $trace $tap] reference count has_free
    set widest ""
    foreach leaf [dict get $taps $tap] {
      set offset [expr {[lindex [arrival_figures [dict get $trace branches $leaf]] 2] - $reference}]
      if {$widest eq "" || abs($offset) > abs($widest_offset)} {
        set widest $leaf
        set widest_offset $offset
      }
    }
    if {$worst eq "" || abs($widest_offset) > abs($worst_offset)} {
      set worst $widest
      set worst_offset $widest_offset
      set worst_tap $tap
      set worst_basis [expr {$has_free ? "its tap's free mean" : "the mean of its tap"}]
    }
    if {$has_free} {
      set basis [format "free mean %.1f ps over %d registers" $reference $count]
    } else {
      set basis [format "no free registers, so its branches are held to the mean of all its %d registers, %.1f ps" $count $reference]
    }
    set text [format "%s: %s; %d branches, widest %s at %+.1f ps" $tap $basis [llength [dict get $taps $tap]] \
      [string map {\\ ""} $widest] $widest_offset]
    puts $out "INFO\ttap\t$text"
    puts "INFO  tap  $text"
  }
  set untraced [tcl::mathop::+ 0 {*}[dict values [dict get $trace untraced]]]
  dict for {cause number} [dict get $trace untraced] {
    puts $out "INFO\tuntraced\t$number registers: $cause"
  }
  if {$untraced} {
    set first [lindex [dict keys [dict get $trace untraced]] 0]
    judge tap_branches 0 [format "cannot run: %d of %d clk registers are not on a leaf branch under a clock_tap_* (%d causes in the untraced lines), first: %s" \
      $untraced [expr {$traced + $untraced}] [dict size [dict get $trace untraced]] $first]
  } elseif {$worst eq ""} {
    judge tap_branches 0 "cannot run: no clk register outside the SRAMs to trace"
  } else {
    judge tap_branches [expr {abs($worst_offset) <= $offset_target}] [format "worst branch %s under %s at %+.1f ps from %s, %d branches under %d taps; limit %d ps" \
      [string map {\\ ""} $worst] $worst_tap $worst_offset $worst_basis [dict size [dict get $trace branches]] [dict size $taps] $offset_target]
  }
}

# The two trees are matched so that paths between the domains see little skew. The bar is
# 5% of the clk period, the share that sign-off allows between registers at ports.
set difference [expr {$latency(axi_clk) - $latency(clk)}]
judge clock_match [expr {abs($difference) <= 50.0}] [format "axi_clk mean insertion %+.1f ps from clk's; limit 50 ps" $difference]

# Release 1.2 matches axi_clk to clk within 10 ps at SS and only reports the offset at FF.
# The 50 ps bar above stays judged at both corners beside it, so that FF keeps a limit.
if {$clock_tree} {
  set text [format "axi_clk mean insertion %+.1f ps from clk's" $difference]
  if {$corner eq "slow"} {
    judge axi_clk_match [expr {abs($difference) <= 10.0}] "$text; limit 10 ps at SS"
  } else {
    puts $out "INFO\taxi_clk_match\t$text; no limit at FF"
    puts "INFO  axi_clk_match  $text"
  }
}

puts $out "SUMMARY\t$corner\t$passed passed, $failed failed"
close $out
puts "figures $corner: $passed passed, $failed failed"
if {$failed} {
  exit 1
}

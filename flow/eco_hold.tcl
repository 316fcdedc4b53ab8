# Hold ECO on the routed database, both corners in one session
#
# Hold is repaired at FF and SS together, so that no hold buffer costs setup at SS, on
# parasitics extracted from the routed block. Only the nets that the repair changed are
# routed again, and the clock nets must keep their wires exactly.
# Environment: ECO_STEP (extract, repair or route), ECO_IN, ECO_OUT, ECO_MARGIN (ps),
# ECO_THREADS, ECO_CONSTRAINTS (the folder of the mode SDCs that the layout is built with).
# The route step exits with 3 when the router stops on a pin without access.

set kit $::env(FLOW_HOME)/platforms/asap7
set constraints [file normalize $::env(ECO_CONSTRAINTS)]
set results [file dirname $::env(ECO_OUT)]
set_thread_count $::env(ECO_THREADS)

define_corners slow fast
foreach {corner tag} {slow SS fast FF} {
  # The kit holds a second, later SIMPLE_RVT_FF library. Only the first of each set is
  # read, as sign-off does.
  set loaded {}
  foreach lib [lsort [glob $kit/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_{LVT,RVT,SLVT}_${tag}_nldm_*.lib*]] {
    regexp {asap7sc7p5t_(\w+?)_nldm} [file tail $lib] -> family
    if {$family in $loaded} continue
    lappend loaded $family
    read_liberty -corner $corner $lib
  }
  read_liberty -corner $corner $kit/lib/NLDM/fakeregfile_64x64.lib
}
if {$::env(ECO_STEP) eq "route"} {
  read_db $results/eco_placed.odb
} else {
  read_db $::env(ECO_IN)
}
source $kit/setRC.tcl

# routing layers as in the flow
set_global_routing_layer_adjustment M2-M7 0.25
set_routing_layers -clock M4-M7
set_routing_layers -signal M2-M7
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7*}
set block [ord::get_db_block]

# The axi_clk delay buffers and their output nets share names, which a Verilog netlist
# or a SPEF cannot hold, so those nets are renamed.
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} {
    $net rename ${name}_net
    puts "eco: net $name renamed ${name}_net"
  }
}

# Extraction
# RCX rewrites the wires of every net that it extracts, which drops the router's patches
# and gives the clock nets' rule one width on all layers, so it runs in a session of its
# own. The database of that session is not kept.
if {$::env(ECO_STEP) eq "extract"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $kit/rcx_patterns.rules
  write_spef $results/eco_routed.spef
  exit
}

# Wire shapes of a net, in an order that does not depend on the encoding
proc wire_shapes {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set shapes {}
  set rects {}
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set last {}
  set rule {}
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    set layer [[$decoder getLayer] getName]
    switch $op [list \
      $odb::dbWireDecoder_PATH - $odb::dbWireDecoder_JUNCTION - $odb::dbWireDecoder_SHORT {
        set last {}
        set rule {}
      } $odb::dbWireDecoder_RULE {
        set rule [[[$decoder getRule] getNonDefaultRule] getName]
      } $odb::dbWireDecoder_POINT - $odb::dbWireDecoder_POINT_EXT {
        set point [expr {$op == $odb::dbWireDecoder_POINT ? [$decoder getPoint] : [$decoder getPoint_ext]}]
        if {[llength $point] > 2} {
          lappend shapes [list extension $layer {*}$point]
        }
        set point [lrange $point 0 1]
        if {$last ne "" && $last ne $point} {
          lappend shapes [list $layer $rule {*}[lsort [list $last $point]]]
        }
        set last $point
      } $odb::dbWireDecoder_VIA {
        lappend shapes [list [[$decoder getVia] getName] {*}$last]
      } $odb::dbWireDecoder_TECH_VIA {
        lappend shapes [list [[$decoder getTechVia] getName] {*}$last]
      } $odb::dbWireDecoder_RECT {
        lappend rects [list $layer {*}$last]
      }]
  }

  # The decoder gives no patch sizes, so they are read from the encoding, in the same order.
  set index 0
  for {set i 0} {$i < [$wire length]} {incr i} {
    if {([$wire getOpcode $i] & 0x1f) == 14} {
      lappend shapes [list patch {*}[lindex $rects $index] [$wire getData $i] [$wire getData [expr {$i + 1}]] \
        [$wire getData [expr {$i + 2}]] [$wire getData [expr {$i + 3}]]]
      incr index
    }
  }
  return [lsort $shapes]
}

# Boxes of a net's shapes on M1 and M2, where cell pins are reached, from wire_shapes
proc pin_layer_boxes {shapes {margin 0}} {
  set boxes {}
  foreach shape $shapes {
    if {[lindex $shape 0] in {M1 M2}} {
      lassign $shape layer rule from to
      lassign $from x1 y1
      lassign $to x2 y2
    } elseif {[lindex $shape 0] in {VIA12 VIA23}} {
      lassign $shape via x1 y1
      lassign $shape via x2 y2
    } else {
      continue
    }
    lappend boxes [list [expr {min($x1, $x2) - $margin}] [expr {min($y1, $y2) - $margin}] \
      [expr {max($x1, $x2) + $margin}] [expr {max($y1, $y2) + $margin}]]
  }
  return $boxes
}

# Route step
# The router stops with DRT-1231 on a pin that an untouched net's wires hide, and a
# second route in the same session does not converge. Each such pin is kept in a list,
# the wires of every net that reaches within 0.5 um of its cell are removed in a new
# session, and the route runs again there.
if {$::env(ECO_STEP) eq "route"} {
  set access_list $results/access_pins.txt
  set access_pins {}
  if {[file exists $access_list]} {
    set handle [open $access_list]
    set access_pins [split [string trim [read $handle]] \n]
    close $handle
  }
  set cleared 0
  foreach pin $access_pins {
    set iterm [$block findITerm $pin]
    if {$iterm eq "NULL"} {
      error "eco: no pin $pin"
    }
    set box [[$iterm getInst] getBBox]
    set margin 500
    set area [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
      [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    foreach net [$block getNets] {
      if {[$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL"} continue
      foreach shape [pin_layer_boxes [wire_shapes $net]] {
        lassign $shape xl yl xh yh
        if {$xl <= [lindex $area 2] && $xh >= [lindex $area 0] && $yl <= [lindex $area 3] && $yh >= [lindex $area 1]} {
          odb::dbWire_destroy [$net getWire]
          incr cleared
          break
        }
      }
    }
  }
  puts "eco: [llength $access_pins] pins without access so far, $cleared nets beside them lose their wires"

  set clock_wires [dict create]
  set handle [open $results/clock_wires.txt]
  foreach line [split [string trim [read $handle]] \n] {
    dict set clock_wires [lindex $line 0] [lindex $line 1]
  }
  close $handle

  set route [list detailed_route -output_drc $results/eco_route.drc.rpt -droute_end_iter 64 -verbose 1]
  if {[catch {tee -variable route_log $route} message]} {
    set found [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $route_log]
    if {$message ne "DRT-1231" || $found eq ""} {
      error $message
    }
    set handle [open $access_list a]
    foreach {line pin} $found {
      puts $handle $pin
      puts "eco: DRT-1231 at $pin"
    }
    close $handle
    exit 3
  }
  write_db $results/eco_routed.odb

  # Clock wires and violations
  # The router also rips up clock nets beside the changed ones, and nothing in the
  # router holds them, so the count of clock nets with new wires is reported.
  set moved {}
  dict for {name shapes} $clock_wires {
    set net [$block findNet $name]
    if {$net eq "NULL" || [wire_shapes $net] ne $shapes} {
      lappend moved $name
    }
  }
  puts "eco: [expr {[dict size $clock_wires] - [llength $moved]}] of [dict size $clock_wires] clock nets keep their wires"
  if {[file size $results/eco_route.drc.rpt] > 0} {
    error "eco: detailed routing left violations, see $results/eco_route.drc.rpt"
  }

  # Rows carry the Vt of their cells, so each flavour needs its own fill.
  set fill_cells {}
  foreach flavour {L R SL} {
    foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
      lappend fill_cells ${cell}_ASAP7_75t_$flavour
    }
  }
  filler_placement $fill_cells
  check_placement
  global_connect
  write_db $results/eco_filled.odb

  # Setup at SS on the new route
  # The database is written ahead of the extraction, which rewrites the wires.
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $kit/rcx_patterns.rules
  write_spef $results/eco_filled.spef
  foreach corner {slow fast} {
    read_spef -corner $corner $results/eco_filled.spef
  }
  set ::clock_tree_built 1
  set failed {}
  foreach mode {scan_shift func bist} {
    unset_case_analysis [get_ports {scan_en test_mode}]
    unset_case_analysis [get_pins u_control.u_bist.u_select_buffer.u_cell/Y]
    read_sdc $constraints/$mode.sdc
    set_propagated_clock [all_clocks]
    set setup [sta::worst_slack -max -corner slow]
    puts "eco: after routing $mode setup SS [format %.1f $setup] hold SS [format %.1f [sta::worst_slack -min -corner slow]]\
      hold FF [format %.1f [sta::worst_slack -min -corner fast]]"
    if {$setup < 0} {
      lappend failed "$mode [format %.1f $setup] ps"
    }
  }
  if {$failed ne ""} {
    error "eco: setup at SS negative after routing: [join $failed {, }]"
  }
  file rename -force $results/eco_filled.odb $::env(ECO_OUT)
  exit
}

# state before the repair
set clock_wires [dict create]
set before [dict create]
set pins_before [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    dict set clock_wires [$net getName] [wire_shapes $net]
  }
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  dict set pins_before [$net getName] [lsort $pins]
}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
puts "eco: [dict size $clock_wires] clock nets recorded"

# parasitics from the extraction step
foreach corner {slow fast} {
  read_spef -corner $corner $results/eco_routed.spef
}
set ::clock_tree_built 1

remove_fillers
global_route -start_incremental

# Port buffers
# Chain ends that the stitch joined straight to a scan port get a buffer, as every other
# port has. Sign-off wants a buffer at each port that switches, so tied outputs are left.
set buffer_cell [lindex [get_lib_cells */BUFx2_ASAP7_75t_L] 0]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL" || [regexp {^(clk|axi_clk)$} [$bterm getName]]} continue
  set net [$bterm getNet]
  set bare 0
  foreach iterm [$net getITerms] {
    set master [[[$iterm getInst] getMaster] getName]
    if {[$bterm getIoType] eq "OUTPUT" && ![$iterm isOutputSignal]} continue
    if {![regexp {^(BUF|TIE)} $master]} {
      set bare 1
    }
  }
  if {$bare} {
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / [$block getDbUnitsPerMicron]}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / [$block getDbUnitsPerMicron]}]
    set core [$block getCoreArea]
    set x [expr {max($x, [$core xMin] / double([$block getDbUnitsPerMicron]) + 1.0)}]
    insert_buffer -buffer_cell $buffer_cell -net [get_nets [$net getName]] -location [list $x $y] \
      -buffer_name [string map {[ _ ] {}} port_buffer_[$bterm getName]]
    puts "eco: buffer at port [$bterm getName]"
  }
}

# Test-control trees
# scan_en and test_mode are held by case analysis in every mode, so no mode's repair
# sees the slew of their trees. They are repaired once with both free. In run r12 the
# top of the test_mode tree reached 0.56 ns at SS.
read_sdc $constraints/func.sdc
unset_case_analysis [get_ports {scan_en test_mode}]
set_propagated_clock [all_clocks]
puts "eco: test-control trees"
repair_design -slew_margin 10 -verbose

# Slew and hold, scan shift first, with scan_en free, then the functional and BIST
# constraints on top. The repair only adds and sizes up buffers, so the order of the
# modes does not undo a repair. The scan_en tree is repaired in scan shift alone, since
# the other modes hold it constant.
foreach mode {scan_shift func bist} {
  if {$mode eq "func"} {
    unset_case_analysis [get_ports test_mode]
  }
  read_sdc $constraints/$mode.sdc
  set_propagated_clock [all_clocks]
  puts "eco: $mode"
  repair_design -slew_margin 10 -verbose
  repair_timing -hold -hold_margin $::env(ECO_MARGIN) -verbose
  foreach corner {slow fast} {
    puts "eco: $mode $corner setup [format %.1f [sta::worst_slack -max -corner $corner]]\
      hold [format %.1f [sta::worst_slack -min -corner $corner]]"
  }
}

# Legalization
# Cells that the repair left as they were are locked, so that only new and resized
# cells move and no clock net loses its wires. The clock wires on M1 and M2 are kept
# free of new cells by blockages, since the router cannot reach a pin under them
# without moving the clock net.
set blockages {}
dict for {name shapes} $clock_wires {
  foreach box [pin_layer_boxes $shapes [[[lindex [$block getRows] 0] getSite] getWidth]] {
    lappend blockages [odb::dbBlockage_create $block {*}$box]
  }
}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name]
      && [lindex [dict get $before $name] 1] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
foreach blockage $blockages {
  odb::dbBlockage_destroy $blockage
}
check_placement

# Setup at SS before routing
# The repair loop stacks the modes, so each check first clears the case analysis that
# another mode set.
proc check_slack {stage} {
  global constraints
  set failed {}
  foreach mode {scan_shift func bist} {
    unset_case_analysis [get_ports {scan_en test_mode}]
    unset_case_analysis [get_pins u_control.u_bist.u_select_buffer.u_cell/Y]
    read_sdc $constraints/$mode.sdc
    set_propagated_clock [all_clocks]
    set setup [sta::worst_slack -max -corner slow]
    puts "eco: $stage $mode setup SS [format %.1f $setup] hold SS [format %.1f [sta::worst_slack -min -corner slow]]\
      hold FF [format %.1f [sta::worst_slack -min -corner fast]]"
    if {$setup < 0} {
      lappend failed "$mode [format %.1f $setup] ps"
    }
  }
  if {$failed ne ""} {
    error "eco: setup at SS negative $stage: [join $failed {, }]"
  }
}
check_slack "before routing"

# Nets whose pins changed, or whose cells moved, lose their wires and are routed again.
set dirty [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set dirty [$net getName] $net
    }
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  if {![dict exists $pins_before [$net getName]] || [dict get $pins_before [$net getName]] ne [lsort $pins]} {
    dict set dirty [$net getName] $net
  }
}
puts "eco: [dict size $dirty] nets changed"

# Signal wires on M1 and M2 over a new or moved cell block its pins, so those nets are
# routed again as well. The cells are looked up in bins of 8 um.
set bin 8000
set cells [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
    continue
  }
  set box [$inst getBBox]
  for {set x [expr {[$box xMin] / $bin}]} {$x <= [$box xMax] / $bin} {incr x} {
    for {set y [expr {[$box yMin] / $bin}]} {$y <= [$box yMax] / $bin} {incr y} {
      dict lappend cells $x,$y [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}
set crossing 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL" || [dict exists $dirty [$net getName]]} continue
  foreach box [pin_layer_boxes [wire_shapes $net]] {
    lassign $box xl yl xh yh
    set hit 0
    for {set x [expr {$xl / $bin}]} {$x <= $xh / $bin && !$hit} {incr x} {
      for {set y [expr {$yl / $bin}]} {$y <= $yh / $bin && !$hit} {incr y} {
        if {![dict exists $cells $x,$y]} continue
        foreach cell [dict get $cells $x,$y] {
          lassign $cell cxl cyl cxh cyh
          if {$xl <= $cxh && $xh >= $cxl && $yl <= $cyh && $yh >= $cyl} {
            set hit 1
            break
          }
        }
      }
    }
    if {$hit} {
      dict set dirty [$net getName] $net
      incr crossing
      break
    }
  }
}
puts "eco: $crossing more nets cross new or moved cells"

foreach net [dict values $dirty] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

# Routing of the changed nets
# The incremental global route gives guides to the changed nets alone. The detailed
# router can still rip up other nets, clock nets included, so their wires are compared
# afterwards.
global_route -end_incremental -verbose
write_db $results/eco_placed.odb
set handle [open $results/clock_wires.txt w]
dict for {name shapes} $clock_wires {
  puts $handle [list $name $shapes]
}
close $handle
file delete $results/access_pins.txt

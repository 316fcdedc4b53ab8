# Release 1.1 functional ECO on the signed-off 1.0 layout
#
# The patch from patch_netlist.py is applied to the routed and filled 1.0 block: new cells
# and nets, loads moved from the copied thresholds to the selection flops, and the inputs
# of changed flops and ports rewired. Gates left driving nothing are removed. New flops
# become scan flops on the nearest leaf of their own clock that has room, and join
# chains of that clock. New cells go into free sites near their cone with every start
# cell locked, hold and slew are repaired at both corners, and the changed nets and those
# crossing new cells lose their wires for flow/eco_hold.tcl's route step.
# Environment: ECO_IN, ECO_SPEF, ECO_PATCH, ECO_CHAINS, ECO_OUT, ECO_MARGIN (ps), ECO_THREADS,
# ECO_CONSTRAINTS (the folder of release 1.0's build constraints).

set kit $::env(FLOW_HOME)/platforms/asap7
set constraints [file normalize $::env(ECO_CONSTRAINTS)]
set script_dir [file dirname [file normalize [info script]]]
set results [file dirname $::env(ECO_OUT)]
set_thread_count $::env(ECO_THREADS)

define_corners slow fast
foreach {corner tag} {slow SS fast FF} {
  set loaded {}
  foreach lib [lsort [glob $kit/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_{LVT,RVT,SLVT}_${tag}_nldm_*.lib*]] {
    regexp {asap7sc7p5t_(\w+?)_nldm} [file tail $lib] -> family
    if {$family in $loaded} continue
    lappend loaded $family
    read_liberty -corner $corner $lib
  }
  read_liberty -corner $corner $kit/lib/NLDM/fakeregfile_64x64.lib
}
read_db $::env(ECO_IN)
source $kit/setRC.tcl
# Clock wires are estimated on M5, as the flow does after the tree: the kit's clock
# figure (51 ohm/um), or the signal figure where no clock is defined yet, would make
# each leaf that gains flops look later than routed.
set_wire_rc -clock -layer M5

# routing layers as in the flow
set_global_routing_layer_adjustment M2-M7 0.25
set_routing_layers -clock M4-M7
set_routing_layers -signal M2-M7
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7*}
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# wire shapes, as flow/eco_hold.tcl records them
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

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Netlist names carry brackets, which the database keeps escaped.
proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst [db_name $name]]
  if {$inst eq "NULL"} {
    error "eco: no instance $name in the start database"
  }
  return $inst
}

# state of the start layout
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
puts "eco: [dict size $before] start cells, [dict size $clock_wires] clock nets recorded"

# A trial on an unrouted database has no SPEF and runs on placement estimates.
proc read_parasitics {} {
  if {$::env(ECO_SPEF) eq ""} {
    estimate_parasitics -placement
    return
  }
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(ECO_SPEF)
  }
}
read_parasitics
set ::clock_tree_built 1

# Fillers are taken out so that new cells find sites, and come back later wherever no new
# cell landed, under their own names.
set fillers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    lappend fillers [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
}
remove_fillers
global_route -start_incremental

# Patch
set handle [open $::env(ECO_PATCH)]
set patch {}
foreach line [split [read $handle] \n] {
  if {$line eq "" || [string index $line 0] eq "#"} continue
  lappend patch $line
}
close $handle

# new cells, flops as their scan twins
set created [dict create]
set new_flops {}
set output_net [dict create]
foreach command $patch {
  if {[lindex $command 0] ne "cell"} continue
  lassign $command - name master
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master -> drive vt]} {
    set master SDFHx${drive}_ASAP7_75t_$vt
    set inst_name [db_name $name]
  } else {
    set inst_name eco_nt[string trim $name _]
  }
  set cell [$db findMaster $master]
  if {$cell eq "NULL"} {
    error "eco: no master $master"
  }
  set inst [odb::dbInst_create $block $cell $inst_name]
  dict set created $name $inst
  if {[string match SDFH* $master]} {
    lappend new_flops $inst
  }
  foreach mterm [$cell getMTerms] {
    if {[$mterm getIoType] eq "OUTPUT" && [$mterm getSigType] eq "SIGNAL"} {
      set net [odb::dbNet_create $block ${inst_name}_[$mterm getName]]
      [$inst findITerm [$mterm getName]] connect $net
      dict set output_net "$name [$mterm getName]" $net
    }
  }
}
puts "eco: [dict size $created] cells created, [llength $new_flops] of them flops"

# A signal of the patch as a net of the database. An input port's loads hang on its port
# buffer's output.
set ties 0
proc signal_net {signal load} {
  global output_net block db ties
  lassign $signal kind name pin
  switch $kind {
    new {
      return [dict get $output_net "$name $pin"]
    }
    inst {
      set iterm [[find_inst $name] findITerm $pin]
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        error "eco: $name/$pin drives no net"
      }
      return $net
    }
    port {
      set net [[$block findBTerm $name] getNet]
      set loads [$net getITerms]
      if {[llength $loads] == 1 && [regexp {^BUF} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        set net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
      }
      return $net
    }
    const {
      set master [$db findMaster [expr {$name ? "TIEHIx1_ASAP7_75t_L" : "TIELOx1_ASAP7_75t_L"}]]
      set tie [odb::dbInst_create $block $master eco_nt_tie_[incr ties]]
      set net [odb::dbNet_create $block eco_nt_tie_${ties}_net]
      [$tie findITerm [expr {$name ? "H" : "L"}]] connect $net
      lappend ::tie_cells [list $tie $load]
      return $net
    }
  }
  error "eco: unknown signal $signal"
}
set tie_cells {}

# Nets that lose loads, whose drivers may be left dead
set orphaned {}

# Loads of the copied thresholds move to the selection flops, all but the scan chain:
# a scan input, a lockup latch, or a buffer whose loads are all on the scan chain (a
# hold buffer of the chain) stays.
proc scan_only {inst} {
  if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
    return 0
  }
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL" || [llength [$net getBTerms]]} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set load [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SI" || [string match scan_lockup_* [$load getName]] || [scan_only $load]} continue
    return 0
  }
  return 1
}
foreach command $patch {
  if {[lindex $command 0] ne "move"} continue
  lassign $command - from from_pin to to_pin
  set net [[[find_inst $from] findITerm $from_pin] getNet]
  set target [dict get $output_net "$to $to_pin"]
  set moved 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SI" || [string match scan_lockup_* [$inst getName]] || [scan_only $inst]} continue
    $iterm disconnect
    $iterm connect $target
    incr moved
  }
  if {$moved == 0} {
    error "eco: $from drives no load to move"
  }
  puts "eco: $moved loads of $from move to $to"
}

# Input pins of the new cells. Clock pins of flops wait for their leaf.
set flop_clocks [dict create]
foreach command $patch {
  if {[lindex $command 0] ne "pin"} continue
  lassign $command - name pin signal
  set inst [dict get $created $name]
  if {$pin eq "CLK" && [string match SDFH* [[$inst getMaster] getName]]} {
    dict set flop_clocks $inst $signal
    continue
  }
  [$inst findITerm $pin] connect [signal_net $signal [$inst findITerm $pin]]
}

# Inputs of kept flops, and output ports, that now take new logic. A pin behind buffers
# of its own is rewired at the first of them, so that the buffers stay.
proc rewire {iterm net} {
  global orphaned
  while {1} {
    set current [$iterm getNet]
    set driver [$current getFirstOutput]
    if {$driver eq "NULL" || [llength [$current getITerms]] != 2 || [llength [$current getBTerms]] != 0} break
    set inst [$driver getInst]
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} break
    set iterm [$inst findITerm A]
  }
  lappend orphaned [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
}
set rewired 0
foreach command $patch {
  switch [lindex $command 0] {
    rewire {
      lassign $command - name pin signal
      rewire [[find_inst $name] findITerm $pin] [signal_net $signal {}]
      incr rewired
    }
    port {
      lassign $command - name signal
      # The port gets a buffer, as every port that switches has.
      set port_net [[$block findBTerm $name] getNet]
      set driver [$port_net getFirstOutput]
      if {$driver ne "NULL"} {
        set stub [odb::dbNet_create $block eco_nt_[string map {[ _ ] {}} $name]_stub]
        $driver disconnect
        $driver connect $stub
        lappend orphaned $stub
      }
      set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_L] [string map {[ _ ] {}} port_buffer_$name]]
      [$buffer findITerm A] connect [signal_net $signal {}]
      [$buffer findITerm Y] connect $port_net
      dict set created port_buffer_$name $buffer
      incr rewired
    }
  }
}
puts "eco: $rewired flop inputs and ports rewired"

# Dead logic
# Gates whose outputs drive nothing are removed, back through their cones, with the nets
# left empty. Flops, clock gates, SRAMs and physical cells stay.
set removed {}
set work [lmap net $orphaned {$net getName}]
while {[llength $work]} {
  set net [$block findNet [lindex $work 0]]
  set work [lrange $work 1 end]
  if {$net eq "NULL"} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  set inst [$driver getInst]
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(SDFH|ICG|DLL|TAP|FILL|DECAP)} [$master getName]]} continue
  set used 0
  set inputs {}
  set outputs {}
  foreach iterm [$inst getITerms] {
    set pin_net [$iterm getNet]
    if {$pin_net eq "NULL" || [$pin_net isSpecial]} continue
    if {[$iterm isOutputSignal]} {
      lappend outputs $pin_net
      if {[llength [$pin_net getBTerms]] || [llength [$pin_net getITerms]] > 1} {
        set used 1
      }
    } elseif {[$iterm isInputSignal]} {
      lappend inputs [$pin_net getName]
    }
  }
  if {$used} continue
  lappend removed [$inst getName]
  odb::dbInst_destroy $inst
  foreach output $outputs {
    if {[llength [$output getITerms]] == 0 && [llength [$output getBTerms]] == 0} {
      odb::dbNet_destroy $output
    }
  }
  lappend work {*}$inputs
}
puts "eco: [llength $removed] dead cells removed"
set handle [open $results/removed_cells.txt w]
puts $handle [join [lsort $removed] \n]
close $handle

# Placement of the new cells
# Each new cell starts at the mean of the pins it connects to, start cells fixed, and
# a few rounds let chains of new cells settle between their ends.
set movable [dict values $created]
foreach entry $tie_cells {
  lappend movable [lindex $entry 0]
}
lassign [center [lindex [$block getInsts] 0]] - -
set core [$block getCoreArea]
set middle [list [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]]
set position [dict create]
foreach inst $movable {
  dict set position $inst $middle
}
set is_new [dict create]
foreach inst $movable {
  dict set is_new $inst 1
}

# A new output port bit's register sits with the registers of its bus: its port buffer,
# the inverters after the flop and the flop itself start at the port's x, in the row of
# the flop that drives the nearest kept bit of the same bus, and stay there while the
# other new cells settle.
proc port_register {bterm} {
  set path {}
  set net [$bterm getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    lappend path $inst
    if {[string match SDFH* $master]} {
      return $path
    }
    if {![regexp {^(BUF|INV|HB)} $master]} break
    set net [[$inst findITerm A] getNet]
  }
  return {}
}
set anchored [dict create]
foreach command $patch {
  if {[lindex $command 0] ne "port"} continue
  set name [lindex $command 1]
  if {![regexp {^(\w+)\[(\d+)\]$} $name -> bus bit]} {
    error "eco: new port bit $name has no bus index"
  }
  set path [port_register [$block findBTerm $name]]
  if {![llength $path]} {
    error "eco: no register found behind the new port bit $name"
  }
  set others {}
  foreach bterm [$block getBTerms] {
    if {[regexp "^${bus}\\\[(\\d+)\\\]\$" [$bterm getName] -> index] && $index != $bit} {
      lappend others [list [expr {abs($index - $bit)}] $bterm]
    }
  }
  set reference {}
  foreach entry [lsort -integer -index 0 $others] {
    set candidate [port_register [lindex $entry 1]]
    if {[llength $candidate] && ![dict exists $is_new [lindex $candidate end]]} {
      set reference [lindex $candidate end]
      break
    }
  }
  if {$reference eq ""} {
    error "eco: no kept register drives a bit of $bus"
  }
  set pin_box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  lassign [center $reference] - y
  foreach inst $path {
    dict set position $inst [list $x $y]
    dict set anchored $inst 1
  }
  puts "eco: $name: [llength $path] cells from its register to the port start at\
    ([format %.2f [expr {double($x) / $dbu}]], [format %.2f [expr {double($y) / $dbu}]]) um,\
    in the row of [$reference getName]"
}
for {set round 0} {$round < 20} {incr round} {
  foreach inst $movable {
    if {[dict exists $anchored $inst]} continue
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} continue
      set pins [$net getITerms]
      if {[llength $pins] > 40} continue
      foreach other $pins {
        set peer [$other getInst]
        if {$peer eq $inst} continue
        if {[dict exists $is_new $peer]} {
          lassign [dict get $position $peer] x y
        } else {
          lassign [center $peer] x y
        }
        incr sum_x $x
        incr sum_y $y
        incr count
      }
    }
    if {$count} {
      dict set position $inst [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    }
  }
}
foreach inst $movable {
  lassign [dict get $position $inst] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# Clock of each new flop, from the nearest leaf with room of the clock that the patched
# netlist gives it: a clock port's free tree, or the branch of a clock gate.
proc clock_source {flop} {
  set net [[$flop findITerm CLK] getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName]]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      return [list gate [$inst getName]]
    }
    if {![regexp {^(BUF|INV|CKINV|HB)} $master]} break
    set net [[$inst findITerm A] getNet]
  }
  return {}
}
set sinks [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]] || [dict exists $is_new $inst]} continue
  dict lappend sinks [clock_source $inst] $inst
}
# Sinks of each leaf net in the start layout. A leaf takes new flops only up to the
# largest leaf of its clock source, so that no leaf's load and arrival move far from
# those of the tree as it was balanced.
set leaf_sinks [dict create]
set leaf_cap [dict create]
dict for {source members} $sinks {
  foreach sink $members {
    dict incr leaf_sinks [[[$sink findITerm CLK] getNet] getName]
  }
  set largest 0
  foreach sink $members {
    set largest [expr {max($largest, [dict get $leaf_sinks [[[$sink findITerm CLK] getNet] getName]])}]
  }
  dict set leaf_cap $source $largest
}
set handle [open $results/new_flops.txt w]
puts $handle "flop\tclock\tleaf net\tnext to"
dict for {flop signal} $flop_clocks {
  lassign $signal kind name pin
  if {$kind eq "port"} {
    set source [list port $name]
  } elseif {$kind eq "inst" && $pin eq "GCLK"} {
    set source [list gate [[find_inst $name] getName]]
  } else {
    error "eco: [$flop getName] is clocked from $signal"
  }
  if {![dict exists $sinks $source]} {
    error "eco: no flop on the clock $source"
  }
  lassign [center $flop] x y
  set best ""
  foreach sink [dict get $sinks $source] {
    if {[dict get $leaf_sinks [[[$sink findITerm CLK] getNet] getName]] >= [dict get $leaf_cap $source]} continue
    lassign [center $sink] sx sy
    set distance [expr {abs($sx - $x) + abs($sy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $sink
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "eco: every leaf of $source is full"
  }
  set leaf [[$best findITerm CLK] getNet]
  [$flop findITerm CLK] connect $leaf
  dict incr leaf_sinks [$leaf getName]
  [$flop findITerm SE] connect [[$best findITerm SE] getNet]
  puts $handle "[$flop getName]\t$source\t[$leaf getName]\t[$best getName]"
}
close $handle

# Scan chains
# Each new flop goes between two neighbours of a chain that share its clock port, where
# the detour is shortest, so no chain changes clock at a new place. Only chains 0 and 1
# hold axi_clk flops, so a chain may take up to ten new flops, which keeps the 16 chains
# of 514 or 515 within 2% of each other.
set chains [dict create]
set handle [open $::env(ECO_CHAINS)]
gets $handle
while {[gets $handle line] >= 0} {
  lassign [split $line \t] chain position name clock
  dict lappend chains $chain [list $name $clock]
}
close $handle
set per_chain 10
set added [dict create]
foreach flop [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $new_flops] {
  set clock [lindex [dict get $flop_clocks $flop] 0]
  lassign [center $flop] x y
  set port [lindex [clock_source $flop] 1]
  if {[lindex [clock_source $flop] 0] eq "gate"} {
    set port clk
  }
  set best ""
  dict for {chain members} $chains {
    if {[dict exists $added $chain] && [dict get $added $chain] >= $per_chain} continue
    for {set i 0} {$i < [llength $members] - 1} {incr i} {
      lassign [lindex $members $i] first first_clock
      lassign [lindex $members [expr {$i + 1}]] second second_clock
      if {$first_clock ne $port || $second_clock ne $port} continue
      lassign [center [$block findInst $first]] ax ay
      lassign [center [$block findInst $second]] bx by
      set detour [expr {abs($ax - $x) + abs($ay - $y) + abs($bx - $x) + abs($by - $y) - abs($ax - $bx) - abs($ay - $by)}]
      if {$best eq "" || $detour < $best_detour} {
        set best [list $chain $i]
        set best_detour $detour
      }
    }
  }
  if {$best eq ""} {
    error "eco: no chain link on [$flop getName]'s clock $port"
  }
  lassign $best chain i
  set members [dict get $chains $chain]
  set second [$block findInst [lindex $members [expr {$i + 1}] 0]]
  set scan_in [$second findITerm SI]
  set net [$scan_in getNet]
  [$flop findITerm SI] connect $net
  $scan_in disconnect
  set output [$flop findITerm QN]
  $scan_in connect [$output getNet]
  dict set chains $chain [linsert $members [expr {$i + 1}] [list [$flop getName] $port]]
  dict incr added $chain
}
set handle [open $results/scan_chains.txt w]
puts $handle "chain\tposition\tinstance\tclock"
set lengths {}
dict for {chain members} $chains {
  set position 0
  foreach member $members {
    puts $handle "$chain\t$position\t[lindex $member 0]\t[lindex $member 1]"
    incr position
  }
  lappend lengths $position
}
close $handle
puts "eco: chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops, new flops per chain: $added"

global_connect

# Legalization
# Start cells are locked, so only the new cells move, and the clock wires on M1 and M2
# are kept free of them by blockages, as in the hold ECO.
proc legalize {} {
  global block before clock_wires
  set blockages {}
  dict for {name shapes} $clock_wires {
    foreach box [pin_layer_boxes $shapes [[[lindex [$block getRows] 0] getSite] getWidth]] {
      lappend blockages [odb::dbBlockage_create $block {*}$box]
    }
  }
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name]} {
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
}
legalize

# Repair
# New nets and start nets whose pins changed get placement estimates, and every other
# net its extracted parasitics: the start SPEF is read without the changed nets, whose
# old parasitics lack their new pins (a leaf that gains flops would look too light).
set changed_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  if {![dict exists $pins_before [$net getName]] || [dict get $pins_before [$net getName]] ne [lsort $pins]} {
    lappend changed_nets [$net getName]
  }
}
# The clocks are defined first, so that the estimate gives clock nets the clock figure.
read_sdc $constraints/scan_shift.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
if {$::env(ECO_SPEF) ne ""} {
  set handle [open $results/changed_nets.txt w]
  puts $handle [join $changed_nets \n]
  close $handle
  exec python3 $script_dir/spef_without.py $::env(ECO_SPEF) $results/changed_nets.txt \
    $results/start_unchanged.spef >@ stdout 2>@ stderr
  foreach corner {slow fast} {
    read_spef -corner $corner $results/start_unchanged.spef
  }
}

# Start nets whose pins are unchanged are dont_touch, and so are start cells on none but
# such nets and the start cells in kept_size, so the repair only buffers and sizes along
# the patch. Any other start cell on a changed net must stay free, since the resizer
# cannot buffer in front of a dont_touch pin.
set kept_size {}
proc repair_patch {} {
  global block before pins_before constraints kept_size
  set held {}
  set changed_cells [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    if {[dict exists $pins_before [$net getName]] && [dict get $pins_before [$net getName]] eq [lsort $pins]} {
      $net setDoNotTouch 1
      lappend held $net
    } else {
      foreach iterm [$net getITerms] {
        dict set changed_cells [[$iterm getInst] getName] 1
      }
    }
  }
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && (![dict exists $changed_cells $name] || $name in $kept_size)} {
      $inst setDoNotTouch 1
      lappend held $inst
    }
  }
  # Each mode first clears the case analysis that another mode set.
  foreach mode {scan_shift func bist} {
    unset_case_analysis [get_ports {scan_en test_mode}]
    unset_case_analysis [get_pins u_control.u_bist.u_select_buffer.u_cell/Y]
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
  foreach object $held {
    $object setDoNotTouch 0
  }
}

# A start cell that the repair resized stays where it is if its new size overlaps no other
# start cell and no clock wire on M1 or M2. Otherwise it gets its old size back, and the
# loads that the patch gave its output go to a new buffer at their centre; the repair
# then runs again with that cell dont_touch, and sizes the buffer. In run r16 the charged
# flag's inverter _46250_, with 16 new select loads, kept its size with no buffer, and the
# slew it left (359 ps at SS on the routed parasitics, against 320) made the hold stage
# resize the cell, and the legalizer move it.
set bin 8000
proc occupy {box} {
  global occupied bin
  lassign $box xl yl xh yh
  for {set x [expr {$xl / $bin}]} {$x <= $xh / $bin} {incr x} {
    for {set y [expr {$yl / $bin}]} {$y <= $yh / $bin} {incr y} {
      dict lappend occupied $x,$y $box
    }
  }
}
proc overlaps {box} {
  global occupied bin
  lassign $box xl yl xh yh
  for {set x [expr {$xl / $bin}]} {$x <= $xh / $bin} {incr x} {
    for {set y [expr {$yl / $bin}]} {$y <= $yh / $bin} {incr y} {
      if {![dict exists $occupied $x,$y]} continue
      foreach other [dict get $occupied $x,$y] {
        lassign $other oxl oyl oxh oyh
        if {$xl < $oxh && $xh > $oxl && $yl < $oyh && $yh > $oyl} {
          return 1
        }
      }
    }
  }
  return 0
}
# The loads of a start cell's output that it did not drive in the start layout
proc added_loads {inst} {
  global pins_before
  set loads {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || ![$iterm isOutputSignal]} continue
    set old {}
    if {[dict exists $pins_before [$net getName]]} {
      set old [dict get $pins_before [$net getName]]
    }
    foreach load [$net getITerms] {
      set pin [[$load getInst] getName]/[[$load getMTerm] getName]
      if {[$load isInputSignal] && $pin ni $old} {
        lappend loads $load
      }
    }
  }
  return $loads
}
set load_buffer_cell [lindex [get_lib_cells */BUFx2_ASAP7_75t_L] 0]
for {set round 1} {1} {incr round} {
  repair_patch
  set occupied [dict create]
  set grown {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} continue
    set box [$inst getBBox]
    set bounds [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[lindex [dict get $before $name] 1] ne [[$inst getMaster] getName]} {
      lappend grown [list $inst $bounds]
    } elseif {[[$inst getMaster] getType] ne "CORE_SPACER"} {
      occupy $bounds
    }
  }
  dict for {name shapes} $clock_wires {
    foreach box [pin_layer_boxes $shapes] {
      occupy $box
    }
  }
  set kept {}
  foreach entry $grown {
    lassign $entry inst bounds
    set name [$inst getName]
    if {[overlaps $bounds]} {
      $inst swapMaster [$db findMaster [lindex [dict get $before $name] 1]]
      puts "eco: start cell $name keeps its size, since [[$inst getMaster] getName] has no room to grow"
      lappend kept $inst
    } else {
      occupy $bounds
    }
  }
  if {$kept eq ""} break
  if {$round == 3} {
    error "eco: start cells still resized without room after $round repair rounds: [join [lmap i $kept {$i getName}] {, }]"
  }
  foreach inst $kept {
    set name [$inst getName]
    lappend kept_size $name
    set loads [added_loads $inst]
    if {$loads eq ""} {
      puts "eco: start cell $name has no added loads to move"
      continue
    }
    set x 0.0
    set y 0.0
    set pins {}
    foreach load $loads {
      lassign [center [$load getInst]] lx ly
      set x [expr {$x + $lx}]
      set y [expr {$y + $ly}]
      set pin [get_pins -quiet [[$load getInst] getName]/[[$load getMTerm] getName]]
      if {$pin eq ""} {
        error "eco: no pin [[$load getInst] getName]/[[$load getMTerm] getName]"
      }
      lappend pins $pin
    }
    set x [expr {$x / [llength $loads] / double($dbu)}]
    set y [expr {$y / [llength $loads] / double($dbu)}]
    set buffer eco_nt_load_buffer_[llength $kept_size]
    insert_buffer -buffer_cell $load_buffer_cell -load_pins $pins -location [list $x $y] \
      -buffer_name $buffer -net_name ${buffer}_net
    puts "eco: [llength $loads] added loads of start cell $name moved to buffer $buffer at\
      ([format %.1f $x], [format %.1f $y]) um"
  }
  legalize
}
legalize

# Fillers back
set bin 8000
set taken [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
    continue
  }
  set box [$inst getBBox]
  for {set x [expr {[$box xMin] / $bin}]} {$x <= [$box xMax] / $bin} {incr x} {
    for {set y [expr {[$box yMin] / $bin}]} {$y <= [$box yMax] / $bin} {incr y} {
      dict lappend taken $x,$y [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}
set restored 0
set displaced {}
foreach filler $fillers {
  lassign $filler name master_name location orient
  set master [$db findMaster $master_name]
  lassign $location xl yl
  set xh [expr {$xl + [$master getWidth]}]
  set yh [expr {$yl + [$master getHeight]}]
  set hit 0
  for {set x [expr {$xl / $bin}]} {$x <= $xh / $bin && !$hit} {incr x} {
    for {set y [expr {$yl / $bin}]} {$y <= $yh / $bin && !$hit} {incr y} {
      if {![dict exists $taken $x,$y]} continue
      foreach box [dict get $taken $x,$y] {
        lassign $box cxl cyl cxh cyh
        if {$xl < $cxh && $xh > $cxl && $yl < $cyh && $yh > $cyl} {
          set hit 1
          break
        }
      }
    }
  }
  if {$hit} {
    lappend displaced $name
    continue
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orient
  $inst setLocation $xl $yl
  $inst setPlacementStatus PLACED
  incr restored
}

# The sites that the patch freed are filled under a prefix of their own, so that the
# route step's fill finds nothing left to fill and no name is taken twice. Rows carry
# the Vt of their cells, so each flavour needs its own fill.
set fill_cells {}
foreach flavour {L R SL} {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_cells ${cell}_ASAP7_75t_$flavour
  }
}
# The placer keeps the site map of its last run, which holds no filler, so it is run
# once more with every cell locked before the fill, or the fill lands on the fillers
# put back.
set statuses {}
foreach inst [$block getInsts] {
  lappend statuses $inst [$inst getPlacementStatus]
  $inst setPlacementStatus LOCKED
}
detailed_placement
foreach {inst status} $statuses {
  $inst setPlacementStatus $status
}
filler_placement -prefix eco_nt_fill_ $fill_cells
check_placement
global_connect
puts "eco: $restored fillers restored, [llength $displaced] displaced by new cells"
set handle [open $results/displaced_fillers.txt w]
puts $handle [join [lsort $displaced] \n]
close $handle

# Setup at SS before routing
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

# Patch size
set added_cells 0
set added_fill 0
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]]} continue
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    incr added_fill
  } else {
    incr added_cells
  }
}
set moved_cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] ne [$inst getLocation]} {
    incr moved_cells
    puts "eco: start cell $name moved"
  }
}
set resized {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 1] ne [[$inst getMaster] getName]} {
    lappend resized "$name\t[lindex [dict get $before $name] 1]\t[[$inst getMaster] getName]"
  }
}
set handle [open $results/resized_cells.txt w]
puts $handle [join $resized \n]
close $handle
puts "eco: patch size: $added_cells cells added, [llength $removed] removed, [llength $resized] start cells resized,\
  $moved_cells start cells moved, $added_fill fill cells added"

# Nets whose pins changed, or whose cells moved, lose their wires and are routed again.
set dirty [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[[$inst getMaster] getType] eq "CORE_SPACER" || [dict exists $before $name] && [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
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

# Signal wires on M1 and M2 over a new cell block its pins, so those nets are routed
# again as well. The cells are looked up in bins of 8 um.
set bin 8000
set cells [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[[$inst getMaster] getType] eq "CORE_SPACER" || [dict exists $before $name] && [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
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
puts "eco: $crossing more nets cross new cells"
set handle [open $results/rerouted_nets.txt w]
puts $handle [join [lsort [dict keys $dirty]] \n]
close $handle

foreach net [dict values $dirty] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

global_route -end_incremental -verbose
write_db $results/eco_placed.odb
set handle [open $results/clock_wires.txt w]
dict for {name shapes} $clock_wires {
  if {[$block findNet $name] ne "NULL"} {
    puts $handle [list $name $shapes]
  }
}
close $handle
file delete $results/access_pins.txt

# Floorplan and scan targets of a placed database
#
# openroad -exit flow/check_floorplan.tcl with CHECK_ODB (the placed database) and
# CHECK_CONFIG (the flow's config.mk). Prints one line per failed item and a closing
# "floorplan check: N passed, M failed"; exits 1 on any failure or on a missing input.

foreach name {CHECK_ODB CHECK_CONFIG} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    puts "floorplan check: $name is not set or its file is missing"
    exit 1
  }
}
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::passed 0
set ::failed 0

proc verdict {name ok detail} {
  if {$ok} {
    incr ::passed
    puts "pass  $name: $detail"
  } else {
    incr ::failed
    puts "FAIL  $name: $detail"
  }
}

proc um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# outline
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
set ratio [expr {$die_width / $die_height}]
verdict outline [expr {abs($ratio - 2.0) <= 0.02}] [format "die %.2f x %.2f um, ratio %.3f, long edge north" $die_width $die_height $ratio]

# The outline was fixed at RTL freeze, from the frozen RTL's synthesis at 46%.
set frozen_width 216.00
set frozen_height 108.00
verdict frozen_outline [expr {abs($die_width - $frozen_width) < 0.005 && abs($die_height - $frozen_height) < 0.005}] \
  [format "die %.2f x %.2f um against the frozen %.2f x %.2f um" $die_width $die_height $frozen_width $frozen_height]

# utilization
# The outline is sized for 46% at the floorplan. Placement adds buffers and resizes
# cells, so the placed figure may stand a few points higher but never lower.
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } elseif {![string match FILLER* [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
verdict utilization [expr {$utilization >= 44.0 && $utilization <= 56.0}] [format "%.1f%% of the core (band 44 to 56)" $utilization]

# macros and keep-outs
verdict macro_count [expr {[llength $macros] == 17}] "[llength $macros] SRAMs"
# Keep-outs: no placement row comes within 2 um of an SRAM, so no cell can sit against
# its pins or in the gap where taps would be missing.
set keepout [expr {round(1.99 * $dbu)}]
set crowded {}
foreach inst $macros {
  set box [$inst getBBox]
  foreach row [$block getRows] {
    set r [$row getBBox]
    if {[$r xMin] < [$box xMax] + $keepout && [$r xMax] > [$box xMin] - $keepout &&
        [$r yMin] < [$box yMax] + $keepout && [$r yMax] > [$box yMin] - $keepout} {
      lappend crowded [$inst getName]
      break
    }
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    verdict macro_fixed/[$inst getName] 0 "placement status [$inst getPlacementStatus]"
  }
}
verdict keepouts [expr {[llength $crowded] == 0}] "SRAMs with a row inside their 2 um keep-out: [llength $crowded] [lrange $crowded 0 3]"

# Channels between SRAMs that face each other are 15 um or more, or closed (abutted).
set narrow {}
foreach one $macros {
  set a [$one getBBox]
  foreach two $macros {
    if {[$one getName] >= [$two getName]} continue
    set b [$two getBBox]
    set overlap_y [expr {min([$a yMax], [$b yMax]) - max([$a yMin], [$b yMin])}]
    set overlap_x [expr {min([$a xMax], [$b xMax]) - max([$a xMin], [$b xMin])}]
    set gap -1
    if {$overlap_y > 0} {
      set gap [um [expr {max([$a xMin], [$b xMin]) - min([$a xMax], [$b xMax])}]]
    } elseif {$overlap_x > 0} {
      set gap [um [expr {max([$a yMin], [$b yMin]) - min([$a yMax], [$b yMax])}]]
    }
    if {$gap > 0.01 && $gap < 15.0} {
      lappend narrow [format "%s/%s %.2f um" [$one getName] [$two getName] $gap]
    }
  }
}
verdict channels [expr {[llength $narrow] == 0}] "channels under 15 um: [llength $narrow] [lrange $narrow 0 1]"

# Each SRAM's pin edge (west when unmirrored) must face a channel of 15 um or more.
set blind {}
foreach inst $macros {
  set box [$inst getBBox]
  set facing_east [expr {[$inst getOrient] in {MY R180}}]
  set edge [expr {$facing_east ? [$box xMax] : [$box xMin]}]
  set space 1e9
  foreach other $macros {
    if {$other eq $inst} continue
    set o [$other getBBox]
    if {min([$box yMax], [$o yMax]) - max([$box yMin], [$o yMin]) <= 0} continue
    if {$facing_east && [$o xMin] >= $edge} {
      set space [expr {min($space, [um [expr {[$o xMin] - $edge}]])}]
    } elseif {!$facing_east && [$o xMax] <= $edge} {
      set space [expr {min($space, [um [expr {$edge - [$o xMax]}]])}]
    }
  }
  set to_core [expr {$facing_east ? [um [expr {[$core xMax] - $edge}]] : [um [expr {$edge - [$core xMin]}]]}]
  set space [expr {min($space, $to_core)}]
  if {$space < 15.0} {
    lappend blind [format "%s %s %.2f um" [$inst getName] [$inst getOrient] $space]
  }
}
verdict orientation [expr {[llength $blind] == 0}] "SRAMs whose pins face less than 15 um: [llength $blind] [lrange $blind 0 1]"

# pins
proc bits {name width} {
  set names {}
  for {set i 0} {$i < $width} {incr i} {
    lappend names "$name\[$i\]"
  }
  return $names
}

proc pin_box {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    return {}
  }
  set pins [$bterm getBPins]
  if {[llength $pins] == 0} {
    return {}
  }
  return [[lindex $pins 0] getBBox]
}

set north [concat res_valid [bits res_data 64] vtx_valid [bits vtx_data 32] obj_valid [bits obj_data 64]]
set misplaced {}
set previous -1
foreach name $north {
  set box [pin_box $name]
  if {$box eq "" || [$box yMax] != [$die yMax]} {
    lappend misplaced $name
    continue
  }
  if {[$box xMin] <= $previous} {
    lappend misplaced "$name out of order"
  }
  set previous [$box xMin]
}
verdict north_pins [expr {[llength $misplaced] == 0}] "[llength $north] stream pins west to east, LSB first; wrong: [lrange $misplaced 0 3]"

set west {}
foreach bterm [$block getBTerms] {
  if {[$bterm getName] ni $north && [$bterm getSigType] ni {POWER GROUND}} {
    lappend west [$bterm getName]
  }
}
set misplaced {}
foreach name $west {
  set box [pin_box $name]
  if {$box eq "" || [$box xMin] != [$die xMin]} {
    lappend misplaced $name
  }
}
verdict west_pins [expr {[llength $misplaced] == 0}] "[llength $west] control and test pins on the west edge; wrong: [lrange $misplaced 0 3]"

# scan chains
# Each chain is followed from its scan_in port through SI pins (and lockup latches, buffers
# and inverters) to its scan_out port.
proc direct_stages {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[string match SDFH* $master] && $pin eq "SI"} {
      lappend found [list flop $inst]
    } elseif {[string match DLL* $master] && $pin eq "D"} {
      lappend found [list latch $inst]
    } elseif {[regexp {^(BUF|HB|INV)} $master]} {
      lappend found [list buffer $inst]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend found [list port [$bterm getName]]
    }
  }
  return $found
}

# The next chain element after a net: an SI pin, a lockup latch or a scan_out port,
# searched through the buffers and inverters that repair may have put on the net.
proc next_stage {net} {
  set front [list $net]
  for {set depth 0} {$depth < 6 && [llength $front] > 0} {incr depth} {
    set buffers {}
    foreach one $front {
      foreach stage [direct_stages $one] {
        if {[lindex $stage 0] eq "buffer"} {
          lappend buffers [[[lindex $stage 1] findITerm Y] getNet]
        } else {
          return $stage
        }
      }
    }
    set front [lsearch -all -inline -not $buffers NULL]
  }
  return {}
}

set flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr flops
  }
}
set lengths {}
set broken {}
for {set chain 0} {$chain < 16} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set end ""
  set steps 0
  while {$net ne "NULL" && $end eq "" && $steps < 100000} {
    incr steps
    set stage [next_stage $net]
    if {$stage eq ""} break
    lassign $stage kind inst
    if {$kind eq "port"} {
      set end $inst
    } elseif {$kind eq "flop"} {
      incr length
      set net [[$inst findITerm QN] getNet]
    } else {
      set net [[$inst findITerm Q] getNet]
    }
  }
  if {$end ne "scan_out\[$chain\]"} {
    lappend broken "chain $chain ends at '$end' after $length flops"
  }
  lappend lengths $length
}
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
set total [tcl::mathop::+ {*}$lengths]
verdict chains [expr {[llength $broken] == 0}] "16 chains from scan_in to scan_out; broken: [lrange $broken 0 2]"
verdict chain_cover [expr {$total == $flops}] "$total of $flops scan flops on the chains"
set spread [expr {$longest > 0 ? 100.0 * ($longest - $shortest) / $longest : 100.0}]
verdict chain_balance [expr {$longest > 0 && $spread <= 5.0}] [format "lengths %d to %d, spread %.1f%% (limit 5)" $shortest $longest $spread]

# routing layers
set config [read [open $::env(CHECK_CONFIG)]]
set top ""
regexp -line {^\s*export\s+MAX_ROUTING_LAYER\s*\??=\s*(\S+)} $config -> top
verdict routing_layers [expr {$top eq "M7"}] "MAX_ROUTING_LAYER is '$top' (signals on M1 to M7)"
set bottom ""
regexp -line {^\s*export\s+MIN_ROUTING_LAYER\s*\??=\s*(\S+)} $config -> bottom
verdict routing_bottom [expr {$bottom ne ""}] "MIN_ROUTING_LAYER is '$bottom'"

puts "floorplan: $::passed passed, $::failed failed"
exit [expr {$::failed > 0 ? 1 : 0}]

# clk tree of release 1.2: taps, leaf clusters, clock gate copies and the tree's buffers,
# placed after global placement and ahead of the scan stitch

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# The taps follow the scan stitch's strips: each tap column holds the flops of two chains
# (the stitch cuts the flops, sorted from west to east, into 16 equal strips), and each
# column is cut into rows at the stitch's 5.4 um bands. A chain then changes tap only where
# it passes from one row to the next. The rows of a column follow its count of clk flops,
# since the west columns hold most of the axi_clk flops.
set columns 8
set tap_size 350
set band_height [expr {round(5.4 * $dbu)}]

# Registers per leaf driver, and the fewest registers of one gate in one tap that get a
# copy of the gate of their own. Fewer join the gate's copy in the nearest tap. A clock
# gate is slower than a buffer of the same load, so its copies get fewer registers.
set leaf_size 30
set gate_size 16
set handful 6

proc plan_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc plan_mean {insts} {
  set sum_x 0
  set sum_y 0
  foreach inst $insts {
    lassign [plan_center $inst] x y
    incr sum_x $x
    incr sum_y $y
  }
  return [list [expr {$sum_x / [llength $insts]}] [expr {$sum_y / [llength $insts]}]]
}

# Cut a list of instances into parts of about equal count, each time across the longer
# side of the group, so that every part stays compact.
proc plan_split {insts parts} {
  if {$parts <= 1} {
    return [list $insts]
  }
  set keyed {}
  set xs {}
  set ys {}
  foreach inst $insts {
    lassign [plan_center $inst] x y
    lappend keyed [list $x $y $inst]
    lappend xs $x
    lappend ys $y
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set keyed [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $keyed]
  set first [expr {$parts / 2}]
  set cut [expr {[llength $keyed] * $first / $parts}]
  set lower [lmap entry [lrange $keyed 0 [expr {$cut - 1}]] {lindex $entry 2}]
  set upper [lmap entry [lrange $keyed $cut end] {lindex $entry 2}]
  return [concat [plan_split $lower $first] [plan_split $upper [expr {$parts - $first}]]]
}

proc plan_place {inst location} {
  lassign $location x y
  $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] $y
  $inst setPlacementStatus PLACED
}

# A buffer's output net is named apart from the buffer, since a SPEF cannot hold a net and
# an instance of one name: read with the flow's SPEF of run r18, such nets had no wire.
proc plan_buffer {name master location input} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $net
  plan_place $inst $location
  return $net
}

set clk_net [[$block findBTerm clk] getNet]
set axi_net [[$block findBTerm axi_clk] getNet]

# registers and their gates
# Before the tree a flop's clock pin is on a port's net or on a clock gate's output.
set gate_of [dict create]
set flops {}
set clk_flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match SDFH* $master]} continue
  lassign [plan_center $inst] x y
  set net [[$inst findITerm CLK] getNet]
  set gate ""
  if {$net ne $clk_net && $net ne $axi_net} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
      error "[$inst getName] is clocked from [$net getName], neither a port nor a clock gate"
    }
    set gate [$driver getInst]
    if {[[$gate findITerm CLK] getNet] ne $clk_net} {
      error "clock gate [$gate getName] is not on clk"
    }
  }
  lappend flops [list $x [expr {$net eq $axi_net ? "axi_clk" : "clk"}] $inst]
  dict set gate_of [$inst getName] $gate
}
set flops [lsort -integer -index 0 $flops]
set count [llength $flops]

# taps
# A column with fewer clk flops than half a tap joins the next one.
set tap_of [dict create]
set tap_members [dict create]
set tap_count 0
set carried {}
for {set column 0} {$column < $columns} {incr column} {
  set first [expr {$column * $count / $columns}]
  set last [expr {($column + 1) * $count / $columns - 1}]
  set keyed $carried
  foreach entry [lrange $flops $first $last] {
    lassign $entry x domain inst
    if {$domain ne "clk"} continue
    lassign [plan_center $inst] x y
    lappend keyed [list [expr {$y / $band_height}] $inst]
  }
  if {[llength $keyed] < $tap_size / 2 && $column < $columns - 1} {
    set carried $keyed
    puts "Clock plan: column $column, [llength $keyed] clk flops, joins column [expr {$column + 1}]"
    continue
  }
  set carried {}
  set keyed [lsort -integer -index 0 $keyed]
  set rows [expr {max(1, round([llength $keyed] / double($tap_size)))}]
  set bands {}
  for {set row 1} {$row < $rows} {incr row} {
    lappend bands [lindex $keyed [expr {[llength $keyed] * $row / $rows}] 0]
  }
  foreach entry $keyed {
    lassign $entry band inst
    set row 0
    foreach cut $bands {
      if {$band >= $cut} {
        incr row
      }
    }
    set tap [expr {$tap_count + $row}]
    dict set tap_of [$inst getName] $tap
    dict lappend tap_members $tap $inst
  }
  for {set row 0} {$row < $rows} {incr row} {
    set tap [expr {$tap_count + $row}]
    if {![dict exists $tap_members $tap]} {
      error "tap $tap has no clk flops"
    }
    puts "Clock plan: tap $tap, column $column row $row, [llength [dict get $tap_members $tap]] clk flops"
    dict set tap_column $tap $column
  }
  incr tap_count $rows
}

# leaf clusters
# Free flops of a tap are cut into clusters of about leaf_size. A gate's flops in a tap go
# to copies of the gate on that tap, cut the same way; a handful in a tap joins the gate's
# flops in the tap whose group centre is nearest. A handful of free flops in a tap join the
# free flops of the nearest tap in the same way, so that no tap's free registers are one
# short branch.
set leaves {}
set gate_groups [dict create]
set free_groups [dict create]
dict for {tap members} $tap_members {
  foreach inst $members {
    set gate [dict get $gate_of [$inst getName]]
    if {$gate eq ""} {
      dict lappend free_groups $tap $inst
    } else {
      dict lappend gate_groups [$gate getName] $tap $inst
    }
  }
}
dict for {tap insts} $free_groups {
  if {[llength $insts] >= $handful} continue
  dict unset free_groups $tap
  lassign [plan_mean $insts] x y
  set nearest ""
  set best 0
  dict for {other group} $free_groups {
    if {[llength $group] < $handful} continue
    lassign [plan_mean $group] gx gy
    set distance [expr {abs($gx - $x) + abs($gy - $y)}]
    if {$nearest eq "" || $distance < $best} {
      set nearest $other
      set best $distance
    }
  }
  puts "Clock plan: [llength $insts] free flops of tap $tap join tap $nearest"
  dict lappend free_groups $nearest {*}$insts
}
dict for {tap free} $free_groups {
  set parts [expr {max(1, round([llength $free] / double($leaf_size)))}]
  foreach cluster [plan_split $free $parts] {
    lappend leaves [list $tap "" $cluster]
  }
}
dict for {gate_name pairs} $gate_groups {
  set by_tap [dict create]
  foreach {tap inst} $pairs {
    dict lappend by_tap $tap $inst
  }
  set large [dict filter $by_tap script {tap insts} {expr {[llength $insts] >= $handful}}]
  if {![dict size $large]} {
    set largest [lindex [lsort -integer -decreasing -index 1 [lmap {tap insts} $by_tap {list $tap [llength $insts]}]] 0 0]
    set large [dict create $largest [dict get $by_tap $largest]]
  }
  dict for {tap insts} $by_tap {
    if {[dict exists $large $tap]} continue
    set nearest ""
    set best 0
    lassign [plan_mean $insts] x y
    dict for {other group} $large {
      lassign [plan_mean $group] gx gy
      set distance [expr {abs($gx - $x) + abs($gy - $y)}]
      if {$nearest eq "" || $distance < $best} {
        set nearest $other
        set best $distance
      }
    }
    dict lappend large $nearest {*}$insts
  }
  dict for {tap insts} $large {
    set parts [expr {max(1, round([llength $insts] / double($gate_size)))}]
    foreach cluster [plan_split $insts $parts] {
      lappend leaves [list $tap $gate_name $cluster]
    }
  }
}

# tree above the taps
# Root at the pin, trunk to the centre of the H level, one H level to the four pairs of tap
# columns and a second to the taps.
set clk_box [[$block findBTerm clk] getBBox]
set root_location [list [expr {[$clk_box xMax] + 2 * $dbu}] [$clk_box yMin]]
set root_net [plan_buffer clock_root BUFx24_ASAP7_75t_L $root_location $clk_net]

set pairs [dict create]
dict for {tap column} $tap_column {
  dict lappend pairs [expr {$column / 2}] $tap
}
set h1_locations {}
dict for {pair pair_taps} $pairs {
  set members {}
  foreach tap $pair_taps {
    set members [concat $members [dict get $tap_members $tap]]
  }
  lappend h1_locations [plan_mean $members]
}
set sum_x 0
set sum_y 0
foreach location $h1_locations {
  lassign $location x y
  incr sum_x $x
  incr sum_y $y
}
set count_h1 [llength $h1_locations]
set trunk_net [plan_buffer clock_trunk BUFx24_ASAP7_75t_L [list [expr {$sum_x / $count_h1}] [expr {$sum_y / $count_h1}]] $root_net]

set tap_nets [dict create]
foreach {pair pair_taps} $pairs location $h1_locations {
  set h1_net [plan_buffer clock_h1_$pair BUFx24_ASAP7_75t_L $location $trunk_net]
  foreach tap $pair_taps {
    dict set tap_nets $tap [plan_buffer clock_tap_$tap BUFx16f_ASAP7_75t_L [plan_mean [dict get $tap_members $tap]] $h1_net]
  }
}

# leaf drivers
# The first copy of a gate is the gate itself. Copies share its enable and test enable.
set leaf_count 0
set copies [dict create]
foreach leaf $leaves {
  lassign $leaf tap gate_name cluster
  set location [plan_mean $cluster]
  set tap_net [dict get $tap_nets $tap]
  if {$gate_name eq ""} {
    set net [plan_buffer clock_leaf_$leaf_count BUFx6f_ASAP7_75t_L $location $tap_net]
    incr leaf_count
  } else {
    set gate [$block findInst $gate_name]
    dict incr copies $gate_name
    set copy [dict get $copies $gate_name]
    if {$copy == 1} {
      set inst $gate
      set net [[$gate findITerm GCLK] getNet]
      [$inst findITerm CLK] disconnect
    } else {
      set inst [odb::dbInst_create $block [$gate getMaster] "${gate_name}_copy_$copy"]
      foreach pin {ENA SE} {
        [$inst findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set net [odb::dbNet_create $block "${gate_name}_gclk_$copy"]
      [$inst findITerm GCLK] connect $net
    }
    $net setSigType CLOCK
    [$inst findITerm CLK] connect $tap_net
    plan_place $inst $location
  }
  foreach flop $cluster {
    set iterm [$flop findITerm CLK]
    $iterm disconnect
    $iterm connect $net
  }
}

# SRAM clock buffers
# Each SRAM gets a buffer beside its clock pins. They hang on branches of their own from the
# root, three stages against the registers' five, so that an SRAM sees its clock about two
# stages ahead of its collar registers. Its inputs need 55 ps of hold with the derate,
# which the short collar-to-SRAM paths cannot give otherwise, and its read data gains the
# same time.
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_64x64"} {
    lappend srams $inst
  }
}
set sram_locations {}
foreach inst $srams {
  set pin_box [[$inst findITerm rclk] getBBox]
  set macro_box [$inst getBBox]
  if {[$pin_box xMin] == [$macro_box xMin]} {
    set x [expr {[$pin_box xMin] - 2 * $dbu}]
  } else {
    set x [expr {[$pin_box xMax] + 2 * $dbu}]
  }
  lappend sram_locations [list $x [$pin_box yMin]]
}
# One branch buffer for each row of SRAMs, beside the trunk where the root's net ends.
set trunk_y [[[$block findInst clock_trunk] getBBox] yMin]
set sram_nets [dict create]
foreach row {south north} offset {-2 2} {
  set location [list [[[$block findInst clock_trunk] getBBox] xMin] [expr {$trunk_y + $offset * $dbu}]]
  dict set sram_nets $row [plan_buffer clock_sram_$row BUFx24_ASAP7_75t_L $location $root_net]
}
set sram_count 0
foreach inst $srams location $sram_locations {
  set row [expr {[lindex $location 1] < $trunk_y ? "south" : "north"}]
  set net [plan_buffer sram_clock_buffer_$sram_count BUFx24_ASAP7_75t_L $location [dict get $sram_nets $row]]
  foreach pin {rclk wclk} {
    set iterm [$inst findITerm $pin]
    $iterm disconnect
    $iterm connect $net
  }
  incr sram_count
}

set left {}
foreach iterm [$clk_net getITerms] {
  if {[$iterm getInst] ne [$block findInst clock_root]} {
    lappend left "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
}
if {[llength $left]} {
  error "clk port still drives [llength $left] pins: [lrange $left 0 9]"
}
set gate_copies 0
dict for {gate_name copy} $copies {
  incr gate_copies $copy
}
puts "Clock plan: $tap_count taps, $leaf_count free leaf drivers, $gate_copies copies of [dict size $copies] clock gates, $sram_count SRAM clock buffers"

global_connect
source [file join [file dirname [file normalize [info script]]] .. scan_stitch.tcl]

# Chains by tap
# Each step between two flops of different leaf drivers is a hold path across their
# branches' difference; the count of steps between taps is reported.
set tap_steps 0
set leaf_steps 0
set previous_tap ""
set previous_leaf ""
set previous_chain ""
set report [open $::env(RESULTS_DIR)/scan_chains.txt r]
gets $report
while {[gets $report line] >= 0} {
  lassign [split $line \t] chain position name domain
  if {$domain ne "clk"} continue
  set inst [$block findInst $name]
  set leaf [[[[$inst findITerm CLK] getNet] getFirstOutput] getInst]
  set tap [expr {[dict exists $tap_of $name] ? [dict get $tap_of $name] : ""}]
  if {$chain eq $previous_chain} {
    if {$leaf ne $previous_leaf} {
      incr leaf_steps
    }
    if {$tap ne $previous_tap} {
      incr tap_steps
    }
  }
  set previous_chain $chain
  set previous_leaf $leaf
  set previous_tap $tap
}
close $report
puts "Clock plan: chains step between leaf drivers $leaf_steps times, between taps $tap_steps times"

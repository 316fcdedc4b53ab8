# SRAM placement: sixteen grid banks in two facing rows around the adder tree,
# the candidate SRAM to the north-east

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_lx [expr {double([$core xMin]) / $dbu}]
set core_ly [expr {double([$core yMin]) / $dbu}]
set core_ux [expr {double([$core xMax]) / $dbu}]
set core_uy [expr {double([$core yMax]) / $dbu}]

# SRAMs by query
# The grid banks are the sixteen instances whose names differ only in a number, and the
# candidate SRAM is the one left over.
set groups [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_64x64"} continue
  dict lappend groups [regsub -all {\d+} [$inst getName] N] $inst
}
set banks {}
set candidates {}
dict for {key members} $groups {
  if {[llength $members] == 16} {
    set banks $members
  } else {
    lappend candidates {*}$members
  }
}
if {[llength $banks] != 16 || [llength $candidates] != 1} {
  error "expected 16 grid banks and one candidate SRAM, found [llength $banks] and [llength $candidates]"
}
set candidate [lindex $candidates 0]

# bank index: the number that differs between the sixteen names
set numbers {}
foreach inst $banks {
  lappend numbers [regexp -all -inline {\d+} [$inst getName]]
}
set field -1
for {set i 0} {$i < [llength [lindex $numbers 0]]} {incr i} {
  set values [lsort -unique -integer [lmap n $numbers {lindex $n $i}]]
  if {$values eq {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15}} {
    set field $i
  }
}
if {$field < 0} {
  error "no bank index 0 to 15 in the grid bank names"
}
set ordered {}
foreach inst $banks n $numbers {
  lappend ordered [list [lindex $n $field] $inst]
}
set banks [lmap entry [lsort -integer -index 0 $ordered] {lindex $entry 1}]

# cluster geometry
# A facing pair shares one pin channel that holds both collars. Pairs stand back to back
# with no gap, so the only channels between SRAMs are the 16 um pin channels. The gap
# between the rows holds the adder tree.
set master [$candidate getMaster]
set sram_width [expr {double([$master getWidth]) / $dbu}]
set sram_height [expr {double([$master getHeight]) / $dbu}]
set channel 16.0
set tree_gap 26.0
set candidate_gap 20.0
set pair_width [expr {2 * $sram_width + $channel}]
set cluster_width [expr {4 * $pair_width}]
set center_x [expr {($core_lx + $core_ux) / 2}]
set center_y [expr {($core_ly + $core_uy) / 2}]

proc snap {value origin step} {
  return [expr {$origin + round(($value - $origin) / $step) * $step}]
}

set cluster_x [snap [expr {$center_x - $cluster_width / 2}] $core_lx 0.054]
set north_y [snap [expr {$center_y + $tree_gap / 2}] $core_ly 0.270]
set south_y [snap [expr {$center_y - $tree_gap / 2 - $sram_height}] $core_ly 0.270]

# grid banks
# Banks 0 to 7 form the north row and 8 to 15 the south row, west to east. Read data sits
# at the bottom of the unmirrored SRAM, so the south row is flipped to face the tree too.
# In each pair the west SRAM is mirrored so that its pins face east, into the channel.
foreach inst $banks {
  set index [lsearch -exact $banks $inst]
  set row [expr {$index / 8}]
  set column [expr {$index % 8}]
  set pair [expr {$column / 2}]
  set side [expr {$column % 2}]
  set x [expr {$cluster_x + $pair * $pair_width + $side * ($sram_width + $channel)}]
  if {$row == 0} {
    set y $north_y
    set orientation [expr {$side == 0 ? "MY" : "R0"}]
  } else {
    set y $south_y
    set orientation [expr {$side == 0 ? "R180" : "MX"}]
  }
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
}

# candidate SRAM
# It sits level with the north row, one channel east of the cluster, with its pins facing
# west towards the cone address logic.
set x [snap [expr {$cluster_x + $cluster_width + $candidate_gap}] $core_lx 0.054]
place_macro -macro_name [$candidate getName] -location [list $x $north_y] -orientation R0

foreach inst [concat $banks $candidate] {
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] ||
      [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
    error "[$inst getName] lies outside the core"
  }
  puts [format "SRAM %-50s %-4s at %8.3f %8.3f" [$inst getName] [$inst getOrient] \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
}

# IR feed points for signoff/columnar_iso.toml: one per bump site on a 50 um pitch,
# VDD and VSS sites interleaved, each moved onto the nearest M9 strap of its own net.
# Prints the [power] sources lines; usage: openroad -no_init -exit flow/power_sources.tcl

read_db $::env(FLOW_RESULTS)/2_floorplan.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {[$die dx] / double($dbu)}]
set height [expr {[$die dy] / double($dbu)}]
set pitch 50.0

# M9 straps by net, as {x_center y_low y_high}
foreach name {VDD VSS} {
  set straps($name) {}
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer eq "NULL" || [$layer getName] ne "M9"} continue
      lappend straps($name) [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
        [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    }
  }
  if {[llength $straps($name)] == 0} {
    error "no M9 straps on $name"
  }
}

# Bump sites: VDD on a 50 um lattice centred on the die, VSS on the same lattice moved
# by half a pitch in both directions.
proc lattice {length pitch shift} {
  set first [expr {fmod($length / 2.0 + $shift, $pitch)}]
  set sites {}
  for {set x $first} {$x < $length} {set x [expr {$x + $pitch}]} {
    lappend sites $x
  }
  return $sites
}

foreach name {VDD VSS} shift [list 0.0 [expr {$pitch / 2.0}]] {
  set points {}
  foreach y [lattice $height $pitch $shift] {
    foreach x [lattice $width $pitch $shift] {
      set best {}
      foreach strap $straps($name) {
        lassign $strap strap_x low high
        set distance [expr {abs($strap_x - $x)}]
        if {$best eq {} || $distance < [lindex $best 0]} {
          set best [list $distance $strap_x $low $high]
        }
      }
      lassign $best distance strap_x low high
      set strap_y [expr {min(max($y, $low + 1.0), $high - 1.0)}]
      lappend points [format {["M9", %.3f, %.3f]} $strap_x $strap_y]
    }
  }
  puts "sources.$name = \[[join $points {, }]\]"
}

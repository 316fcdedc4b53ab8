# Gate on the placed database: macros, supplies and legality
#
# Fails on an illegal or overlapping macro, a cell pin left off the supply nets, or an
# illegal placement. Constraints are held by the early sign-off run that follows.

set results $::env(FLOW_RESULTS)
set failures 0

read_db $results/3_place.odb
set block [ord::get_db_block]

# macros
set core [$block getCoreArea]
set macros [lsearch -all -inline -exact -not [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : ""}}] ""]
set grid [[[$block getDataBase] getTech] getManufacturingGrid]
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    puts "FAIL  macro $name lies outside the core"
    incr failures
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    puts "FAIL  macro $name is off the manufacturing grid"
    incr failures
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    puts "FAIL  macro $name is [$inst getPlacementStatus], not fixed"
    incr failures
  }
  foreach other $macros {
    if {$other eq $inst} continue
    set o [$other getBBox]
    if {[$box xMin] < [$o xMax] && [$o xMin] < [$box xMax] && [$box yMin] < [$o yMax] && [$o yMin] < [$box yMax]} {
      puts "FAIL  macro $name overlaps [$other getName]"
      incr failures
    }
  }
}
puts "pass  [llength $macros] macros checked"

# supplies
set loose 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      if {$loose < 10} {
        puts "FAIL  supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
      incr loose
    }
  }
}
if {$loose > 0} {
  incr failures
} else {
  puts "pass  every supply pin is on its net"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    puts "FAIL  power grid of $net: $message"
    incr failures
  }
}

# placement legality
if {[catch {check_placement -verbose} message]} {
  puts "FAIL  placement: $message"
  incr failures
}

puts "placed check: [expr {$failures == 0 ? "clean" : "$failures failures"}]"
exit [expr {$failures > 0}]

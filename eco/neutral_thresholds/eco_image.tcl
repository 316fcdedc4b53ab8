# Picture of release 1.1's layout: the cells that the ECO added, over the placement of
# the 1.0 layout that it started from.
# Environment: IMAGE_ODB (the ECO's final database), IMAGE_START (the 1.0 layout),
# IMAGE_PNG. A cell counts as added when the start has no instance of its name and it is
# neither a filler nor a tap. The bit-50 output flop and the net to its pin are drawn in
# a colour of their own.

read_db $::env(IMAGE_ODB)
set start [odb::dbDatabase_create]
odb::read_db $start $::env(IMAGE_START)
set old [dict create]
foreach inst [[[$start getChip] getBlock] getInsts] {
  dict set old [$inst getName] 1
}

set added {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[dict exists $old [$inst getName]] || [$master isFiller]
      || [string match TAPCELL* [$master getName]]} {
    continue
  }
  lappend added [$inst getName]
}
if {[llength $added] == 0} {
  puts "eco_image: FAIL, no added cell found"
  exit 1
}
puts "eco_image: [llength $added] added cells highlighted"

# Names are matched as patterns: escape their pattern characters.
proc pattern {name} {
  return [string map {\\ \\\\ [ \\[ ] \\] * \\* ? \\?} $name]
}

set port_net [[[ord::get_db_block] findBTerm {res_data[50]}] getNet]
set bit50_driver {}
foreach iterm [$port_net getITerms] {
  if {[$iterm isOutputSignal]} {
    set bit50_driver [[$iterm getInst] getName]
  }
}

set script [open [file rootname $::env(IMAGE_PNG)].tcl w]
puts $script "gui::fit"
puts $script "gui::set_display_controls \"Nets/*\" visible false"
puts $script "gui::set_display_controls \"Layers/*\" visible false"
puts $script "gui::set_display_controls \"Instances/Physical/*\" visible false"
puts $script "gui::set_display_controls \"Misc/Instances/*\" visible false"
foreach name $added {
  puts $script [list select -type Inst -name [pattern $name] -highlight 0]
}
puts $script [list select -type Inst -name {*u_macro} -highlight 2]
if {$bit50_driver ne ""} {
  puts $script [list select -type Inst -name [pattern $bit50_driver] -highlight 1]
}
puts $script [list select -type Net -name [pattern [$port_net getName]] -highlight 1]
puts $script "gui::clear_selections"
puts $script "save_image -resolution 0.25 $::env(IMAGE_PNG)"
close $script
gui::show "source [file rootname $::env(IMAGE_PNG)].tcl" false

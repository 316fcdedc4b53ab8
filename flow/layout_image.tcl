# Pictures of the final layout
# Environment: IMAGE_ODB, IMAGE_PNG, IMAGE_VIEW (routed, or placement for the SRAMs,
# the stream and AXI port nets and the cells, with routing hidden)

read_db $::env(IMAGE_ODB)
set script [open [file rootname $::env(IMAGE_PNG)].tcl w]
puts $script "gui::fit"
if {$::env(IMAGE_VIEW) eq "routed"} {
  puts $script "gui::set_display_controls \"Misc/Instances/*\" visible false"
  puts $script "gui::set_display_controls \"Nets/Power\" visible false"
  puts $script "gui::set_display_controls \"Nets/Ground\" visible false"
  puts $script "save_image -resolution 0.4 $::env(IMAGE_PNG)"
} else {
  puts $script "gui::set_display_controls \"Nets/*\" visible false"
  puts $script "gui::set_display_controls \"Layers/*\" visible false"
  puts $script "gui::set_display_controls \"Instances/Physical/*\" visible false"
  puts $script "gui::set_display_controls \"Misc/Instances/*\" visible false"
  puts $script "gui::set_display_controls \"Layers/M4\" visible true"
  puts $script "gui::set_display_controls \"Layers/M5\" visible true"

  # SRAMs, then the port nets of each interface in its own colour
  puts $script "select -type Inst -name *u_macro -highlight 2"
  puts $script "select -type Net -name res_* -highlight 0"
  puts $script "select -type Net -name vtx_* -highlight 1"
  puts $script "select -type Net -name obj_* -highlight 3"
  puts $script "select -type Net -name s_axi_* -highlight 4"
  puts $script "gui::clear_selections"
  puts $script "save_image -resolution 0.25 $::env(IMAGE_PNG)"
}
close $script
gui::show "source [file rootname $::env(IMAGE_PNG)].tcl" false

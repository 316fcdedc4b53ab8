# Picture of the final layout: cells, SRAMs and signal routing, without the supply nets
# Environment: IMAGE_ODB, IMAGE_PNG

read_db $::env(IMAGE_ODB)
set script [open [file rootname $::env(IMAGE_PNG)].tcl w]
puts $script "gui::fit"
puts $script "gui::set_display_controls \"Misc/Instances/*\" visible false"
puts $script "gui::set_display_controls \"Nets/Power\" visible false"
puts $script "gui::set_display_controls \"Nets/Ground\" visible false"
puts $script "save_image -resolution 0.4 $::env(IMAGE_PNG)"
close $script
gui::show "source [file rootname $::env(IMAGE_PNG)].tcl" false

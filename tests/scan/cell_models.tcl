# Simulation models of the standard cells in a netlist (tclsh cell_models.tcl KIT_DIR NETLIST OUTPUT)

lassign $argv kit_dir netlist output

# modules and primitives of the kit
# Every kit file repeats the UDPs, so each is kept once.
set modules [dict create]
set primitives [dict create]
foreach file [lsort [glob $kit_dir/*.v]] {
  if {[file tail $file] eq "dff.v"} continue
  set channel [open $file]
  set kind ""
  while {[gets $channel line] >= 0} {
    if {$kind eq "" && [regexp {^(module|primitive)\s+(\w+)} $line -> kind name]} {
      set block {}
    }
    if {$kind eq ""} continue
    lappend block $line
    if {[regexp "^end$kind" $line]} {
      if {$kind eq "module"} {
        dict set modules $name [join $block \n]
      } elseif {![dict exists $primitives $name]} {
        dict set primitives $name [join $block \n]
      }
      set kind ""
    }
  }
  close $channel
}

# masters used by the netlist
set masters [dict create]
set channel [open $netlist]
while {[gets $channel line] >= 0} {
  if {[regexp {^\s*(\w+_ASAP7_75t_[A-Z]+)\s} $line -> master]} {
    dict set masters $master 1
  }
}
close $channel

# The kit ships Verilog for the RVT cells only. The other Vt flavours have the same logic
# function, so each of them is written out from its RVT twin under its own name.
set channel [open $output w]
puts $channel "`timescale 1ns/1ps"
dict for {name block} $primitives {
  puts $channel $block
}
set missing {}
foreach master [lsort [dict keys $masters]] {
  regexp {^(.*_ASAP7_75t_)[A-Z]+$} $master -> base
  set twin ${base}R
  if {![dict exists $modules $twin]} {
    lappend missing $master
    continue
  }
  regsub "^module\\s+$twin\\M" [dict get $modules $twin] "module $master" block
  puts $channel "`celldefine\n$block\n`endcelldefine"
}
close $channel

if {[llength $missing]} {
  puts stderr "no kit model for: $missing"
  exit 1
}
puts "[dict size $masters] cell models written to $output"

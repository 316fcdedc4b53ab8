# Picture of the clock trees over the dimmed placement

read_db $::env(IMAGE_ODB)
set block [ord::get_db_block]

# Trace each clock from its port through buffers, inverters, delay cells and clock gates.
# A net's distance is the number of stages from it to the nearest register clock pin,
# where delay cells count as no stage, so that a padded leaf branch keeps its level.
set trunk {}
set taps {}
set leaves {}
set axi {}
foreach clock {clk axi_clk} {
  set port [$block findBTerm $clock]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    error "no net on the clock port $clock"
  }
  set root [$port getNet]
  set order {}
  set queue [list $root]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    lappend order $net
    set children($net) {}
    set drives($net) 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set pin [[$iterm getMTerm] getName]
      if {[$master isBlock]} {
        set drives($net) 1
        continue
      }
      switch -regexp -- [$master getName] {
        {^ICG} { set output GCLK }
        {^(BUF|HB|(CK)?INV)} { set output Y }
        default { set output "" }
      }
      if {$output eq "" || ($output eq "GCLK" && $pin ne "CLK")} {
        if {[[$iterm getMTerm] getSigType] ne "CLOCK"} {
          error "clock net [$net getName] reaches [$inst getName]/$pin, which is neither a tree cell nor a clock pin"
        }
        set drives($net) 1
        set distance($net) 0
        continue
      }
      set next [[$inst findITerm $output] getNet]
      if {$next eq "NULL" || [llength [$next getITerms]] < 2 || [info exists children($next)]} continue
      lappend children($net) [list $next [string match HB* [$master getName]]]
      lappend queue $next
    }
  }

  foreach net [lreverse $order] {
    if {[info exists distance($net)]} continue
    set distance($net) Inf
    foreach child $children($net) {
      lassign $child next delay
      set distance($net) [expr {min($distance($net), $distance($next) + ($delay ? 0 : 1))}]
    }
  }

  foreach net $order {
    if {$clock eq "axi_clk"} {
      lappend axi [$net getName]
    } elseif {$drives($net)} {
      lappend leaves [$net getName]
    } elseif {$distance($net) == 1} {
      lappend taps [$net getName]
    } else {
      lappend trunk [$net getName]
    }
  }
}
if {![llength $taps] || ![llength $leaves]} {
  error "clk tree has [llength $taps] tap nets and [llength $leaves] leaf nets"
}
puts "clk: [llength $trunk] trunk nets, [llength $taps] tap nets, [llength $leaves] leaf nets; axi_clk: [llength $axi] nets"

# Placement as grey cell outlines, with every layer and the routing hidden
set script [open [file rootname $::env(IMAGE_PNG)].tcl w]
puts $script "gui::fit"
puts $script "gui::set_display_controls \"Nets/*\" visible false"
puts $script "gui::set_display_controls \"Layers/*\" visible false"
puts $script "gui::set_display_controls \"Instances/Physical/*\" visible false"
puts $script "gui::set_display_controls \"Misc/Instances/*\" visible false"

# Highlight groups: SRAMs in dark cyan (2), leaf nets dark green (5), tap nets yellow (1),
# the nets from the pin to the taps red (4) and axi_clk magenta (3)
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    puts $script [list gui::highlight_inst [$inst getName] 2]
  }
}
foreach {nets group} [list $leaves 5 $taps 1 $trunk 4 $axi 3] {
  foreach net $nets {
    puts $script [list gui::highlight_net $net $group]
  }
}
puts $script [list save_image -resolution 0.15 $::env(IMAGE_PNG)]
close $script
gui::show "source [file rootname $::env(IMAGE_PNG)].tcl" false

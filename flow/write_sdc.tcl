# Stand-alone SDC of one mode at one corner, for chip integration
# Environment: VIEWS_ODB, VIEWS_SPEF, VIEWS_DIR, VIEWS_SDC (the mode's committed SDC),
# VIEWS_MODE (func, scan_shift or bist), VIEWS_CORNER (slow or fast).

set kit $::env(FLOW_HOME)/platforms/asap7
set mode $::env(VIEWS_MODE)
set corner $::env(VIEWS_CORNER)
set tag [dict get {slow SS fast FF} $corner]

# The kit holds a second, later SIMPLE_RVT_FF library. Only the first of each set is
# read, as sign-off does, to avoid two definitions of one library.
set loaded {}
foreach lib [lsort [glob $kit/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_{LVT,RVT,SLVT}_${tag}_nldm_*.lib*]] {
  regexp {asap7sc7p5t_(\w+?)_nldm} [file tail $lib] -> family
  if {$family in $loaded} continue
  lappend loaded $family
  read_liberty $lib
}
read_liberty $kit/lib/NLDM/fakeregfile_64x64.lib
read_db $::env(VIEWS_ODB)
read_spef $::env(VIEWS_SPEF)
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

set raw $::env(VIEWS_DIR)/constraints/${mode}_$corner.raw
write_sdc -digits 4 $raw
set handle [open $raw]
set lines [split [read -nonewline $handle] \n]
close $handle
file delete $raw

# Port delays
# The committed SDC counts each port delay from the clock arrival at one register near
# the mean, named by -reference_pin. The timer takes that register's late arrival for a
# -max delay and its early arrival for a -min delay, at this corner. An input then
# arrives that much later, and an output is captured that much later, so the arrival is
# added to an input delay and taken from an output delay, and the reference pin is
# dropped. A tool without the block's netlist and parasitics can then read the file.
set arrivals [dict create]
set resolved {}
foreach line $lines {
  if {![regexp {^(set_(?:input|output)_delay) (\S+) (.*) -reference_pin \[get_pins \{([^\}]+)\}\] (.*)$} \
        $line -> command delay options name ports]} {
    lappend resolved $line
    continue
  }
  set side [expr {[regexp { -max } " $options "] ? "max" : [regexp { -min } " $options "] ? "min" : ""}]
  if {$side eq ""} {
    error "neither -max nor -min in: $line"
  }
  set pins [get_pins $name]
  if {[llength $pins] != 1} {
    error "reference pin $name matches [llength $pins] pins"
  }
  set arrival [get_property $pins arrival_${side}_rise]
  if {![string is double -strict $arrival]} {
    error "no clock arrival at $name"
  }
  if {[string match "*-clock_fall*" $options] || ![regexp {\-clock \[get_clocks \{(\S+)\}\]} $options -> clock]} {
    error "no rising clock edge in: $line"
  }
  dict set arrivals [list $clock $name] $side $arrival
  set sign [expr {$command eq "set_input_delay" ? 1 : -1}]
  lappend resolved [format "%s %.4f %s %s" $command [expr {$delay + $sign * $arrival}] $options $ports]
}
if {![dict size $arrivals]} {
  error "no port delay with a reference pin in the $mode constraints"
}

# header
set header [list \
  "# columnar_iso, $mode mode at $tag, times in ps" \
  "# Written by write_sdc from the committed constraints on the final layout. The budgets" \
  "# count from the clock arrival at the register named below, so that arrival at this" \
  "# corner is added to every input delay and taken from every output delay. The delays" \
  "# then count from the clock edge at the block's clock pin." ]
dict for {key values} $arrivals {
  lassign $key clock name
  lappend header [format "#   %s: late %.1f, early %.1f at %s" $clock [dict get $values max] [dict get $values min] $name]
  puts [format "views: %s %s %s arrival late %.1f early %.1f ps at %s" $mode $tag $clock [dict get $values max] [dict get $values min] $name]
}
set handle [open $::env(VIEWS_DIR)/constraints/${mode}_$corner.sdc w]
puts $handle [join [concat $header $resolved] \n]
close $handle

# Masters without logic (fill, decap, taps), left out of a simulation netlist
proc physical_masters {} {
  set names {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
        lappend names [$master getName]
      }
    }
  }
  return $names
}

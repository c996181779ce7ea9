# Per-stage setup, read by every OpenROAD stage when it loads the design

# layer parasitics
source $::env(PLATFORM_DIR)/setRC.tcl

# The platform gives M8 and M9 no resistance, which stops any drop analysis
# of a grid that has straps there. These are the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4E-03
set_layer_rc -layer M9 -resistance 8.9E-03

# Every third M7 track, counted from the first track of the die, belongs to
# the top level. Returns the x of those tracks in database units.
proc m7_reserved_tracks {} {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer M7]
  set grid [$block findTrackGrid $layer]
  set reserved {}
  set index 0
  foreach x [$grid getGridX] {
    if {$index % 3 == 0} {
      lappend reserved $x
    }
    incr index
  }
  return $reserved
}

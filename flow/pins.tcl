# Pin placement

# Functional pins are on the west edge, facing the queue manager: inbound
# interfaces in the north half, clock and reset in the middle, outbound
# interfaces in the south half. Scan pins are on the south edge, one pair
# under each chain's strip.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]

set west_order {
  evt_valid evt_data evt_ready
  cfg_valid cfg_data cfg_ready
  deq_valid deq_data deq_ready
  clk rst_n
  gnt_valid gnt_data gnt_ready
  rpl_valid rpl_data rpl_ready
}
set west {}
foreach port $west_order {
  set bits {}
  foreach bterm [$block getBTerms] {
    if {[regexp "^${port}(\\\[\[0-9\]+\\\])?\$" [$bterm getName]]} {
      lappend bits [$bterm getName]
    }
  }
  if {![llength $bits]} {
    utl::error FLW 911 "No port $port"
  }
  lappend west {*}[lsort -dictionary -decreasing $bits]
}

# West pins on M4 tracks (0.012 + k 0.048 um), top down, 4 um in from the corners
set track 0.048
set offset 0.012
set top [expr {$die_height - 4.0}]
set step [expr {($die_height - 8.0) / ([llength $west] - 1)}]
set index 0
foreach name $west {
  set y [expr {$top - $index * $step}]
  set y [expr {$offset + round(($y - $offset) / $track) * $track}]
  place_pin -pin_name $name -layer M4 -location [list 0 $y] -pin_size {0.24 0.024} \
    -force_to_die_boundary
  incr index
}

# Scan pins on M5 tracks (0.012 + k 0.048 um), a chain's pair to each strip
set chains 0
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_in\[\d+\]$} [$bterm getName]]} {
    incr chains
  }
}
set strip [expr {$die_width / $chains}]
for {set chain 0} {$chain < $chains} {incr chain} {
  foreach {port fraction} {scan_in 0.25 scan_out 0.75} {
    set x [expr {($chain + $fraction) * $strip}]
    set x [expr {$offset + round(($x - $offset) / $track) * $track}]
    place_pin -pin_name "$port\[$chain\]" -layer M5 -location [list $x 0] \
      -pin_size {0.024 0.24} -force_to_die_boundary
  }
}
set x [expr {$offset + round((0.5 * $die_width - $offset) / $track) * $track}]
place_pin -pin_name scan_en -layer M5 -location [list $x 0] -pin_size {0.024 0.24} \
  -force_to_die_boundary

# every signal port placed
set signal_ports 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    incr signal_ports
  }
}
set placed [expr {[llength $west] + 2 * $chains + 1}]
if {$placed != $signal_ports} {
  utl::error FLW 912 "$placed of $signal_ports ports placed"
}

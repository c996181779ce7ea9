# Macro placement

# The macros fill a north band 84 um high, east of a 38 um west strip that
# is kept for the port logic. From west to east: the two weight banks, then
# four columns of two tag banks each. Each pair (weight banks, tag columns
# 0 and 1, tag columns 2 and 3) is mirrored, so that its pins, all on one
# edge on M4, face a channel of at least 15 um between the two. Pairs abut
# back to back and the last one meets the east edge, so that no sliver of
# rows is left between macros; the rest of the width widens the channels.
set west_strip 38.0
set least_channel 15.0

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]

set weight_banks {}
set tag_banks {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    fakeram_256x128 { lappend weight_banks [$inst getName] }
    fakeram_256x64 { lappend tag_banks [$inst getName] }
  }
}
set weight_banks [lsort -dictionary $weight_banks]
set tag_banks [lsort -dictionary $tag_banks]
if {[llength $weight_banks] != 2 || [llength $tag_banks] != 8} {
  utl::error FLW 921 "Expected 2 weight banks and 8 tag banks, found\
    [llength $weight_banks] and [llength $tag_banks]"
}

set macro_width [expr {double([[[$block findInst [lindex $tag_banks 0]] getMaster] getWidth]) / $dbu}]
set tag_height [expr {double([[[$block findInst [lindex $tag_banks 0]] getMaster] getHeight]) / $dbu}]
set channel [expr {floor(100.0 * ($core_right - $core_left - $west_strip - 6.0 * $macro_width) / 3.0) / 100.0}]
if {$channel < $least_channel} {
  utl::error FLW 922 [format "The macro band needs %.1f um more core width" \
    [expr {3.0 * ($least_channel - $channel)}]]
}
set pair_width [expr {2.0 * $macro_width + $channel}]

# The macro pins land on M4 tracks when a macro's y is a multiple of
# 0.048 um, so each is set at or below its ideal place.
proc on_track {y} {
  return [expr {floor($y / 0.048 + 1e-6) * 0.048}]
}

# columns: west member mirrored (pins east), east member upright (pins west)
set columns {}
for {set pair 0} {$pair < 3} {incr pair} {
  set x [expr {round(1000.0 * ($core_left + $west_strip + $pair * $pair_width)) / 1000.0}]
  set east [expr {round(1000.0 * ($x + $macro_width + $channel)) / 1000.0}]
  lappend columns [list $x MY] [list $east R0]
}

# weight banks, full band height
foreach name $weight_banks column [lrange $columns 0 1] {
  lassign $column x orientation
  set height [expr {double([[[$block findInst $name] getMaster] getHeight]) / $dbu}]
  place_macro -macro_name $name -location [list $x [on_track [expr {$core_top - $height}]]] \
    -orientation $orientation -exact
}

# tag banks, two to a column
# The lower bank of a stack has a read data pin at its top edge, and the
# router left an M4 spacing fault against the upper bank there when the two
# abutted. Ten M4 tracks between them leave room for its wire.
set stack_gap 0.48
set index 0
foreach column [lrange $columns 2 5] {
  lassign $column x orientation
  foreach level {1 2} {
    set name [lindex $tag_banks $index]
    set y [on_track [expr {$core_top - 2 * $tag_height - $stack_gap}]]
    if {$level == 1} {
      set y [expr {$y + $tag_height + $stack_gap}]
    }
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
    incr index
  }
}

foreach name [concat $weight_banks $tag_banks] {
  [$block findInst $name] setPlacementStatus FIRM
}

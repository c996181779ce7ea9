# The cells under a detailed route marker report: for each marker, the
# instances whose outline holds the marker's centre, counted by violation
# type and layer, by cell class and by master, and how many markers lie on a
# row edge, where the followpin rails run.
# usage: WFQ_DB=x.odb WFQ_MARKERS=5_route_drc.rpt WFQ_OUT=markers.txt \
#          openroad -exit -no_init scripts/route_markers.tcl

proc fail {message} {
  puts "FAIL route markers: $message"
  exit 1
}

foreach name {WFQ_DB WFQ_MARKERS WFQ_OUT} {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
}
if {[catch {read_db $::env(WFQ_DB)} message]} {
  fail "database: $message"
}
if {[catch {open $::env(WFQ_MARKERS)} file]} {
  fail "marker report: $file"
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set core_y [[$block getCoreArea] yMin]

# cell class of a master and an instance name
proc cell_class {inst} {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if {[string match fakeram* $master]} { return SRAM }
  if {[string match TAPCELL* $master]} { return tap }
  if {[string match *spare* $name]} { return spare }
  if {[string match SDF* $master] || [string match DFF* $master]} { return flop }
  if {[string match ICG* $master]} { return "clock gate" }
  if {[string match HB* $master] || [string match hold* $name]} { return "hold cell" }
  if {[string match *clkbuf* $name] || [string match *clk* $name]} { return "clock buffer" }
  return logic
}

# instances other than fill, by bins of 2 um
set bin [expr {2 * $dbu}]
set bins [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match FILLER* $master] || [string match DECAP* $master]} {
    continue
  }
  set box [$inst getBBox]
  for {set bx [expr {[$box xMin] / $bin}]} {$bx <= [$box xMax] / $bin} {incr bx} {
    for {set by [expr {[$box yMin] / $bin}]} {$by <= [$box yMax] / $bin} {incr by} {
      dict lappend bins "$bx $by" $inst
    }
  }
}

set markers 0
set type ""
set unread 0
set by_type [dict create]
set by_class [dict create]
set by_master [dict create]
set on_rail 0
set no_cell 0
while {[gets $file line] >= 0} {
  if {[regexp {^violation type: (.+)$} $line -> type]} {
    continue
  }
  if {[regexp {^\s*srcs:} $line] || [string trim $line] eq ""} {
    continue
  }
  if {![regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $line \
          -> x1 y1 x2 y2 layer]} {
    incr unread
    continue
  }
  incr markers
  dict incr by_type "$type $layer"
  set x [expr {round(($x1 + $x2) / 2.0 * $dbu)}]
  set y [expr {round(($y1 + $y2) / 2.0 * $dbu)}]
  set offset [expr {($y - $core_y) % $row_height}]
  if {$offset <= 0.05 * $dbu || $row_height - $offset <= 0.05 * $dbu} {
    incr on_rail
  }
  set found 0
  set key "[expr {$x / $bin}] [expr {$y / $bin}]"
  foreach inst [expr {[dict exists $bins $key] ? [dict get $bins $key] : {}}] {
    set box [$inst getBBox]
    if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
      set master [[$inst getMaster] getName]
      dict incr by_class [cell_class $inst]
      dict incr by_master $master
      set found 1
    }
  }
  if {!$found} {
    incr no_cell
  }
}
close $file
if {$unread > 0} {
  fail "$unread lines of $::env(WFQ_MARKERS) not read"
}
if {$markers == 0} {
  fail "no marker in $::env(WFQ_MARKERS)"
}

set out [open $::env(WFQ_OUT) w]
puts $out "markers $markers, on a row edge (followpin rails, within 0.05 um) $on_rail, over no cell but fill $no_cell"
puts $out "by type and layer:"
foreach {key count} [lsort -stride 2 -index 1 -integer -decreasing $by_type] {
  puts $out "  $count $key"
}
puts $out "by class of the cells under the marker's centre:"
foreach {key count} [lsort -stride 2 -index 1 -integer -decreasing $by_class] {
  puts $out "  $count $key"
}
puts $out "by master, the first 20:"
foreach {key count} [lrange [lsort -stride 2 -index 1 -integer -decreasing $by_master] 0 39] {
  puts $out "  $count $key"
}
close $out
puts "route markers: $markers markers read, see $::env(WFQ_OUT)"

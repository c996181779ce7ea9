# The abstract of the routed block against its database
# usage: LEF=x.lef PLACED=y.odb openroad -exit -no_init scripts/check_lef.tcl

source [file dirname [info script]]/check_procs.tcl

proc um {value} {
  return [format %.3f [expr {double($value) / $::dbu}]]
}

foreach name {LEF PLACED} {
  if {![info exists ::env($name)]} {
    puts "FAIL arguments: $name is not set"
    exit 1
  }
}

if {[catch {
  read_db $::env(PLACED)
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
} message]} {
  puts "FAIL database: $::env(PLACED) could not be read ($message)"
  exit 1
}

# The abstract, read line by line. Only the statements that an abstract of
# a block has are known, and any other line fails the check.
set macro ""
set size {}
set pins {}
set obstructions {}
set unread {}
if {[catch {
  set file [open $::env(LEF)]
  set lines [split [read $file] "\n"]
  close $file
  set context top
  set number 0
  foreach line $lines {
    incr number
    set line [string trim [regsub -all {\s+} [regsub {#.*$} $line {}] " "]]
    if {$line eq ""} {
      continue
    }
    switch -regexp -matchvar match -- "$context $line" {
      {^top (VERSION \S+|BUSBITCHARS "\S+"|DIVIDERCHAR "\S+"|DATABASE MICRONS \d+) ;$} {}
      {^top UNITS$} {}
      {^top END UNITS$} {}
      {^top MACRO (\S+)$} { set macro [lindex $match 1]; set context macro }
      {^top END LIBRARY$} { set context end }
      {^macro (FOREIGN \S+ \S+ \S+|CLASS BLOCK|SYMMETRY [XY R90 ]+|ORIGIN \S+ \S+) ;$} {}
      {^macro SIZE (\S+) BY (\S+) ;$} { set size [lrange $match 1 2] }
      {^macro PIN (\S+)$} { set pin [lindex $match 1]; dict set pins $pin {direction "" use "" shapes {}}; set context pin }
      {^macro OBS$} { set context obstruction }
      {^macro END (\S+)$} { set context top }
      {^pin DIRECTION (\S+) ;$} { dict set pins $pin direction [lindex $match 1] }
      {^pin USE (\S+) ;$} { dict set pins $pin use [lindex $match 1] }
      {^pin SHAPE \S+ ;$} {}
      {^pin PORT$} { set context port }
      {^pin END (\S+)$} { set context macro }
      {^(port|obstruction) LAYER (\S+) ;$} { set layer [lindex $match 2] }
      {^port RECT (\S+) (\S+) (\S+) (\S+) ;$} {
        dict with pins $pin { lappend shapes [list $layer {*}[lrange $match 1 4]] }
      }
      {^obstruction RECT (\S+) (\S+) (\S+) (\S+) ;$} { lappend obstructions [list $layer {*}[lrange $match 1 4]] }
      {^port END$} { set context pin }
      {^obstruction END$} { set context macro }
      default { lappend unread "line $number: $line" }
    }
  }
  if {$context ne "end"} {
    lappend unread "no END LIBRARY"
  }
} message]} {
  puts "FAIL LEF: $::env(LEF) could not be read ($message)"
  exit 1
}

item "LEF syntax" {
  result "LEF syntax" [expr {![llength $unread]}] \
    [expr {[llength $unread] ? "[llength $unread] lines not understood, first: [join [lrange $unread 0 2] {; }]" : "[llength $lines] lines, macro $macro, [dict size $pins] pins, [llength $obstructions] obstruction shapes"}]
}

item "LEF outline" {
  lassign $size width height
  set ok [expr {$macro eq [$block getName] && abs($width * $dbu - [$die dx]) < 1 && abs($height * $dbu - [$die dy]) < 1}]
  result "LEF outline" $ok "macro $macro, $width x $height um; database [$block getName], [um [$die dx]] x [um [$die dy]] um"
}

# every port of the block as a pin of the abstract, and no other pin
item "LEF pins" {
  set problems {}
  set ports 0
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    incr ports
    if {![dict exists $pins $name]} {
      lappend problems "$name has no pin"
      continue
    }
    set use [dict get $pins $name use]
    set type [$bterm getSigType]
    if {$type in {POWER GROUND}} {
      set ok [expr {$use eq $type}]
    } else {
      set ok [expr {$use in {SIGNAL CLOCK}}]
    }
    if {!$ok} {
      lappend problems "$name is USE $use in the abstract and $type in the database"
    }
    if {![llength [dict get $pins $name shapes]]} {
      lappend problems "$name has no shape"
    }
  }
  foreach name [dict keys $pins] {
    if {[$block findBTerm $name] eq "NULL"} {
      lappend problems "$name is not a port of the block"
    }
  }
  result "LEF pins" [expr {![llength $problems]}] \
    [expr {[llength $problems] ? [join [lrange $problems 0 4] "; "] : "$ports ports, each a pin with shapes"}]
}

item "LEF supply pins" {
  set problems {}
  set counts {}
  foreach name {VDD VSS} {
    if {![dict exists $pins $name]} {
      lappend problems "no pin $name"
      continue
    }
    set layers {}
    foreach shape [dict get $pins $name shapes] {
      dict incr layers [lindex $shape 0]
    }
    if {[lsort [dict keys $layers]] ne {M8 M9}} {
      lappend problems "$name on [lsort [dict keys $layers]]"
    }
    lappend counts "$name [dict get $layers M8] on M8 and [dict get $layers M9] on M9"
  }
  result "LEF supply pins" [expr {![llength $problems]}] \
    [expr {[llength $problems] ? [join $problems "; "] : [join $counts ", "]}]
}

# Every third M7 track of the database's grid belongs to the top level, as
# in check_layout.tcl. A top-level wire on it must keep the layer's spacing
# to every shape of the abstract, and every other track must be obstructed.
item "M7 reservation" {
  set layer [$tech findLayer M7]
  set half [expr {[$layer getWidth] / 2}]
  set spacing [$layer getSpacing]
  set reserved {}
  set ours {}
  set index 0
  foreach x [[$block findTrackGrid $layer] getGridX] {
    if {$index % 3 == 0} {
      lappend reserved $x
    } else {
      lappend ours $x
    }
    incr index
  }

  set shapes {}
  foreach shape $obstructions {
    lappend shapes [list obstruction {*}$shape]
  }
  dict for {name pin} $pins {
    foreach shape [dict get $pin shapes] {
      lappend shapes [list "pin $name" {*}$shape]
    }
  }

  set problems {}
  set m7_shapes {}
  foreach shape $shapes {
    lassign $shape kind shape_layer left bottom right top
    if {$shape_layer ne "M7"} {
      continue
    }
    set left [expr {round($left * $dbu)}]
    set right [expr {round($right * $dbu)}]
    lappend m7_shapes [list $left $right]
    set last [lsearch -sorted -integer -bisect $reserved [expr {$right + $half + $spacing - 1}]]
    set before [lsearch -sorted -integer -bisect $reserved [expr {$left - $half - $spacing}]]
    if {$last > $before} {
      lappend problems "$kind M7 shape from [um $left] to [um $right] um within a spacing of [expr {$last - $before}] reserved tracks, the first at [um [lindex $reserved [expr {$before + 1}]]] um"
    }
  }

  # Our tracks are covered over the die height by the obstruction strips,
  # which the abstract writes one to a gap between reserved tracks.
  set covered {}
  foreach shape $obstructions {
    lassign $shape shape_layer left bottom right top
    if {$shape_layer eq "M7" && round($bottom * $dbu) <= [$die yMin] && round($top * $dbu) >= [$die yMax]} {
      lappend covered [list [expr {round($left * $dbu)}] [expr {round($right * $dbu)}]]
    }
  }
  set covered [lsort -integer -index 0 $covered]
  set open 0
  foreach x $ours {
    set at [lsearch -sorted -integer -index 0 -bisect $covered [expr {$x - $half}]]
    if {$at < 0 || [lindex $covered $at 1] < $x + $half} {
      incr open
      if {$open == 1} {
        lappend problems "our track at [um $x] um is not obstructed over the die height"
      }
    }
  }
  if {$open > 1} {
    lappend problems "[expr {$open - 1}] more of our tracks are not obstructed"
  }
  result "M7 reservation" [expr {![llength $problems]}] \
    [expr {[llength $problems] ? "[llength $problems] problems, first: [join [lrange $problems 0 2] {; }]" : "[llength $reserved] reserved tracks clear of the [llength $m7_shapes] M7 shapes, [llength $ours] other tracks obstructed"}]
}

if {$failures} {
  puts "check_lef: $failures items failed"
  exit 1
}
puts "check_lef: all items passed"
exit 0

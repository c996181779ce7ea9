# Spare cells that B0 uses and those it leaves, from the A0 and B0 databases
# usage: A0_DB=a.odb B0_DB=b.odb SPARE_LIST=spares.txt openroad -exit -no_init scripts/spare_list.tcl

source [file dirname [info script]]/spare_use.tcl

foreach name {A0_DB B0_DB SPARE_LIST} {
  if {![info exists ::env($name)]} {
    puts "FAIL arguments: $name is not set"
    exit 1
  }
}
foreach revision {A0 B0} {
  set db [odb::dbDatabase_create]
  if {[catch {odb::read_db $db $::env(${revision}_DB)} message] || [$db getChip] eq "NULL"} {
    puts "FAIL database: $::env(${revision}_DB) could not be read"
    exit 1
  }
  set block($revision) [[$db getChip] getBlock]
}
set dbu [$block(B0) getDbUnitsPerMicron]

proc point {inst {style "%7.2f %7.2f"}} {
  lassign [$inst getLocation] x y
  return [format $style [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]]
}

# Every spare of A0 is in B0, free in A0, with its master, place and
# orientation.
set failures 0
proc fail {text} {
  puts "FAIL $text"
  incr ::failures
}
foreach inst [spares $block(A0)] {
  set name [$inst getName]
  set twin [$block(B0) findInst $name]
  if {$twin eq "NULL"} {
    fail "$name: missing in B0"
  } elseif {[[$twin getMaster] getName] ne [[$inst getMaster] getName]} {
    fail "$name: [[$inst getMaster] getName] in A0, [[$twin getMaster] getName] in B0"
  } elseif {[$twin getLocation] ne [$inst getLocation] || [$twin getOrient] ne [$inst getOrient]} {
    fail "$name: moved from [point $inst {(%.3f, %.3f)}] to [point $twin {(%.3f, %.3f)}]"
  }
  if {[spare_is_used $inst]} {
    fail "$name: already used in A0"
  }
}
foreach inst [spares $block(B0)] {
  if {[$block(A0) findInst [$inst getName]] eq "NULL"} {
    fail "[$inst getName]: added in B0"
  }
}
if {$failures} {
  exit 1
}

# used spares, each with the net that it drives, the A0 nets that a change
# now loads, and the free spares and mean place of each group
set used {}
set tapped [dict create]
set left [dict create]
set places [dict create]
foreach inst [spares $block(B0)] {
  regexp {^spare_([^_]+)_} [$inst getName] -> group
  dict lappend places $group [$inst getLocation]
  set master [regsub {_ASAP7_75t_.*$} [[$inst getMaster] getName] ""]
  if {![spare_is_used $inst]} {
    dict set left $group $master [expr {[dict exists $left $group $master] ? [dict get $left $group $master] + 1 : 1}]
    continue
  }
  set change [join [spare_changes $inst] ,]
  set driven "-"
  set length 0.0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      set driven [$net getName]
      set length [spare_wire_length $net]
    } elseif {![string match eco.* [$net getName]] && ![spare_is_tie_net $net]
        && [[$iterm getMTerm] getName] ni {SI SE}} {
      dict set tapped [list $change [$net getName]] 1
    }
  }
  lappend used [list $change [$inst getName] $master [point $inst] $driven $length]
}

set file [open $::env(SPARE_LIST) w]
puts $file "# Spare cells of wfq_slice B0, written by scripts/spare_list.tcl"
puts $file "# A0 $::env(A0_DB)"
puts $file "# B0 $::env(B0_DB)"
puts $file ""
puts $file "Used spare cells (location of the lower left corner, length of the routed net that each drives)"
puts $file [format "%-16s %-22s %-8s %7s %7s  %-34s %9s" change instance master "x (um)" "y (um)" "driven net" "wire (um)"]
foreach change [lsort -unique [lmap entry $used {lindex $entry 0}]] {
  set count 0
  set total 0.0
  foreach entry [lsort -index 1 [lsearch -all -inline -index 0 -exact $used $change]] {
    lassign $entry change name master place driven length
    puts $file [format "%-16s %-22s %-8s %s  %-34s %9.2f" $change $name $master $place $driven $length]
    incr count
    set total [expr {$total + $length}]
  }
  puts $file [format "%-16s %d spare cells, %.2f um of driven wire" $change $count $total]
}

puts $file ""
puts $file "A0 nets that a change loads (routed length in A0 and B0)"
puts $file [format "%-16s %-32s %8s %8s" change net "A0 (um)" "B0 (um)"]
foreach key [lsort [dict keys $tapped]] {
  lassign $key change name
  puts $file [format "%-16s %-32s %8.2f %8.2f" $change $name \
    [spare_wire_length [$block(A0) findNet $name]] [spare_wire_length [$block(B0) findNet $name]]]
}

# left spares by group
set masters [lsort -unique [concat {*}[lmap group [dict keys $left] {dict keys [dict get $left $group]}]]]
puts $file ""
puts $file "Spare cells left, by group (mean place of the group's cells)"
puts $file [format "%-6s %7s %7s  %s" group "x (um)" "y (um)" [join [lmap master $masters {format %8s $master}] " "]]
set totals [dict create]
foreach group [lsort -dictionary [dict keys $places]] {
  set x 0.0
  set y 0.0
  foreach place [dict get $places $group] {
    set x [expr {$x + [lindex $place 0]}]
    set y [expr {$y + [lindex $place 1]}]
  }
  set count [llength [dict get $places $group]]
  set row {}
  foreach master $masters {
    set number [expr {[dict exists $left $group $master] ? [dict get $left $group $master] : 0}]
    lappend row [format %8d $number]
    dict incr totals $master $number
  }
  puts $file [format "%-6s %7.2f %7.2f  %s" $group [expr {$x / $count / $dbu}] [expr {$y / $count / $dbu}] [join $row " "]]
}
puts $file [format "%-6s %7s %7s  %s" total "" "" [join [lmap master $masters {format %8d [dict get $totals $master]}] " "]]
close $file

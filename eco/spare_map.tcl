# Yosys: one change's module mapped onto the spare cells' masters alone
yosys -import

set module $::env(ECO_MODULE)
set spares $::env(ECO_SPARE_CELLS)
set merged [file rootname $::env(ECO_OUT)].lib

# The gate libraries go into one file, because abc rejects a library that
# keeps fewer than three kinds of cell after the bar. Their headers differ
# only in name and date.
set handle [open $merged w]
set first 1
foreach path $::env(ECO_GATE_LIBERTY) {
  set file [open $path]
  set text [read $file]
  close $file
  set start [lindex [regexp -inline -indices -line {^\s*cell\s*\(} $text] 0 0]
  set end [string last "\}" $text]
  if {$first} {
    puts -nonewline $handle [string range $text 0 [expr {$start - 1}]]
    set first 0
  }
  puts -nonewline $handle [string range $text $start [expr {$end - 1}]]
}
puts $handle "\}"
close $handle

# every other cell barred
set dont_use {}
foreach path [list $merged $::env(ECO_FLOP_LIBERTY)] {
  set file [open $path]
  set text [read $file]
  close $file
  foreach {match cell} [regexp -all -inline -line {^\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)} $text] {
    if {$cell ni $spares} {
      lappend dont_use -dont_use $cell
    }
  }
}

read_liberty -lib $merged
read_liberty -lib $::env(ECO_FLOP_LIBERTY)
read_slang --top $module {*}$::env(ECO_SOURCE)
hierarchy -top $module

synth -top $module -flatten
dfflibmap -liberty $::env(ECO_FLOP_LIBERTY) {*}$dont_use
abc -liberty $merged {*}$dont_use
opt_clean -purge

tee -o [file rootname $::env(ECO_OUT)].stat stat
write_blif -gates -impltf $::env(ECO_OUT)

# Liberty timing model of the block at one corner, in functional mode

source [file dirname [info script]]/corner.tcl

# The standalone functional constraints of this corner, less the clock
# port's driver. write_timing_model would count that driver into every arc
# (16 ps at SS on the run 13 block), and the top level drives the pin with
# its own tree.
set source_file [open $::env(WFQ_SDC)]
set lines [split [read $source_file] "\n"]
close $source_file
set kept {}
set dropped 0
foreach line $lines {
  if {[regexp {^set_driving_cell .* \[get_ports clk\]$} $line]} {
    incr dropped
  } else {
    lappend kept $line
  }
}
if {$dropped != 1} {
  error "$::env(WFQ_SDC) has $dropped driving cell lines for clk, not one"
}
set model_sdc $::env(WFQ_MODEL_SDC)
set target [open $model_sdc w]
puts -nonewline $target [join $kept "\n"]
close $target
read_sdc $model_sdc

write_timing_model -library_name wfq_slice_$corner -cell_name wfq_slice $::env(WFQ_OUT)

# generator line
set model_file [open $::env(WFQ_OUT)]
set model [read $model_file]
close $model_file
set model_file [open $::env(WFQ_OUT) w]
puts $model_file "/* wfq_slice timing model at $corner in func mode, revision $::env(WFQ_REVISION), written by flow/views/timing_model.tcl */"
puts -nonewline $model_file $model
close $model_file

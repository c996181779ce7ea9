# Cell count per module of one RTL tree, for the B0 gate budget
yosys -import

set tree $::env(ECO_TREE)
set liberty $::env(ECO_LIBERTY)
set macros $::env(ECO_MACROS)
set dont_use $::env(ECO_DONT_USE)

# kit cells and macros as black boxes
foreach file [concat $liberty $macros] {
  read_liberty -lib $file
}

read_slang --keep-hierarchy --top wfq_slice {*}[lsort [glob $tree/rtl/*.v]]
hierarchy -top wfq_slice

# Hierarchy is kept, so that each change is counted in the modules of the
# files that it touches.
synth -top wfq_slice

set liberty_args {}
foreach file $liberty {
  lappend liberty_args -liberty $file
}
set dont_use_args {}
foreach pattern $dont_use {
  lappend dont_use_args -dont_use $pattern
}

dfflibmap {*}$liberty_args {*}$dont_use_args
abc {*}$liberty_args {*}$dont_use_args
opt_clean

tee -q -o $::env(ECO_STAT) stat -json

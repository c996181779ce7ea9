# A bad input for spare_count: the B0 block with twelve more spare buffers
# hung on the zero-length flag's output
# usage: IN=x.odb OUT=y.odb openroad -exit -no_init tests/cases/spare_overuse.tcl
read_db $::env(IN)
set block [ord::get_db_block]
set flag [$block findNet eco.zero_length.seen]
set count 0
foreach inst [$block getInsts] {
  if {$count < 12 && [string match spare_*_buf_* [$inst getName]]
      && [[$inst findITerm Y] getNet] eq "NULL"} {
    set tie [[$inst findITerm A] getNet]
    $inst setDoNotTouch 0
    $tie setDoNotTouch 0
    [$inst findITerm A] disconnect
    [$inst findITerm A] connect $flag
    incr count
  }
}
write_db $::env(OUT)

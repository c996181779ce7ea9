# Hold repair with the kit's hold-delay cells

# The platform's dont-use pattern *xp* bars the HB delay cells together
# with the weak x0p5 cells. A delay cell mends a short scan link where two
# or three BUFx2 were stacked before, so hold repair alone may use them;
# setup repair and sizing still never see them.
set ::wfq_hold_cells [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]
if {[info commands orfs_repair_timing_helper] eq ""} {
  rename repair_timing_helper orfs_repair_timing_helper
}
proc repair_timing_helper {args} {
  orfs_repair_timing_helper -setup {*}$args
  unset_dont_use $::wfq_hold_cells
  orfs_repair_timing_helper -hold {*}$args
  set_dont_use $::wfq_hold_cells
}

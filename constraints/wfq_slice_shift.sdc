# wfq_slice scan shift mode (units ps and fF)

# shift clock
create_clock -name shift_clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks shift_clk]
set_clock_uncertainty -hold 8 [get_clocks shift_clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# The chains shift in this mode: scan_en is held at 1, so every flop takes
# its scan input and every clock gate is open through its test enable. The
# case analysis sits on the flops' scan enables and not on the port, because
# a constant test enable makes the timer disable the gates' clock arcs and
# leave every flop behind a gate unclocked. The gates' enables stay timed
# from scan_en.
set scan_flops [get_cells -filter "ref_name =~ SDFH*" *]
set_case_analysis 1 [get_pins -of_objects $scan_flops -filter "lib_pin_name == SE"]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_inputs]
set_load 5 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have only a typical view, so their delays get twice the
# margin of the standard cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram_256x128}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram_256x128}]

# Port budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival shift_clk]

# scan chains
set_input_delay {*}$outside -max 4000 [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$outside -max 4000 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# functional inputs
set_input_delay {*}$outside -max 4000 [get_ports {evt_valid evt_data[*] cfg_valid cfg_data[*] deq_valid deq_data[*] gnt_ready rpl_ready}]
set_input_delay {*}$outside -min 0 [get_ports {evt_valid evt_data[*] cfg_valid cfg_data[*] deq_valid deq_data[*] gnt_ready rpl_ready}]

# functional outputs
set_output_delay {*}$outside -max 4000 [get_ports {evt_ready cfg_ready deq_ready gnt_valid gnt_data[*] rpl_valid rpl_data[*]}]
set_output_delay {*}$outside -min 0 [get_ports {evt_ready cfg_ready deq_ready gnt_valid gnt_data[*] rpl_valid rpl_data[*]}]

# rst_n is asynchronous at the pin and enters through a two-flop
# synchronizer. Its path to the first stage is held to one core clock
# period without clock latency, and its hold check is dropped because the
# pin has no timing relation to clk. The input delay only gives the port a
# clock.
set_input_delay {*}$outside 0 [get_ports rst_n]
set_max_delay -ignore_clock_latency 1176 -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# wfq_slice functional mode (units ps and fF)

# core clock
create_clock -name core_clk -period 1176 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Scan shift is off in this mode. The flop muxes then pass D and the
# clock gates follow their functional enables.
set_case_analysis 0 [get_ports scan_en]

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
set outside [at_mean_arrival core_clk]

# events and configuration packets
set_input_delay {*}$outside -max 470 [get_ports {evt_valid evt_data[*] cfg_valid cfg_data[*]}]
set_input_delay {*}$outside -min 0 [get_ports {evt_valid evt_data[*] cfg_valid cfg_data[*]}]
set_output_delay {*}$outside -max 590 [get_ports {evt_ready cfg_ready}]
set_output_delay {*}$outside -min 0 [get_ports {evt_ready cfg_ready}]

# dequeue responses
set_input_delay {*}$outside -max 520 [get_ports {deq_valid deq_data[*]}]
set_input_delay {*}$outside -min 0 [get_ports {deq_valid deq_data[*]}]
set_output_delay {*}$outside -max 590 [get_ports deq_ready]
set_output_delay {*}$outside -min 0 [get_ports deq_ready]

# grants and configuration replies
set_output_delay {*}$outside -max 590 [get_ports {gnt_valid gnt_data[*] rpl_valid rpl_data[*]}]
set_output_delay {*}$outside -min 0 [get_ports {gnt_valid gnt_data[*] rpl_valid rpl_data[*]}]
set_input_delay {*}$outside -max 520 [get_ports {gnt_ready rpl_ready}]
set_input_delay {*}$outside -min 0 [get_ports {gnt_ready rpl_ready}]

# scan ports
set_input_delay {*}$outside -max 470 [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$outside -max 590 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# rst_n is asynchronous at the pin and enters through a two-flop
# synchronizer. Its path to the first stage is held to one clock period
# without clock latency, and its hold check is dropped because the pin has
# no timing relation to clk. The input delay only gives the port a clock.
set_input_delay {*}$outside 0 [get_ports rst_n]
set_max_delay -ignore_clock_latency 1176 -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# Wallisite-WFQ C0: the specification's limits, A0's with a power goal
kind = "block"
kit = "asap7"

# planned size, as a ceiling: twice the estimate of about 50,000 cells
cells = 100000

[limits]
ir_drop_pct = 2

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
mode = "func"
macro_mw.fakeram_256x64 = 3.0
macro_mw.fakeram_256x128 = 5.0

# clocks
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 1.176
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = ["shift_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# drivers and loads, every port and mode
[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# events and configuration packets
[[timing.port]]
name = ["evt_valid", "evt_data", "cfg_valid", "cfg_data"]
modes = ["func"]
input_ns = [0.0, 0.47]

# dequeue responses
[[timing.port]]
name = ["deq_valid", "deq_data"]
modes = ["func"]
input_ns = [0.0, 0.52]

# grants and configuration replies
[[timing.port]]
name = ["gnt_valid", "gnt_data", "rpl_valid", "rpl_data"]
modes = ["func"]
output_ns = [0.0, 0.59]

# ready outputs of the inbound interfaces
[[timing.port]]
name = ["evt_ready", "cfg_ready", "deq_ready"]
modes = ["func"]
output_ns = [0.0, 0.59]

# ready inputs of the outbound interfaces
[[timing.port]]
name = ["gnt_ready", "rpl_ready"]
modes = ["func"]
input_ns = [0.0, 0.52]

# scan ports in functional mode
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.47]
output_ns = [0.0, 0.59]

# every data port in shift mode
[[timing.port]]
name = ["scan_*", "evt_*", "cfg_*", "deq_*", "gnt_*", "rpl_*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# sustained grant rate of the workload run, in grants per microsecond
[[goal]]
figure = "bench_grants_per_us"
min = 141.0

# outline at RTL freeze: the rectangle, 1.3 times as wide as high, that
# gives 46% utilization of the synthesized cells and macros (run 13 die
# 36,551.7 um2, with its 2.16 um margin ring)
[[goal]]
figure = "die_area_um2"
max = 36600

# C0 recovers the standard cells' power at the same limits. In A0 (release
# 1.0, run 28) they took 12.38 mW of the 70.91 mW at TT on the workload run
# (clock network 5.51, registers 4.05, other logic 2.83); the SRAMs took the
# rest. C0 takes at most three quarters of that, and no more in all than A0.
[[goal]]
figure = "cell_power_mw"
value = "clock_power_mw + sequential_power_mw + combinational_power_mw"
max = 9.3

[[goal]]
figure = "power_mw"
max = 70.9

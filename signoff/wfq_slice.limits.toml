# Wallisite-WFQ A0: the specification's limits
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

include = "signoff/wfq_slice_c0.limits.toml"

# C0's RTL and testbench are the patched copy of the sources (B0's patches
# and C0's own), named from the project's root by the design JSON that make
# c0-design writes. The layout is C0's own build on all layers.
design = "$c0/wfq_slice_c0.json"

# 73,000 cells and ten SRAMs: every tool gets three times its usual time
patience = 3

[vars]
c0 = "build/c0"

[files]
synth = "$c0/flow/synth.v"
odb = "$c0/flow/final.odb"
gds = "$c0/flow/final.gds"

# Hand-off views kept in the repository: the abstract and the timing models
# that make views writes for revision C0, which must equal the ones just
# built from the layout
[[rebuilt]]
committed = "views/c0/wfq_slice.lef"
built = "build/views/c0/wfq_slice.lef"

[[rebuilt]]
committed = "views/c0/wfq_slice_*.lib"
built = "build/views/c0/wfq_slice_*.lib"

[[macro]]
name = "fakeram_256x64"
model = ["model/fakeram_256x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["model/fakeram_256x128.v"]

[[mode]]
name = "func"
sdc = ["constraints/wfq_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/wfq_slice_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# rst_n is asynchronous at the pin and reaches the block through the
# two-flop synchronizer alone
[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
modes = ["func"]
reason = "the reset pin is asynchronous to clk"

# Bits that the interface defines as 0 (grant [63:42]; reply [47:32] and
# [51:50]). Status bit 1, the zero-length flag, reaches the reply through
# the status mux in both steppings, so it was never a constant output.
[[allow]]
what = "constant_output"
names = ["gnt_data[42]", "gnt_data[43]", "gnt_data[44]", "gnt_data[45]", "gnt_data[46]", "gnt_data[47]", "gnt_data[48]", "gnt_data[49]", "gnt_data[50]", "gnt_data[51]", "gnt_data[52]", "gnt_data[53]", "gnt_data[54]", "gnt_data[55]", "gnt_data[56]", "gnt_data[57]", "gnt_data[58]", "gnt_data[59]", "gnt_data[60]", "gnt_data[61]", "gnt_data[62]", "gnt_data[63]",
         "rpl_data[32]", "rpl_data[33]", "rpl_data[34]", "rpl_data[35]", "rpl_data[36]", "rpl_data[37]", "rpl_data[38]", "rpl_data[39]", "rpl_data[40]", "rpl_data[41]", "rpl_data[42]", "rpl_data[43]", "rpl_data[44]", "rpl_data[45]", "rpl_data[46]", "rpl_data[47]",
         "rpl_data[50]", "rpl_data[51]"]
reason = "the interface defines these grant and reply bits as 0"

# Bits that the interface tells the queue manager and the configuration
# master to send as 0, or that no operation reads (event [63:26], response
# [31:27], configuration [15:12] and [51:32])
[[allow]]
what = "unread_input"
names = ["evt_data[26]", "evt_data[27]", "evt_data[28]", "evt_data[29]", "evt_data[30]", "evt_data[31]", "evt_data[32]", "evt_data[33]", "evt_data[34]", "evt_data[35]", "evt_data[36]", "evt_data[37]", "evt_data[38]", "evt_data[39]", "evt_data[40]", "evt_data[41]", "evt_data[42]", "evt_data[43]", "evt_data[44]", "evt_data[45]", "evt_data[46]", "evt_data[47]", "evt_data[48]", "evt_data[49]", "evt_data[50]", "evt_data[51]", "evt_data[52]", "evt_data[53]", "evt_data[54]", "evt_data[55]", "evt_data[56]", "evt_data[57]", "evt_data[58]", "evt_data[59]", "evt_data[60]", "evt_data[61]", "evt_data[62]", "evt_data[63]",
         "deq_data[27]", "deq_data[28]", "deq_data[29]", "deq_data[30]", "deq_data[31]",
         "cfg_data[12]", "cfg_data[13]", "cfg_data[14]", "cfg_data[15]",
         "cfg_data[32]", "cfg_data[33]", "cfg_data[34]", "cfg_data[35]", "cfg_data[36]", "cfg_data[37]", "cfg_data[38]", "cfg_data[39]", "cfg_data[40]", "cfg_data[41]", "cfg_data[42]", "cfg_data[43]", "cfg_data[44]", "cfg_data[45]", "cfg_data[46]", "cfg_data[47]", "cfg_data[48]", "cfg_data[49]", "cfg_data[50]", "cfg_data[51]"]
reason = "the interface marks these event, response and configuration bits as ignored"

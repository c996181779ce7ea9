include = "signoff/wfq_slice.limits.toml"
design = "design.json"

# 73,000 cells and ten SRAMs: every tool gets three times its usual time
patience = 3

[files]
synth = "build/flow/synth.v"
odb = "build/flow/final.odb"
gds = "build/flow/final.gds"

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

[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
modes = ["shift"]
reason = "the reset pin is asynchronous to clk; scan shift leaves the synchronizer in place"

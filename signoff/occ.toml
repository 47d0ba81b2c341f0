include = "signoff/occ.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/flow/synth/occ_synth.v"
def = "build/flow/final/occ_final.def"
gds = "build/flow/final/occ_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/occ_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/occ_shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/fakeram_256x64.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace plain flops after the floorplan and the chains are stitched after global placement"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
modes = ["func"]
reason = "asynchronous core reset, synchronized on both edges by u_core_reset_sync"

[[crossing]]
scheme = "synchroniser"
from = ["bus_reset_n_fabric"]
reason = "core copy of the bus reset, registered on hclk and synchronized on both edges into the core"

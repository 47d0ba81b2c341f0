include = "signoff/occ_1200.limits.toml"
design = "designs/occ_1200.json"
patience = 3

[files]
synth = "build/occ_1200/flow/synth/occ_synth.v"
def = "build/occ_1200/flow/final/occ_final.def"
gds = "build/occ_1200/flow/final/occ_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/occ_1200.sdc", "constraints/occ_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/occ_1200.sdc", "constraints/occ_shift.sdc"]

[power]
# SoC connection points: every fourth M9 strap of each rail, every 43.2 um
# along it, as the integration notes state.
sources.VDD = [["M9", 8.28, 10.8], ["M9", 8.28, 54.0], ["M9", 8.28, 97.2], ["M9", 8.28, 140.4], ["M9", 8.28, 183.6], ["M9", 51.48, 10.8], ["M9", 51.48, 54.0], ["M9", 51.48, 97.2], ["M9", 51.48, 140.4], ["M9", 51.48, 183.6], ["M9", 94.68, 10.8], ["M9", 94.68, 54.0], ["M9", 94.68, 97.2], ["M9", 94.68, 140.4], ["M9", 94.68, 183.6], ["M9", 137.88, 10.8], ["M9", 137.88, 54.0], ["M9", 137.88, 97.2], ["M9", 181.08, 10.8], ["M9", 181.08, 54.0], ["M9", 181.08, 97.2]]
sources.VSS = [["M9", 5.08, 10.8], ["M9", 5.08, 54.0], ["M9", 5.08, 97.2], ["M9", 5.08, 140.4], ["M9", 5.08, 183.6], ["M9", 48.28, 10.8], ["M9", 48.28, 54.0], ["M9", 48.28, 97.2], ["M9", 48.28, 140.4], ["M9", 48.28, 183.6], ["M9", 91.48, 10.8], ["M9", 91.48, 54.0], ["M9", 91.48, 97.2], ["M9", 91.48, 140.4], ["M9", 91.48, 183.6], ["M9", 134.68, 10.8], ["M9", 134.68, 54.0], ["M9", 134.68, 97.2], ["M9", 177.88, 10.8], ["M9", 177.88, 54.0], ["M9", 177.88, 97.2]]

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
reason = "scan flops replace plain flops after the floorplan, and the chains are stitched after global placement and again after the clock tree"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
modes = ["func"]
reason = "asynchronous core reset, synchronized on both edges by u_core_reset_sync"

[[crossing]]
scheme = "synchroniser"
from = ["bus_reset_n_fabric"]
reason = "core copy of the bus reset, registered on hclk and synchronized on both edges into the core"

[[crossing]]
scheme = "synchroniser"
from = ["u_cdc_config.request", "u_cdc_config.acknowledge", "u_cdc_config.reload_request", "u_cdc_status.request", "u_cdc_status.acknowledge"]
modes = ["func"]
reason = "four-phase request and acknowledge of the configuration transfer and the status snapshot, and the core's level reload request, each through occ_sync"

[[crossing]]
scheme = "qualified"
from = ["u_cdc_config.transfer_config"]
to = ["u_config.pending_config"]
modes = ["func"]
reason = "configuration held stable from before the request rises until the acknowledge returns; the core loads it only in the cycle that the synchronized request is first seen"

[[crossing]]
scheme = "qualified"
from = ["u_cdc_status.snapshot_counters", "u_cdc_status.snapshot_core_ready"]
to = ["u_cdc_status.status_counters", "u_cdc_status.status_core_ready"]
modes = ["func"]
reason = "snapshot held by the core from the synchronized request until the request falls; the fabric copies it when the synchronized acknowledge is seen"

[[allow]]
what = "constant_output"
names = ["ahb_hreadyout", "ahb_hresp"]
reason = "the slave has zero wait states and never answers ERROR, as the interface specifies"

[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_hsize", "ahb_htrans[0]"]
reason = "every access acts on the whole word, so the byte address and size are ignored, and NONSEQ and SEQ transfers are treated alike, as the interface specifies"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "every reset is synchronous and no clock is muxed, so the block needs no test-mode logic; the port is kept for the SoC's test controller, as the specification says"

[[fault]]
patch = "tests/faults/alpha_marks_no_reset.patch"
command = "make --no-print-directory xprop BLOCK=occ_1200"
says = "XPROP FAIL"

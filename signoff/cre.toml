include = "signoff/cre.limits.toml"
design = "design.json"

[files]
synth = "build/synth/cre.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/cre_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cre_shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["rtl/models/fakeram7_64x28.sv"]

# scan, stitched after placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched after the first global placement; shift is tested by the scan shift simulation"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock root to another"

# clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["*u_lane_rx.write_gray*"]
reason = "the lane's Gray write pointer into the core clock"

[[crossing]]
scheme = "synchroniser"
from = ["*u_lane_rx.read_stopped*"]
reason = "the core's stop flag into the lane clock, a level held until acknowledged"

[[crossing]]
scheme = "synchroniser"
from = ["*u_lane_rx.clear_done*"]
reason = "the lane's pointer-clear acknowledge into the core clock, a level"

[[crossing]]
scheme = "qualified"
from = ["*u_lane_rx.g_entry*"]
reason = "fifo words, read into the core only after their write pointer is seen through the Gray synchroniser"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "lane0_rst_n", "lane1_rst_n", "lane2_rst_n", "lane3_rst_n"]
modes = ["func"]
reason = "asynchronous resets, each into a reset synchroniser of its domain or a two-flop synchroniser in the core"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "lane0_rst_n", "lane1_rst_n", "lane2_rst_n", "lane3_rst_n"]
modes = ["shift"]
reason = "scan_mode bypasses the reset synchronisers so that the resets are controlled from the pins in test"

[[crossing]]
scheme = "static"
from = ["scan_mode", "scan_en"]
reason = "held for the whole of a mode"

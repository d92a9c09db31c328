include = "signoff/cre.limits.toml"
design = "design.json"

# Every tool run's time-out is multiplied by 6 (the command's default is 1), from the run times
# measured on this machine kind (runs/tool-times-1.rst). The runs nearest their time-outs are the
# timing audit of func at SS, 3,237 s and 2,963 s in two whole sign-offs (another machine of the
# kind stopped it at 60 minutes, at about 1.36 times this pace), and the last effort of the RTL
# proof, whose time-out is a budget of 2 minutes: 119 s in one run and 364 s in the other, with a
# four-thread session beside it. With 6 those are 14 to 15% of 360 minutes (about 20% at the
# slower pace) and 17 to 51% of 12 minutes; every other run stays under 6% of its time-out.
patience = 6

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

# scan, stitched after the clock trees
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched once the clock trees are built, by leaf buffer; shift is tested by the scan shift simulation"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock root to another"

[[allow]]
what = "unread_input"
names = ["lane*_sideband[13]", "lane*_sideband[14]", "lane*_sideband[15]", "req_data[50]", "req_data[51]", "req_data[52]", "req_data[53]", "req_data[54]", "req_data[55]", "req_data[56]", "req_data[57]", "req_data[58]", "req_data[59]", "req_data[60]", "req_data[61]", "req_data[62]", "req_data[63]", "req_data[64]", "req_data[65]", "req_data[66]", "req_data[67]", "req_data[68]", "req_data[69]", "req_data[70]", "req_data[71]", "req_data[72]", "req_data[73]", "req_data[74]", "req_data[75]", "req_data[76]", "req_data[77]", "req_data[78]", "req_data[79]", "req_data[80]", "req_data[81]", "req_data[82]", "req_data[83]", "req_data[84]", "req_data[85]", "req_data[86]", "req_data[87]", "req_data[88]", "req_data[89]", "req_data[90]", "req_data[91]"]
reason = "reserved fields: sideband bits 15 to 13 of every lane and request bits 91 to 50, which no request format uses"

# the core reset against the lane fault counts: a bench of its own, since the main bench holds twelve runs
[[extra_bench]]
top = "cre_reset_tb"
files = ["tests/cre_reset_tb.sv"]
plusargs = ["+test=counts_core_reset"]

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

# lane capture banks
[[timing.offset]]
name = ["g_lane*.u_lane_rx.capture_*"]
reason = """The capture bank of each lane is clocked on a short spine from its rx_clk pin, at most 150 ps \
after the pin, because the lane inputs are timed against the forwarded clock at the pin. The lane's \
fifo registers sit behind the entry clock gates and are clocked about 100 ps later, so the bank lies \
that far from the clock's mean arrival by design. Its skew and margins are measured per lane by \
scripts/lane_table."""

# hand-off views, built by make views from the routed layout
[[rebuilt]]
committed = "views/cre.lef"
built = "build/views/cre.lef"

[[rebuilt]]
committed = "views/cre.v"
built = "build/views/cre.v"

[[rebuilt]]
committed = "views/cre_func_ss.lib"
built = "build/views/cre_func_ss.lib"

[[rebuilt]]
committed = "views/cre_func_ff.lib"
built = "build/views/cre_func_ff.lib"

[[rebuilt]]
committed = "views/cre_shift_ss.lib"
built = "build/views/cre_shift_ss.lib"

[[rebuilt]]
committed = "views/cre_shift_ff.lib"
built = "build/views/cre_shift_ff.lib"

[[rebuilt]]
committed = "views/cre_func.sdc"
built = "build/views/cre_func.sdc"

[[rebuilt]]
committed = "views/cre_shift.sdc"
built = "build/views/cre_shift.sdc"

# faults of the block's own risks
[[fault]]
name = "gray_pointer"
patch = "tests/faults/gray_pointer.patch"
command = "make bench-gray"
says = "not a Gray step"

[[fault]]
name = "sync_stage"
patch = "tests/faults/sync_stage.patch"
build = "make synth netlist-def && cp build/flow/netlist.def build/flow/final.def"
fails = "crossings:synchroniser/*u_lane_rx.write_gray*"

[[fault]]
name = "flush_barrier"
patch = "tests/faults/flush_barrier.patch"
fails = "bench"

[[fault]]
name = "return_select"
patch = "tests/faults/return_select.patch"
fails = "bench"

[[fault]]
name = "count_clear"
patch = "tests/faults/count_clear.patch"
fails = "bench"

[[fault]]
name = "failed_event_reset"
patch = "tests/faults/failed_event_reset.patch"
command = "make bench-reset"
says = "LANE_FAILED reads"

[[fault]]
name = "credit_binary"
patch = "tests/faults/credit_binary.patch"
fails = "bench"

[[fault]]
name = "pin_order"
build = "tests/faults/pin_swap.py build/views/cre.lef build/flow/final.def 'lane0_data[0]' 'lane0_data[1]'"
command = "make view-pins"
says = "out of the frozen order"
needs = ["build/flow/final.def", "build/views/cre.lef"]

# Cross-die copy recovery engine, one flat level. Figures from the requirements.
kind = "block"
kit = "asap7"
cells = 160000                     # ceiling: twice the planned 80,000 cells

[limits]
ir_drop_pct = 2.5

[routing]
top_layer = "M7"                   # signals on M1 to M7
top_supply_layer = "M9"            # M8 and M9 carry the power grid

[power]
macro_mw.fakeram_256x64 = 2.0
macro_mw.fakeram7_64x28 = 0.4

# clocks, functional mode
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.6944                 # 1,440 MHz
uncertainty_ns = [0.008, 0.021]

[[timing.clock]]
name = ["rx_clk0", "rx_clk1", "rx_clk2", "rx_clk3"]
modes = ["func"]
period_ns = 1.1111                 # 900 MHz
uncertainty_ns = [0.008, 0.033]

# scan clock, muxed in at every root
[[timing.clock]]
name = ["scan_clk"]
modes = ["shift", "func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# lane inputs, SDR, from the forwarded clock's edge at its pin
[[timing.port]]
name = ["lane*_data", "lane*_sideband"]
modes = ["func"]
input_ns = [0.420, 0.560]
against = "pin"

# sub-read commands out
[[timing.port]]
name = ["cmd_*"]
modes = ["func"]
input_ns = [0.0, 0.330]
output_ns = [0.0, 0.330]

# requests and configuration in
[[timing.port]]
name = ["req_*"]
modes = ["func"]
input_ns = [0.0, 0.310]
output_ns = [0.0, 0.310]

# host return
[[timing.port]]
name = ["ret_*"]
modes = ["func"]
input_ns = [0.0, 0.280]
output_ns = [0.0, 0.280]

# scan shift, against the scan clock
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

# drive and load at every port
[[timing.port]]
name = ["*"]
modes = ["func", "shift"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[goal]]
figure = "bench_return_bytes_per_cycle"
min = 39.5

[[goal]]
figure = "bench_max_passthrough_cycles"
max = 14

# outline at RTL freeze: die 246.46 x 294.84 um, the one that 62% utilization gave
[[goal]]
figure = "die_area_um2"
max = 72700

rtl/cre_pkg.sv
rtl/cre_sync.sv
rtl/cre_reset_mux.sv
rtl/cre_reset_sync.sv
rtl/cre_clock_mux.sv
rtl/cre_clock_gate.sv
rtl/models/ICGx1_ASAP7_75t_R.sv
rtl/models/INVx1_ASAP7_75t_L.sv
rtl/models/AO22x1_ASAP7_75t_L.sv
rtl/models/AO22x2_ASAP7_75t_SL.sv
rtl/models/fakeram_256x64.sv
rtl/models/fakeram7_64x28.sv
rtl/cre_sram_256x64.sv
rtl/cre_sram_64x28.sv
rtl/cre_lane_rx.sv
rtl/cre_request.sv
rtl/cre_splitter.sv
rtl/cre_tracker.sv
rtl/cre_rebuild.sv
rtl/cre_streamer.sv
rtl/cre_reorder.sv
rtl/cre_lane_counts.sv
rtl/cre.sv
tb/cre_tb_pkg.sv
tb/cre_tb_host.sv
tb/cre_tb_backend.sv
tb/cre_tb_lane.sv
tb/cre_tb.sv

set_thread_count $::env(THREADS)

# slow corner, macros last
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_lef -tech $::env(TECH_LEF)
read_lef -library {*}$::env(CELL_LEFS)
flow_source $::env(PLATFORM_DIR)/setRC.tcl

# cells
# no scan twin exists for DFFHQx4, and scan flops enter only as instances. the rvt libraries serve
# the lane fifo's instantiated clock gates and the port driver alone, and the x1p and xp cells are
# barred as in the platform's list.
set_dont_use {DFFHQx4* SDF* DHL* DLL* *x1p*_ASAP7* *xp*_ASAP7* *_ASAP7_75t_R}
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

# registers as written
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs {core_rst_n lane0_rst_n lane1_rst_n lane2_rst_n lane3_rst_n}

# clock gates on the registers' enables, in place of their hold-value multiplexers: a set of at
# least 4 bits that share an enable gets gates of at most 16 bits each (the tool's own limit for
# this gate), which the layout places among their registers and drives without a tree. The gate's
# test enable is wired to scan_en when the flops are swapped for scan flops.
set_clock_gating -cells ICGx2_ASAP7_75t_SL -min_bits 4 -max_bits 16

# sources
set parameters {}
foreach assignment $::env(TOP_PARAMETERS) {
  lappend parameters -parameter $assignment
}
read_rtl -top $::env(TOP) {*}$parameters {*}$::env(RTL_FILES)
link_design $::env(TOP)

read_sdc -read_dir /opt/signoff $::env(SDC)

set out $::env(SYNTH_DIR)
synthesize -effort medium -stages $out/stages

write_netlist $out/$::env(TOP).v
write_hints $out/hints
write_reference -findings $out/reference.findings $out/reference.v

report_results > $out/results.rpt
report_cell_usage > $out/cells.rpt
report_design_area > $out/area.rpt
report_wns > $out/wns.rpt
report_tns > $out/tns.rpt
report_checks -path_count 20 > $out/timing.rpt
report_estimate -path_count 20 > $out/estimate.rpt
report_check_types > $out/design_rules.rpt
report_self_check > $out/self_check.rpt
write_cell_counts -netlist $out/$::env(TOP).v -top $::env(TOP) $out/counts.txt

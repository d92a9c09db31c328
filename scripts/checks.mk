include tools/check.mk

CHECKS_DIR := $(BUILD)/checks
CHECK_CELLS := $(CHECKS_DIR)/cells.v
MACRO_MODELS := rtl/models/fakeram_256x64.sv rtl/models/fakeram7_64x28.sv

# the routed layout with its parasitics once it exists, else the placed one
LANE_TABLE_DEF ?= $(firstword $(wildcard $(BUILD)/flow/final.def) $(BUILD)/flow/place.def)
LANE_TABLE_SPEF ?= $(if $(wildcard $(BUILD)/flow/final.def),$(BUILD)/flow/final.spef)
SCAN_NETLIST ?= $(BUILD)/flow/final.v
SCAN_CHAINS ?= $(BUILD)/flow/chains.txt

.PHONY: lane-table scan-shift xprop xprop-final flow-results check-cases timing-correlation cut-parasitics \
  flow-slacks session-correlation

$(CHECK_CELLS): scripts/cell_models
	mkdir -p $(@D)
	scripts/cell_models $@

# both run, and the worse status counts
lane-table:
	status=0; \
	scripts/lane_table --def $(LANE_TABLE_DEF) $(if $(LANE_TABLE_SPEF),--spef $(LANE_TABLE_SPEF)) \
	  --out $(CHECKS_DIR)/lane_table || status=$$?; \
	scripts/slvt_share $(LANE_TABLE_DEF) || status=$$(( status > 1 ? status : 1 )); \
	exit $$status

scan-shift: $(CHECK_CELLS)
	scripts/scan_shift --netlist $(SCAN_NETLIST) --chains $(SCAN_CHAINS) --cells $(CHECK_CELLS) \
	  --models $(MACRO_MODELS) --simulator '$(CHECK_GATE_SIM)' --out $(CHECKS_DIR)/scan_shift

xprop: $(CHECK_CELLS) $(BUILD)/synth/cre.v
	scripts/xprop_reset --cells $(CHECK_CELLS) --models $(MACRO_MODELS) \
	  --simulator '$(CHECK_SIM)' --out $(CHECKS_DIR)/xprop/rtl
	scripts/xprop_reset --netlist $(BUILD)/synth/cre.v --cells $(CHECK_CELLS) --models $(MACRO_MODELS) \
	  --simulator '$(CHECK_GATE_SIM)' --out $(CHECKS_DIR)/xprop/synth

# the routed layout's slack in both modes, and the markers of every routing pass that shaped it,
# against the pending list
FLOW_DRC_REPORTS := $(addprefix $(BUILD)/flow/,route/drc.rpt shift_eco_drc.rpt final/drc.rpt final/drc_shift.rpt)
flow-results: $(BUILD)/flow/final.def $(FINAL_REPORTS)
	scripts/flow_results --reports $(BUILD)/flow/final --drc $(FLOW_DRC_REPORTS) --pending signoff/pending

# the final netlist, where scan_out is the end of each chain gated by scan_mode
xprop-final: $(CHECK_CELLS)
	scripts/xprop_reset --netlist $(SCAN_NETLIST) --cells $(CHECK_CELLS) --models $(MACRO_MODELS) \
	  --simulator '$(CHECK_GATE_SIM)' --out $(CHECKS_DIR)/xprop/final

# timing correlation
# The routed layout is timed in one session a corner under each set of parasitics, the sign-off's
# first. CORRELATION_EXTRA adds sets as LABEL=FILE, such as the one of cut-parasitics.
CORRELATION_DEF ?= $(BUILD)/flow/final.def
CORRELATION_FLOW_SPEF ?= $(BUILD)/flow/final.spef
CORRELATION_SIGNOFF_SPEF ?= $(BUILD)/signoff/cre/parasitics/SS.spef
CORRELATION_SIGNOFF_TIMING ?= $(BUILD)/signoff/cre/timing
CORRELATION_SEQ_LIBERTY ?= $(BUILD)/signoff/cre/liberty$(FLOW_HOME)/platforms/asap7/lib/NLDM
CORRELATION_EXTRA ?=
CORRELATION_DIR := $(CHECKS_DIR)/timing_correlation
# ohms a cut, as the sign-off's extraction sets them
CORRELATION_CUTS ?= V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3
CORRELATION_LEFS = $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7_tech_1x_201209.lef \
  asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef \
  fakeram_256x64.lef fakeram7_64x28.lef)

timing-correlation:
	scripts/timing_correlation --def $(CORRELATION_DEF) --spef signoff=$(CORRELATION_SIGNOFF_SPEF) \
	  --spef flow=$(CORRELATION_FLOW_SPEF) $(addprefix --spef ,$(CORRELATION_EXTRA)) \
	  --seq-liberty $(CORRELATION_SEQ_LIBERTY) --signoff-timing $(CORRELATION_SIGNOFF_TIMING) --out $(CORRELATION_DIR)

# the layout extracted again with resistance on the cut layers
cut-parasitics:
	test -f $(CORRELATION_DEF)
	mkdir -p $(CORRELATION_DIR)
	CORRELATION_LEFS="$(CORRELATION_LEFS)" CORRELATION_DEF=$(CORRELATION_DEF) \
	  CORRELATION_RULES=$(FLOW_HOME)/platforms/asap7/rcx_patterns.rules CORRELATION_CUTS="$(CORRELATION_CUTS)" \
	  CORRELATION_SPEF=$(CORRELATION_DIR)/cuts.spef \
	  openroad -exit -no_splash -threads 4 scripts/timing_correlation_extract.tcl > $(CORRELATION_DIR)/cuts.log
	grep -q '^parasitics written' $(CORRELATION_DIR)/cuts.log

# the flow's timer against a sign-off session
# The router times the routed layout as the final stage does, both corners in one session, and the
# sign-off's timer times the same DEF and SPEF one corner a session. Set SESSION_LAYOUT to a folder
# with final.odb, final.def and final.spef.
SESSION_LAYOUT ?= $(BUILD)/flow
FLOW_SLACKS_DIR ?= $(CHECKS_DIR)/flow_slacks
FLOW_SLACKS_CORNERS ?= slow fast
FLOW_SLACKS_SPEF_FIRST ?= 0
SESSION_DIR := $(CHECKS_DIR)/session_correlation

flow-slacks: flow-slacks-func flow-slacks-shift

flow-slacks-%:
	test -f $(SESSION_LAYOUT)/final.odb -a -f $(SESSION_LAYOUT)/final.spef
	mkdir -p $(FLOW_SLACKS_DIR)
	RESULTS=$(FLOW_SLACKS_DIR) FLOW_SLACKS_MODE=$* FLOW_SLACKS_LAYOUT=$(SESSION_LAYOUT) FLOW_SLACKS_OUT=$(FLOW_SLACKS_DIR) \
	  FLOW_SLACKS_PATHS=200 FLOW_SLACKS_THREADS=4 FLOW_SLACKS_CORNERS="$(FLOW_SLACKS_CORNERS)" \
	  FLOW_SLACKS_SPEF_FIRST=$(FLOW_SLACKS_SPEF_FIRST) $(PNR) scripts/flow_slacks.tcl > $(FLOW_SLACKS_DIR)/$*.log 2>&1
	grep -q '^$* hold $(lastword $(FLOW_SLACKS_CORNERS)): 200 ends' $(FLOW_SLACKS_DIR)/$*.log

session-correlation:
	scripts/timing_correlation --def $(SESSION_LAYOUT)/final.def --spef flow=$(SESSION_LAYOUT)/final.spef \
	  --flow-slacks $(FLOW_SLACKS_DIR) --seq-liberty $(CORRELATION_SEQ_LIBERTY) --out $(SESSION_DIR)

# hold repair cells of the routed netlist by the path they pad, and the ends under the margin that
# each stage's repair started from
HOLD_ENDS := clock/hold_ends.rpt shift/hold_ends_fast.rpt shift/hold_ends_slow.rpt groute/hold_ends.rpt \
  shift_eco/hold_ends.rpt final/hold_ends.rpt final/hold_ends_shift.rpt

.PHONY: hold-classes
hold-classes: $(BUILD)/flow/final.v
	mkdir -p $(CHECKS_DIR)
	scripts/hold_classes $< --ends $(addprefix $(BUILD)/flow/,$(HOLD_ENDS)) | tee $(CHECKS_DIR)/hold_classes.txt

# repair and port buffers of the routed design by the kind of net that they sit on
.PHONY: buffer-kinds
buffer-kinds: $(BUILD)/flow/final.def
	mkdir -p $(CHECKS_DIR)
	scripts/buffer_kinds $< | tee $(CHECKS_DIR)/buffer_kinds.txt

# the time of every tool run of the last sign-off against its time-out
.PHONY: tool-times
tool-times:
	scripts/tool_times $(BUILD)/signoff/cre --config $(CONFIG)

# the cost of a path search from each STEP-th port under PORT_SDC, as a constraint audit makes them
PORT_SDC ?= constraints/cre_func.sdc
PORT_STEP ?= 5
.PHONY: port-search-cost
port-search-cost: $(BUILD)/flow/final.def $(BUILD)/flow/final.spef
	mkdir -p $(CHECKS_DIR)/port_search
	RESULTS=$(CHECKS_DIR)/port_search LAYOUT_DEF=$< LAYOUT_SPEF=$(word 2,$^) SDC=$(PORT_SDC) STEP=$(PORT_STEP) \
	  OUT=$(CHECKS_DIR)/port_search/$(basename $(notdir $(PORT_SDC))).tsv openroad -no_splash -exit scripts/port_search_cost.tcl

# the sign-off's power of the routed design by kind and by unit, and the registers' clock-pin share
# on the same workload, from the output folder of a sign-off run (POWER_RUN)
POWER_RUN ?= $(BUILD)/signoff/cre
.PHONY: power-split
power-split: $(BUILD)/flow/final.v $(BUILD)/flow/final.def $(BUILD)/flow/final.spef
	mkdir -p $(CHECKS_DIR)/power
	RESULTS=$(CHECKS_DIR)/power LAYOUT_DEF=$(BUILD)/flow/final.def LAYOUT_SPEF=$(BUILD)/flow/final.spef \
	  ACTIVITY=$(POWER_RUN)/activity/activity.tcl OUT=$(CHECKS_DIR)/power/clock_pins.txt \
	  openroad -no_splash -exit scripts/power_clock_pins.tcl > $(CHECKS_DIR)/power/clock_pins.log
	scripts/power_split $(POWER_RUN) $(BUILD)/flow/final.v --config $(CONFIG) \
	  --clock-pins $(CHECKS_DIR)/power/clock_pins.txt | tee $(CHECKS_DIR)/power/split.txt

# the checks on their own cases: the good ones pass and each faulty one fails with status 1
expect_fail = status=0; $(1) || status=$$?; \
  if [ $$status -ne 1 ]; then echo "expected a failure, got status $$status"; exit 1; fi

check-cases: $(CHECK_CELLS)
	scripts/scan_shift --netlist tests/cases/scan_chains.v --top scan_block --chains tests/cases/scan_chains.txt \
	  --cells $(CHECK_CELLS) --simulator '$(CHECK_GATE_SIM)' --out $(CHECKS_DIR)/cases/scan_chains
	scripts/scan_shift --netlist tests/cases/scan_chains_mode_gate.v --top scan_block_mode_gate \
	  --chains tests/cases/scan_chains.txt --cells $(CHECK_CELLS) --simulator '$(CHECK_GATE_SIM)' \
	  --out $(CHECKS_DIR)/cases/scan_chains_mode_gate
	$(call expect_fail,scripts/scan_shift --netlist tests/cases/scan_chains_gated.v --top scan_block_gated \
	  --cells $(CHECK_CELLS) --simulator '$(CHECK_GATE_SIM)' --out $(CHECKS_DIR)/cases/scan_chains_gated)
	$(call expect_fail,scripts/scan_shift --netlist tests/cases/scan_chains_skip.v --top scan_block_skip \
	  --chains tests/cases/scan_chains.txt --cells $(CHECK_CELLS) --simulator '$(CHECK_GATE_SIM)' \
	  --out $(CHECKS_DIR)/cases/scan_chains_skip)
	$(call expect_fail,scripts/scan_shift --netlist tests/cases/scan_chains_other_gate.v --top scan_block_other_gate \
	  --chains tests/cases/scan_chains.txt --cells $(CHECK_CELLS) --simulator '$(CHECK_GATE_SIM)' \
	  --out $(CHECKS_DIR)/cases/scan_chains_other_gate)
	$(call expect_fail,scripts/xprop_reset --design tests/cases/xprop_block.json --outputs req_ready cmd_valid \
	  --simulator '$(CHECK_SIM)' --out $(CHECKS_DIR)/cases/xprop_block)
	scripts/flow_results --reports tests/cases/flow_clean --drc tests/cases/flow_clean/drc.rpt \
	  tests/cases/flow_clean/drc_shift.rpt --pending tests/cases/flow_clean/pending
	scripts/flow_results --reports tests/cases/flow_listed --drc tests/cases/flow_listed/drc.rpt \
	  --pending tests/cases/flow_listed/pending
	$(call expect_fail,scripts/flow_results --reports tests/cases/flow_negative --drc tests/cases/flow_negative/drc.rpt \
	  --pending tests/cases/flow_negative/pending)
	$(call expect_fail,scripts/flow_results --reports tests/cases/flow_shift_hold --drc tests/cases/flow_shift_hold/drc.rpt \
	  --pending tests/cases/flow_shift_hold/pending)
	$(call expect_fail,scripts/flow_results --reports tests/cases/flow_shift_markers \
	  --drc tests/cases/flow_shift_markers/drc.rpt tests/cases/flow_shift_markers/drc_shift.rpt \
	  --pending tests/cases/flow_shift_markers/pending)
	$(call expect_fail,scripts/cell_kinds tests/cases/cell_kinds_cut.def)
	$(call expect_fail,scripts/hold_classes tests/cases/hold_classes_cut.v)
	$(call expect_fail,scripts/buffer_kinds tests/cases/buffer_kinds_cut.def)
	scripts/view_pins --lef tests/cases/view_pins/cut.lef --def tests/cases/view_pins/cut.def \
	  --order tests/cases/view_pins/order.txt
	$(call expect_fail,scripts/view_pins --lef tests/cases/view_pins/cut.lef --def tests/cases/view_pins/cut.def \
	  --order tests/cases/view_pins/order_swapped.txt)
	$(call expect_fail,scripts/view_pins --lef tests/cases/view_pins/cut_moved.lef --def tests/cases/view_pins/cut.def \
	  --order tests/cases/view_pins/order.txt)
	rm -rf $(CHECKS_DIR)/cases/tool_times && mkdir -p $(CHECKS_DIR)/cases/tool_times/timing
	cp tests/cases/tool_times/unstarted/timing/audit.log.cmd $(CHECKS_DIR)/cases/tool_times/timing/
	echo 'SCRIPT FINISHED' > $(CHECKS_DIR)/cases/tool_times/timing/audit.log
	scripts/tool_times $(CHECKS_DIR)/cases/tool_times
	$(call expect_fail,scripts/tool_times tests/cases/tool_times/unstarted)

# hand-off views
# No prerequisite, so that a fault planted in a built view is judged as it stands. Another layout's
# views can take another list of open items.
VIEW_TIMING_PENDING ?= signoff/pending
.PHONY: view-pins view-timing view-timing-case
view-pins:
	mkdir -p $(CHECKS_DIR)
	scripts/view_pins --lef $(BUILD)/views/cre.lef --def $(BUILD)/flow/final.def --out $(CHECKS_DIR)/view_pins.txt

view-timing:
	scripts/view_timing --netlist $(BUILD)/views/cre.v --spef $(BUILD)/views/cre_ss.spef --models $(BUILD)/views \
	  --pending $(VIEW_TIMING_PENDING) --out $(CHECKS_DIR)/view_timing

# the model check on a model whose req_valid setup is 5 ps off, with the flat figures of the last run
view-timing-case:
	rm -rf $(CHECKS_DIR)/view_timing_case && mkdir -p $(CHECKS_DIR)/view_timing_case/models
	cp $(BUILD)/views/cre_*.lib $(CHECKS_DIR)/view_timing_case/models/
	cp $(CHECKS_DIR)/view_timing/flat_*.tsv $(CHECKS_DIR)/view_timing_case/
	tests/faults/model_shift.py $(CHECKS_DIR)/view_timing_case/models/cre_func_ss.lib req_valid 5
	$(call expect_fail,scripts/view_timing --netlist $(BUILD)/views/cre.v --spef $(BUILD)/views/cre_ss.spef \
	  --models $(CHECKS_DIR)/view_timing_case/models --pending signoff/pending --reuse-flat \
	  --out $(CHECKS_DIR)/view_timing_case)

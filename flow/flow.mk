FLOW_DIR := $(BUILD)/flow
LAYOUT_DIR ?= $(FLOW_DIR)
NETLIST ?= $(BUILD)/synth/cre.v
PYTHON_EXE ?= python3
export FLOW_HOME

FLOW_CONSTRAINTS := constraints/cre_func.sdc constraints/cre_common.sdc
FLOW_SETTINGS := $(FLOW_CONSTRAINTS) flow/settings.tcl $(PNR_INPUTS)
FLOORPLAN_INPUTS := $(NETLIST) $(FLOW_SETTINGS) flow/floorplan.tcl flow/scan.tcl flow/macros.tcl flow/pins.tcl \
  flow/pdn.tcl flow/pin_order.txt
PLACE_INPUTS := $(FLOW_DIR)/floorplan.odb $(FLOW_SETTINGS) flow/placement.tcl
CTS_INPUTS := $(FLOW_DIR)/place.odb $(FLOW_SETTINGS) flow/clock.tcl
STITCH_INPUTS := $(FLOW_DIR)/cts.odb $(FLOW_SETTINGS) flow/stitch.tcl
SHIFT_INPUTS := $(FLOW_DIR)/scan.odb $(FLOW_SETTINGS) constraints/cre_shift.sdc flow/shift.tcl
GROUTE_INPUTS := $(FLOW_DIR)/shift.odb $(FLOW_SETTINGS) flow/groute.tcl
ROUTE_INPUTS := $(FLOW_DIR)/groute.odb $(FLOW_SETTINGS) flow/route.tcl
SHIFT_ECO_INPUTS := $(FLOW_DIR)/route.odb $(FLOW_SETTINGS) constraints/cre_shift.sdc flow/shift_eco.tcl
FINAL_INPUTS := $(FLOW_DIR)/shift_eco.odb $(FLOW_SETTINGS) constraints/cre_shift.sdc flow/eco.tcl flow/shift_final.tcl \
  flow/write_final.tcl
REPORT_INPUTS := $(FLOW_DIR)/final.odb $(FLOW_DIR)/final.spef $(FLOW_SETTINGS) constraints/cre_shift.sdc \
  flow/final_reports.tcl flow/paths.tcl
FINAL_REPORTS := $(addprefix $(FLOW_DIR)/final/,wns.rpt hold.rpt wns_shift.rpt hold_shift.rpt)

.PHONY: floorplan place cts stitch shift groute route shift_eco final gds picture congestion paths cell-kinds netlist-def \
  check FORCE

floorplan: $(FLOW_DIR)/floorplan.odb
place: $(FLOW_DIR)/place.odb
cts: $(FLOW_DIR)/cts.odb
stitch: $(FLOW_DIR)/scan.odb
shift: $(FLOW_DIR)/shift.odb
groute: $(FLOW_DIR)/groute.odb
route: $(FLOW_DIR)/route.odb
shift_eco: $(FLOW_DIR)/shift_eco.odb
final: $(FLOW_DIR)/final.def $(FLOW_DIR)/final.gds $(FINAL_REPORTS)
gds: $(FLOW_DIR)/final.gds
picture: $(FLOW_DIR)/place.png $(FLOW_DIR)/final.png
congestion: $(FLOW_DIR)/groute_congestion.png
paths: $(FLOW_DIR)/final/paths_func.rpt $(FLOW_DIR)/final/paths_shift.rpt
cell-kinds: $(FLOW_DIR)/cell_kinds.rst
netlist-def: $(FLOW_DIR)/netlist.def

# A stage reruns when the content of its inputs changes, not their time: the sum file is rewritten
# only when a hash differs.
define content_sum
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(FLOW_DIR)/%.sum: FORCE
	$(content_sum)

$(FLOW_DIR)/floorplan.sum: $(FLOORPLAN_INPUTS)
$(FLOW_DIR)/place.sum: $(PLACE_INPUTS)
$(FLOW_DIR)/cts.sum: $(CTS_INPUTS)
$(FLOW_DIR)/scan.sum: $(STITCH_INPUTS)
$(FLOW_DIR)/shift.sum: $(SHIFT_INPUTS)
$(FLOW_DIR)/groute.sum: $(GROUTE_INPUTS)
$(FLOW_DIR)/route.sum: $(ROUTE_INPUTS)
$(FLOW_DIR)/shift_eco.sum: $(SHIFT_ECO_INPUTS)
$(FLOW_DIR)/final.sum: $(FINAL_INPUTS)
$(FLOW_DIR)/final/reports.sum: $(REPORT_INPUTS)

# stage SCRIPT NAME: runs the script and keeps its log beside the database
define stage
	RESULTS=$(FLOW_DIR) NETLIST=$(NETLIST) $(PNR) $(1) 2>&1 | tee $(FLOW_DIR)/$(2).log
endef

$(FLOW_DIR)/floorplan.odb $(FLOW_DIR)/floorplan.def &: $(FLOW_DIR)/floorplan.sum
	$(call stage,flow/floorplan.tcl,floorplan)

$(FLOW_DIR)/place.odb $(FLOW_DIR)/place.def &: $(FLOW_DIR)/place.sum
	$(call stage,flow/placement.tcl,place)

$(FLOW_DIR)/cts.odb $(FLOW_DIR)/cts.def &: $(FLOW_DIR)/cts.sum
	$(call stage,flow/clock.tcl,cts)

$(FLOW_DIR)/scan.odb $(FLOW_DIR)/scan.def $(FLOW_DIR)/chains.txt &: $(FLOW_DIR)/scan.sum
	$(call stage,flow/stitch.tcl,scan)

$(FLOW_DIR)/shift.odb $(FLOW_DIR)/shift.def &: $(FLOW_DIR)/shift.sum
	SHIFT_CORNER=fast $(call stage,flow/shift.tcl,shift_fast)
	SHIFT_CORNER=slow $(call stage,flow/shift.tcl,shift)

$(FLOW_DIR)/groute.odb $(FLOW_DIR)/groute.def &: $(FLOW_DIR)/groute.sum
	$(call stage,flow/groute.tcl,groute)

$(FLOW_DIR)/route.odb $(FLOW_DIR)/route.def &: $(FLOW_DIR)/route.sum
	$(call stage,flow/route.tcl,route)

$(FLOW_DIR)/shift_eco.odb $(FLOW_DIR)/shift_eco.def &: $(FLOW_DIR)/shift_eco.sum
	$(call stage,flow/shift_eco.tcl,shift_eco)

$(FLOW_DIR)/final.odb $(FLOW_DIR)/final.def $(FLOW_DIR)/final.v $(FLOW_DIR)/final.spef &: $(FLOW_DIR)/final.sum
	$(call stage,flow/eco.tcl,final)
	$(call stage,flow/shift_final.tcl,final_shift)

# reports of the delivered layout, a session a mode
$(FINAL_REPORTS) &: $(FLOW_DIR)/final/reports.sum
	REPORT_MODE=func $(call stage,flow/final_reports.tcl,final_reports)
	REPORT_MODE=shift $(call stage,flow/final_reports.tcl,final_reports_shift)

# the linked netlist with no floorplan, for the checks that read connections alone
$(FLOW_DIR)/netlist.def: $(NETLIST) flow/netlist_def.tcl flow/settings.tcl
	mkdir -p $(@D)
	$(call stage,flow/netlist_def.tcl,netlist_def)

$(FLOW_DIR)/final.gds: $(FLOW_DIR)/final.def flow/gds.py
	$(PYTHON_EXE) flow/gds.py $< $@ 2>&1 | tee $(FLOW_DIR)/gds.log

$(FLOW_DIR)/place.png: $(LAYOUT_DIR)/place.def flow/picture.tcl
	RESULTS=$(FLOW_DIR) PICTURE_DEF=$< PICTURE=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_splash -gui flow/picture.tcl 2>&1 | tee $(FLOW_DIR)/picture.log
	test -s $@

$(FLOW_DIR)/final.png: $(LAYOUT_DIR)/final.def flow/picture.tcl
	RESULTS=$(FLOW_DIR) PICTURE_DEF=$< PICTURE=$@ PICTURE_WIRES=1 QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_splash -gui flow/picture.tcl 2>&1 | tee $(FLOW_DIR)/final_picture.log
	test -s $@

# records of a layout
# The groute and final stages write the gcell usage and the func paths as they end. These rules
# make them again from the saved DEF when their scripts change, so the scripts are no stage inputs.
# With LAYOUT_DIR at another layout's folder they read that one and write into FLOW_DIR.
$(FLOW_DIR)/groute/gcells.txt: $(LAYOUT_DIR)/groute.def flow/congestion.tcl $(FLOW_SETTINGS)
	mkdir -p $(@D)
	RESULTS=$(FLOW_DIR) LAYOUT_DEF=$< $(PNR) flow/congestion.tcl 2>&1 | tee $(FLOW_DIR)/congestion.log
	test -s $@

$(FLOW_DIR)/groute_congestion.png: $(FLOW_DIR)/groute/gcells.txt flow/congestion_map.py
	$(PYTHON_EXE) flow/congestion_map.py $< $@

$(FLOW_DIR)/final/paths_%.rpt: $(LAYOUT_DIR)/final.def $(LAYOUT_DIR)/final.spef flow/paths.tcl $(FLOW_SETTINGS) \
  constraints/cre_shift.sdc
	mkdir -p $(@D)
	RESULTS=$(FLOW_DIR) PATHS_MODE=$* LAYOUT_DEF=$< LAYOUT_SPEF=$(word 2,$^) $(PNR) flow/paths.tcl 2>&1 | \
	  tee $(FLOW_DIR)/paths_$*.log
	test -s $@

$(FLOW_DIR)/cell_kinds.rst: $(LAYOUT_DIR)/place.def $(LAYOUT_DIR)/final.def scripts/cell_kinds
	mkdir -p $(@D)
	scripts/cell_kinds $< > $@.new
	echo >> $@.new
	scripts/cell_kinds $(word 2,$^) >> $@.new
	mv $@.new $@
	cat $@

check: $(FLOW_DIR)/place.def
	scripts/floorplan_check --floorplan $(FLOW_DIR)/floorplan.def --placed $(FLOW_DIR)/place.def
	scripts/slvt_share $(FLOW_DIR)/place.def

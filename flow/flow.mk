FLOW_DIR := $(BUILD)/flow
NETLIST ?= $(BUILD)/synth/cre.v
export FLOW_HOME

FLOW_CONSTRAINTS := constraints/cre_func.sdc constraints/cre_common.sdc
FLOORPLAN_INPUTS := $(NETLIST) $(FLOW_CONSTRAINTS) flow/settings.tcl flow/floorplan.tcl flow/scan.tcl \
  flow/macros.tcl flow/pins.tcl flow/pdn.tcl flow/pin_order.txt tools/pnr.mk
PLACE_INPUTS := $(FLOW_DIR)/floorplan.odb $(FLOW_CONSTRAINTS) flow/settings.tcl flow/placement.tcl tools/pnr.mk

.PHONY: floorplan place picture check FORCE

floorplan: $(FLOW_DIR)/floorplan.odb
place: $(FLOW_DIR)/place.odb
picture: $(FLOW_DIR)/place.png

# A stage reruns when the content of its inputs changes, not their time: the sum file is rewritten
# only when a hash differs.
define content_sum
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(FLOW_DIR)/floorplan.sum: $(FLOORPLAN_INPUTS) FORCE
	$(content_sum)

$(FLOW_DIR)/place.sum: $(PLACE_INPUTS) FORCE
	$(content_sum)

$(FLOW_DIR)/floorplan.odb $(FLOW_DIR)/floorplan.def &: $(FLOW_DIR)/floorplan.sum
	RESULTS=$(FLOW_DIR) NETLIST=$(NETLIST) $(PNR) flow/floorplan.tcl 2>&1 | tee $(FLOW_DIR)/floorplan.log

$(FLOW_DIR)/place.odb $(FLOW_DIR)/place.def &: $(FLOW_DIR)/place.sum
	RESULTS=$(FLOW_DIR) $(PNR) flow/placement.tcl 2>&1 | tee $(FLOW_DIR)/place.log

$(FLOW_DIR)/place.png: $(FLOW_DIR)/place.def flow/picture.tcl
	RESULTS=$(FLOW_DIR) PICTURE_DEF=$< PICTURE=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_splash -gui flow/picture.tcl 2>&1 | tee $(FLOW_DIR)/picture.log
	test -s $@

check: $(FLOW_DIR)/place.def
	scripts/floorplan_check --floorplan $(FLOW_DIR)/floorplan.def --placed $(FLOW_DIR)/place.def
	scripts/slvt_share $(FLOW_DIR)/place.def

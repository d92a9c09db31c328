SYNTH_DIR := $(BUILD)/synth
SYNTH_THREADS ?= 4
TRACKER_ENTRIES ?=

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
ASAP7_LIB := $(PLATFORM_DIR)/lib/NLDM
ASAP7_LEF := $(PLATFORM_DIR)/lef

# slow corner: LVT first (it sets the units), SLVT, the two RVT cells that the design names, macros
SYNTH_LIBS := $(foreach vt,LVT SLVT,\
  $(ASAP7_LIB)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
  $(ASAP7_LIB)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(ASAP7_LIB)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  $(ASAP7_LIB)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(ASAP7_LIB)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz)
SYNTH_LIBS += $(ASAP7_LIB)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib \
  $(ASAP7_LIB)/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
SYNTH_LIBS += $(ASAP7_LIB)/fakeram_256x64.lib $(ASAP7_LIB)/fakeram7_64x28.lib

SYNTH_LEFS := $(ASAP7_LEF)/asap7sc7p5t_28_L_1x_220121a.lef \
  $(ASAP7_LEF)/asap7sc7p5t_28_SL_1x_220121a.lef \
  $(ASAP7_LEF)/asap7sc7p5t_28_R_1x_220121a.lef \
  $(ASAP7_LEF)/fakeram_256x64.lef $(ASAP7_LEF)/fakeram7_64x28.lef

RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
CONSTRAINTS := $(wildcard constraints/*.sdc)

.PHONY: synth
synth: $(SYNTH_DIR)/cre.v

# synthesis reruns when the content of its inputs changes, as the layout stages do
$(SYNTH_DIR)/cre.sum: $(RTL_FILES) $(CONSTRAINTS) design.json tools/synth.tcl tools/synth.mk FORCE
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(SYNTH_DIR)/cre.v: $(SYNTH_DIR)/cre.sum
	mkdir -p $(SYNTH_DIR)
	rm -rf $(SYNTH_DIR)/stages $(SYNTH_DIR)/hints
	TOP=cre RTL_FILES="$(RTL_FILES)" LIB_FILES="$(SYNTH_LIBS)" \
	TECH_LEF=$(ASAP7_LEF)/asap7_tech_1x_201209.lef CELL_LEFS="$(SYNTH_LEFS)" PLATFORM_DIR=$(PLATFORM_DIR) \
	SDC=constraints/cre_func.sdc SYNTH_DIR=$(SYNTH_DIR) THREADS=$(SYNTH_THREADS) \
	TOP_PARAMETERS="$(if $(TRACKER_ENTRIES),TRACKER_ENTRIES=$(TRACKER_ENTRIES))" \
	gatesyn --run-record $(SYNTH_DIR)/run.json tools/synth.tcl 2>&1 | tee $(SYNTH_DIR)/synth.log

# equivalence of the netlist and the RTL
# The checker refuses linked paths and inputs beside its job, so it runs in the real build folder
# with copies of its inputs one level below.
EQCHECK_DIR := $(SYNTH_DIR)/eqcheck

.PHONY: eqcheck
eqcheck: $(SYNTH_DIR)/cre.v tools/eqcheck.yaml
	rm -rf $(EQCHECK_DIR)
	mkdir -p $(EQCHECK_DIR)/in
	cp $(SYNTH_DIR)/cre.v $(SYNTH_DIR)/reference.v $(SYNTH_DIR)/reference.v.boxes $(EQCHECK_DIR)/in/
	cp -r $(SYNTH_DIR)/stages $(EQCHECK_DIR)/in/stages
	sed 's|@LIBERTY@|$(shell printf '"%s", ' $(SYNTH_LIBS) | sed 's/, $$//')|' tools/eqcheck.yaml > $(EQCHECK_DIR)/job.yaml
	cd $$(realpath $(EQCHECK_DIR)) && eqcheck --config job.yaml

# equivalence of the routed netlist and the RTL, with scan held off: scan_en low keeps every scan
# flop on its D input, and scan_mode low selects the functional clocks and resets and holds
# scan_out at 0, as in the RTL
EQCHECK_FINAL_DIR := $(SYNTH_DIR)/eqcheck_final

.PHONY: equivalence-final
equivalence-final: $(BUILD)/flow/final.v $(SYNTH_DIR)/cre.v tools/eqcheck.yaml
	rm -rf $(EQCHECK_FINAL_DIR)
	mkdir -p $(EQCHECK_FINAL_DIR)/in
	cp $(BUILD)/flow/final.v $(EQCHECK_FINAL_DIR)/in/cre.v
	cp $(SYNTH_DIR)/reference.v $(SYNTH_DIR)/reference.v.boxes $(EQCHECK_FINAL_DIR)/in/
	cp -r $(SYNTH_DIR)/stages $(EQCHECK_FINAL_DIR)/in/stages
	sed -e 's|@LIBERTY@|$(shell printf '"%s", ' $(SYNTH_LIBS) | sed 's/, $$//')|' \
	  -e 's|constants: {scan_en: 0}|constants: {scan_en: 0, scan_mode: 0}|' \
	  tools/eqcheck.yaml > $(EQCHECK_FINAL_DIR)/job.yaml
	grep -q 'scan_mode: 0' $(EQCHECK_FINAL_DIR)/job.yaml
	cd $$(realpath $(EQCHECK_FINAL_DIR)) && eqcheck --config job.yaml

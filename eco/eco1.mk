# ECO 1: lane fault counts, made on release 1.2's routed database
# The patch applies to a copy of the RTL, bench and design file, and the copy is synthesized with
# the release's synthesis script and settings. scripts/eco_patch turns the copy's netlist into edits
# of the routed database, which the ECO stages place, route and repair.
ECO := eco1
ECO_DIR := $(BUILD)/$(ECO)
ECO_SRC := $(ECO_DIR)/src
ECO_FLOW := $(ECO_DIR)/flow
ECO_NETLIST := $(ECO_DIR)/synth/cre.v
ECO_LIBS := $(foreach vt,LVT SLVT RVT,$(foreach group,SEQ INVBUF SIMPLE AO OA,\
  $(wildcard $(ASAP7_LIB)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*)))
ECO_COPY_INPUTS := eco/$(ECO).patch design.json tb/files.f $(RTL_FILES) $(wildcard rtl/models/*.sv) $(BENCH_SOURCES) \
  eco/eco1.mk
ECO_PATCH_INPUTS := $(ECO_NETLIST) $(FLOW_DIR)/final.v scripts/eco_patch scripts/eco_netlist.py
ECO_PATCH_STAGE_INPUTS := $(FLOW_DIR)/final.def $(FLOW_DIR)/chains.txt $(ECO_DIR)/patch.tcl $(FLOW_SETTINGS) \
  flow/eco_patch.tcl flow/eco_hold.tcl
ECO_FINAL_INPUTS := $(ECO_FLOW)/patch.odb $(FLOW_SETTINGS) constraints/cre_shift.sdc flow/eco_timing.tcl \
  flow/eco_shift.tcl flow/eco_hold.tcl flow/final_reports.tcl flow/write_final.tcl

.PHONY: eco-source eco-synth eco-patch eco eco-gds

eco-source: $(ECO_SRC)/design.json
eco-synth: $(ECO_NETLIST)
eco-patch: $(ECO_DIR)/patch.tcl
eco: $(ECO_FLOW)/final.def $(ECO_FLOW)/final.gds

$(ECO_DIR)/source.sum: $(ECO_COPY_INPUTS) FORCE
	$(content_sum)

# patched copy, with the design file and file list pointing into it
$(ECO_SRC)/design.json: $(ECO_DIR)/source.sum
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb design.json $(ECO_SRC)/
	patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch --quiet < eco/$(ECO).patch
	$(PYTHON_EXE) -c 'import json, sys; path = sys.argv[1]; prefix = sys.argv[2]; \
	  design = json.load(open(path)); \
	  design["files"] = [prefix + name for name in design["files"]]; \
	  design["bench"]["files"] = [prefix + name for name in design["bench"]["files"]]; \
	  json.dump(design, open(path, "w"), indent=2)' $@ $(ECO_SRC)/
	sed -i 's|^|$(ECO_SRC)/|' $(ECO_SRC)/tb/files.f

# synthesis of the copy, by the release's rules with the copy's RTL
$(ECO_NETLIST): $(ECO_SRC)/design.json FORCE
	$(MAKE) --no-print-directory synth BUILD=$(ECO_DIR) \
	  RTL_FILES="$$($(PYTHON_EXE) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $<)"

$(ECO_DIR)/patch.sum: $(ECO_PATCH_INPUTS)
	$(content_sum)

$(ECO_DIR)/patch.tcl $(ECO_DIR)/patch.rpt &: $(ECO_DIR)/patch.sum
	scripts/eco_patch --old $(FLOW_DIR)/final.v --new $(ECO_NETLIST) --lib $(ECO_LIBS) --held scan_en=0 \
	  --prove u_request. --clock-reference u_request.head_valid --prefix $(ECO) --tcl $(ECO_DIR)/patch.tcl \
	  --report $(ECO_DIR)/patch.rpt

$(ECO_FLOW)/patch.sum: $(ECO_PATCH_STAGE_INPUTS)
	$(content_sum)

$(ECO_FLOW)/patch.odb $(ECO_FLOW)/chains.txt &: $(ECO_FLOW)/patch.sum
	RESULTS=$(ECO_FLOW) ECO_START=$(FLOW_DIR)/final.odb ECO_PATCH=$(ECO_DIR)/patch.tcl ECO_CHAINS=$(FLOW_DIR)/chains.txt \
	  $(PNR) flow/eco_patch.tcl 2>&1 | tee $(ECO_FLOW)/patch.log

$(ECO_FLOW)/final.sum: $(ECO_FINAL_INPUTS)
	$(content_sum)

$(ECO_FLOW)/final.odb $(ECO_FLOW)/final.def $(ECO_FLOW)/final.v $(ECO_FLOW)/final.spef &: $(ECO_FLOW)/final.sum
	RESULTS=$(ECO_FLOW) $(PNR) flow/eco_timing.tcl 2>&1 | tee $(ECO_FLOW)/final.log
	RESULTS=$(ECO_FLOW) $(PNR) flow/eco_shift.tcl 2>&1 | tee $(ECO_FLOW)/final_shift.log
	RESULTS=$(ECO_FLOW) $(PNR) flow/final_reports.tcl 2>&1 | tee $(ECO_FLOW)/final_reports.log

$(ECO_FLOW)/final.gds: $(ECO_FLOW)/final.def flow/gds.py
	$(PYTHON_EXE) flow/gds.py $< $@ 2>&1 | tee $(ECO_FLOW)/gds.log

# views and the project's checks on the ECO's layout
# The release's rules run on the ECO's folders, with its built layout taken as it stands, and with
# the ECO's own list of open items (eco/pending) in place of release 1.2's.
ECO_MAKE := $(MAKE) --no-print-directory BUILD=$(ECO_DIR) VIEW_TIMING_PENDING=eco/pending -o $(ECO_FLOW)/final.odb -o $(ECO_FLOW)/final.def \
  -o $(ECO_FLOW)/final.v -o $(ECO_FLOW)/final.spef -o $(ECO_FLOW)/final.gds -o $(ECO_NETLIST)
ECO_CHECKS := scan-shift xprop-final equivalence-final view-pins view-timing
ECO_CONFIG := signoff/cre_eco1.toml

.PHONY: eco-views eco-views-copy eco-checks eco-flow-results eco-function eco-frozen

eco-views: eco
	$(ECO_MAKE) views

eco-views-copy: eco-views
	mkdir -p views/$(ECO)
	cp $(addprefix $(ECO_DIR)/views/,$(COMMITTED_VIEWS)) views/$(ECO)/

eco-flow-results: eco
	scripts/flow_results --reports $(ECO_FLOW)/final --drc $(ECO_FLOW)/final/drc_patch.rpt $(ECO_FLOW)/final/drc.rpt \
	  $(wildcard $(ECO_FLOW)/final/drc_round_*.rpt $(ECO_FLOW)/final/drc_shift.rpt) \
	  --pending eco/pending

eco-checks: eco-views
	status=0; for check in $(ECO_CHECKS); do $(ECO_MAKE) $$check || status=1; done; \
	$(MAKE) --no-print-directory eco-flow-results || status=1; \
	$(MAKE) --no-print-directory eco-lane-compare || status=1; exit $$status

# sign-off groups of the ECO that need only the patched copy
eco-function: eco-source
	signoff run $(ECO_CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/eco1_function

$(ECO_FLOW)/final.png: $(ECO_FLOW)/final.def flow/picture.tcl
	RESULTS=$(ECO_FLOW) PICTURE_DEF=$< PICTURE=$@ PICTURE_WIRES=1 QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_splash -gui flow/picture.tcl 2>&1 | tee $(ECO_FLOW)/final_picture.log
	test -s $@

# the ECO's layout against its start, with the kept figures
eco-frozen: eco
	signoff run $(ECO_CONFIG) --only frozen --out $(BUILD)/signoff/eco1_frozen

# the frozen table's exceptions: start cells removed or resized and moved, registers added to the tree
.PHONY: eco-except
eco-except: eco
	scripts/eco_except --start $(FLOW_DIR)/final.def --final $(ECO_FLOW)/final.def --patch-report $(ECO_DIR)/patch.rpt \
	  --out signoff/cre_eco1_except.toml

# the lane table of the ECO's layout against release 1.2's
.PHONY: eco-lane-compare eco-check-cases
eco-lane-compare:
	$(ECO_MAKE) lane-table
	$(MAKE) --no-print-directory lane-table
	scripts/lane_compare --base $(BUILD)/checks/lane_table/table.txt --new $(ECO_DIR)/checks/lane_table/table.txt \
	  | tee $(ECO_DIR)/checks/lane_compare.txt

# the ECO's own checks on their cases: each faulty one fails with status 1
eco-check-cases:
	scripts/lane_compare --base tests/cases/lane_compare/base.txt --new tests/cases/lane_compare/base.txt
	$(call expect_fail,scripts/lane_compare --base tests/cases/lane_compare/base.txt \
	  --new tests/cases/lane_compare/hold_moved.txt)

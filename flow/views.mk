# hand-off views of the routed layout
VIEWS_DIR := $(BUILD)/views
VIEW_MODELS := func_ss func_ff shift_ss shift_ff
VIEW_FILES := cre.lef cre.v $(foreach model,$(VIEW_MODELS),cre_$(model).lib) cre_func.sdc cre_shift.sdc \
  cre.gds cre_ss.spef cre_ff.spef

.PHONY: views

views: $(addprefix $(VIEWS_DIR)/,$(VIEW_FILES)) $(VIEWS_DIR)/manifest.txt

# the abstract and the netlist from the routed database
$(VIEWS_DIR)/cre.lef $(VIEWS_DIR)/cre.v &: $(FLOW_DIR)/final.odb flow/views.tcl flow/settings.tcl
	mkdir -p $(VIEWS_DIR)
	RESULTS=$(FLOW_DIR) VIEW_DIR=$(VIEWS_DIR) VIEW_TARGET=views $(PNR) flow/views.tcl > $(VIEWS_DIR)/abstract.log 2>&1 || \
	  { tail -n 20 $(VIEWS_DIR)/abstract.log; exit 1; }
	test -s $(VIEWS_DIR)/cre.lef -a -s $(VIEWS_DIR)/cre.v

# timing models, one mode and corner a session
$(VIEWS_DIR)/cre_%.lib $(VIEWS_DIR)/latency_%.txt &: $(FLOW_DIR)/final.odb $(FLOW_DIR)/final.spef flow/views_model.tcl $(PNR_INPUTS) \
  flow/settings.tcl constraints/cre_func.sdc constraints/cre_shift.sdc constraints/cre_common.sdc
	mkdir -p $(VIEWS_DIR)
	RESULTS=$(FLOW_DIR) VIEW=$* VIEW_DIR=$(VIEWS_DIR) VIEW_SPEF=$(FLOW_DIR)/final.spef VIEW_TARGET=views \
	  $(PNR) flow/views_model.tcl > $(VIEWS_DIR)/$*.log 2>&1 || { tail -n 20 $(VIEWS_DIR)/$*.log; exit 1; }
	test -s $(VIEWS_DIR)/cre_$*.lib

$(VIEWS_DIR)/cre_%.sdc: constraints/cre_%.sdc constraints/cre_common.sdc flow/integration_sdc.py \
  $(VIEWS_DIR)/latency_%_ss.txt $(VIEWS_DIR)/latency_%_ff.txt
	flow/integration_sdc.py $< --latency $(VIEWS_DIR)/latency_$*_ss.txt $(VIEWS_DIR)/latency_$*_ff.txt -o $@

# one set of extraction rules serves both corners
$(VIEWS_DIR)/cre_%.spef: $(FLOW_DIR)/final.spef
	mkdir -p $(@D)
	ln -f $< $@

$(VIEWS_DIR)/cre.gds: $(FLOW_DIR)/final.gds
	mkdir -p $(@D)
	ln -f $< $@

$(VIEWS_DIR)/manifest.txt: $(addprefix $(VIEWS_DIR)/,$(VIEW_FILES))
	cd $(VIEWS_DIR) && for file in $(VIEW_FILES); do \
	  printf '%-18s %12d  %s\n' $$file $$(stat -c %s $$file) $$(sha256sum $$file | cut -d' ' -f1); done > manifest.txt

.SECONDARY: $(foreach model,$(VIEW_MODELS),$(VIEWS_DIR)/latency_$(model).txt)

# the views that the repository keeps, which the sign-off compares with the ones just built
COMMITTED_VIEWS := cre.lef cre.v $(foreach model,$(VIEW_MODELS),cre_$(model).lib) cre_func.sdc cre_shift.sdc

.PHONY: views-copy
views-copy: views
	mkdir -p views
	cp $(addprefix $(VIEWS_DIR)/,$(COMMITTED_VIEWS)) views/

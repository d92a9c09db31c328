BENCH_DIR := $(BUILD)/tb
BENCH_TESTS := workload mix backpressure config resets reset_min r1 r3 r4 l1 l2 l4
BENCH_PERIOD := 0.6944
BENCH_SEED ?= 1
BENCH_SOURCES := $(shell cat tb/files.f)
BENCH_VERILATOR := verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --x-initial unique \
  --x-assign unique --top-module cre_tb -f tb/files.f

# a log passes when its last result line says so
define bench_result
result=$$(grep -E '^BENCH (PASS|FAIL)$$' $(1) | tail -n 1); \
echo "$(2): $${result:-no result}"; \
[ "$$result" = "BENCH PASS" ] || failed=1
endef

.PHONY: bench bench-r1 bench-sim

$(BENCH_DIR)/verilator/Vcre_tb: tb/files.f $(BENCH_SOURCES)
	$(BENCH_VERILATOR) -Mdir $(@D) -o Vcre_tb > $(BENCH_DIR)/verilator.log 2>&1

$(BENCH_DIR)/r1/Vcre_tb: tb/files.f $(BENCH_SOURCES)
	$(BENCH_VERILATOR) +define+CRE_TB_R1 -Mdir $(@D) -o Vcre_tb > $(BENCH_DIR)/verilator_r1.log 2>&1

bench: $(BENCH_DIR)/verilator/Vcre_tb
	@failed=0; \
	for test in $(BENCH_TESTS); do \
	  $< +verilator+rand+reset+2 +verilator+seed+$(BENCH_SEED) +test=$$test +period_ns=$(BENCH_PERIOD) \
	    > $(BENCH_DIR)/$$test.log 2>&1 || true; \
	  $(call bench_result,$(BENCH_DIR)/$$test.log,$$test); \
	done; \
	exit $$failed

# the tracker at its smallest size
bench-r1: $(BENCH_DIR)/r1/Vcre_tb
	@failed=0; \
	$< +verilator+rand+reset+2 +verilator+seed+$(BENCH_SEED) +test=r1 +period_ns=$(BENCH_PERIOD) \
	  > $(BENCH_DIR)/r1_32.log 2>&1 || true; \
	$(call bench_result,$(BENCH_DIR)/r1_32.log,r1 with 32 entries); \
	exit $$failed

bench-sim:
	@mkdir -p $(BENCH_DIR)/sim; \
	failed=0; \
	for test in $(BENCH_TESTS); do \
	  $(call SIM_RUN,tb/files.f,cre_tb,$(BENCH_SEED),$(BENCH_DIR)/sim/cache,cre) +test=$$test \
	    +period_ns=$(BENCH_PERIOD) > $(BENCH_DIR)/sim/$$test.log 2>&1 || true; \
	  $(call bench_result,$(BENCH_DIR)/sim/$$test.log,$$test); \
	done; \
	exit $$failed

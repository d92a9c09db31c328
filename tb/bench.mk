BENCH_DIR := $(BUILD)/tb
BENCH_TESTS := workload,counts_member mix,counts_basic backpressure,counts_busy,flush_reset_edge \
  config,counts_clear_ack,counts_clear_lane_bits resets,counts_cutoff,flush_core_resets \
  reset_min,counts_flush,flush_both_resets r1,counts_saturate \
  r3,counts_dropped_error r4,counts_member_alias,counts_member_retire_race l1,counts_read_window \
  l2,counts_dropped_two_events,counts_unissued_tag l4,counts_read_order,counts_short_completion
BENCH_PERIOD := 0.6944
BENCH_SEED ?= 1
BENCH_STARTS := 1 2 3 ones
BENCH_SOURCES := $(shell cat tb/files.f)

# the options of the sign-off build, so that a fault of its generated code shows here first
BENCH_VERILATOR := verilator --cc --main --exe --timing -j 2 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique \
  --x-assign unique --output-groups 4 --output-split-cfuncs 1000 --top-module cre_tb --prefix Vcre_tb -f tb/files.f
BENCH_COMPILE := $(MAKE) -j 2 OPT_FAST=-O1 OPT_GLOBAL=-O1 -f Vcre_tb.mk

# a fork or a recursive task leaves state that the split build may place out of reach. The sign-off's build fails
# on it with other files beside the bench, even where this one compiles.
bench_split_check = @! grep -l -e __Vfork_ -e __VnoInFunc_ $(@D)/*.cpp || \
  { echo "fork or recursive task in the bench, which the split build of the sign-off can't compile"; exit 1; }

# start state: all ones, or random from a seed
bench_start = $(if $(filter ones,$(1)),+verilator+rand+reset+1,+verilator+rand+reset+2 +verilator+seed+$(1))

# one run, then its result and time; a log passes when its last result line says so
define bench_run
start=$$(date +%s.%N); \
$(1) +test=$$test +period_ns=$(BENCH_PERIOD) > $(2) 2>&1 || true; \
seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
result=$$(grep -E '^BENCH (PASS|FAIL)$$' $(2) | tail -n 1 || true); \
printf '%-14s %-12s %5.1f s\n' "$(3)" "$${result:-no result}" "$$seconds"; \
[ "$$result" = "BENCH PASS" ] || failed=1
endef

.PHONY: bench bench-starts bench-r1 bench-gray bench-sim

$(BENCH_DIR)/verilator/Vcre_tb: tb/files.f $(BENCH_SOURCES)
	mkdir -p $(@D)
	$(BENCH_VERILATOR) -Mdir $(@D) > $(BENCH_DIR)/verilator.log 2>&1
	$(BENCH_COMPILE) -C $(@D) >> $(BENCH_DIR)/verilator.log 2>&1
	$(bench_split_check)

$(BENCH_DIR)/r1/Vcre_tb: tb/files.f $(BENCH_SOURCES)
	mkdir -p $(@D)
	$(BENCH_VERILATOR) +define+CRE_TB_R1 -Mdir $(@D) > $(BENCH_DIR)/verilator_r1.log 2>&1
	$(BENCH_COMPILE) -C $(@D) >> $(BENCH_DIR)/verilator_r1.log 2>&1
	$(bench_split_check)

# the bench with a checker bound into each lane receiver, which the sign-off's bench may not reach
$(BENCH_DIR)/gray/Vcre_tb: tb/files.f $(BENCH_SOURCES) tb/cre_tb_gray.sv
	mkdir -p $(@D)
	$(BENCH_VERILATOR) tb/cre_tb_gray.sv -Mdir $(@D) > $(BENCH_DIR)/verilator_gray.log 2>&1
	$(BENCH_COMPILE) -C $(@D) >> $(BENCH_DIR)/verilator_gray.log 2>&1
	$(bench_split_check)

bench: $(BENCH_DIR)/verilator/Vcre_tb
	@failed=0; \
	for test in $(BENCH_TESTS); do \
	  $(call bench_run,$< $(call bench_start,$(BENCH_SEED)),$(BENCH_DIR)/$$test.log,$$test); \
	done; \
	exit $$failed

# every run from each start state of the sign-off's repeats
bench-starts: $(BENCH_DIR)/verilator/Vcre_tb
	@failed=0; \
	$(foreach start,$(BENCH_STARTS), \
	  mkdir -p $(BENCH_DIR)/start_$(start); \
	  for test in $(BENCH_TESTS); do \
	    $(call bench_run,$< $(call bench_start,$(start)),$(BENCH_DIR)/start_$(start)/$$test.log,$(start) $$test); \
	  done;) \
	exit $$failed

# the tracker at its smallest size
bench-r1: $(BENCH_DIR)/r1/Vcre_tb
	@failed=0; \
	test=r1; \
	$(call bench_run,$< $(call bench_start,$(BENCH_SEED)),$(BENCH_DIR)/r1_32.log,r1 with 32 entries); \
	exit $$failed

# every run with the Gray checker, and the first errors of any that fail
bench-gray: $(BENCH_DIR)/gray/Vcre_tb
	@mkdir -p $(BENCH_DIR)/gray/logs; \
	failed=0; \
	for test in $(BENCH_TESTS); do \
	  $(call bench_run,$< $(call bench_start,$(BENCH_SEED)),$(BENCH_DIR)/gray/logs/$$test.log,$$test); \
	done; \
	[ $$failed = 0 ] || grep -h -m 1 '^BENCH ERROR' $(BENCH_DIR)/gray/logs/*.log; \
	exit $$failed

bench-sim:
	@mkdir -p $(BENCH_DIR)/sim; \
	failed=0; \
	for test in $(BENCH_TESTS); do \
	  $(call bench_run,$(call SIM_RUN,tb/files.f,cre_tb,$(BENCH_SEED),$(BENCH_DIR)/sim/cache,cre),$(BENCH_DIR)/sim/$$test.log,$$test); \
	done; \
	exit $$failed

# the bench of the core reset against the lane fault counts (tests/cre_reset_tb.sv), built with the options of the
# main bench in tb/bench.mk; the sign-off runs it as an extra bench (signoff/cre.toml)
RESET_BENCH_DIR := $(BUILD)/tests/reset_bench
RESET_BENCH_SOURCES := $(filter rtl/%,$(shell cat tb/files.f)) tests/cre_reset_tb.sv
RESET_BENCH_TESTS := counts_core_reset
RESET_BENCH_VERILATOR := verilator --cc --main --exe --timing -j 2 --timescale 1ns/1ps -Wno-fatal -Wno-lint \
  -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique \
  --x-assign unique --output-groups 4 --output-split-cfuncs 1000 --top-module cre_reset_tb --prefix Vcre_reset_tb

.PHONY: bench-reset

$(RESET_BENCH_DIR)/Vcre_reset_tb: $(RESET_BENCH_SOURCES) tb/files.f
	mkdir -p $(@D)
	$(RESET_BENCH_VERILATOR) $(RESET_BENCH_SOURCES) -Mdir $(@D) > $(@D)/verilator.log 2>&1
	$(MAKE) -j 2 OPT_FAST=-O1 OPT_GLOBAL=-O1 -f Vcre_reset_tb.mk -C $(@D) >> $(@D)/verilator.log 2>&1

# each run from a start of zeros, as the sign-off runs it, and from all ones; a log passes when its last result
# line says so
bench-reset: $(RESET_BENCH_DIR)/Vcre_reset_tb
	@failed=0; \
	for test in $(RESET_BENCH_TESTS); do \
	  for origin in zeros ones; do \
	    options=$$([ $$origin = ones ] && echo +verilator+rand+reset+1 || echo +verilator+rand+reset+0); \
	    $(call bench_run,$< $$options,$(RESET_BENCH_DIR)/$$test.$$origin.log,$$test $$origin); \
	  done; \
	done; \
	[ $$failed = 0 ] || grep -h -m 3 '^BENCH ERROR' $(RESET_BENCH_DIR)/*.log; \
	exit $$failed

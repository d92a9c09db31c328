# The bench of this design is the locked bench in tb/ with bench/bench.patch applied to a copy:
# the lane fault count cases, the flush sequence cases and the model of the sequence. The copy's
# design file names the RTL in rtl/ and the bench in the copy, and its own bench.mk runs there.
BENCH_COPY := $(BUILD)/bench/src
BENCH_COPY_INPUTS := bench/bench.patch bench/bench.mk design.json $(filter-out tb/README.rst,$(wildcard tb/*))
BENCH_MAKE := $(MAKE) --no-print-directory -C $(BENCH_COPY) -f tb/bench.mk -f $(CURDIR)/tools/sim.mk BUILD=build \
  SHELL=bash

.PHONY: bench-source bench bench-starts bench-r1 bench-gray bench-sim

bench-source: $(BENCH_COPY)/design.json

# The copy's file list names the RTL by its full path, so the sum also holds the project's folder:
# a copy of the project, such as a planted fault's, writes its own.
$(BUILD)/bench/source.sum: $(BENCH_COPY_INPUTS) FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); echo "root $(CURDIR)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(BENCH_COPY)/design.json: $(BUILD)/bench/source.sum
	rm -rf $(BENCH_COPY)
	mkdir -p $(BENCH_COPY)
	cp -r tb design.json $(BENCH_COPY)/
	patch -d $(BENCH_COPY) -p1 --no-backup-if-mismatch --quiet < bench/bench.patch
	$(PYTHON_EXE) -c 'import json, sys; path, prefix = sys.argv[1:]; design = json.load(open(path)); \
	  design["bench"]["files"] = [prefix + name for name in design["bench"]["files"]]; \
	  json.dump(design, open(path, "w"), indent=2)' $@ $(BENCH_COPY)/
	sed -i 's|^rtl/|$(CURDIR)/rtl/|' $(BENCH_COPY)/tb/files.f

bench bench-starts bench-r1 bench-gray bench-sim: $(BENCH_COPY)/design.json
	$(BENCH_MAKE) $@

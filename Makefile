# top-level targets; each part of the flow keeps its own fragment
SHELL := bash
.SHELLFLAGS := -eu -o pipefail -c
.DEFAULT_GOAL := all

export TMPDIR ?= /tmp
export QT_QPA_PLATFORM ?= offscreen

BUILD := build
CONFIG := signoff/cre.toml
SIGNOFF_CHECKS := lane-table scan-shift xprop-final equivalence-final flow-results hold-classes view-pins view-timing \
  view-timing-case
# --record writes the run's figures to runs/signoff.csv
SIGNOFF_FLAGS ?=

include tools/synth.mk
include tools/pnr.mk
include tools/sim.mk
include tb/bench.mk
include tests/bench.mk
include model/model.mk
include flow/flow.mk
include flow/views.mk
include scripts/checks.mk

.PHONY: all ci function early signoff clean

all: final

# sign-off groups that need only the sources
function:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/function

# constraints and taps of the placed design
early: place
	signoff run $(CONFIG) --early $(BUILD)/flow/place.def --out $(BUILD)/signoff/early

ci: function bench-gray bench-reset final check flow-results equivalence-final scan-shift check-cases early views view-pins

# whole sign-off on the last layout, with the project's own checks on it; the checks all run
# before the sign-off, and the target fails afterwards if any of them did
signoff: final views
	status=0; $(MAKE) --no-print-directory -k $(SIGNOFF_CHECKS) || status=$$?; echo $$status > $(BUILD)/signoff-checks.status
	signoff run $(CONFIG) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/cre
	test "$$(cat $(BUILD)/signoff-checks.status)" = 0

clean:
	rm -rf $(BUILD)/*

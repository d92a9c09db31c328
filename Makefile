# top-level targets; each part of the flow keeps its own fragment
SHELL := bash
.SHELLFLAGS := -eu -o pipefail -c
.DEFAULT_GOAL := all

export TMPDIR ?= /tmp
export QT_QPA_PLATFORM ?= offscreen

BUILD := build
CONFIG := signoff/cre.toml

include tools/synth.mk
include tools/pnr.mk
include tools/sim.mk
include tb/bench.mk
include model/model.mk
include flow/flow.mk
include scripts/checks.mk

.PHONY: all ci function early signoff clean

all: final

# sign-off groups that need only the sources
function:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/function

# constraints and taps of the placed design
early: place
	signoff run $(CONFIG) --early $(BUILD)/flow/place.def --out $(BUILD)/signoff/early

ci: function final check flow-results equivalence-final scan-shift check-cases early

# whole sign-off on the last layout
signoff: final
	signoff run $(CONFIG) --out $(BUILD)/signoff/cre

clean:
	rm -rf $(BUILD)/*

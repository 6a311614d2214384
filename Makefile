# =========================================================================
#  Makefile                          TRS path tracker build and sign-off
# =========================================================================

SHELL := /bin/bash

SIGNOFF_CONFIG := signoff/trs_tracker.toml
SIGNOFF_OUT    := build/signoff

.PHONY: all kit ci bench early signoff signoff-record signoff-release xcheck clean

all: synth flow-place

kit:
	scripts/setup_kit.sh

include tools/synth.mk
include tools/flow.mk
include tools/views.mk
include tools/sim.mk
include tools/scan_shift.mk

# -------------------------------------------------------------------------
#  Sign-off
# -------------------------------------------------------------------------

# Testbench, design description and lock, with mutants
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j 8 --out $(SIGNOFF_OUT)/bench

# Constraints and taps on the placed design
early: flow-def
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_RESULTS)/3_place.def -j 8 --out $(SIGNOFF_OUT)/early

# The checks run on every landing
ci:
	scripts/ci.sh

# Whole sign-off from a clean checkout, with the views that it compares
signoff: synth check-withdrawn flow-final xcheck views check-views
	signoff run $(SIGNOFF_CONFIG) --out $(SIGNOFF_OUT)/full

signoff-record: synth check-withdrawn flow-final xcheck views check-views
	signoff run $(SIGNOFF_CONFIG) --record --out $(SIGNOFF_OUT)/full

# The release bars: nothing may be open
signoff-release: synth check-withdrawn flow-final xcheck views check-views
	signoff run $(SIGNOFF_CONFIG) --release --out $(SIGNOFF_OUT)/release

clean:
	rm -rf build/*

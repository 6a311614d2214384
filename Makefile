# =========================================================================
#  Makefile                          TRS path tracker build and sign-off
# =========================================================================

SHELL := /bin/bash

SIGNOFF_CONFIG     := signoff/trs_tracker.toml
SIGNOFF_ECO_CONFIG := signoff/trs_tracker_eco.toml
SIGNOFF_OUT        := build/signoff

.PHONY: all kit ci bench early signoff signoff-record signoff-release signoff-checks signoff-checks-eco \
        signoff-eco-release scan-shift-final xcheck clean

all: synth flow-place

kit:
	scripts/setup_kit.sh

include tools/synth.mk
include tools/flow.mk
include tools/views.mk
include tools/sim.mk
include tools/scan_shift.mk
include tools/eco.mk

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

# The project's own checks of the routed 1.0 block, ahead of the sign-off run
signoff-checks: synth check-withdrawn flow-final check-floorplan-final xcheck scan-shift-final views check-views

scan-shift-final: flow-final
	$(MAKE) --no-print-directory scan-shift SCAN_ODB=$(FLOW_RESULTS)/6_final.odb

# The same checks of the 1.1 ECO, made on the routed 1.0 block
signoff-checks-eco: signoff-checks eco-checks

# Whole sign-off of 1.0 and of the 1.1 ECO from a clean checkout, with the
# views that each compares. The ECO is the current release, so its run
# also takes the release bars.
signoff: signoff-checks signoff-checks-eco
	signoff run $(SIGNOFF_CONFIG) --out $(SIGNOFF_OUT)/full
	signoff run $(SIGNOFF_ECO_CONFIG) --release --out $(SIGNOFF_OUT)/eco_release

signoff-record: signoff-checks signoff-checks-eco
	signoff run $(SIGNOFF_CONFIG) --record --out $(SIGNOFF_OUT)/full
	signoff run $(SIGNOFF_ECO_CONFIG) --record --out $(SIGNOFF_OUT)/eco_full

# The release bars: nothing may be open
signoff-release: signoff-checks
	signoff run $(SIGNOFF_CONFIG) --release --out $(SIGNOFF_OUT)/release

signoff-eco-release: signoff-checks-eco
	signoff run $(SIGNOFF_ECO_CONFIG) --release --out $(SIGNOFF_OUT)/eco_release

clean:
	rm -rf build/*

# =========================================================================
#  Makefile                          TRS path tracker build and sign-off
# =========================================================================

SHELL := /bin/bash

SIGNOFF_CONFIG      := signoff/trs_tracker_eco.toml
SIGNOFF_IDLE_CONFIG := signoff/trs_tracker_idle.toml
SIGNOFF_OUT         := build/signoff

.PHONY: all kit ci bench early signoff signoff-record signoff-release signoff-checks signoff-idle \
        scan-shift-final xcheck clean

all: synth flow-place

kit:
	scripts/setup_kit.sh

# The hand-off views keep the pins, pin order and outline of release 1.2
VIEWS_REFERENCE_DIR := views/release_1_2

# Release 1.4 is the metal change of tools/eco.mk on the routed 1.3 base:
# the checks of the routed block, the views and sign-off read its result
FINAL_RESULTS   = $(ECO_RESULTS)
FINAL_REVISION  = 0x02
VIEWS_RESULTS   = $(ECO_RESULTS)
WITHDRAWN_FILES = $(wildcard $(SYNTH_BASE_NETLIST) $(ECO_RESULTS)/*.v $(ECO_RESULTS)/*.def)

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

# The layout flow starts from the synthesized base
flow-inputs: synth-base

# The project's own checks of the routed block, ahead of the sign-off run
signoff-checks: synth check-withdrawn eco-final check-floorplan-final xcheck scan-shift-final views check-views

scan-shift-final: eco-final
	$(MAKE) --no-print-directory scan-shift SCAN_RESULTS=$(FINAL_RESULTS) SCAN_ODB=$(FINAL_RESULTS)/6_final.odb \
	  SCAN_DIR=build/scan_final

# Idle power of the routed block against its target, from the power
# check on the idle workload
signoff-idle: eco-final
	signoff run $(SIGNOFF_IDLE_CONFIG) --only power,goals -j 8 --out $(SIGNOFF_OUT)/idle

# Whole sign-off from a clean checkout, with the release bars, then the
# idle power target
signoff: signoff-checks
	signoff run $(SIGNOFF_CONFIG) --release --out $(SIGNOFF_OUT)/release
	$(MAKE) --no-print-directory signoff-idle

# Whole run that writes its figures to the record
signoff-record: signoff-checks
	signoff run $(SIGNOFF_CONFIG) --record --out $(SIGNOFF_OUT)/full

# The release bars: nothing may be open
signoff-release: signoff-checks
	signoff run $(SIGNOFF_CONFIG) --release --out $(SIGNOFF_OUT)/release

clean:
	rm -rf build/*

# =========================================================================
#  Makefile                          TRS path tracker build and sign-off
# =========================================================================

SHELL := /bin/bash

SIGNOFF_CONFIG       := signoff/trs_tracker.toml
SIGNOFF_IDLE_CONFIG  := signoff/trs_tracker_idle.toml
SIGNOFF_MBIST_CONFIG := signoff/trs_tracker_mbist.toml
SIGNOFF_OUT         := build/signoff

.PHONY: all kit ci bench early signoff signoff-record signoff-release signoff-checks signoff-idle \
        signoff-mbist scan-shift-final capture-final observe-final check-observe xcheck clean

all: synth flow-place

kit:
	scripts/setup_kit.sh

# The hand-off views keep the pins, pin order and outline of release 1.4,
# which are those of release 1.2 byte for byte
VIEWS_REFERENCE_DIR := views/release_1_2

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

# The layout flow starts from the synthesized netlist
flow-inputs: synth

# The project's own checks of the routed block, ahead of the sign-off run
signoff-checks: synth check-withdrawn flow-final check-floorplan-final xcheck scan-shift-final \
                capture-final observe-final views check-views

scan-shift-final: flow-final
	$(MAKE) --no-print-directory scan-shift SCAN_ODB=$(FLOW_RESULTS)/6_final.odb SCAN_DIR=build/scan_final

# One capture cycle of the routed netlist with unknown macro outputs
capture-final: flow-final
	$(MAKE) --no-print-directory scan-capture SCAN_ODB=$(FLOW_RESULTS)/6_final.odb SCAN_DIR=build/scan_final

# The functional driver of every macro input and gate enable reaches a
# scan flop in test mode
observe-final: flow-final
	$(MAKE) --no-print-directory check-observe SCAN_ODB=$(FLOW_RESULTS)/6_final.odb SCAN_DIR=build/scan_final

# Structural count on a netlist of the layout: NETLIST=build/scan/3_place.v.
# The cell functions come from the installed platform, which a sign-off
# fault's copy of the project also sees.
OBSERVE_LIBERTY = $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_SS_nldm_*.lib* \
  $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_256x32.lib $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x64.lib

check-observe: $(NETLIST) scripts/check_observe.py
	python3 scripts/check_observe.py --netlist $(NETLIST) --liberty $(OBSERVE_LIBERTY) \
	  --report $(basename $(NETLIST))_observe.tsv

# Idle power of the routed block against its target, from the power
# check on the idle workload
signoff-idle: flow-final
	signoff run $(SIGNOFF_IDLE_CONFIG) --only power,goals -j 8 --out $(SIGNOFF_OUT)/idle

# Power and IR drop during the memory test, from the activity of a test run
signoff-mbist: flow-final
	signoff run $(SIGNOFF_MBIST_CONFIG) --only power,ir,goals -j 8 --out $(SIGNOFF_OUT)/mbist

# Whole sign-off from a clean checkout, with the release bars, then the
# idle and memory test power targets
signoff: signoff-checks
	signoff run $(SIGNOFF_CONFIG) --release --out $(SIGNOFF_OUT)/release
	$(MAKE) --no-print-directory signoff-idle
	$(MAKE) --no-print-directory signoff-mbist

# Whole run that writes its figures to the record
signoff-record: signoff-checks
	signoff run $(SIGNOFF_CONFIG) --record --out $(SIGNOFF_OUT)/full

# The release bars: nothing may be open
signoff-release: signoff-checks
	signoff run $(SIGNOFF_CONFIG) --release --out $(SIGNOFF_OUT)/release

clean:
	rm -rf build/*

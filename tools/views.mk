# =========================================================================
#  views.mk                           hand-off views of the routed block
# =========================================================================

# Included by the top Makefile, which runs from the repository root.
#
# The views are made from the routed database of the flow and its own
# extraction, so that they exist before the sign-off run compares them.
# ASAP7 has one set of extraction rules, so both corners read the same
# parasitics. Another database serves while that one is built, and a
# second set of views, such as an ECO's, goes to a folder of its own:
#   make views VIEWS_RESULTS=build/views_dev/base
#   make views VIEWS_RESULTS=build/eco/base VIEWS_DIR=build/views_eco

VIEWS_RESULTS    ?= $(FLOW_RESULTS)
VIEWS_SPEF_SS    ?= $(VIEWS_RESULTS)/6_final.spef
VIEWS_SPEF_FF    ?= $(VIEWS_RESULTS)/6_final.spef
VIEWS_TOOL       ?= laypnr
VIEWS_THREADS    ?= 4
VIEWS_DIR        ?= build/views
VIEWS_COMMITTED  ?= views
VIEWS_DESIGN     := trs_tracker
VIEWS_DB         ?= $(VIEWS_RESULTS)/6_final.odb
VIEWS_SDC        := $(wildcard constraints/*.sdc)

# Text views, committed in views/ by make views-update
VIEWS_TEXT := $(addprefix $(VIEWS_DESIGN),.lef _SS.lib _FF.lib _func.sdc _shift.sdc _pins.tsv _spares.tsv)

# Built views, never committed
VIEWS_BUILT := $(addprefix $(VIEWS_DIR)/,$(VIEWS_DESIGN).gds $(VIEWS_DESIGN).v \
  $(VIEWS_DESIGN)_SS.spef $(VIEWS_DESIGN)_FF.spef setup_kit.sh)

# Views that check-views holds to the database
VIEWS_CHECK_DIR    ?= $(VIEWS_COMMITTED)
VIEWS_CHECK_LEF    ?= $(VIEWS_CHECK_DIR)/$(VIEWS_DESIGN).lef
VIEWS_CHECK_LIB_SS ?= $(VIEWS_CHECK_DIR)/$(VIEWS_DESIGN)_SS.lib
VIEWS_CHECK_LIB_FF ?= $(VIEWS_CHECK_DIR)/$(VIEWS_DESIGN)_FF.lib

# Views whose pin order and abstract pins the checked ones must keep, as an
# ECO keeps those of the release (VIEWS_REFERENCE_DIR=views)
VIEWS_REFERENCE_DIR ?=

VIEWS_INPUTS   := $(VIEWS_DIR)/inputs.txt
VIEWS_ARRIVALS := $(VIEWS_DIR)/arrivals_SS.tsv $(VIEWS_DIR)/arrivals_FF.tsv

.PHONY: views views-update check-views views-inputs views-arrivals check-views-no-derate

# -------------------------------------------------------------------------
#  All views
# -------------------------------------------------------------------------

# Each tool run takes VIEWS_THREADS threads, so the runs go one at a time
.NOTPARALLEL: views

views: $(addprefix $(VIEWS_DIR)/,$(VIEWS_TEXT)) $(VIEWS_BUILT)
	@echo "views: $(VIEWS_DIR) from $(VIEWS_RESULTS)"

# The text views into views/, for a commit
views-update: views
	mkdir -p $(VIEWS_COMMITTED)
	cp $(addprefix $(VIEWS_DIR)/,$(VIEWS_TEXT)) $(VIEWS_COMMITTED)/

# -------------------------------------------------------------------------
#  Inputs
# -------------------------------------------------------------------------

# The database and parasitics in use, with their sizes and times. The
# record changes when either changes or another is named, which then
# remakes every view, also from an older database.
VIEWS_SOURCES = $(VIEWS_DB) $(addprefix $(VIEWS_RESULTS)/6_final.,def v gds) \
  $(VIEWS_SPEF_SS) $(VIEWS_SPEF_FF)

$(VIEWS_INPUTS): views-inputs
	@mkdir -p $(VIEWS_DIR)
	@ls -lL --time-style=full-iso $(VIEWS_SOURCES) > $@.new || { rm -f $@.new; exit 1; }
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "views: inputs changed, see $@"; fi

# -------------------------------------------------------------------------
#  Libraries of each corner, as the flow reads them
# -------------------------------------------------------------------------

$(VIEWS_DIR)/libraries_SS.txt $(VIEWS_DIR)/libraries_FF.txt &: flow/config.mk scripts/setup_kit.sh
	scripts/setup_kit.sh
	mkdir -p $(VIEWS_DIR)
	$(FLOW_ORFS) print-SLOW_LIB_FILES | sed -n 's/^SLOW_LIB_FILES: //p' | tr ' ' '\n' | sed '/^$$/d' \
	  > $(VIEWS_DIR)/libraries_SS.txt
	$(FLOW_ORFS) print-FAST_LIB_FILES | sed -n 's/^FAST_LIB_FILES: //p' | tr ' ' '\n' | sed '/^$$/d' \
	  > $(VIEWS_DIR)/libraries_FF.txt
	test -s $(VIEWS_DIR)/libraries_SS.txt && test -s $(VIEWS_DIR)/libraries_FF.txt

# -------------------------------------------------------------------------
#  LEF abstract and pin order
# -------------------------------------------------------------------------

$(VIEWS_DIR)/$(VIEWS_DESIGN).lef: $(VIEWS_INPUTS) scripts/views_abstract.tcl scripts/views_outline.tcl
	VIEWS_DB=$(VIEWS_DB) VIEWS_LEF=$@.new \
	  $(VIEWS_TOOL) -threads $(VIEWS_THREADS) -exit scripts/views_abstract.tcl \
	  > $(VIEWS_DIR)/abstract.log 2>&1 || { tail -20 $(VIEWS_DIR)/abstract.log; exit 1; }
	grep -h '^Outline\|^Abstract' $(VIEWS_DIR)/abstract.log
	mv $@.new $@

$(VIEWS_DIR)/$(VIEWS_DESIGN)_pins.tsv: $(VIEWS_DIR)/$(VIEWS_DESIGN).lef scripts/pin_order.py
	python3 scripts/pin_order.py $< --out $@.new
	mv $@.new $@

# Spare and revision cells with their places, for a metal change
$(VIEWS_DIR)/$(VIEWS_DESIGN)_spares.tsv: $(VIEWS_INPUTS) scripts/spare_list.py
	python3 scripts/spare_list.py $(VIEWS_RESULTS)/6_final.def $@.new
	mv $@.new $@

# -------------------------------------------------------------------------
#  Liberty models, one session a corner
# -------------------------------------------------------------------------

$(VIEWS_DIR)/$(VIEWS_DESIGN)_SS.lib $(VIEWS_DIR)/$(VIEWS_DESIGN)_FF.lib: $(VIEWS_DIR)/$(VIEWS_DESIGN)_%.lib: \
    $(VIEWS_INPUTS) $(VIEWS_DIR)/libraries_%.txt $(VIEWS_SDC) scripts/views_timing.tcl scripts/views_outline.tcl
	VIEWS_CORNER=$* VIEWS_DB=$(VIEWS_DB) VIEWS_SPEF=$(VIEWS_SPEF_$*) \
	  VIEWS_LIBS=$(VIEWS_DIR)/libraries_$*.txt VIEWS_SDC=constraints/func.sdc VIEWS_LIBERTY=$@.new \
	  $(VIEWS_TOOL) -threads $(VIEWS_THREADS) -exit scripts/views_timing.tcl \
	  > $(VIEWS_DIR)/timing_$*.log 2>&1 || { tail -20 $(VIEWS_DIR)/timing_$*.log; exit 1; }
	grep -h '^Model' $(VIEWS_DIR)/timing_$*.log
	mv $@.new $@

# -------------------------------------------------------------------------
#  Sign-off arrivals at the outputs, one session a corner
# -------------------------------------------------------------------------

views-arrivals: $(VIEWS_ARRIVALS)

$(VIEWS_ARRIVALS): $(VIEWS_DIR)/arrivals_%.tsv: \
    $(VIEWS_INPUTS) $(VIEWS_DIR)/libraries_%.txt $(VIEWS_SDC) scripts/views_arrivals.tcl
	VIEWS_CORNER=$* VIEWS_DB=$(VIEWS_DB) VIEWS_SPEF=$(VIEWS_SPEF_$*) \
	  VIEWS_LIBS=$(VIEWS_DIR)/libraries_$*.txt VIEWS_SDC=constraints/func.sdc VIEWS_ARRIVALS=$@.new \
	  $(VIEWS_TOOL) -threads $(VIEWS_THREADS) -exit scripts/views_arrivals.tcl \
	  > $(VIEWS_DIR)/arrivals_$*.log 2>&1 || { tail -20 $(VIEWS_DIR)/arrivals_$*.log; exit 1; }
	grep -h '^Arrivals' $(VIEWS_DIR)/arrivals_$*.log
	mv $@.new $@

# -------------------------------------------------------------------------
#  SDC of each mode
# -------------------------------------------------------------------------

# The budget references resolved on the routed database at both corners,
# kept as a record
.SECONDARY: $(VIEWS_DIR)/reference_func.tsv $(VIEWS_DIR)/reference_shift.tsv

$(VIEWS_DIR)/reference_func.tsv $(VIEWS_DIR)/reference_shift.tsv: $(VIEWS_DIR)/reference_%.tsv: \
    $(VIEWS_INPUTS) $(VIEWS_DIR)/libraries_SS.txt $(VIEWS_DIR)/libraries_FF.txt $(VIEWS_SDC) scripts/views_reference.tcl
	VIEWS_DB=$(VIEWS_DB) VIEWS_SDC=constraints/$*.sdc VIEWS_REFERENCE=$@.new \
	  VIEWS_SPEF_SS=$(VIEWS_SPEF_SS) VIEWS_SPEF_FF=$(VIEWS_SPEF_FF) \
	  VIEWS_LIBS_SS=$(VIEWS_DIR)/libraries_SS.txt VIEWS_LIBS_FF=$(VIEWS_DIR)/libraries_FF.txt \
	  $(VIEWS_TOOL) -threads $(VIEWS_THREADS) -exit scripts/views_reference.tcl \
	  > $(VIEWS_DIR)/reference_$*.log 2>&1 || { tail -20 $(VIEWS_DIR)/reference_$*.log; exit 1; }
	mv $@.new $@

$(VIEWS_DIR)/$(VIEWS_DESIGN)_func.sdc $(VIEWS_DIR)/$(VIEWS_DESIGN)_shift.sdc: $(VIEWS_DIR)/$(VIEWS_DESIGN)_%.sdc: \
    $(VIEWS_DIR)/reference_%.tsv $(VIEWS_SDC) scripts/views_sdc.tcl
	tclsh scripts/views_sdc.tcl constraints/$*.sdc $< $@.new
	mv $@.new $@

# -------------------------------------------------------------------------
#  Copies
# -------------------------------------------------------------------------

# The flow's GDS holds the SRAM macros as named empty cells
$(VIEWS_DIR)/$(VIEWS_DESIGN).gds: $(VIEWS_INPUTS)
	cp $(VIEWS_RESULTS)/6_final.gds $@

$(VIEWS_DIR)/$(VIEWS_DESIGN).v: $(VIEWS_INPUTS)
	cp $(VIEWS_RESULTS)/6_final.v $@

# The flow's extraction, copied for each corner
$(VIEWS_DIR)/$(VIEWS_DESIGN)_SS.spef $(VIEWS_DIR)/$(VIEWS_DESIGN)_FF.spef: $(VIEWS_DIR)/$(VIEWS_DESIGN)_%.spef: \
    $(VIEWS_INPUTS)
	cp $(VIEWS_SPEF_$*) $@

$(VIEWS_DIR)/setup_kit.sh: scripts/setup_kit.sh
	mkdir -p $(VIEWS_DIR)
	cp $< $@

# -------------------------------------------------------------------------
#  Check
# -------------------------------------------------------------------------

# Bad case with one pin moved. The check must fail on it:
#   make check-views VIEWS_CHECK_LEF=build/views/trs_tracker_moved_pin.lef
$(VIEWS_DIR)/$(VIEWS_DESIGN)_moved_pin.lef: $(VIEWS_COMMITTED)/$(VIEWS_DESIGN).lef tests/cases/views_moved_pin.sed
	mkdir -p $(VIEWS_DIR)
	sed -f tests/cases/views_moved_pin.sed $< > $@.new
	! cmp -s $< $@.new || { echo "check-views: tests/cases/views_moved_pin.sed changed nothing in $<"; exit 1; }
	mv $@.new $@

VIEWS_CHECK_ARGUMENTS = --def $(VIEWS_RESULTS)/6_final.def --netlist $(VIEWS_DIR)/$(VIEWS_DESIGN).v \
  --lef $(VIEWS_CHECK_LEF) --pins $(VIEWS_CHECK_DIR)/$(VIEWS_DESIGN)_pins.tsv \
  --liberty-slow $(VIEWS_CHECK_LIB_SS) --liberty-fast $(VIEWS_CHECK_LIB_FF) \
  --sdc $(VIEWS_CHECK_DIR)/$(VIEWS_DESIGN)_func.sdc --sdc-other $(VIEWS_CHECK_DIR)/$(VIEWS_DESIGN)_shift.sdc \
  --spef $(VIEWS_DIR)/$(VIEWS_DESIGN)_SS.spef $(VIEWS_DIR)/$(VIEWS_DESIGN)_FF.spef \
  --gds $(VIEWS_DIR)/$(VIEWS_DESIGN).gds --limits signoff/trs_tracker.limits.toml \
  --signoff $(SIGNOFF_CONFIG) --flow-config flow/config.mk \
  --arrivals-slow $(VIEWS_DIR)/arrivals_SS.tsv --arrivals-fast $(VIEWS_DIR)/arrivals_FF.tsv \
  $(if $(VIEWS_REFERENCE_DIR),--reference-pins $(VIEWS_REFERENCE_DIR)/$(VIEWS_DESIGN)_pins.tsv \
    --reference-lef $(VIEWS_REFERENCE_DIR)/$(VIEWS_DESIGN).lef)

check-views: $(VIEWS_CHECK_LEF) $(VIEWS_BUILT) $(VIEWS_ARRIVALS) scripts/check_views.py
	python3 scripts/check_views.py $(VIEWS_CHECK_ARGUMENTS)

# Bad case: the release 1.0 models, written without the derate in their
# clock-to-output arcs. The check must fail on exactly those arcs.
check-views-no-derate: VIEWS_CHECK_LIB_SS = tests/cases/views_no_derate_SS.lib
check-views-no-derate: VIEWS_CHECK_LIB_FF = tests/cases/views_no_derate_FF.lib
check-views-no-derate: $(VIEWS_CHECK_LEF) $(VIEWS_BUILT) $(VIEWS_ARRIVALS) scripts/check_views.py
	! python3 scripts/check_views.py $(VIEWS_CHECK_ARGUMENTS) > $(VIEWS_DIR)/check_no_derate.log
	grep '^FAIL' $(VIEWS_DIR)/check_no_derate.log
	! grep '^FAIL' $(VIEWS_DIR)/check_no_derate.log | grep -v 'Liberty clock-to-output is the'
	grep -q '^FAIL  SS Liberty clock-to-output is the late' $(VIEWS_DIR)/check_no_derate.log
	grep -q '^FAIL  FF Liberty clock-to-output is the early' $(VIEWS_DIR)/check_no_derate.log
	@echo "check-views-no-derate: the check fails on the models without the derate, see $(VIEWS_DIR)/check_no_derate.log"

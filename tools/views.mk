# =========================================================================
#  views.mk                           hand-off views of the routed block
# =========================================================================

# Included by the top Makefile, which runs from the repository root.
#
# The views are made from the routed database of the flow and its own
# extraction, so that they exist before the sign-off run compares them.
# ASAP7 has one set of extraction rules, so both corners read the same
# parasitics. Another database serves while that one is built:
#   make views VIEWS_RESULTS=build/views_dev/base

VIEWS_RESULTS    ?= $(FLOW_RESULTS)
VIEWS_SPEF_SS    ?= $(VIEWS_RESULTS)/6_final.spef
VIEWS_SPEF_FF    ?= $(VIEWS_RESULTS)/6_final.spef
VIEWS_TOOL       ?= laypnr
VIEWS_THREADS    ?= 4
VIEWS_DIR        := build/views
VIEWS_COMMITTED  := views
VIEWS_DESIGN     := trs_tracker
VIEWS_DB         := $(VIEWS_RESULTS)/6_final.odb
VIEWS_SDC        := $(wildcard constraints/*.sdc)

# Text views, committed in views/ by make views-update
VIEWS_TEXT := $(addprefix $(VIEWS_DESIGN),.lef _SS.lib _FF.lib _func.sdc _shift.sdc _pins.tsv)

# Built views, never committed
VIEWS_BUILT := $(addprefix $(VIEWS_DIR)/,$(VIEWS_DESIGN).gds $(VIEWS_DESIGN).v \
  $(VIEWS_DESIGN)_SS.spef $(VIEWS_DESIGN)_FF.spef setup_kit.sh)

# Views that check-views holds to the database
VIEWS_CHECK_LEF ?= $(VIEWS_COMMITTED)/$(VIEWS_DESIGN).lef
VIEWS_CHECK_DIR ?= $(VIEWS_COMMITTED)

VIEWS_INPUTS := $(VIEWS_DIR)/inputs.txt

.PHONY: views views-update check-views views-inputs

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

check-views: $(VIEWS_CHECK_LEF) $(VIEWS_BUILT) scripts/check_views.py
	python3 scripts/check_views.py --def $(VIEWS_RESULTS)/6_final.def --netlist $(VIEWS_DIR)/$(VIEWS_DESIGN).v \
	  --lef $(VIEWS_CHECK_LEF) --pins $(VIEWS_CHECK_DIR)/$(VIEWS_DESIGN)_pins.tsv \
	  --liberty-slow $(VIEWS_CHECK_DIR)/$(VIEWS_DESIGN)_SS.lib --liberty-fast $(VIEWS_CHECK_DIR)/$(VIEWS_DESIGN)_FF.lib \
	  --sdc $(VIEWS_CHECK_DIR)/$(VIEWS_DESIGN)_func.sdc --sdc-other $(VIEWS_CHECK_DIR)/$(VIEWS_DESIGN)_shift.sdc \
	  --spef $(VIEWS_DIR)/$(VIEWS_DESIGN)_SS.spef $(VIEWS_DIR)/$(VIEWS_DESIGN)_FF.spef \
	  --gds $(VIEWS_DIR)/$(VIEWS_DESIGN).gds --limits signoff/trs_tracker.limits.toml \
	  --signoff signoff/trs_tracker.toml --flow-config flow/config.mk

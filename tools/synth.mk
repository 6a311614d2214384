# =========================================================================
#  synth.mk                          synthesis, equivalence, shape check
# =========================================================================

# Included by the top Makefile, which runs from the repository root.

SYNTH_DIR     := build/synth
SYNTH_KIT     := build/platform/asap7
SYNTH_NETLIST := $(SYNTH_DIR)/trs_tracker.v
SYNTH_RTL     := $(wildcard rtl/*.sv)
SYNTH_SDC     := $(wildcard constraints/*.sdc)

# The placed netlist takes the same job: make equiv EQ_NETLIST=...
EQ_DIR     ?= build/eqcheck
EQ_NETLIST ?= $(SYNTH_NETLIST)

# More netlists and library lists for the shape check
WITHDRAWN_FILES ?=

.PHONY: synth synth-timing equiv equiv-placed check-withdrawn

# -------------------------------------------------------------------------
#  Synthesis
# -------------------------------------------------------------------------

synth: $(SYNTH_NETLIST) $(SYNTH_DIR)/cell_counts.txt

$(SYNTH_NETLIST): $(SYNTH_RTL) $(SYNTH_SDC) tools/synth.tcl scripts/setup_kit.sh $(wildcard $(SYNTH_KIT).stamp)
	scripts/setup_kit.sh
	mkdir -p $(SYNTH_DIR)
	gatesyn --run-record $(SYNTH_DIR)/run.json tools/synth.tcl $(SYNTH_KIT) $(SYNTH_DIR) \
	  > $(SYNTH_DIR)/synth.log 2>&1 || { tail -40 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -E 'FLOW-04[0-6]|PROOF-001|SEQ-011' $(SYNTH_DIR)/synth.log

# Fails when the SLVT share is over the limit
$(SYNTH_DIR)/cell_counts.txt: $(SYNTH_NETLIST) scripts/cell_counts.py
	python3 scripts/cell_counts.py $(SYNTH_NETLIST) $(SYNTH_KIT)/lib/NLDM > $@.new
	mv $@.new $@
	cat $@

# Worst core_clk endpoints by unit, ideal clocks and no wire load
synth-timing: $(SYNTH_DIR)/timing/units.txt

$(SYNTH_DIR)/timing/units.txt: $(SYNTH_NETLIST) $(SYNTH_SDC) scripts/synth_timing.tcl
	mkdir -p $(SYNTH_DIR)/timing
	PLATFORM=$(SYNTH_KIT) NETLIST=$(SYNTH_NETLIST) SDC=constraints/func.sdc OUT_DIR=$(SYNTH_DIR)/timing \
	  laypnr -threads 4 -exit scripts/synth_timing.tcl > $(SYNTH_DIR)/timing/sta.log 2>&1 \
	  || { tail -40 $(SYNTH_DIR)/timing/sta.log; exit 1; }
	cat $(SYNTH_DIR)/timing/summary.txt $@

# -------------------------------------------------------------------------
#  Equivalence
# -------------------------------------------------------------------------

# Only exit 0 of eqcheck is a pass: 1 is a difference, 2 no answer.
equiv: $(EQ_NETLIST)
	tools/eqcheck_job.sh $(EQ_NETLIST) $(SYNTH_DIR) $(EQ_DIR) $(SYNTH_KIT)
	cd $$(realpath $(EQ_DIR)) && { eqcheck --config job.yaml > run.log 2>&1; status=$$?; \
	  grep -E 'Verdict|rror' run.log | tail -5; echo "eqcheck: exit $$status for $(EQ_NETLIST)"; exit $$status; }

# The placed design, scan chains stitched, against the RTL
equiv-placed: flow-place
	mkdir -p build/eqcheck
	ODB=$(FLOW_RESULTS)/3_place.odb NETLIST=build/eqcheck/3_place.v \
	  laypnr -threads 4 -exit scripts/placed_netlist.tcl > build/eqcheck/3_place_netlist.log 2>&1 \
	  || { tail -20 build/eqcheck/3_place_netlist.log; exit 1; }
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) equiv \
	  EQ_NETLIST=build/eqcheck/3_place.v EQ_DIR=build/eqcheck/placed

# -------------------------------------------------------------------------
#  Withdrawn shape
# -------------------------------------------------------------------------

# Also the layout flow's macro views, which no built list records, and
# every netlist and DEF of the layout run that exists
check-withdrawn: $(SYNTH_NETLIST)
	scripts/check_withdrawn.sh $(SYNTH_NETLIST) $(SYNTH_DIR)/libraries.txt $(SYNTH_KIT) flow/config.mk \
	  $(if $(FLOW_RESULTS),$(wildcard $(FLOW_RESULTS)/*.v $(FLOW_RESULTS)/*.def)) $(WITHDRAWN_FILES)

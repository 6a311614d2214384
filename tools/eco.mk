# =========================================================================
#  eco.mk                             statistics clear ECO of release 1.1
# =========================================================================

# Included by the top Makefile, which runs from the repository root.
#
# The ECO starts from the routed 1.0 database of the base flow, which the
# committed RTL, constraints and layout scripts rebuild. The RTL and bench
# changes are patches applied to a copy.

ECO_DIR      := build/eco
ECO_SRC      := $(ECO_DIR)/src
ECO_SYNTH    := $(ECO_DIR)/synth
ECO_NETLIST  := $(ECO_SYNTH)/trs_tracker.v
ECO_PATCHES  := eco/rtl.patch eco/bench.patch
ECO_BASE     := $(FLOW_WORK)/results/asap7/trs_tracker/base
ECO_RESULTS  := $(FLOW_WORK)/results/asap7/trs_tracker/eco
ECO_THREADS  ?= 8
ECO_CONFIG   := signoff/trs_tracker_eco.toml

# The moved-cell fault of the ECO configuration writes its placed DEF in
# place of the final one
ECO_FAULT ?= 0

.PHONY: eco-src eco-synth eco-plan eco-layout eco-final eco-report eco-checks eco-views eco-views-update \
        eco-check-views eco-scan-shift eco-xcheck eco-check-floorplan eco-fault-layout eco-image eco-bench

# -------------------------------------------------------------------------
#  Patched copy and its synthesis
# -------------------------------------------------------------------------

eco-src: $(ECO_SRC)/patched.txt

$(ECO_SRC)/patched.txt: $(wildcard rtl/*.sv tb/*.sv tb/models/*.sv) $(SYNTH_SDC) $(ECO_PATCHES)
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb constraints $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
	  patch -p1 -s --no-backup-if-mismatch -d $(ECO_SRC) < $$patch || exit 1; done
	sha256sum $(ECO_PATCHES) > $@

eco-synth: $(ECO_NETLIST)

# The same synthesis script, run in the patched copy
$(ECO_NETLIST): $(ECO_SRC)/patched.txt tools/synth.tcl scripts/setup_kit.sh
	scripts/setup_kit.sh
	mkdir -p $(ECO_SYNTH)
	cd $(ECO_SRC) && gatesyn --run-record $(CURDIR)/$(ECO_SYNTH)/run.json $(CURDIR)/tools/synth.tcl \
	  $(CURDIR)/$(SYNTH_KIT) $(CURDIR)/$(ECO_SYNTH) > $(CURDIR)/$(ECO_SYNTH)/synth.log 2>&1 \
	  || { tail -40 $(CURDIR)/$(ECO_SYNTH)/synth.log; exit 1; }
	grep -E 'FLOW-04[0-6]|PROOF-001|SEQ-011' $(ECO_SYNTH)/synth.log

# -------------------------------------------------------------------------
#  Gate edit on the routed 1.0 database
# -------------------------------------------------------------------------

eco-plan: $(ECO_DIR)/edits.tcl

$(ECO_DIR)/edits.tcl $(ECO_DIR)/scan_chains.tsv &: eco/plan_stats_clear.py \
    $(ECO_BASE)/6_final.v $(ECO_BASE)/6_final.def $(ECO_BASE)/scan_chains.tsv
	mkdir -p $(ECO_DIR)
	python3 eco/plan_stats_clear.py $(ECO_BASE)/6_final.v $(ECO_BASE)/6_final.def $(ECO_BASE)/scan_chains.tsv \
	  $(ECO_DIR)/edits.tcl.new $(ECO_DIR)/scan_chains.tsv
	mv $(ECO_DIR)/edits.tcl.new $(ECO_DIR)/edits.tcl

eco_layout_run = mkdir -p $(2); \
	PLATFORM_DIR=$(FLOW_PLATFORM) ECO_START_DB=$(ECO_BASE)/6_final.odb ECO_START_SDC=$(ECO_BASE)/6_final.sdc \
	ECO_EDITS=$(ECO_DIR)/edits.tcl ECO_OUT_DIR=$(2) ECO_STOP_AT=$(1) \
	ECO_SLOW_LIBS=build/views/libraries_SS.txt ECO_FAST_LIBS=build/views/libraries_FF.txt \
	ECO_PARASITICS=flow/parasitics.tcl ECO_REGION_MEMBERS=flow/region_members.tcl \
	ECO_FILL_CELLS="$$($(FLOW_ORFS) print-FILL_CELLS | sed -n 's/^FILL_CELLS: //p')" \
	laypnr -threads $(ECO_THREADS) -exit eco/stats_clear.tcl > $(2)/eco_stats_clear.log 2>&1 \
	  || { tail -30 $(2)/eco_stats_clear.log; exit 1; }; \
	grep '^ECO:' $(2)/eco_stats_clear.log

eco-layout: $(ECO_RESULTS)/6_1_fill.odb

$(ECO_RESULTS)/6_1_fill.odb: $(ECO_DIR)/edits.tcl eco/stats_clear.tcl $(ECO_BASE)/6_final.odb $(ECO_BASE)/6_final.sdc \
    flow/parasitics.tcl flow/region_members.tcl build/views/libraries_SS.txt build/views/libraries_FF.txt
	$(MAKE) --no-print-directory flow-inputs FLOW_VARIANT=eco
	@$(call eco_layout_run,route,$(ECO_RESULTS))
	cp $(ECO_DIR)/scan_chains.tsv $(ECO_RESULTS)/scan_chains.tsv

# The flow's last stage on the ECO database: extraction, its hold repair
# hook, reports, DEF, netlist and GDS. The flow's inputs of the variant
# are put in place ahead of the edit, since a changed hook removes the
# stage that reads it.
eco-final: $(ECO_RESULTS)/6_final.odb

$(ECO_RESULTS)/6_final.odb: $(ECO_RESULTS)/6_1_fill.odb
	$(MAKE) --no-print-directory eco-report FLOW_VARIANT=eco

eco-report:
	mkdir -p $(FLOW_LOGS) $(FLOW_REPORTS)
	$(FLOW_ORFS) do-6_report do-gds > $(FLOW_LOGS)/eco_final.log 2>&1 || { tail -30 $(FLOW_LOGS)/eco_final.log; exit 1; }
	test -s $(FLOW_RESULTS)/6_final.def && test -s $(FLOW_RESULTS)/6_final.gds

# The placed ECO of the moved-cell fault, as the final DEF
eco-fault-layout: $(ECO_DIR)/edits.tcl build/views/libraries_SS.txt build/views/libraries_FF.txt
	@$(call eco_layout_run,placement,$(ECO_DIR)/fault)
	mkdir -p $(ECO_RESULTS)
	cp $(ECO_DIR)/fault/eco_placed.def $(ECO_RESULTS)/6_final.def

# -------------------------------------------------------------------------
#  The project's checks on the ECO layout
# -------------------------------------------------------------------------

eco-check-floorplan: eco-final
	$(MAKE) --no-print-directory check-floorplan-final FLOW_VARIANT=eco

eco-xcheck: eco-src
	$(MAKE) --no-print-directory xcheck SIM_DESIGN=eco/design.json SIM_DIR=$(ECO_DIR)/sim \
	  SIM_XCHECK_TB=$(ECO_SRC)/tb/trk_xcheck_tb.sv

eco-scan-shift: eco-final
	$(MAKE) --no-print-directory scan-shift FLOW_VARIANT=eco SCAN_DIR=$(ECO_DIR)/scan \
	  SCAN_ODB=$(ECO_RESULTS)/6_final.odb CHAINS=$(ECO_RESULTS)/scan_chains.tsv

eco-views: eco-final
	$(MAKE) --no-print-directory views VIEWS_RESULTS=$(ECO_RESULTS) VIEWS_DIR=$(ECO_DIR)/views

eco-views-update: eco-final
	$(MAKE) --no-print-directory views-update VIEWS_RESULTS=$(ECO_RESULTS) VIEWS_DIR=$(ECO_DIR)/views \
	  VIEWS_COMMITTED=views/eco

eco-check-views: eco-views
	$(MAKE) --no-print-directory check-views VIEWS_RESULTS=$(ECO_RESULTS) VIEWS_DIR=$(ECO_DIR)/views \
	  VIEWS_COMMITTED=views/eco VIEWS_REFERENCE_DIR=views

eco-checks: eco-synth eco-check-floorplan eco-xcheck eco-scan-shift eco-views eco-check-views

# Routed ECO block with the new cells marked and the signal wires hidden
ECO_MARK := eco_* u_regs.stats_clear* u_regs.clear_hold* u_regs.tag_cleared* \
  u_regs.status_bus??9[3-6]??* u_regs.status_copy??9[3-6]??* u_regs.commit_bus??71??*

eco-image: eco-final
	QT_QPA_PLATFORM=offscreen DEF_FILE=$(ECO_RESULTS)/6_final.def LEF_FILES="$(FLOW_LEFS)" \
	  IMAGE_FILE=doc/layout_eco.png IMAGE_MARK='$(ECO_MARK)' $(FLOW_GUI_TOOL) -exit scripts/layout_image.tcl \
	  > $(ECO_DIR)/image.log 2>&1 || { tail -20 $(ECO_DIR)/image.log; exit 1; }

# Bench of the patched copy, for every landing
eco-bench: eco-src
	signoff run $(ECO_CONFIG) --only lock,design,bench -j 8 --out $(SIGNOFF_OUT)/eco_bench

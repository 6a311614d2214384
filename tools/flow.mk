# =========================================================================
#  flow.mk                            layout flow on laypnr through ORFS
# =========================================================================

# Included by the top Makefile, which runs from the repository root.

FLOW_HOME     ?= /opt/orfs/flow
FLOW_TOOL     ?= /usr/local/bin/laypnr
FLOW_GUI_TOOL ?= openroad
FLOW_THREADS  ?= 8
FLOW_VARIANT  ?= base
FLOW_WORK     ?= $(CURDIR)/build/flow
FLOW_NETLIST  ?= $(CURDIR)/build/synth/trs_tracker.v
FLOW_SDC      ?= $(CURDIR)/constraints/flow.sdc

FLOW_RESULTS  := $(FLOW_WORK)/results/asap7/trs_tracker/$(FLOW_VARIANT)

# Routed block that the final checks read, the flow's own unless the top
# Makefile names another
FINAL_RESULTS ?= $(FLOW_RESULTS)
FINAL_REVISION ?= 0x03
FLOW_REPORTS  := $(FLOW_WORK)/reports/asap7/trs_tracker/$(FLOW_VARIANT)
FLOW_LOGS     := $(FLOW_WORK)/logs/asap7/trs_tracker/$(FLOW_VARIANT)
FLOW_MIRROR   := $(FLOW_WORK)/inputs/$(FLOW_VARIANT)
FLOW_PLATFORM := $(CURDIR)/build/platform/asap7

# The platform's list with DFFHQx4 added, which has no scan twin. It goes
# on the command line, because the platform's config.mk overwrites it.
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# The netlist and constraints are put in place here, so -o keeps ORFS
# from running its own synthesis on every call.
FLOW_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk PROJECT_ROOT=$(CURDIR) \
  FLOW_HOOKS=$(FLOW_MIRROR) WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=$(FLOW_VARIANT) \
  SYNTH_NETLIST_FILES=$(FLOW_NETLIST) SDC_FILE=$(FLOW_SDC) \
  OPENROAD_EXE=$(FLOW_TOOL) NUM_CORES=$(FLOW_THREADS) \
  DONT_USE_CELLS="$(FLOW_DONT_USE)" \
  -o $(FLOW_RESULTS)/1_2_yosys.v -o $(FLOW_RESULTS)/1_2_yosys.sdc

FLOW_LEFS = $(FLOW_PLATFORM)/lef/asap7_tech_1x_201209.lef \
  $(wildcard $(FLOW_PLATFORM)/lef/asap7sc7p5t_28_*_1x_220121a.lef) \
  $(FLOW_PLATFORM)/lef/fakeram7_256x32.lef $(FLOW_PLATFORM)/lef/fakeram_256x64.lef

.PHONY: flow-inputs flow-floorplan flow-place flow-cts flow-grt flow-route flow-final flow-def \
        flow-check flow-check-final check-floorplan check-floorplan-final check-spares check-spares-final flow-timing flow-stage \
        flow-clock-tree flow-clocks flow-image flow-image-routed flow-record flow-times flow-clean \
        flow-macro-timing flow-image-mbist flow-scan-enable-timing

# -------------------------------------------------------------------------
#  Inputs by content
# -------------------------------------------------------------------------

# Each input is copied into the run only when its content differs, and
# the first stage that reads it is then removed, so make redoes that
# stage and every later one, and nothing for a new date alone.
flow-inputs:
	scripts/setup_kit.sh
	@set -e; \
	copy_input() { \
	  mkdir -p $$(dirname $$2); \
	  if ! cmp -s $$1 $$2; then \
	    cp $$1 $$2; rm -f $(FLOW_RESULTS)/$$3; echo "flow: $$1 changed, redo from $$3"; \
	  fi; }; \
	copy_input $(FLOW_NETLIST) $(FLOW_RESULTS)/1_2_yosys.v 1_synth.odb; \
	copy_input $(FLOW_SDC) $(FLOW_RESULTS)/1_2_yosys.sdc 1_synth.odb; \
	copy_input flow/config.mk $(FLOW_MIRROR)/config.mk 1_synth.odb; \
	for hook in flow/*.tcl; do \
	  case $$(basename $$hook) in \
	    floorplan.tcl|pins.tcl|scan_swap.tcl) stage=2_1_floorplan.odb ;; \
	    macros.tcl)                           stage=2_2_floorplan_macro.odb ;; \
	    tapcell.tcl)                          stage=2_3_floorplan_tapcell.odb ;; \
	    pdn.tcl)                              stage=2_4_floorplan_pdn.odb ;; \
	    regions.tcl|scan_stitch.tcl|spares.tcl) stage=3_1_place_gp_skip_io.odb ;; \
	    region_members.tcl)                   stage=3_5_place_dp.odb ;; \
	    global_route.tcl)                     stage=2_1_floorplan.odb ;; \
	    cts_pre.tcl|cts_post.tcl)             stage=4_1_cts.odb ;; \
	    eco.tcl)                              stage=6_1_fill.odb ;; \
	    write_def.tcl|report_*.tcl)           continue ;; \
	    *)                                    stage=1_synth.odb ;; \
	  esac; \
	  copy_input $$hook $(FLOW_MIRROR)/$$(basename $$hook) $$stage; \
	done

# -------------------------------------------------------------------------
#  Stages
# -------------------------------------------------------------------------

flow-floorplan: flow-inputs
	$(FLOW_ORFS) floorplan

flow-place: flow-inputs
	$(FLOW_ORFS) place

flow-cts: flow-inputs
	$(FLOW_ORFS) cts

flow-grt: flow-inputs
	$(FLOW_ORFS) grt

# Overflowing gcell edges that the global route left, from the last
# congestion report of the stage. The router writes no report without
# overflow, so a report older than the stage's input is an earlier run's.
grt_overflow = report=$(FLOW_REPORTS)/congestion_post_recover_power.rpt; \
	grep -q 'Final congestion report' $(FLOW_LOGS)/5_1_grt.log || { echo "flow: no global route log"; exit 1; }; \
	overflow=0; \
	if [ $$report -nt $(FLOW_RESULTS)/4_cts.odb ]; then overflow=$$(grep -c 'violation type' $$report || true); fi

# Detailed routing starts only from a global route without overflow
flow-route: flow-grt
	@$(grt_overflow); \
	if [ "$$overflow" != 0 ]; then \
	  echo "flow: global route leaves $$overflow gcell edges over, see $$report"; exit 1; fi
	$(FLOW_ORFS) route

# Routed block with the ECO, its DEF, netlist and GDS
flow-final: flow-route
	$(FLOW_ORFS) finish

# -------------------------------------------------------------------------
#  Placed design: DEF, checks, timing and picture
# -------------------------------------------------------------------------

$(FLOW_RESULTS)/3_place.def: $(FLOW_RESULTS)/3_place.odb
	RESULTS_DIR=$(FLOW_RESULTS) $(FLOW_TOOL) -threads $(FLOW_THREADS) -exit flow/write_def.tcl \
	  > $(FLOW_LOGS)/3_place_def.log 2>&1 || { tail -20 $(FLOW_LOGS)/3_place_def.log; exit 1; }

flow-def: flow-place
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(FLOW_RESULTS)/3_place.def

flow-check: flow-def
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-floorplan

flow-check-final: flow-final
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-floorplan-final

# The same checks on the DEF as it stands, with no layout stage first,
# the spare cells' check after the floorplan's
check-floorplan:
	python3 scripts/check_floorplan.py --def $(FLOW_RESULTS)/3_place.def \
	  --lef $(FLOW_LEFS) --config flow/config.mk \
	  --chains $(FLOW_RESULTS)/scan_chains.tsv --pending signoff/pending \
	  --report $(FLOW_REPORTS)/floorplan_check.txt
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-spares

check-floorplan-final:
	python3 scripts/check_floorplan.py --def $(FINAL_RESULTS)/6_final.def \
	  --lef $(FLOW_LEFS) --config flow/config.mk \
	  --chains $(FINAL_RESULTS)/scan_chains.tsv \
	  --report $(FLOW_REPORTS)/floorplan_check_final.txt --routed
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-spares-final

# Spare groups and revision ties; the routed DEF has no fences, so their
# outlines come from the record of the spare script
check-spares:
	python3 scripts/check_spares.py --def $(FLOW_RESULTS)/3_place.def \
	  --lef $(FLOW_LEFS) --config flow/config.mk \
	  --chains $(FLOW_RESULTS)/scan_chains.tsv --revision $(FINAL_REVISION) \
	  --report $(FLOW_REPORTS)/spares_check.txt

check-spares-final:
	python3 scripts/check_spares.py --def $(FINAL_RESULTS)/6_final.def \
	  --lef $(FLOW_LEFS) --config flow/config.mk \
	  --chains $(FINAL_RESULTS)/scan_chains.tsv \
	  --fences $(FINAL_RESULTS)/spare_fences.tsv --revision $(FINAL_REVISION) \
	  --report $(FLOW_REPORTS)/spares_check_final.txt --routed

flow-timing: flow-place
	$(FLOW_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/report_place.tcl RUN_LOG_NAME_STEM=3_place_timing \
	  > /dev/null || { tail -20 $(FLOW_LOGS)/3_place_timing.log; exit 1; }
	cat $(FLOW_REPORTS)/place_timing.txt

# Worst setup at SS and hold at FF into the macro pins and out of their
# read data, functional mode, from the routed database and its extraction
flow-macro-timing:
	@for corner in SS FF; do \
	  ls $(FLOW_PLATFORM)/lib/NLDM/asap7sc7p5t_*_$${corner}_nldm_*.lib* > $(FLOW_REPORTS)/macro_libs_$$corner.txt; \
	  ls $(FLOW_PLATFORM)/lib/NLDM/fakeram7_256x32.lib $(FLOW_PLATFORM)/lib/NLDM/fakeram_256x64.lib \
	    >> $(FLOW_REPORTS)/macro_libs_$$corner.txt; \
	  MACRO_LIBS=$(FLOW_REPORTS)/macro_libs_$$corner.txt MACRO_DB=$(FLOW_RESULTS)/6_final.odb \
	    MACRO_SPEF=$(FLOW_RESULTS)/6_final.spef MACRO_SDC=constraints/func.sdc \
	    MACRO_TABLE=$(FLOW_REPORTS)/macro_timing_$$corner.tsv \
	    $(FLOW_TOOL) -threads 4 -exit scripts/macro_timing.tcl > $(FLOW_LOGS)/macro_timing_$$corner.log 2>&1 \
	    || { tail -20 $(FLOW_LOGS)/macro_timing_$$corner.log; exit 1; }; \
	  echo "$$corner"; cat $(FLOW_REPORTS)/macro_timing_$$corner.tsv; \
	done

# Every path from scan_en into a fab_clk endpoint, and the worst into
# core_clk, in the shift mode at SS and FF: SCAN_ENABLE_SDC picks the
# constraints, SCAN_ENABLE_DB another routed block
SCAN_ENABLE_SDC ?= constraints/shift.sdc
SCAN_ENABLE_DB  ?= $(FINAL_RESULTS)/6_final.odb
SCAN_ENABLE_TAG ?= shift

flow-scan-enable-timing:
	@for corner in SS FF; do \
	  ls $(FLOW_PLATFORM)/lib/NLDM/asap7sc7p5t_*_$${corner}_nldm_*.lib* > $(FLOW_REPORTS)/scan_enable_libs_$$corner.txt; \
	  ls $(FLOW_PLATFORM)/lib/NLDM/fakeram7_256x32.lib $(FLOW_PLATFORM)/lib/NLDM/fakeram_256x64.lib \
	    >> $(FLOW_REPORTS)/scan_enable_libs_$$corner.txt; \
	  SCAN_ENABLE_LIBS=$(FLOW_REPORTS)/scan_enable_libs_$$corner.txt SCAN_ENABLE_DB=$(SCAN_ENABLE_DB) \
	    SCAN_ENABLE_SPEF=$(basename $(SCAN_ENABLE_DB)).spef SCAN_ENABLE_SDC=$(SCAN_ENABLE_SDC) \
	    SCAN_ENABLE_TABLE=$(FLOW_REPORTS)/scan_enable_$(SCAN_ENABLE_TAG)_$$corner.tsv \
	    $(FLOW_TOOL) -threads 4 -exit scripts/scan_enable_timing.tcl \
	    > $(FLOW_REPORTS)/scan_enable_$(SCAN_ENABLE_TAG)_$$corner.log 2>&1 \
	    || { tail -20 $(FLOW_REPORTS)/scan_enable_$(SCAN_ENABLE_TAG)_$$corner.log; exit 1; }; \
	  echo "$$corner"; cat $(FLOW_REPORTS)/scan_enable_$(SCAN_ENABLE_TAG)_$$corner.tsv; \
	done

# -------------------------------------------------------------------------
#  Stage reports and the run table
# -------------------------------------------------------------------------

# Timing, area and utilization of a stage that exists: STAGE=4_cts,
# 5_1_grt or 6_final
STAGE ?= 6_final

flow-stage:
	rm -f $(FLOW_REPORTS)/stage_$(STAGE)_line.txt
	REPORT_STAGE=$(STAGE) $(FLOW_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/report_stage.tcl \
	  RUN_LOG_NAME_STEM=stage_$(STAGE) > /dev/null
	@test -s $(FLOW_REPORTS)/stage_$(STAGE)_line.txt || { tail -20 $(FLOW_LOGS)/stage_$(STAGE).log; exit 1; }
	cat $(FLOW_REPORTS)/stage_$(STAGE).txt

# Clock tree latency, skew and port registers; fails on a port register
# more than CLOCK_PORT_LIMIT from the mean or a clock pin over the slew
clock_report = rm -f $(FLOW_REPORTS)/clock_$(1).txt; \
	CLOCK_STAGE=$(1) CLOCK_REPORT=$(FLOW_REPORTS)/clock_$(1).txt \
	  CLOCK_PORT_LIMIT=$(CLOCK_PORT_LIMIT) CLOCK_SLEW_LIMIT=$(CLOCK_SLEW_LIMIT) \
	  $(FLOW_ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/clock_report.tcl RUN_LOG_NAME_STEM=clock_$(1) \
	  > /dev/null; \
	test -s $(FLOW_REPORTS)/clock_$(1).txt || { tail -20 $(FLOW_LOGS)/clock_$(1).log; exit 1; }; \
	cat $(FLOW_REPORTS)/clock_$(1).txt; \
	grep -q '^PASS' $(FLOW_REPORTS)/clock_$(1).txt

CLOCK_PORT_LIMIT ?= 30
CLOCK_SLEW_LIMIT ?= 60

flow-clock-tree: flow-cts
	@$(call clock_report,4_cts)

flow-clocks: flow-final
	@$(call clock_report,6_final)

# One line of build/flow/runs.txt for the stage: netlist, setup at SS,
# hold at FF, global route overflow, router violations, area, utilization
RUN_NOTE ?= -

flow-record:
	@line=$$(cat $(FLOW_REPORTS)/stage_$(STAGE)_line.txt) || exit 1; \
	$(grt_overflow); \
	violations=$$(grep -s -h -o 'Number of violations = [0-9]*' $(FLOW_LOGS)/5_2_route.log | tail -1 | awk '{ print $$NF }'); \
	case $(STAGE) in [1-4]_*) overflow=; violations=;; esac; \
	printf '%s %s netlist %s stage %s %s overflow %s drc %s note %s\n' \
	  "$$(date -u +%Y-%m-%dT%H:%M)" "$(FLOW_VARIANT)" "$$(sha256sum < $(FLOW_RESULTS)/1_2_yosys.v | cut -d' ' -f1)" \
	  $(STAGE) "$$line" "$${overflow:--}" "$${violations:--}" "$(RUN_NOTE)" >> $(FLOW_WORK)/runs.txt; \
	tail -1 $(FLOW_WORK)/runs.txt

# The place-and-route tool draws no pictures, so the open tool reads the DEF
flow-image: flow-def
	QT_QPA_PLATFORM=offscreen DEF_FILE=$(FLOW_RESULTS)/3_place.def LEF_FILES="$(FLOW_LEFS)" \
	  IMAGE_FILE=doc/layout_placed.png $(FLOW_GUI_TOOL) -exit scripts/layout_image.tcl \
	  > $(FLOW_LOGS)/3_place_image.log 2>&1 || { tail -20 $(FLOW_LOGS)/3_place_image.log; exit 1; }

# Routed block, from the final DEF
flow-image-routed: flow-final
	QT_QPA_PLATFORM=offscreen DEF_FILE=$(FLOW_RESULTS)/6_final.def LEF_FILES="$(FLOW_LEFS)" \
	  IMAGE_FILE=doc/layout_routed.png IMAGE_WIRES=1 $(FLOW_GUI_TOOL) -exit scripts/layout_image.tcl \
	  > $(FLOW_LOGS)/6_final_image.log 2>&1 || { tail -20 $(FLOW_LOGS)/6_final_image.log; exit 1; }

# Routed block with the memory test controller and the macro collars
flow-image-mbist: flow-final
	QT_QPA_PLATFORM=offscreen DEF_FILE=$(FLOW_RESULTS)/6_final.def LEF_FILES="$(FLOW_LEFS)" \
	  IMAGE_FILE=doc/layout_mbist.png IMAGE_MARK="u_mbist*=1 *u_collar*=3 *mbist_stage*=1" \
	  $(FLOW_GUI_TOOL) -exit scripts/layout_image.tcl \
	  > $(FLOW_LOGS)/6_final_mbist_image.log 2>&1 || { tail -20 $(FLOW_LOGS)/6_final_mbist_image.log; exit 1; }

# Run time of every stage from its log
flow-times:
	@for log in $(FLOW_LOGS)/[1-6]_*.log; do \
	  time=$$(grep -h -o 'Elapsed time: [0-9:.]*' $$log | tail -1 | cut -d' ' -f3); \
	  if [ -n "$$time" ]; then printf '%-28s %s\n' "$$(basename $$log .log)" "$$time"; fi; done

flow-clean:
	rm -rf $(FLOW_RESULTS) $(FLOW_REPORTS) $(FLOW_LOGS) $(FLOW_MIRROR) \
	  $(FLOW_WORK)/objects/asap7/trs_tracker/$(FLOW_VARIANT)

# =========================================================================
#  eco.mk                             metal change of release 1.4 on laypnr
# =========================================================================

# Included by the top Makefile after flow.mk. The base is the routed
# release 1.3 block of the flow's base variant; the patched block is the
# flow variant metal14, whose final report and GDS come from ORFS.

ECO_VARIANT   := metal14
ECO_RESULTS   := $(FLOW_WORK)/results/asap7/trs_tracker/$(ECO_VARIANT)
ECO_LOGS      := $(FLOW_WORK)/logs/asap7/trs_tracker/$(ECO_VARIANT)
ECO_TABLE     := eco/metal_1_4.tsv
ECO_BASE_SUM  := eco/base_1_3.sha256
ECO_BASE_DEF  := $(FLOW_RESULTS)/6_final.def
ECO_THREADS   ?= 8

# Patch wiring on M2 to M4 only, within this many um of the touched pins
ECO_LAYERS    := M2-M4
ECO_WINDOW_UM := 20

ECO_INPUTS = $(ECO_BASE_DEF) $(FLOW_RESULTS)/6_final.odb $(ECO_TABLE) eco/save_base.tcl \
  eco/route_patch.tcl eco/load_patch.tcl scripts/eco_splice.py $(FLOW_LEFS)

ECO_ENV = ECO_LEFS="$(FLOW_LEFS)" ECO_TABLE=$(ECO_TABLE) ECO_BASE_DEF=$(ECO_BASE_DEF) \
  ECO_OUT_DIR=$(ECO_RESULTS) ECO_WINDOW_UM=$(ECO_WINDOW_UM) ECO_THREADS=$(ECO_THREADS) \
  ECO_LAYERS=$(ECO_LAYERS) ECO_BASE_SETTINGS=$(ECO_RESULTS)/base_settings.tcl

# The final report runs without the base's repair hook, which would
# resize and add cells
ECO_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk PROJECT_ROOT=$(CURDIR) \
  FLOW_HOOKS=$(FLOW_WORK)/inputs/base WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=$(ECO_VARIANT) \
  SYNTH_NETLIST_FILES=$(FLOW_NETLIST) SDC_FILE=$(FLOW_SDC) \
  OPENROAD_EXE=$(FLOW_TOOL) NUM_CORES=$(ECO_THREADS) \
  DONT_USE_CELLS="$(FLOW_DONT_USE)" PRE_FINAL_REPORT_TCL=

.PHONY: eco-base eco-final eco-run

# The routed base must be release 1.3's, byte for byte
eco-base: flow-final
	@sha256sum --check --quiet $(ECO_BASE_SUM) \
	  || { echo "eco: the routed base DEF differs from release 1.3's, see $(ECO_BASE_SUM)"; exit 1; }
	@echo "eco: routed base DEF is release 1.3's"

# Redone when any input's content differs from the last run's
eco-final: eco-base
	@inputs=$$(cat $(ECO_INPUTS) | sha256sum | cut -c1-64); \
	if [ "$$(cat $(ECO_RESULTS)/inputs.sha256 2>/dev/null)" != "$$inputs" ] || [ ! -s $(ECO_RESULTS)/6_final.gds ]; then \
	  rm -f $(ECO_RESULTS)/inputs.sha256; \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) eco-run || exit 1; \
	  echo $$inputs > $(ECO_RESULTS)/inputs.sha256; \
	else echo "eco: $(ECO_RESULTS) is up to date"; fi

eco-run:
	rm -rf $(ECO_RESULTS) $(ECO_LOGS) $(FLOW_WORK)/reports/asap7/trs_tracker/$(ECO_VARIANT) \
	  $(FLOW_WORK)/objects/asap7/trs_tracker/$(ECO_VARIANT)
	mkdir -p $(ECO_RESULTS) $(ECO_LOGS)
	ECO_BASE_ODB=$(FLOW_RESULTS)/6_final.odb ECO_BASE_SETTINGS=$(ECO_RESULTS)/base_settings.tcl \
	  $(FLOW_TOOL) -threads $(ECO_THREADS) -exit eco/save_base.tcl \
	  > $(ECO_LOGS)/6_eco_base.log 2>&1 || { tail -20 $(ECO_LOGS)/6_eco_base.log; exit 1; }
	$(ECO_ENV) $(FLOW_TOOL) -threads $(ECO_THREADS) -exit eco/route_patch.tcl \
	  > $(ECO_LOGS)/6_eco_route.log 2>&1 || { tail -20 $(ECO_LOGS)/6_eco_route.log; exit 1; }
	grep -E '^ECO:|DRT-9910|DRT-0199.*= [0-9]+\.$$' $(ECO_LOGS)/6_eco_route.log | tail -12
	python3 scripts/eco_splice.py --base $(ECO_BASE_DEF) --patch $(ECO_RESULTS)/patch_routed.def \
	  --nets $(ECO_RESULTS)/patch_nets.tsv --out $(ECO_RESULTS)/patched.def
	$(ECO_ENV) ECO_PATCHED_DEF=$(ECO_RESULTS)/patched.def ECO_ODB=$(ECO_RESULTS)/6_1_fill.odb \
	  $(FLOW_TOOL) -threads $(ECO_THREADS) -exit eco/load_patch.tcl \
	  > $(ECO_LOGS)/6_eco_load.log 2>&1 || { tail -20 $(ECO_LOGS)/6_eco_load.log; exit 1; }
	cp $(FLOW_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_1_fill.sdc
	cp $(FLOW_RESULTS)/6_final.sdc $(ECO_RESULTS)/6_final.sdc
	cp $(FLOW_RESULTS)/scan_chains.tsv $(FLOW_RESULTS)/spares.tsv $(FLOW_RESULTS)/spare_fences.tsv $(ECO_RESULTS)/
	$(ECO_ORFS) do-6_report > $(ECO_LOGS)/6_eco_report.out 2>&1 || { tail -20 $(ECO_LOGS)/6_eco_report.out; exit 1; }
	$(ECO_ORFS) do-gds > $(ECO_LOGS)/6_eco_gds.out 2>&1 || { tail -20 $(ECO_LOGS)/6_eco_gds.out; exit 1; }
	sha256sum $(ECO_RESULTS)/6_final.def

# -------------------------------------------------------------------------
#  Timing of the change
# -------------------------------------------------------------------------

# The changed paths and each spare in use against the model of the spare
# distance, from the parasitics and constraints of two sign-off runs, one
# of the base and one of the change
ECO_TIMING_DIR      ?= build/eco_timing
ECO_TIMING_BASE_RUN ?= build/signoff/base13
ECO_TIMING_RUN      ?= build/signoff/full
ECO_SPARES_USED     := spare_regs_03_nor2_0 spare_regs_03_xor2_0 spare_regs_03_aoi22_0 spare_regs_03_inv_0 \
                       spare_regs_03_nand2_0
ECO_DRIVERS         := hold25486 hold24786 hold24779 hold24784 _124761_ _124763_
ECO_REGISTERS       := u_regs.error_wait$$_SDFF_PP0_ u_regs.error_resp$$_SDFF_PP0_ u_regs.write_phase$$_SDFF_PP0_

.PHONY: eco-timing

eco-timing:
	mkdir -p $(ECO_TIMING_DIR)
	for mode in func shift; do for corner in SS FF; do \
	  ECO_DB=$(FLOW_RESULTS)/6_final.odb ECO_RUN=$(ECO_TIMING_BASE_RUN) ECO_MODE=$$mode ECO_CORNER=$$corner \
	    ECO_REPORT=$(ECO_TIMING_DIR)/base_$${mode}_$$corner.txt ECO_SPARES="$(ECO_DRIVERS)" \
	    ECO_TIES="u_regs.g_revision[0].u_bit.g_high.u_revision_tie u_regs.g_revision[1].u_bit.g_low.u_revision_tie" \
	    $(FLOW_TOOL) -threads 4 -exit scripts/eco_timing.tcl > $(ECO_TIMING_DIR)/base_$${mode}_$$corner.log 2>&1 \
	    || { tail -20 $(ECO_TIMING_DIR)/base_$${mode}_$$corner.log; exit 1; }; \
	  ECO_DB=$(ECO_RESULTS)/6_final.odb ECO_RUN=$(ECO_TIMING_RUN) ECO_MODE=$$mode ECO_CORNER=$$corner \
	    ECO_REPORT=$(ECO_TIMING_DIR)/eco_$${mode}_$$corner.txt ECO_SPARES="$(ECO_SPARES_USED) $(ECO_DRIVERS)" \
	    ECO_TIES="u_regs.g_revision[0].u_bit.g_high.u_revision_tie u_regs.g_revision[1].u_bit.g_low.u_revision_tie" \
	    $(FLOW_TOOL) -threads 4 -exit scripts/eco_timing.tcl > $(ECO_TIMING_DIR)/eco_$${mode}_$$corner.log 2>&1 \
	    || { tail -20 $(ECO_TIMING_DIR)/eco_$${mode}_$$corner.log; exit 1; }; \
	done; done
	python3 scripts/eco_timing.py --reports $(ECO_TIMING_DIR) --def $(ECO_RESULTS)/6_final.def --lef $(FLOW_LEFS) \
	  --lib-dir $(FLOW_PLATFORM)/lib/NLDM --rc $(FLOW_PLATFORM)/setRC.tcl --spares $(ECO_SPARES_USED) \
	  --registers $(foreach register,$(ECO_REGISTERS),'$(register)') | tee $(ECO_TIMING_DIR)/summary.txt

# Picture of the spares in use and the nets that the change routed, over
# the register slave's corner of the routed block
ECO_IMAGE_NETS := eco_* _068199_ _068201_ net24542 net24547 net24549 net25249 spare_regs_03_low \
                  u_regs.g_revision*0*.u_bit.value u_regs.g_revision*1*.u_bit.value

.PHONY: eco-image

eco-image:
	QT_QPA_PLATFORM=offscreen DEF_FILE=$(ECO_RESULTS)/6_final.def LEF_FILES="$(FLOW_LEFS)" \
	  IMAGE_FILE=doc/layout_metal_1_4.png IMAGE_MARK="$(ECO_SPARES_USED) u_regs.g_revision*0*.u_revision_tie u_regs.g_revision*1*.u_revision_tie" \
	  IMAGE_NETS="$(ECO_IMAGE_NETS)" IMAGE_AREA="0 4 24 38" $(FLOW_GUI_TOOL) -exit scripts/layout_image.tcl \
	  > $(ECO_LOGS)/6_eco_image.log 2>&1 || { tail -20 $(ECO_LOGS)/6_eco_image.log; exit 1; }

# =========================================================================
#  scan_shift.mk                      scan shift simulation of a netlist
# =========================================================================

# Included by the top Makefile, which runs from the repository root.

SCAN_DIR     ?= build/scan
SCAN_RESULTS := $(or $(FLOW_RESULTS),build/flow/results/asap7/trs_tracker/base)
SCAN_ODB     ?= $(SCAN_RESULTS)/3_place.odb
NETLIST      ?= $(SCAN_DIR)/$(basename $(notdir $(SCAN_ODB))).v
CHAINS       ?= $(SCAN_RESULTS)/scan_chains.tsv
SCAN_LOG     := $(SCAN_DIR)/$(basename $(notdir $(NETLIST))).log
SCAN_TIMEOUT ?= 600

# The simulator starts helper threads beyond --threads, so the run is
# also held to two CPUs.
SCAN_THREADS := 2
SCAN_CPUS    ?= 0-1

SCAN_CELL_DIR := $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7/verilog/stdcell
SCAN_CELLS    := $(addprefix $(SCAN_CELL_DIR)/,asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v \
  asap7sc7p5t_OA_RVT_TT_201020.v asap7sc7p5t_SEQ_RVT_TT_220101.v asap7sc7p5t_SIMPLE_RVT_TT_201020.v empty.v)
SCAN_MACROS   := tb/trk_tb_fault_pkg.sv tb/models/fakeram7_256x32.sv tb/models/fakeram_256x64.sv

.PHONY: scan-shift scan-capture

# -------------------------------------------------------------------------
#  Netlists
# -------------------------------------------------------------------------

# Logic netlist of a layout stage: build/scan/3_place.v, 6_final.v
$(SCAN_DIR)/%.v: $(SCAN_RESULTS)/%.odb scripts/placed_netlist.tcl
	mkdir -p $(SCAN_DIR)
	ODB=$< NETLIST=$@.new timeout $(SCAN_TIMEOUT) laypnr -threads $(SCAN_THREADS) -exit scripts/placed_netlist.tcl \
	  > $(SCAN_DIR)/$*_netlist.log 2>&1 || { tail -20 $(SCAN_DIR)/$*_netlist.log; exit 1; }
	mv $@.new $@

# Bad case with scan_in 3 and 4 swapped. The shift must end in SCAN FAIL
# on it: make scan-shift NETLIST=build/scan/3_place_swapped.v
$(SCAN_DIR)/%_swapped.v: $(SCAN_DIR)/%.v tests/cases/scan_chains_swapped.sed
	sed -f tests/cases/scan_chains_swapped.sed $< > $@.new
	! cmp -s $< $@.new || { echo "scan-shift: tests/cases/scan_chains_swapped.sed changed nothing in $<"; exit 1; }
	mv $@.new $@

# The kit models are RVT only. The LVT and SLVT cells of the netlist get
# renamed copies of them, with the tables they share left in one place.
$(SCAN_DIR)/vt_cells.v: $(SCAN_CELLS)
	mkdir -p $(SCAN_DIR)
	{ echo '`timescale 1ns/10ps'; \
	  for flavour in L SL; do \
	    awk '/^module /{copy = 1} copy {print} /^endmodule/{copy = 0}' $(SCAN_CELLS) \
	      | sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavour/g"; \
	  done; } > $@.new
	mv $@.new $@

# -------------------------------------------------------------------------
#  Shift
# -------------------------------------------------------------------------

# Passes only on exit code 0 with SCAN PASS as the last result line. A
# crash, a time-out or a missing input ends in SCAN FAIL.
scan-shift: $(NETLIST) $(CHAINS) $(SCAN_DIR)/vt_cells.v tb/trk_scan_tb.sv $(SCAN_MACROS)
	printf '%s\n' $(SCAN_CELLS) $(SCAN_DIR)/vt_cells.v $(SCAN_MACROS) $(NETLIST) tb/trk_scan_tb.sv \
	  > $(SCAN_DIR)/scan_shift.f
	@echo "scan-shift: $(NETLIST) with chains of $(CHAINS)"
	@start=$$(date +%s); \
	timeout $(SCAN_TIMEOUT) taskset -c $(SCAN_CPUS) \
	  poppy sim -f $(SCAN_DIR)/scan_shift.f --top trk_scan_tb -nospecify \
	  --threads $(SCAN_THREADS) --build-threads $(SCAN_THREADS) +chains=$(CHAINS) > $(SCAN_LOG) 2>&1; \
	status=$$?; \
	echo "scan-shift: simulator exit $$status after $$(( $$(date +%s) - start )) s, log $(SCAN_LOG)"; \
	result=$$(grep '^SCAN ' $(SCAN_LOG) | tail -1); \
	grep -E '^scan (mismatch|chain|record)' $(SCAN_LOG) | head -40; \
	if [ $$status -eq 124 ]; then \
	  echo "SCAN FAIL: timed out after $(SCAN_TIMEOUT) s"; exit 1; \
	elif [ -z "$$result" ]; then \
	  tail -20 $(SCAN_LOG); echo "SCAN FAIL: no result line, simulator exit $$status"; exit 1; \
	fi; \
	echo "$$result"; \
	case "$$status $$result" in \
	  "0 SCAN PASS"*) ;; \
	  *"SCAN FAIL"*)  exit 1 ;; \
	  *)              echo "SCAN FAIL: simulator exit $$status"; exit 1 ;; \
	esac

# -------------------------------------------------------------------------
#  Capture
# -------------------------------------------------------------------------

# One capture cycle after a random load, with the macros' read data
# unknown: every flop must be known when it is shifted out. Passes only on
# exit code 0 with CAPTURE PASS as the last result line.
CAPTURE_LOG := $(SCAN_DIR)/$(basename $(notdir $(NETLIST)))_capture.log

scan-capture: $(NETLIST) $(CHAINS) $(SCAN_DIR)/vt_cells.v tb/trk_capture_tb.sv $(SCAN_MACROS)
	printf '%s\n' $(SCAN_CELLS) $(SCAN_DIR)/vt_cells.v $(SCAN_MACROS) $(NETLIST) tb/trk_capture_tb.sv \
	  > $(SCAN_DIR)/scan_capture.f
	@echo "scan-capture: $(NETLIST) with chains of $(CHAINS)"
	@start=$$(date +%s); \
	timeout $(SCAN_TIMEOUT) taskset -c $(SCAN_CPUS) \
	  poppy sim -f $(SCAN_DIR)/scan_capture.f --top trk_capture_tb -nospecify \
	  --threads $(SCAN_THREADS) --build-threads $(SCAN_THREADS) +chains=$(CHAINS) > $(CAPTURE_LOG) 2>&1; \
	status=$$?; \
	echo "scan-capture: simulator exit $$status after $$(( $$(date +%s) - start )) s, log $(CAPTURE_LOG)"; \
	result=$$(grep '^CAPTURE ' $(CAPTURE_LOG) | tail -1); \
	grep -E '^capture (unknown|record)' $(CAPTURE_LOG) | head -40; \
	if [ $$status -eq 124 ]; then \
	  echo "CAPTURE FAIL: timed out after $(SCAN_TIMEOUT) s"; exit 1; \
	elif [ -z "$$result" ]; then \
	  tail -20 $(CAPTURE_LOG); echo "CAPTURE FAIL: no result line, simulator exit $$status"; exit 1; \
	fi; \
	echo "$$result"; \
	case "$$status $$result" in \
	  "0 CAPTURE PASS"*) ;; \
	  *"CAPTURE FAIL"*)  exit 1 ;; \
	  *)                 echo "CAPTURE FAIL: simulator exit $$status"; exit 1 ;; \
	esac

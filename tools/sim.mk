# =========================================================================
#  sim.mk                             simulator runs of the project's own
# =========================================================================

# Included by the top Makefile, which runs from the repository root.

SIM_DIR       ?= build/sim
SIM_MODELS    := tb/trk_tb_fault_pkg.sv tb/models/fakeram7_256x32.sv tb/models/fakeram_256x64.sv tb/models/ICGx1_ASAP7_75t_R.sv \
                 tb/models/TIEHIx1_ASAP7_75t_R.sv tb/models/TIELOx1_ASAP7_75t_R.sv
SIM_DESIGN    ?= design.json
SIM_XCHECK_TB ?= tb/trk_xcheck_tb.sv
SIM_RTL       := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(SIM_DESIGN)"))["files"]))')

.PHONY: xcheck

# Four-state run from an unknown state: no control output may be unknown
# once the resets have acted. Both the exit code and the closing line
# must say so.
xcheck:
	mkdir -p $(SIM_DIR)
	printf '%s\n' $(SIM_MODELS) $(SIM_RTL) $(SIM_XCHECK_TB) > $(SIM_DIR)/xcheck.f
	poppy sim -f $(SIM_DIR)/xcheck.f --top trk_xcheck_tb --seed 1 > $(SIM_DIR)/xcheck.log 2>&1 \
	  || { tail -20 $(SIM_DIR)/xcheck.log; exit 1; }
	grep -q '^XCHECK PASS' $(SIM_DIR)/xcheck.log || { tail -20 $(SIM_DIR)/xcheck.log; exit 1; }
	grep '^XCHECK' $(SIM_DIR)/xcheck.log

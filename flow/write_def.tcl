# =========================================================================
#  write_def.tcl                      placed design as DEF for the checks
# =========================================================================

read_db $::env(RESULTS_DIR)/3_place.odb
write_def $::env(RESULTS_DIR)/3_place.def

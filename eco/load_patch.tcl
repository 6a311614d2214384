# =========================================================================
#  load_patch.tcl                     patched DEF into the flow database
# =========================================================================

foreach lef $::env(ECO_LEFS) {
  read_lef $lef
}
read_def $::env(ECO_PATCHED_DEF)

# Routing obstructions and layers of the base database, which the DEF lacks
source $::env(ECO_BASE_SETTINGS)
write_db $::env(ECO_ODB)

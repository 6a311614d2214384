# =========================================================================
#  shift.sdc                         scan shift mode constraints
# =========================================================================

# Scan shift holds test mode and the scan enable high.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

set shift_mode 1
source [file join [file dirname [info script]] flow.sdc]
unset shift_mode

# =========================================================================
#  func.sdc                          functional mode constraints
# =========================================================================

# Functional mode holds the scan enable and test mode low.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

set sdc_mode func
source [file join [file dirname [info script]] flow.sdc]
unset sdc_mode

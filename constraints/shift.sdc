# =========================================================================
#  shift.sdc                         scan shift mode constraints
# =========================================================================

# Scan shift holds test mode high and leaves the scan enable free, so that
# its switching is timed at the shift clocks.
set_case_analysis 1 [get_ports test_mode]

set sdc_mode shift
source [file join [file dirname [info script]] flow.sdc]
unset sdc_mode

# -------------------------------------------------------------------------
#  Scan enable
# -------------------------------------------------------------------------

# The paths from scan_en into fab_clk registers and clock gates are
# reported as a group of their own, since the worst paths of each clock
# leave them out
group_path -name scan_en_fab_clk -from [get_ports scan_en] -to [get_clocks fab_clk]

# =========================================================================
#  shift.sdc                         scan shift mode constraints
# =========================================================================

# Scan shift holds test mode high and leaves the scan enable free, so that
# its switching is timed at the shift clocks.
set_case_analysis 1 [get_ports test_mode]

set shift_mode 1
source [file join [file dirname [info script]] flow.sdc]
unset shift_mode

# -------------------------------------------------------------------------
#  Scan enable
# -------------------------------------------------------------------------

# The tester sets scan_en within 350 ps of the core_clk edge. Its paths to
# the fab_clk clock gates and chain 15 cross the clocks and take the 1 ns
# bound that flow.sdc puts between them, counted from the mean register
# clock arrival, so the 40% of the scan ports would leave them no time.
set_input_delay {*}$core_outside -max 350 [get_ports scan_en]
set_input_delay {*}$core_outside -min 0   [get_ports scan_en]

# =========================================================================
#  scan_chains_swapped.sed            netlist with scan_in 3 and 4 swapped
# =========================================================================

# Both chains are on core_clk and of equal length, so only their data
# tells them apart.
s/(scan_in\[3\])/(scan_in[swap])/g
s/(scan_in\[4\])/(scan_in[3])/g
s/(scan_in\[swap\])/(scan_in[4])/g

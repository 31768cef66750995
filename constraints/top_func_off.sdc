# ------------------------------------------------------------------
# top_func_off.sdc: top case analysis, region unpowered
# ------------------------------------------------------------------

# Read ahead of top.sdc.

# Test controls held at their functional values, so that the scan muxes,
# the reset bypasses and the clock gate test enables carry no path
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# With VDD_RB cut, rb_ready stays low, so every clamp holds its region
# output at 0 and no path leaves the region. The region's own registers
# are still timed, which only adds paths that cannot fail in use.
set_case_analysis 0 [get_pins u_clamp_*/B]

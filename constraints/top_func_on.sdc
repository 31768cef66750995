# ------------------------------------------------------------------
# top_func_on.sdc: top case analysis, region powered
# ------------------------------------------------------------------

# Read ahead of top.sdc.

# Test controls held at their functional values, so that the scan muxes,
# the reset bypasses and the clock gate test enables carry no path
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

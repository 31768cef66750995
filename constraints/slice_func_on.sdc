# ------------------------------------------------------------------
# slice_func_on.sdc: slice case analysis, region powered
# ------------------------------------------------------------------

# Read ahead of slice.sdc.

# Test controls held at their functional values, so that the scan muxes
# and clock gate test enables carry no path in this mode
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

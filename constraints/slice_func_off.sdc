# ------------------------------------------------------------------
# slice_func_off.sdc: slice case analysis, region unpowered
# ------------------------------------------------------------------

# Read ahead of slice.sdc.

# Test controls held at their functional values, so that the scan muxes
# and clock gate test enables carry no path in this mode
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# With VDD_RB cut, the top's clamps hold every region output at 0 and the
# power controller holds rb_ready low, so these inputs start no path.
set_case_analysis 0 [get_ports {
    cbus_in_valid cbus_in_data
    move_desc_valid move_desc_data move_ptr_valid move_ptr
    move_cmd_valid move_cmd_code move_cmd_stripe rb_ready
}]

# ------------------------------------------------------------------
# top_eco_hook.tcl: routed repair of the top's ECO stage
# ------------------------------------------------------------------

# First a round with the test controls free, so that laypnr sees the
# slew of their trees, then the main mode. repair_routed_timing routes
# the new buffers, extracts again and undoes rounds that lose. In the
# first round the paths from the test controls are not timed: at speed
# they read 480 ps short, and the rounds that mended the trees were
# undone for it. The static controls have no such paths in any mode.
free_test_controls
set_false_path -from [get_ports {test_mode scan_en}]
set_max_transition $eco_slew_ps [current_design]
repair_routed_timing -skip_hold -setup_margin $eco_setup_margin \
    -design_args [list -cap_margin $eco_cap_margin] \
    -extract_args [list -ext_model_file $eco_rules -exact]
unset_path_exceptions -from [get_ports {test_mode scan_en}]

read_sdc $::env(TOP_MODE_SDC)
read_sdc $::env(TOP_SDC)
set_max_transition $eco_slew_ps [current_design]
repair_routed_timing -hold_margin $route_hold_margin -setup_margin $eco_setup_margin \
    -design_args [list -cap_margin $eco_cap_margin] \
    -extract_args [list -ext_model_file $eco_rules -exact]

# finish_route mends the markers that the rounds leave, and -check_only
# counts what remains
finish_route
set eco_markers_report $reports_dir/7_eco_drc.rpt
detailed_route -check_only -output_drc $eco_markers_report \
    -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 0

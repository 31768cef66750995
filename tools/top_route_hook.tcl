# ------------------------------------------------------------------
# top_route_hook.tcl: routed repair and last markers of the top
# ------------------------------------------------------------------

# laypnr repairs timing, hold and the slew and load limits on extracted
# parasitics, and routes its repairs. Once extracted, hold into the
# slices failed by 1 ps at the fast corner and 169 pins broke a limit.
repair_routed_timing -hold_margin $route_hold_margin -setup_margin $route_setup_margin \
    -extract_args [list -ext_model_file $platform_dir/rcx_patterns.rules]

# finish_route mends the markers that detailed routing leaves, and
# -check_only counts what remains into a new report
finish_route
set markers_report $reports_dir/6_route_drc_final.rpt
detailed_route -check_only -output_drc $markers_report \
    -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 0

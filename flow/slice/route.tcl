# ------------------------------------------------------------------
# route.tcl: slice global and detailed routing with fill
# ------------------------------------------------------------------

source flow/common/platform.tcl
source flow/common/checks.tcl
source flow/slice/settings.tcl
set build_dir  $::env(SLICE_DIR)
set report_dir $build_dir/reports
file mkdir $report_dir

read_corner_views $repair_corners 0
read_db $build_dir/5_cts.odb
bar_cells
set ::clock_tree_built 1
read_sdc $::env(SLICE_SDC)
set_propagated_clock [all_clocks]
set_wire_values
set_routing_layers -signal $signal_layers -clock $clock_layers
set hold_repair_args {}
if {[info exists ::env(SLICE_ROUTE_HOOK)] && $::env(SLICE_ROUTE_HOOK) ne ""} {
    source $::env(SLICE_ROUTE_HOOK)
}

# ------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------

global_route -guide_file $build_dir/route.guide \
    -congestion_report_file $report_dir/congestion.rpt -verbose

# ------------------------------------------------------------------
# Repair on global routes
# ------------------------------------------------------------------

estimate_parasitics -global_routing
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin {*}$hold_repair_args
detailed_placement
check_placement -verbose
global_route -start_incremental
global_route -end_incremental

# ------------------------------------------------------------------
# Fill
# ------------------------------------------------------------------

# Every gap in the rows gets a decap or filler cell before the wires
# go in, because a cell added after routing can break spacing to them.
filler_placement $filler_cells
global_connect
check_supplies
check_placement -verbose

# ------------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------------

detailed_route -output_drc $report_dir/route_drc.rpt \
    -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer
global_connect
check_supplies

# ------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------

# The router's own checker over the whole die, and the antenna rules of
# the technology LEF
drt::check_drc -output_file $report_dir/route_markers.rpt
set block    [ord::get_db_block]
set category [$block findMarkerCategory DRC]
if {$category eq "NULL" || $category eq ""} {
    error "route: the router's check left no marker category"
}
set markers [$category getMarkerCount]
set antenna_faults [check_antennas -report_file $report_dir/antenna.rpt]
set wiring_faults  [check_wiring]

# ------------------------------------------------------------------
# Results
# ------------------------------------------------------------------

# The database and DEF are written before extraction, which drops the
# router's patches.
write_db  $build_dir/6_route.odb
write_def $build_dir/6_route.def

set summary [open $report_dir/route_summary.txt w]
foreach line [list {*}[design_figures] \
    [format "router_markers      %d" $markers] \
    [format "antenna_faults      %d" $antenna_faults] \
    [format "wiring_faults       %d" $wiring_faults]] {
    puts $line
    puts $summary $line
}
close $summary
report_wire_length -summary -detailed_route
if {$markers > 0 || $antenna_faults > 0 || $wiring_faults > 0} {
    error "route: $markers router markers, $antenna_faults antenna faults and $wiring_faults wiring faults"
}

# ------------------------------------------------------------------
# route.tcl: top global and detailed routing
# ------------------------------------------------------------------

source flow/common/platform.tcl
source flow/top/settings.tcl
source flow/top/domains.tcl
set build_dir   $::env(TOP_DIR)
set reports_dir $build_dir/reports
file mkdir $reports_dir
set_thread_count $layout_threads

read_corner_views
read_db $build_dir/5_cts.odb
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
set_wire_values
source $::env(TOP_PLACE_HOOK)
set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance
set block [ord::get_db_block]

# ------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------

# Signals stay on M2 to M7, under the M7 bands kept for the chip, and
# never reach M8 or M9
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment

# Hold repair here had taken the thin delay cells, whose 78 ps at the
# slow corner ate the setup of the port paths into the slices
set_dont_use $top_dont_use

file delete $reports_dir/6_route_congestion.rpt
global_route -guide_file $build_dir/route.guide \
    -congestion_report_file $reports_dir/6_route_congestion.rpt -allow_congestion -verbose

# The router writes the report only where some edge overflows
proc route_overflow {report} {
    set overflow 0
    if {[file exists $report]} {
        set handle [open $report]
        while {[gets $handle line] >= 0} {
            if {[regexp {congestion:([0-9]+)} $line -> edge_overflow]} {
                incr overflow $edge_overflow
            }
        }
        close $handle
    }
    return $overflow
}
puts "route: global route overflow [route_overflow $reports_dir/6_route_congestion.rpt]"

# ------------------------------------------------------------------
# Hold on global routes
# ------------------------------------------------------------------

# The routed tree comes out faster than its estimate, and more so at the
# top's registers than at the slices' pins, so hold at the fast corner
# is repaired again on the global routes, with the test controls still
# free. The main mode's case analysis comes after.
estimate_parasitics -global_routing
set port_hold_ns [expr {[worst_slack -min -corner fast] / 1000.0}]
global_route -start_incremental
repair_timing -hold -hold_margin $route_hold_margin -skip_pin_swap
settle_domains
file delete $reports_dir/6_route_congestion.rpt
global_route -end_incremental
set overflow [route_overflow $reports_dir/6_route_congestion.rpt]

read_sdc $::env(TOP_MODE_SDC)
read_sdc $::env(TOP_SDC)
estimate_parasitics -global_routing
set global_wns [expr {[worst_slack -max -corner slow] / 1000.0}]
set global_whs [expr {[worst_slack -min -corner fast] / 1000.0}]
puts [format "route: on global routes, hold WNS %.3f ns before repair, setup WNS %.3f ns and hold WNS %.3f ns after, overflow %d" \
    $port_hold_ns $global_wns $global_whs $overflow]

# ASAP7's LEF carries no antenna rules, so this finds nothing there; a
# kit with rules gets its bridges here
set antenna_nets [check_antennas]
if {$antenna_nets > 0} {
    repair_antennas -jumper_only
}

# ------------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------------

set bottom_layer [lindex [split $signal_layers -] 0]
set top_layer    [lindex [split $signal_layers -] 1]
detailed_route -output_drc $reports_dir/6_route_drc.rpt \
    -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1

proc count_markers {report} {
    set count 0
    if {[file exists $report]} {
        set handle [open $report]
        while {[gets $handle line] >= 0} {
            if {[string match "violation type:*" [string trim $line]]} {
                incr count
            }
        }
        close $handle
    }
    return $count
}

# The router's own repair on extracted parasitics and mending of the
# last markers, where it has them, write a fresh report
set markers_report $reports_dir/6_route_drc.rpt
source $::env(TOP_ROUTE_HOOK)
set markers [count_markers $markers_report]

# Repairs after routing are not fenced, so the supplies are joined and
# counted again
connect_supplies $region_name
count_supplies $region_name $region_module
set antenna_after [check_antennas -report_file $reports_dir/6_route_antenna.rpt]
puts "route: $markers router markers, $antenna_after antenna faults"

set handle [open $reports_dir/6_route_figures.txt w]
puts $handle "overflow        $overflow"
puts $handle "markers         $markers"
puts $handle "antenna_faults  $antenna_after"
puts $handle [format "global_wns_ns   %.3f" $global_wns]
puts $handle [format "global_whs_ns   %.3f" $global_whs]
puts $handle "verdict [expr {$overflow == 0 && $markers == 0 && $antenna_after == 0 ? "met" : "missed"}]"
close $handle

write_db $build_dir/6_route.odb

# ------------------------------------------------------------------
# place.tcl: top placement, scan stitch and repair
# ------------------------------------------------------------------

source flow/common/platform.tcl
source flow/top/settings.tcl
source flow/top/domains.tcl
set build_dir   $::env(TOP_DIR)
set reports_dir $build_dir/reports
file mkdir $reports_dir
set_thread_count 4

read_views SS
read_lef $::env(SLICE_LEF)
read_liberty $::env(SLICE_LIB)
read_db $build_dir/3_pdn.odb
read_sdc $::env(TOP_SDC)
set_wire_values

# Most top nets are long feedthroughs on M4 to M7, far from the mean of
# the platform's block-level signal value, so they are estimated on M4
# and M5.
set_wire_rc -signal -layers {M4 M5}
set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance
set block [ord::get_db_block]

set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFF* SDF* ICG* DHL* DLL*}

# ------------------------------------------------------------------
# Global placement and scan stitch
# ------------------------------------------------------------------

global_placement -timing_driven -density $place_density -skip_io

# Chain 16 takes every clk flop of the top, the region's included, and
# chain 17 the ring_clk flops.
set scan_chains {{16 clk} {17 ring_clk}}
set scan_band   10.8
source flow/scan/stitch.tcl

global_placement -incremental -timing_driven -density $place_density -skip_io

# ------------------------------------------------------------------
# Repair and legal placement
# ------------------------------------------------------------------

estimate_parasitics -placement
repair_design -max_wire_length $max_wire_length -slew_margin 10
adopt_region_buffers $region_name
release_repair_buffers CLAMP_BAND $band_patterns
release_repair_buffers WEST_END $west_patterns
detailed_placement

estimate_parasitics -placement
repair_timing -setup -skip_pin_swap
adopt_region_buffers $region_name
release_repair_buffers CLAMP_BAND $band_patterns
release_repair_buffers WEST_END $west_patterns
detailed_placement
optimize_mirroring
check_placement -verbose

connect_supplies $region_name
count_supplies $region_name $region_module

# ------------------------------------------------------------------
# Results
# ------------------------------------------------------------------

estimate_parasitics -placement
set wns_ns [expr {[sta::worst_slack_cmd max] * 1e9}]
set whs_ns [expr {[sta::worst_slack_cmd min] * 1e9}]
set tns_ns [expr {[sta::total_negative_slack_cmd max] * 1e9}]

report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 \
    > $reports_dir/4_place_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports_dir/4_place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports_dir/4_place_electrical.rpt
report_design_area > $reports_dir/4_place_area.rpt

puts [format "place: setup WNS %.3f ns, TNS %.3f ns, hold WNS %.3f ns (ideal clocks)" \
    $wns_ns $tns_ns $whs_ns]

# Threshold mix of the top's own cells, taps and fill aside
array set flavor_count {R 0 L 0 SL 0}
set logic_cells 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [is_physical_only $inst]} {
        continue
    }
    if {[regexp {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> flavor]} {
        incr flavor_count($flavor)
        incr logic_cells
    }
}
set slvt_pct [expr {100.0 * $flavor_count(SL) / max($logic_cells, 1)}]
puts [format "place: %d cells, RVT %d, LVT %d, SLVT %d (%.1f%%)" \
    $logic_cells $flavor_count(R) $flavor_count(L) $flavor_count(SL) $slvt_pct]

write_db  $build_dir/4_place.odb
write_def $build_dir/4_place.def

# A miss keeps the layout for study; make's top-place fails on the verdict
set verdict [expr {$wns_ns >= $wns_target ? "met" : "missed"}]
set handle [open $reports_dir/4_place_figures.txt w]
puts $handle [format "setup_wns_ns   %.3f" $wns_ns]
puts $handle [format "setup_tns_ns   %.3f" $tns_ns]
puts $handle [format "hold_wns_ns    %.3f" $whs_ns]
puts $handle [format "target_wns_ns  %.3f" $wns_target]
puts $handle [format "cells          %d" $logic_cells]
puts $handle [format "slvt_pct       %.1f" $slvt_pct]
puts $handle "verdict $verdict"
close $handle
puts "place: placed timing $verdict the target of $wns_target ns"

# ------------------------------------------------------------------
# place.tcl: slice placement with scan stitch and timing report
# ------------------------------------------------------------------

source flow/common/platform.tcl
source flow/common/checks.tcl
source flow/slice/settings.tcl
set build_dir  $::env(SLICE_DIR)
set report_dir $build_dir/reports
file mkdir $report_dir

read_views SS 0
read_db $build_dir/3_pdn.odb
bar_cells
read_sdc $::env(SLICE_SDC)
set_wire_values
set_routing_layers -signal $signal_layers -clock $clock_layers

# ------------------------------------------------------------------
# Global placement
# ------------------------------------------------------------------

global_placement -timing_driven -density $place_density

# ------------------------------------------------------------------
# Scan stitch
# ------------------------------------------------------------------

set scan_chains {{0 clk} {1 ring_clk}}
source flow/scan/stitch.tcl
check_constrained

# ------------------------------------------------------------------
# Port drivers
# ------------------------------------------------------------------

# Every input gets a buffer at its pin and every output a strong driver,
# because the top's long crossings start at the slice's pins.
buffer_ports -inputs -buffer_cell $input_port_buffer
buffer_ports -outputs -buffer_cell $output_port_buffer
check_port_buffers {clk ring_clk}

# The repairs may not size, remove or rebuild them, nor put cells
# between them and their ports
set port_buffers {}
set port_nets    {}
foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getSigType] in {POWER GROUND}
        || [lsearch -exact {clk ring_clk} [$bterm getName]] >= 0} {
        continue
    }
    lappend port_nets [$net getName]
    foreach iterm [$net getITerms] {
        lappend port_buffers [[$iterm getInst] getName]
    }
}
set_dont_touch [get_cells $port_buffers]
set_dont_touch [get_nets $port_nets]
puts "place: [llength $port_buffers] port buffers on [llength $port_nets] port nets kept from repair"

# Each port buffer goes to the row at its pin and stays there, so that
# no wire runs inside the slice between a pin and its driver. Pins under
# the stripe SRAMs find their buffers in the nearest channel.
set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set core   [$block getCoreArea]
set row_dy [expr {round(0.27 * $dbu)}]
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [lsearch -exact $port_nets [$net getName]] < 0} {
        continue
    }
    set box   [$bterm getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {[$box yMin] > ([$core yMin] + [$core yMax]) / 2 ? [$core yMax] - $row_dy : [$core yMin]}]
    foreach iterm [$net getITerms] {
        set inst  [$iterm getInst]
        set width [[$inst getMaster] getWidth]
        set x [expr {min(max($pin_x - $width / 2, [$core xMin]), [$core xMax] - $width)}]
        $inst setLocation $x $pin_y
        $inst setPlacementStatus PLACED
    }
}
detailed_placement
foreach name $port_buffers {
    set inst [$block findInst $name]
    $inst setPlacementStatus FIRM
}
global_placement -timing_driven -density $place_density -incremental

# ------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------

# Islands where registers and logic are dense, clear of the SRAMs and
# their halos, so that a later fix can be made in the metal layers
source flow/common/spares.tcl
set spare_core [$block getCoreArea]
set spare_rows {}
foreach island [spare_islands spare_ [$block getInsts] \
                    [list [$spare_core xMin] [$spare_core yMin] [$spare_core xMax] [$spare_core yMax]] \
                    [spare_macro_boxes $macro_halo] $spare_share $spare_reach_um NULL] {
    lappend spare_rows [concat $island VDD]
}
spare_write_report $report_dir/spares.txt $spare_rows

# ------------------------------------------------------------------
# Repair and legalization
# ------------------------------------------------------------------

# The fan-out bound gives scan_en and the other wide nets a buffer tree
estimate_parasitics -placement
set_max_fanout $max_fanout [current_design]
repair_design
repair_timing -setup
detailed_placement
check_placement -verbose
global_connect
check_supplies
estimate_parasitics -placement

# ------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------

report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} \
    -format full_clock_expanded > $report_dir/place_setup.rpt
report_checks -path_delay min -group_path_count 5 > $report_dir/place_hold.rpt
report_check_types -max_slew -max_capacitance -violators > $report_dir/place_drv.rpt

set wns [sta::worst_slack -max]
set tns [sta::total_negative_slack -max]
lassign [buffer_tree_figures scan_en] scan_buffers scan_fanout
if {$scan_fanout > 64} {
    error "place: scan_en drives $scan_fanout pins on one net"
}
set block     [ord::get_db_block]
set dbu         [$block getDbUnitsPerMicron]
set core        [$block getCoreArea]
set used_area   0.0
set cell_count  0
set slvt_count  0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set used_area [expr {$used_area + double([$master getWidth]) * [$master getHeight]}]
    if {[$master isBlock]} {
        continue
    }
    incr cell_count
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
        incr slvt_count
    }
}
set utilization [expr {100.0 * $used_area / ([$core dx] * double([$core dy]))}]
set spare_cells 0
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
        incr spare_cells
    }
}

set summary [open $report_dir/place_summary.txt w]
foreach line [list \
    [format "wns_ns              %.3f" [expr {$wns / 1000.0}]] \
    [format "tns_ns              %.3f" [expr {$tns / 1000.0}]] \
    [format "cells               %d" $cell_count] \
    [format "spare_cells         %d" $spare_cells] \
    [format "cells_without_spares %d" [expr {$cell_count - $spare_cells}]] \
    [format "slvt_pct            %.1f" [expr {100.0 * $slvt_count / $cell_count}]] \
    [format "utilization_pct     %.1f" $utilization] \
    [format "scan_en_tree_cells  %d" $scan_buffers] \
    [format "scan_en_max_fanout  %d" $scan_fanout]] {
    puts $line
    puts $summary $line
}
close $summary
report_design_area

# ------------------------------------------------------------------
# Results
# ------------------------------------------------------------------

write_db      $build_dir/4_place.odb
write_def     $build_dir/4_place.def
write_verilog $build_dir/4_place.v

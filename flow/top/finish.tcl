# ------------------------------------------------------------------
# finish.tcl: top fill, supplies, routed timing and final views
# ------------------------------------------------------------------

source flow/common/platform.tcl
source flow/top/settings.tcl
source flow/top/domains.tcl
set build_dir   $::env(TOP_DIR)
set reports_dir $build_dir/reports
file mkdir $reports_dir
set_thread_count $layout_threads

read_corner_views
read_db $build_dir/7_rc.odb
set block [ord::get_db_block]

# ------------------------------------------------------------------
# Fill and supplies
# ------------------------------------------------------------------

# The region's side gaps have no rows, so no filler can join the
# n-wells of VDD and VDD_RB there; the count below proves it
filler_placement $fill_cells
connect_supplies $region_name
count_supplies $region_name $region_module

# The gaps are the strips of cut rows on the region's east and west
# sides, within the rows that the region holds
set region_box [region_box $region_name]
set gap_dbu    [um_to_dbu $region_gap]
set rows_low   [expr {[$region_box yMin] + [um_to_dbu 0.2]}]
set rows_high  [expr {[$region_box yMax] - [um_to_dbu 0.2]}]
set gap_fill 0
foreach inst [$block getInsts] {
    if {![string match FILLER* [$inst getName]]} {
        continue
    }
    set box [$inst getBBox]
    if {[$box yMax] <= $rows_low || [$box yMin] >= $rows_high} {
        continue
    }
    foreach {x1 x2} [list [expr {[$region_box xMin] - $gap_dbu}] [$region_box xMin] \
                          [$region_box xMax] [expr {[$region_box xMax] + $gap_dbu}]] {
        if {[$box xMax] > $x1 && [$box xMin] < $x2} {
            incr gap_fill
        }
    }
}
if {$gap_fill > 0} {
    error "finish: $gap_fill fillers stand in the region's side gaps"
}
check_placement -verbose

# ------------------------------------------------------------------
# Row index for OpenROAD's legal check
# ------------------------------------------------------------------

# OpenROAD's check_placement numbers the rows by the row positions that
# exist, but maps each group's box onto rows by row height. Every row
# position that has no row below the spine (margins, slices, channel
# ends) shifted the boxes 39 um off their cells, and all 5,054 group
# members read as outside. A row of one site is therefore added at each
# empty position, under a slice where one covers it. They come after
# fill, so that no cell or filler stands in them.
set core_box   [$block getCoreArea]
set row_site   [[lindex [$block getRows] 0] getSite]
set row_dbu    [$row_site getHeight]
set site_dbu   [$row_site getWidth]
set row_ys     [dict create]
foreach row [$block getRows] {
    dict set row_ys [[$row getBBox] yMin] 1
}
set slice_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend slice_boxes [$inst getBBox]
    }
}
set index_rows 0
for {set y [$core_box yMin]} {$y + $row_dbu <= [$core_box yMax]} {incr y $row_dbu} {
    if {[dict exists $row_ys $y]} {
        continue
    }
    set x [expr {[$core_box xMin] + [um_to_dbu $side_margin]}]
    foreach box $slice_boxes {
        if {$y >= [$box yMin] && $y + $row_dbu <= [$box yMax]} {
            set x [expr {([$box xCenter] / $site_dbu) * $site_dbu}]
            break
        }
    }
    set orient [expr {(($y - [$core_box yMin]) / $row_dbu) % 2 ? "MX" : "R0"}]
    odb::dbRow_create $block "ROW_INDEX_$index_rows" $row_site $x $y $orient HORIZONTAL 1 $site_dbu
    incr index_rows
}
puts "finish: $index_rows one-site rows fill the row positions without a row"

# ------------------------------------------------------------------
# Final views
# ------------------------------------------------------------------

# The database and DEF are written before extraction
write_db  $build_dir/final.odb
write_def $build_dir/final.def
write_verilog -remove_cells [list $tap_master {*}$fill_cells] $build_dir/final.v

# No signal wire of the top may reach M8 or M9, which carry power only
set handle [open $build_dir/final.def]
set in_nets 0
set high_wires 0
while {[gets $handle line] >= 0} {
    if {[regexp {^NETS } $line]} {
        set in_nets 1
    } elseif {[regexp {^END NETS} $line]} {
        set in_nets 0
    } elseif {$in_nets && [regexp {\m(M8|M9)\M} $line]} {
        incr high_wires
    }
}
close $handle
if {$high_wires > 0} {
    error "finish: $high_wires signal wires on M8 or M9"
}

# ------------------------------------------------------------------
# Routed timing
# ------------------------------------------------------------------

set ::clock_tree_built 1
read_sdc $::env(TOP_MODE_SDC)
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
set_wire_values
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/final.spef
read_spef $build_dir/final.spef

file delete $reports_dir/7_finish_skew.rpt
set handle [open $reports_dir/7_finish_figures.txt w]
foreach corner {slow fast} {
    set setup_wns [expr {[worst_slack -max -corner $corner] / 1000.0}]
    set setup_tns [expr {[total_negative_slack -max -corner $corner] / 1000.0}]
    set hold_wns  [expr {[worst_slack -min -corner $corner] / 1000.0}]
    set hold_tns  [expr {[total_negative_slack -min -corner $corner] / 1000.0}]
    set line [format "%-5s setup_wns_ns %.3f setup_tns_ns %.3f hold_wns_ns %.3f hold_tns_ns %.3f" \
        $corner $setup_wns $setup_tns $hold_wns $hold_tns]
    puts $handle $line
    puts "finish: $line"
    report_checks -corner $corner -path_delay max -group_path_count 5 -fields {slew cap} -digits 1 \
        > $reports_dir/7_finish_setup_$corner.rpt
    report_checks -corner $corner -path_delay min -group_path_count 5 -digits 1 \
        > $reports_dir/7_finish_hold_$corner.rpt
    report_clock_skew -corner $corner -include_internal_latency -digits 1 >> $reports_dir/7_finish_skew.rpt
}
close $handle

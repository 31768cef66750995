# ------------------------------------------------------------------
# cts.tcl: top clock trees, setup and hold repair
# ------------------------------------------------------------------

source flow/common/platform.tcl
source flow/top/settings.tcl
source flow/top/domains.tcl
set build_dir   $::env(TOP_DIR)
set reports_dir $build_dir/reports
file mkdir $reports_dir
set_thread_count $layout_threads

read_corner_views
read_db $build_dir/4_place.odb
read_sdc $::env(TOP_SDC)
set_wire_values
source $::env(TOP_PLACE_HOOK)
set_wire_rc -signal -layers {M6 M7}
set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $top_dont_use
set block [ord::get_db_block]

# ------------------------------------------------------------------
# Slice insertion delay
# ------------------------------------------------------------------

# The tree builder balances the slices' clock pins by the insertion
# delay of their timing view, so the figure is read here and reported
proc clock_tree_path {lib_file pin_name kind} {
    set handle [open $lib_file]
    set text [read $handle]
    close $handle
    set start [string first "pin(\"$pin_name\")" $text]
    if {$start < 0} {
        error "cts: $lib_file has no pin $pin_name"
    }
    set next [string first "pin(" $text [expr {$start + 1}]]
    set body [string range $text $start [expr {$next < 0 ? "end" : $next}]]
    set values {}
    set position 0
    while {[regexp -start $position -indices "timing_type : ${kind}_clock_tree_path" $body found]} {
        set position [lindex $found 1]
        regexp -start $position {values\("([^"]*)"\)} $body -> value
        lappend values {*}[split $value ", "]
    }
    if {[llength $values] == 0} {
        return ""
    }
    return [tcl::mathfunc::max {*}$values]
}

foreach pin {clk ring_clk} {
    set latency($pin) [clock_tree_path $::env(SLICE_LIB) $pin max]
    if {$latency($pin) eq ""} {
        error "cts: the slice view gives no clock tree path on $pin"
    }
    puts [format "cts: slice insertion delay on %s %.1f ps (slow view)" $pin $latency($pin)]
}

# ------------------------------------------------------------------
# Clock trees
# ------------------------------------------------------------------

# One tree for clk, reaching the slices, the region's clock gate and
# its flops, and the top registers, and one for ring_clk. The region's
# gate is balanced against the free branches.
set clock_tree_options {}
source $::env(TOP_CTS_HOOK)
estimate_parasitics -placement
clock_tree_synthesis -root_buf $clock_root_cell -buf_list $clock_buffer_cells \
    -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter \
    {*}$clock_tree_options
set_propagated_clock [all_clocks]

# Tree buffers that feed only region flops go into the region, on
# VDD_RB. Others that the tree dropped inside the region's fence leave it
# at legal placement.
adopt_region_clock_buffers $region_name
settle_domains

# Port budgets count from the tree's mean arrival from here on
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
estimate_parasitics -placement

file delete $reports_dir/5_cts_skew.rpt
report_clock_latency > $reports_dir/5_cts_latency.rpt
foreach corner {slow fast} {
    report_clock_skew -corner $corner -include_internal_latency -digits 1 >> $reports_dir/5_cts_skew.rpt
}

# ------------------------------------------------------------------
# scan_en tree
# ------------------------------------------------------------------

# scan_en reaches every scan flop and clock gate of the top; its tree
# was built by the placement's design repair
set scan_loads 0
set scan_buffers 0
set pending [list [[[$block findBTerm scan_en] getNet] getName]]
while {[llength $pending] > 0} {
    set net [$block findNet [lindex $pending 0]]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[is_buffer $inst] && ![[$inst getMaster] isBlock]} {
            incr scan_buffers
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    lappend pending [[$out getNet] getName]
                }
            }
        } else {
            incr scan_loads
        }
    }
}
puts "cts: scan_en reaches $scan_loads pins through $scan_buffers buffers"
if {$scan_buffers == 0} {
    error "cts: scan_en has no buffer tree"
}

# ------------------------------------------------------------------
# Hold, then setup
# ------------------------------------------------------------------

# Hold is repaired with the test controls free, so that the shift paths
# through the scan muxes are held too
repair_timing -hold -hold_margin $hold_margin -skip_pin_swap
settle_domains

# Setup in the main functional mode; its case analysis comes ahead of
# the budgets, as sign-off reads them
read_sdc $::env(TOP_MODE_SDC)
read_sdc $::env(TOP_SDC)
estimate_parasitics -placement
repair_timing -setup -skip_pin_swap
repair_timing -hold -hold_margin $hold_margin -skip_pin_swap
settle_domains
check_placement -verbose

# ------------------------------------------------------------------
# Results
# ------------------------------------------------------------------

estimate_parasitics -placement
set handle [open $reports_dir/5_cts_figures.txt w]
foreach corner {slow fast} {
    set setup_wns [expr {[worst_slack -max -corner $corner] / 1000.0}]
    set setup_tns [expr {[total_negative_slack -max -corner $corner] / 1000.0}]
    set hold_wns  [expr {[worst_slack -min -corner $corner] / 1000.0}]
    set hold_tns  [expr {[total_negative_slack -min -corner $corner] / 1000.0}]
    set line [format "%-5s setup_wns_ns %.3f setup_tns_ns %.3f hold_wns_ns %.3f hold_tns_ns %.3f" \
        $corner $setup_wns $setup_tns $hold_wns $hold_tns]
    puts $handle $line
    puts "cts: $line"
    report_checks -corner $corner -path_delay max -group_path_count 5 -fields {slew cap} -digits 1 \
        > $reports_dir/5_cts_setup_$corner.rpt
    report_checks -corner $corner -path_delay min -group_path_count 5 -digits 1 \
        > $reports_dir/5_cts_hold_$corner.rpt
}
set cells 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && ![is_physical_only $inst]} {
        incr cells
    }
}
puts $handle "cells $cells"
close $handle
puts "cts: $cells cells"

write_db $build_dir/5_cts.odb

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

# ------------------------------------------------------------------
# Slice clock arrival
# ------------------------------------------------------------------

# A slice's flops see the arrival at its clk pin plus its own tree,
# which its view gives against the pin's slew as a minimum and a maximum
# clock tree path. Midway between the two, each slice must arrive within
# the allowance of the top registers' mean at the slow corner, as the
# slice's port budgets assume; one that comes later stops the flow. The
# tree aims closer than that: a slice more than slice_early_aim before
# the mean gets delay buffers on its own leaf. Slices left up to 30 ps
# early (run 19: 15 to 29 ps) cost the port paths into them setup at the
# top, whose budgets count from a top register near the mean, and hid
# from the top's hold repair what flat timing sees, whose budgets count
# from a register near the mean of all registers, the slices' included
# (run 19: 20.4 ps earlier at FF, flat hold +1.6 ps at u_slice1).
proc view_tree_delay {lib_file pin_name slew} {
    set handle [open $lib_file]
    set text [read $handle]
    close $handle
    set start [string first "pin(\"$pin_name\")" $text]
    set next  [string first "pin(" $text [expr {$start + 1}]]
    set body  [string range $text $start [expr {$next < 0 ? "end" : $next}]]
    set delays {}
    foreach kind {min max} {
        set at [string first "timing_type : ${kind}_clock_tree_path;" $body]
        if {$start < 0 || $at < 0} {
            error "cts: $lib_file gives no $kind clock tree path on $pin_name"
        }
        set template [text_between $body "cell_rise(" ")" $at]
        set values   [text_between $body "values(\"" "\")" $at]
        set index    [text_between $text "index_1(\"" "\")" [string first "lu_table_template($template)" $text]]
        set index    [split [string map {" " ""} $index] ,]
        set values   [split [string map {" " ""} $values] ,]
        set delay    [lindex $values end]
        for {set i 1} {$i < [llength $index]} {incr i} {
            set x1 [lindex $index [expr {$i - 1}]]
            set x2 [lindex $index $i]
            if {$slew <= $x2} {
                set y1 [lindex $values [expr {$i - 1}]]
                set y2 [lindex $values $i]
                set delay [expr {$y1 + ($y2 - $y1) * (max($slew, $x1) - $x1) / ($x2 - $x1)}]
                break
            }
        }
        lappend delays $delay
    }
    return [expr {([lindex $delays 0] + [lindex $delays 1]) / 2.0}]
}

proc text_between {text opening closing from} {
    set first [string first $opening $text $from]
    set last  [string first $closing $text [expr {$first + [string length $opening]}]]
    if {$from < 0 || $first < 0 || $last < 0} {
        error "cts: no '$opening' in the slice view"
    }
    return [string range $text [expr {$first + [string length $opening]}] [expr {$last - 1}]]
}

proc clock_pin_arrival {pin corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
    set head "(clk ^) r "
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
        error "cts: no clk arrival at $pin"
    }
    return [expr {($early + $late) / 2.0}]
}

set slice_allowance 30.0
set slice_early_aim 8.0
set slice_names {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend slice_names [$inst getName]
    }
}
set slice_names [lsort $slice_names]
set delay_buffers 0
foreach round {1 2 3 4} {
    set mean_ps [mean_clock_arrival clk slow]
    set early_slices {}
    set late_slices {}
    foreach slice $slice_names {
        set pin   [get_pins $slice/clk]
        set slew  [get_property $pin slew_max]
        set tree  [view_tree_delay $::env(SLICE_LIB) clk $slew]
        set flops [expr {[clock_pin_arrival $pin slow] + $tree}]
        set offset($slice) [expr {$flops - $mean_ps}]
        if {$offset($slice) < -$slice_early_aim} {
            lappend early_slices $slice
        } elseif {$offset($slice) > $slice_allowance} {
            lappend late_slices $slice
        }
    }
    puts [format "cts: slice flops against the top mean of %.1f ps: %s" $mean_ps \
        [join [lmap slice $slice_names {format "%s %+.1f" $slice $offset($slice)}] ", "]]
    if {[llength $early_slices] == 0} {
        break
    }
    foreach slice $early_slices {
        lassign [[[$block findInst $slice] findITerm clk] getAvgXY] found pin_x pin_y
        insert_buffer -buffer_cell [lindex $clock_buffer_cells 0] -load_pins [get_pins $slice/clk] \
            -location [list [dbu_to_um $pin_x] [dbu_to_um $pin_y]] \
            -buffer_name slice_clock_delay -net_name slice_clock_delay
        incr delay_buffers
    }
    settle_domains
    estimate_parasitics -placement
}
if {[llength $late_slices] > 0} {
    error "cts: [join $late_slices {, }] reach their flops more than $slice_allowance ps after the top registers"
}
puts "cts: $delay_buffers delay buffers on slice clock leaves"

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

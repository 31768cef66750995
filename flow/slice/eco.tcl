# ------------------------------------------------------------------
# eco.tcl: slice repairs on the routed, extracted layout
# ------------------------------------------------------------------

source flow/common/platform.tcl
source flow/common/checks.tcl
source flow/common/vt_swap.tcl
source flow/slice/settings.tcl
source $::env(TIMER_EXTRACT)
set build_dir  $::env(SLICE_DIR)
set report_dir $build_dir/reports
file mkdir $report_dir

read_corner_views $repair_corners 0
read_db $build_dir/6_route.odb
bar_cells
set ::clock_tree_built 1
read_sdc $::env(SLICE_SDC)
set_propagated_clock [all_clocks]
set_wire_values
set_routing_layers -signal $signal_layers -clock $clock_layers

# ------------------------------------------------------------------
# ECO settings
# ------------------------------------------------------------------

# The flow's extraction reads the slew at the end of long wires down to
# 0.80 of sign-off's (run 12), so slew is repaired to 80% of each limit
# and capacitance to 90%. Setup and hold keep the route stage's margins.
set eco_slew_margin 20
set eco_cap_margin  10
set eco_rules       $platform_dir/rcx_patterns.rules

# ------------------------------------------------------------------
# Figures
# ------------------------------------------------------------------

# Counts of limit misses, and the worst slew of any pin, from a report
# of the violators and one of the worst pin
proc limit_misses {violators worst} {
    set counts [dict create slew 0 capacitance 0 fanout 0]
    set kind ""
    set handle [open $violators]
    while {[gets $handle line] >= 0} {
        if {[regexp {^max (slew|capacitance|fanout)} $line -> kind]} {
            continue
        }
        if {[regexp {^\S+\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line]} {
            dict incr counts $kind
        }
    }
    close $handle
    set worst_slew ""
    set handle [open $worst]
    while {[gets $handle line] >= 0} {
        if {[regexp {^(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+\((MET|VIOLATED)\)} $line -> pin limit value slack]} {
            set worst_slew $value
            set worst_pin  $pin
            break
        }
    }
    close $handle
    if {$worst_slew eq ""} {
        error "eco: no pin in the slew report $worst"
    }
    return [list {*}$counts worst_slew $worst_slew worst_pin $worst_pin]
}

proc eco_figures {stage} {
    global report_dir repair_corners
    set report $report_dir/7_eco_limits_$stage.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $report
    report_check_types -max_slew > $report_dir/7_eco_worst_slew_$stage.rpt
    set misses [limit_misses $report $report_dir/7_eco_worst_slew_$stage.rpt]
    set cells 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![regexp {^(FILLER|DECAP|TAPCELL)} [[$inst getMaster] getName]] && ![[$inst getMaster] isBlock]} {
            incr cells
        }
    }
    set lines [list [format "%-6s cells %d" $stage $cells]]
    lappend lines [format "%-6s slew_misses %d cap_misses %d fanout_misses %d worst_slew_ps %.1f at %s" $stage \
        [dict get $misses slew] [dict get $misses capacitance] [dict get $misses fanout] \
        [dict get $misses worst_slew] [dict get $misses worst_pin]]
    foreach corner [string tolower $repair_corners] {
        lappend lines [format "%-6s %-4s setup_wns_ps %.1f hold_wns_ps %.1f" $stage $corner \
            [sta::worst_slack -corner $corner -max] [sta::worst_slack -corner $corner -min]]
    }
    return $lines
}

# Fill is taken out and put back by the repair, so it is not counted
proc cell_masters {} {
    set masters [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {![regexp {^(FILLER|DECAP|TAPCELL)} $master]} {
            dict set masters [$inst getName] $master
        }
    }
    return $masters
}

# A net counts as rerouted where its wire length or its count of wire
# records changed
proc wire_shapes {} {
    set shapes [dict create]
    foreach net [[ord::get_db_block] getNets] {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            dict set shapes [$net getName] "[$wire getLength]/[$wire count]"
        }
    }
    return $shapes
}

# ------------------------------------------------------------------
# Before
# ------------------------------------------------------------------

extract_for_timer $eco_rules
set before       [eco_figures before]
set masters_from [cell_masters]
set wires_from   [wire_shapes]

# ------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------

source $::env(SLICE_ECO_HOOK)

# What the repair leaves below the setup aim on paths of hold padding
extract_for_timer $eco_rules
set vt_swaps [swap_hold_padding ss ff $eco_setup_margin $hold_margin $report_dir/7_eco_vt_swaps.txt]

# ------------------------------------------------------------------
# Results
# ------------------------------------------------------------------

check_placement -verbose
global_connect
check_supplies
drt::check_drc -output_file $report_dir/7_eco_markers.rpt
set category [[ord::get_db_block] findMarkerCategory DRC]
if {$category eq "NULL" || $category eq ""} {
    error "eco: the router's check left no marker category"
}
set markers [$category getMarkerCount]

# The database is written before the last extraction, which drops the
# router's patches
write_db $build_dir/7_eco.odb

extract_for_timer $eco_rules
set after [eco_figures after]

set added 0
set resized 0
foreach {name master} [cell_masters] {
    if {![dict exists $masters_from $name]} {
        incr added
    } elseif {[dict get $masters_from $name] ne $master} {
        incr resized
    }
}
set rerouted 0
foreach {name shapes} [wire_shapes] {
    if {![dict exists $wires_from $name] || [dict get $wires_from $name] ne $shapes} {
        incr rerouted
    }
}

set summary [open $report_dir/7_eco_summary.txt w]
foreach line [concat $before $after [list \
    [format "cells_added         %d" $added] \
    [format "cells_resized       %d" $resized] \
    [format "cells_vt_swapped    %d" $vt_swaps] \
    [format "nets_rerouted       %d" $rerouted] \
    [format "router_markers      %d" $markers]]] {
    puts "eco: $line"
    puts $summary $line
}
close $summary
if {$markers > 0} {
    error "eco: $markers router markers after the repairs"
}

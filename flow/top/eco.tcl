# ------------------------------------------------------------------
# eco.tcl: top repairs on the routed, extracted layout
# ------------------------------------------------------------------

source flow/common/platform.tcl
source flow/top/settings.tcl
source flow/top/domains.tcl
source flow/top/eco_common.tcl
source $::env(TIMER_EXTRACT)
set build_dir   $::env(TOP_DIR)
set reports_dir $build_dir/reports
file mkdir $reports_dir
set_thread_count $layout_threads

read_corner_views
read_db $build_dir/6_route.odb
set ::clock_tree_built 1
set_wire_values
source $::env(TOP_PLACE_HOOK)
set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $top_dont_use
set block [ord::get_db_block]

# ------------------------------------------------------------------
# ECO settings
# ------------------------------------------------------------------

# The flow's extraction reads the slew at the end of long wires down to
# 0.80 of sign-off's (run 12), and the slew at the slice pins of port
# paths lower still, which sign-off turns into a longer setup time in the
# slice. So slew is repaired to 240 ps, capacitance to 90% of its limit
# and setup to 40 ps, 20 ps above the route stage's margin. Hold keeps
# the route stage's margin.
set slew_limit_ps    320.0
set eco_slew_ps      240.0
set eco_cap_margin   10
set eco_setup_margin 40
set eco_rules        $platform_dir/rcx_patterns.rules

set bottom_layer [lindex [split $signal_layers -] 0]
set top_layer    [lindex [split $signal_layers -] 1]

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

# Misses are counted against the library's slew limit, which the repair
# aims below. The SDC is read again on the extracted wires, so that the
# port budgets count from the mean clock arrival as sign-off's do.
proc eco_figures {stage} {
    global reports_dir
    free_test_controls
    set_max_transition $::slew_limit_ps [current_design]
    set report $reports_dir/7_eco_limits_$stage.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators -corner slow > $report
    report_check_types -max_slew -corner slow > $reports_dir/7_eco_worst_slew_$stage.rpt
    set misses [limit_misses $report $reports_dir/7_eco_worst_slew_$stage.rpt]
    read_sdc $::env(TOP_MODE_SDC)
    read_sdc $::env(TOP_SDC)
    set cells 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![is_physical_only $inst] && ![[$inst getMaster] isBlock]} {
            incr cells
        }
    }
    set lines [list [format "%-6s cells %d" $stage $cells]]
    lappend lines [format "%-6s slew_misses %d cap_misses %d fanout_misses %d worst_slew_ps %.1f at %s" $stage \
        [dict get $misses slew] [dict get $misses capacitance] [dict get $misses fanout] \
        [dict get $misses worst_slew] [dict get $misses worst_pin]]
    foreach corner {slow fast} {
        lappend lines [format "%-6s %-4s setup_wns_ps %.1f hold_wns_ps %.1f" $stage $corner \
            [sta::worst_slack -corner $corner -max] [sta::worst_slack -corner $corner -min]]
    }
    return $lines
}

proc cell_masters {} {
    set masters [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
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

read_sdc $::env(TOP_MODE_SDC)
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
extract_for_timer $eco_rules
set before       [eco_figures before]
set masters_from [cell_masters]
set wires_from   [wire_shapes]
foreach line $before {
    puts "eco: $line"
}

# ------------------------------------------------------------------
# Crossings kept whole
# ------------------------------------------------------------------

# Placement keeps crossings over the slices from repair where their
# estimated slew was within the limit. Those that now break the ECO's
# slew or setup aims are released with the buffers that drive them, so
# that the repair can size the driver or buffer the wire where it leaves
# the slice.

proc crossing_worst {net property} {
    set worst ""
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set value [get_property [get_pins [$iterm getName]] $property]
        if {$value eq "" || $value eq "INF"} {
            continue
        }
        if {$worst eq "" || ($property eq "slew_max" ? $value > $worst : $value < $worst)} {
            set worst $value
        }
    }
    return $worst
}

set kept_nets {}
foreach net [$block getNets] {
    if {[$net isDoNotTouch]} {
        lappend kept_nets $net
    }
}
set late_slews [dict create]
free_test_controls
foreach net $kept_nets {
    dict set late_slews [$net getName] [crossing_worst $net slew_max]
}
read_sdc $::env(TOP_MODE_SDC)

set released_nets 0
set released_cells 0
foreach net $kept_nets {
    set slew  [dict get $late_slews [$net getName]]
    set slack [crossing_worst $net slack_max]
    set slew_near  [expr {$slew ne "" && $slew > $eco_slew_ps}]
    set setup_near [expr {$slack ne "" && $slack < $eco_setup_margin}]
    if {!$slew_near && !$setup_near} {
        continue
    }
    unset_dont_touch [get_nets [$net getName]]
    incr released_nets
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal] && ![[$inst getMaster] isBlock] && [$inst isDoNotTouch]} {
            unset_dont_touch [get_cells [$inst getName]]
            incr released_cells
        }
    }
}
puts "eco: $released_nets of [llength $kept_nets] kept crossings and $released_cells of their buffers released for repair"

# ------------------------------------------------------------------
# Long runs into slice inputs
# ------------------------------------------------------------------

# Sign-off's extraction takes each straight wire as one resistor with its
# couplings at one end. Over a run of 170 um into a slice input it read
# up to 24 ps more delay than the router's extraction, and the slower
# edge lengthens the slice's setup time (run 13), where the router saw no
# gain in a buffer. The far-end slew of such a run read up to 1.25 times
# the router's, and the repair cannot buffer over a slice. Nets into
# slice inputs that are within twice the setup aim or above the ECO's
# slew aim, and run farther than split_length_um, therefore get a buffer
# half way, moved off blocks and regions. The buffers are kept from the
# repair, which would take them out again on its own extraction.
set split_length_um 120
set split_slack_ps  [expr {2 * $eco_setup_margin}]
set split_cell      BUFx12f_ASAP7_75t_SL
set split_clearance [um_to_dbu 2]

set obstacles [eco_obstacles]

set split_loads {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        set slack [get_property [get_pins [$iterm getName]] slack_max]
        set slew  [get_property [get_pins [$iterm getName]] slew_max]
        set setup_near [expr {$slack ne "" && $slack ne "INF" && $slack < $split_slack_ps}]
        set slew_near  [expr {$slew ne "" && $slew ne "INF" && $slew > $eco_slew_ps}]
        if {!$setup_near && !$slew_near} {
            continue
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq "" || [[[$driver getInst] getMaster] isBlock]} {
            continue
        }
        lassign [$driver getAvgXY] found driver_x driver_y
        lassign [$iterm getAvgXY] found load_x load_y
        set run [expr {abs($driver_x - $load_x) + abs($driver_y - $load_y)}]
        if {$run <= [um_to_dbu $split_length_um]} {
            continue
        }
        if {[$net isDoNotTouch]} {
            unset_dont_touch [get_nets [$net getName]]
        }
        lappend split_loads [list [$iterm getName] [expr {($driver_x + $load_x) / 2}] \
            [expr {($driver_y + $load_y) / 2}]]
    }
}

global_route -start_incremental
set split_count 0
foreach load $split_loads {
    lassign $load pin x y
    lassign [clear_point $x $y $obstacles $split_clearance] x y
    set buffer [insert_buffer -buffer_cell $split_cell -load_pins [get_pins $pin] \
        -location [list [dbu_to_um $x] [dbu_to_um $y]] -buffer_name eco_split -net_name eco_split]
    set_dont_touch $buffer
    incr split_count
}
detailed_placement
global_route -end_incremental
if {$split_count > 0} {
    detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 0
}
puts "eco: $split_count long runs into slice inputs split"

# ------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------

source $::env(TOP_ECO_HOOK)

# Repairs after routing are not fenced, so the supplies are joined and
# counted again
connect_supplies $region_name
count_supplies $region_name $region_module
set antenna_faults [check_antennas -report_file $reports_dir/7_eco_antenna.rpt]

set markers [count_markers $eco_markers_report]

# The database is written before the last extraction, and the DEF
# for sign-off's extraction of it (the next stage)
write_db $build_dir/7_eco.odb
write_def $build_dir/7_eco.def

# ------------------------------------------------------------------
# After
# ------------------------------------------------------------------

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

set handle [open $reports_dir/7_eco_figures.txt w]
foreach line [concat $before $after [list \
    [format "released_nets   %d" $released_nets] \
    [format "split_runs      %d" $split_count] \
    [format "cells_added     %d" $added] \
    [format "cells_resized   %d" $resized] \
    [format "nets_rerouted   %d" $rerouted] \
    [format "markers         %d" $markers] \
    [format "antenna_faults  %d" $antenna_faults] \
    "verdict [expr {$markers == 0 && $antenna_faults == 0 ? "met" : "missed"}]"]] {
    puts "eco: $line"
    puts $handle $line
}
close $handle

# ------------------------------------------------------------------
# eco_rc.tcl: last top repairs on sign-off's own extraction
# ------------------------------------------------------------------

# The ECO stage repairs on the flow's extraction, which spreads each
# wire's resistance and coupling along it. Sign-off's extraction takes
# a straight wire as one resistor with its couplings lumped at one node,
# and on runs of 120 to 175 um on one layer it reads the far-end slew up
# to 1.5 times the flow's (run 18), so the ECO's aim of 240 ps did not
# hold sign-off's worst slew under 300 ps. The routed repairs also stop
# short of their hold aim of 20 ps at the port paths into the slices.
# This stage times the ECO stage's layout on sign-off's extraction of
# it (TOP_RC_SPEF), as the closing recipe for an ECO round does, and
# mends what that timing shows:
# - a net with a pin above rc_slew_ps gets a buffer half way between its
#   driver and those pins, moved off the slices and the region, which
#   drives those pins;
# - an endpoint below rc_hold_ps at the fast corner in any mode, with
#   rc_setup_room_ps of setup left in every mode, gets a buffer in front
#   of it;
# - an endpoint below rc_setup_ps at the slow corner in func_on has the
#   buffers on its path swapped to faster flavors, and where that is not
#   enough, hold pads that hold can spare are taken out.
# Nets and endpoints of the switched region, and ports, are left and
# listed. Only the new cells' nets are routed again.

source flow/common/platform.tcl
source flow/top/settings.tcl
source flow/top/domains.tcl
source flow/top/eco_common.tcl
source flow/common/vt_swap.tcl
source $::env(TIMER_EXTRACT)
set build_dir   $::env(TOP_DIR)
set reports_dir $build_dir/reports
file mkdir $reports_dir
set_thread_count $layout_threads

read_corner_views
read_db $build_dir/7_eco.odb
set ::clock_tree_built 1
set_wire_values
source $::env(TOP_PLACE_HOOK)
set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $top_dont_use
set block [ord::get_db_block]

# ------------------------------------------------------------------
# Settings
# ------------------------------------------------------------------

# Aims on sign-off's extraction. Slew: 60 ps under the limit of 320 ps,
# and hold 2 ps over the route stage's aim, since sign-off extracts the
# new buffers' wires again. On the same SPEF this timer read the worst
# hold within 0.1 ps of sign-off (run 18). Hold buffers need setup room
# in every mode, as the new cell's delay at the slow corner comes off it.
set rc_slew_ps       260.0
set rc_hold_ps       [expr {$route_hold_margin + 2.0}]
set rc_setup_room_ps 60.0

# Setup on sign-off's extraction: the route stage's aim. A pad comes out
# only where hold keeps rc_pad_room_ps over its floor beyond the pad's
# delay, for the wire that joins its two nets.
set rc_setup_ps      $route_setup_margin
set rc_pad_room_ps   20.0
set rc_split_cell    BUFx12f_ASAP7_75t_SL
set rc_hold_cell     BUFx2_ASAP7_75t_R
set rc_clearance     [um_to_dbu 2]
set rc_modes [list \
    func_on  [list constraints/top_func_on.sdc $::env(TOP_SDC)] \
    func_off [list constraints/top_func_off.sdc $::env(TOP_SDC)] \
    shift    [list constraints/top_shift.sdc]]

if {![file exists $::env(TOP_RC_SPEF)]} {
    error "eco_rc: sign-off's extraction $::env(TOP_RC_SPEF) is missing"
}
read_spef $::env(TOP_RC_SPEF)

proc read_mode {sdc_files} {
    foreach file $sdc_files {
        read_sdc $file
    }
    set_propagated_clock [all_clocks]
}

# The database's pin of a timer's pin name, or NULL for a port
proc db_iterm {name} {
    set pins [get_pins -quiet $name]
    if {[llength $pins] != 1} {
        return NULL
    }
    return [sta::sta_to_db_pin $pins]
}

proc in_region {inst} {
    return [expr {[$inst getGroup] ne "NULL" && [[$inst getGroup] getName] eq $::region_name}]
}

# ------------------------------------------------------------------
# Slew on sign-off's extraction
# ------------------------------------------------------------------

# Pins above the aim, with the test controls free as in shift, and the
# worst of them, at the slow corner
proc slew_over {aim} {
    global reports_dir
    read_mode [list $::env(TOP_MODE_SDC) $::env(TOP_SDC)]
    free_test_controls
    set_max_transition $aim [current_design]
    set report $reports_dir/7_rc_slew_over.rpt
    report_check_types -max_slew -violators -corner slow > $report
    set pins [dict create]
    set handle [open $report]
    while {[gets $handle line] >= 0} {
        if {[regexp {^(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+\(VIOLATED\)} $line -> pin limit slew slack]} {
            dict set pins $pin $slew
        }
    }
    close $handle
    return $pins
}

proc worst_slew_line {} {
    global reports_dir
    read_mode [list $::env(TOP_MODE_SDC) $::env(TOP_SDC)]
    free_test_controls
    set_max_transition 320.0 [current_design]
    set report $reports_dir/7_rc_worst_slew.rpt
    report_check_types -max_slew -corner slow > $report
    set handle [open $report]
    set found ""
    while {[gets $handle line] >= 0} {
        if {[regexp {^(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+\((MET|VIOLATED)\)} $line -> pin limit slew slack]} {
            set found [format "%.1f at %s" $slew $pin]
            break
        }
    }
    close $handle
    if {$found eq ""} {
        error "eco_rc: no pin in the slew report $report"
    }
    return $found
}

# Worst hold at the fast corner and setup at the slow corner, by mode
proc mode_slacks {} {
    set lines {}
    foreach {mode sdc_files} $::rc_modes {
        read_mode $sdc_files
        lappend lines [format "%-8s setup_wns_ps %.1f hold_wns_ps %.1f" $mode \
            [sta::worst_slack -corner slow -max] [sta::worst_slack -corner fast -min]]
    }
    return $lines
}

set over [slew_over $rc_slew_ps]
set before_slew [worst_slew_line]
set before_modes [mode_slacks]
puts "eco_rc: before, worst slew $before_slew, [dict size $over] pins above $rc_slew_ps ps"
foreach line $before_modes {
    puts "eco_rc: before, $line"
}

# ------------------------------------------------------------------
# Setup on sign-off's extraction
# ------------------------------------------------------------------

# Sign-off's extraction lumps a long run's resistance and reads less
# setup than the flow's on port paths into the slices whose input buffer
# drives a long run into hold pads (run 19: copy_rd_data[558] to
# u_slice4/copy_rd_data[46], +27.9 ps on the flow's extraction, -22.0 ps
# at sign-off). The route stage's hold repair on global routes put those
# pads in; on the routed layout the same endpoints keep 170 to 210 ps of
# hold at FF. Swaps change no wire and are timed here on sign-off's
# extraction; pads are taken out with the edits below. func_off times
# the same paths as func_on.
read_mode [dict get $rc_modes func_on]
set vt_swaps [swap_hold_padding slow fast $rc_setup_ps $rc_hold_ps $reports_dir/7_rc_vt_swaps.txt]
set swapped_modes [mode_slacks]
foreach line $swapped_modes {
    puts "eco_rc: after swaps, $line"
}
read_mode [dict get $rc_modes func_on]
set pad_plans [padding_to_remove slow fast $rc_setup_ps $rc_hold_ps $rc_pad_room_ps]

# Slew again, after the swaps
set over [slew_over $rc_slew_ps]

# Group the pins by net; a port, a net of the region and a net without a
# placed driver are listed and left
set split_nets [dict create]
set left {}
foreach {name slew} $over {
    set iterm [db_iterm $name]
    if {$iterm eq "NULL"} {
        lappend left "$name (port or unknown pin, $slew ps)"
        continue
    }
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL"} {
        lappend left "$name (not a signal input, $slew ps)"
        continue
    }
    dict lappend split_nets [$net getName] $iterm
}

set split_plans {}
foreach {net_name loads} $split_nets {
    set net [$block findNet $net_name]
    set driver ""
    set region_pins 0
    foreach candidate [$net getITerms] {
        if {[$candidate isOutputSignal]} {
            set driver $candidate
        }
        if {[in_region [$candidate getInst]]} {
            incr region_pins
        }
    }
    if {$driver eq "" || $region_pins > 0} {
        lappend left "$net_name ([llength $loads] pins; [expr {$driver eq "" ? "no cell driver" : "region net"}])"
        continue
    }
    lassign [$driver getAvgXY] found driver_x driver_y
    set sum_x 0
    set sum_y 0
    foreach load $loads {
        lassign [$load getAvgXY] found load_x load_y
        set sum_x [expr {$sum_x + $load_x}]
        set sum_y [expr {$sum_y + $load_y}]
    }
    set x [expr {($driver_x + $sum_x / [llength $loads]) / 2}]
    set y [expr {($driver_y + $sum_y / [llength $loads]) / 2}]
    lappend split_plans [list $net_name [lmap load $loads {$load getName}] $x $y]
}

# ------------------------------------------------------------------
# Hold on sign-off's extraction
# ------------------------------------------------------------------

# Endpoints below the aim at the fast corner in any mode
set hold_ends [dict create]
foreach {mode sdc_files} $rc_modes {
    read_mode $sdc_files
    foreach path_end [find_timing_paths -path_delay min -corner fast -slack_max $rc_hold_ps \
                          -group_path_count 1000 -endpoint_path_count 1] {
        set pin [get_full_name [get_property $path_end endpoint]]
        set slack [get_property $path_end slack]
        if {![dict exists $hold_ends $pin] || $slack < [dict get $hold_ends $pin]} {
            dict set hold_ends $pin $slack
        }
    }
}

# Setup left at those endpoints, worst over the modes
set setup_room [dict create]
foreach {mode sdc_files} $rc_modes {
    read_mode $sdc_files
    foreach pin [dict keys $hold_ends] {
        set slack [get_property [get_pins $pin] slack_max]
        if {$slack eq "" || $slack eq "INF"} {
            continue
        }
        if {![dict exists $setup_room $pin] || $slack < [dict get $setup_room $pin]} {
            dict set setup_room $pin $slack
        }
    }
}

set hold_plans {}
foreach {pin slack} $hold_ends {
    set iterm [db_iterm $pin]
    if {$iterm eq "NULL"} {
        lappend left "$pin (hold [format %.1f $slack] ps; a port)"
        continue
    }
    if {[in_region [$iterm getInst]]} {
        lappend left "$pin (hold [format %.1f $slack] ps; in the region)"
        continue
    }
    set room [expr {[dict exists $setup_room $pin] ? [dict get $setup_room $pin] : "INF"}]
    if {$room ne "INF" && $room < $rc_setup_room_ps} {
        lappend left "$pin (hold [format %.1f $slack] ps; setup [format %.1f $room] ps)"
        continue
    }
    lassign [$iterm getAvgXY] found x y
    lappend hold_plans [list [$iterm getName] $slack $x $y]
}

# ------------------------------------------------------------------
# Edits
# ------------------------------------------------------------------

# The buffer goes in with the net and its cells free of dont_touch (kept
# crossings, port and broadcast buffers), which they get back after
proc release_net {net} {
    set held {}
    if {[$net isDoNotTouch]} {
        unset_dont_touch [get_nets [$net getName]]
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![[$inst getMaster] isBlock] && [$inst isDoNotTouch]} {
            lappend held [$inst getName]
            unset_dont_touch [get_cells [$inst getName]]
        }
    }
    return $held
}

# A pad's loads go over to the net that drives it, and the pad and its
# output net go. The tool's own buffer removal refuses a buffer on a path
# from a port to a slice pin.
proc take_out_pad {cell} {
    set inst [[ord::get_db_block] findInst $cell]
    set input ""
    set output ""
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            set output [$iterm getNet]
        } elseif {[$iterm isInputSignal]} {
            set input [$iterm getNet]
        }
    }
    set input_name  [$input getName]
    set output_name [$output getName]
    set loads {}
    foreach iterm [$output getITerms] {
        if {[$iterm getInst] ne $inst} {
            lappend loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
    }
    foreach pin $loads {
        disconnect_pin $output_name $pin
    }
    delete_instance $cell
    delete_net $output_name
    foreach pin $loads {
        connect_pin $input_name $pin
    }
}

proc hold_again {held} {
    foreach name $held {
        set_dont_touch [get_cells $name]
    }
}

set obstacles [eco_obstacles]
global_route -start_incremental

# Pads out first, except where a net to split holds them; the tool's
# router takes the joined nets again
set pads_removed 0
foreach cell $pad_plans {
    set inst [$block findInst $cell]
    set on_split 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [dict exists $split_nets [$net getName]]} {
            set on_split 1
        }
    }
    if {$on_split} {
        lappend left "$cell (hold pad on a net to split; kept)"
        continue
    }
    if {[in_region $inst]} {
        lappend left "$cell (hold pad in the region; kept)"
        continue
    }
    set held [release_net [[$block findITerm $cell/Y] getNet]]
    take_out_pad $cell
    hold_again $held
    if {[$block findInst $cell] ne "NULL"} {
        error "eco_rc: the hold pad $cell was not taken out"
    }
    puts "eco_rc: hold pad $cell taken out"
    incr pads_removed
}

set split_count 0
foreach plan $split_plans {
    lassign $plan net_name pins x y
    set held [release_net [$block findNet $net_name]]
    lassign [clear_point $x $y $obstacles $rc_clearance] x y
    set buffer [insert_buffer -buffer_cell $rc_split_cell -load_pins [get_pins $pins] \
        -location [list [dbu_to_um $x] [dbu_to_um $y]] -buffer_name rc_split -net_name rc_split]
    set_dont_touch $buffer
    hold_again $held
    puts "eco_rc: split $net_name before [join $pins {, }]"
    incr split_count
}
set hold_count 0
foreach plan $hold_plans {
    lassign $plan pin slack x y
    set held [release_net [[$block findITerm $pin] getNet]]
    lassign [clear_point $x $y $obstacles $rc_clearance] x y
    set buffer [insert_buffer -buffer_cell $rc_hold_cell -load_pins [get_pins $pin] \
        -location [list [dbu_to_um $x] [dbu_to_um $y]] -buffer_name rc_hold -net_name rc_hold]
    set_dont_touch $buffer
    hold_again $held
    puts "eco_rc: hold buffer before $pin ([format %.1f $slack] ps)"
    incr hold_count
}
settle_domains
global_route -end_incremental
set markers_report $reports_dir/7_rc_drc.rpt
file delete $markers_report
detailed_route -output_drc $markers_report \
    -bottom_routing_layer [lindex [split $signal_layers -] 0] \
    -top_routing_layer [lindex [split $signal_layers -] 1] -verbose 0
connect_supplies $region_name
count_supplies $region_name $region_module
set antenna_faults [check_antennas -report_file $reports_dir/7_rc_antenna.rpt]
set markers [count_markers $markers_report]

write_db  $build_dir/7_rc.odb
write_def $build_dir/7_rc.def

# ------------------------------------------------------------------
# After, on the flow's extraction
# ------------------------------------------------------------------

# Sign-off extracts the new layout again; the flow's figures show only
# that the edits broke nothing that the flow's timer sees
extract_for_timer $platform_dir/rcx_patterns.rules
set after_slew  [worst_slew_line]
set after_modes [mode_slacks]

set handle [open $reports_dir/7_rc_figures.txt w]
set lines [list "before worst_slew_ps $before_slew (sign-off's extraction)"]
foreach line $before_modes {
    lappend lines "before $line (sign-off's extraction)"
}
lappend lines "after  worst_slew_ps $after_slew (flow's extraction)"
foreach line $after_modes {
    lappend lines "after  $line (flow's extraction)"
}
foreach line $swapped_modes {
    lappend lines "swapped $line (sign-off's extraction)"
}
lappend lines [format "vt_swaps        %d" $vt_swaps] \
    [format "pads_removed    %d" $pads_removed] \
    [format "pins_over_aim   %d" [dict size $over]] \
    [format "hold_ends       %d" [dict size $hold_ends]] \
    [format "nets_split      %d" $split_count] \
    [format "hold_buffers    %d" $hold_count] \
    [format "left            %d" [llength $left]] \
    [format "markers         %d" $markers] \
    [format "antenna_faults  %d" $antenna_faults] \
    "verdict [expr {$markers == 0 && $antenna_faults == 0 ? "met" : "missed"}]"
foreach line $lines {
    puts "eco_rc: $line"
    puts $handle $line
}
foreach item $left {
    puts "eco_rc: left $item"
    puts $handle "left $item"
}
close $handle

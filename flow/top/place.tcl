# ------------------------------------------------------------------
# place.tcl: top placement, scan stitch and repair
# ------------------------------------------------------------------

source flow/common/platform.tcl
source flow/top/settings.tcl
source flow/top/domains.tcl
set build_dir   $::env(TOP_DIR)
set reports_dir $build_dir/reports
file mkdir $reports_dir
set_thread_count $layout_threads

read_views SS
read_lef $::env(SLICE_LEF)
read_liberty $::env(SLICE_LIB)
read_db $build_dir/3_pdn.odb
read_sdc $::env(TOP_SDC)
set_wire_values
source $::env(TOP_PLACE_HOOK)

# The top's long nets run on M7 over the slices and on M4 and M6 along
# the spine, far from the platform's block-level mean. Estimated on M4
# and M5, a feedthrough read twice its delay, and repair strung small
# repeaters every few tens of um along it.
set_wire_rc -signal -layers {M6 M7}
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
# Spare cells
# ------------------------------------------------------------------

# The region's islands stand inside PD_RB on VDD_RB and serve its
# registers; the always-on islands stand outside it on VDD and serve the
# rest, so that a fix on either side of the clamps takes no cell from
# the other. Islands keep clear of the slices and the exclusive fences.
source flow/common/spares.tcl
set spare_region_box [region_box $region_name]
set spare_region_members [insts_under $region_module]
set spare_aon_members {}
foreach inst [$block getInsts] {
    if {[$inst getGroup] ne [$block findGroup $region_name]} {
        lappend spare_aon_members $inst
    }
}
set spare_forbidden [spare_macro_boxes $spare_macro_margin]
set spare_rows {}
foreach island [spare_islands ${region_module}/spare_rb $spare_region_members \
                    [list [$spare_region_box xMin] [$spare_region_box yMin] \
                          [$spare_region_box xMax] [$spare_region_box yMax]] \
                    $spare_forbidden $spare_share $spare_reach_um [$block findGroup $region_name]] {
    lappend spare_rows [concat $island VDD_RB]
}
# Legal placement keeps other cells out of every group's box, so the
# always-on islands keep clear of the clamp band and the west end too
foreach name [list $region_name PORT_SOUTH CLAMP_BAND WEST_END] {
    foreach box [[[$block findGroup $name] getRegion] getBoundaries] {
        lappend spare_forbidden [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
set spare_core [$block getCoreArea]
foreach island [spare_islands spare_aon $spare_aon_members \
                    [list [$spare_core xMin] [$spare_core yMin] [$spare_core xMax] [$spare_core yMax]] \
                    $spare_forbidden $spare_share $spare_reach_um NULL] {
    lappend spare_rows [concat $island VDD]
}
spare_write_report $reports_dir/spares.txt $spare_rows

# ------------------------------------------------------------------
# Feedthroughs over the slices
# ------------------------------------------------------------------

# Over a slice the top has only M7 and no row. Repair puts a repeater
# part way along a wire that crosses a slice, and legal placement then
# moves it into a channel, whose vertical tracks overflow. So each
# crossing is made one wire without repeaters: a strong buffer stands at
# the spine's edge, and the crossing is kept as it is where its slew is
# within the limit. These are the outputs of the slices whose loads lie
# across the other row or along the spine, and the input ports that feed
# the far row, whose crossing needs no buffer.
set slice_ys {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend slice_ys [lindex [$inst getLocation] 1]
    }
}
set south_y      [tcl::mathfunc::min {*}$slice_ys]
set north_y      [tcl::mathfunc::max {*}$slice_ys]
set spine_bottom [expr {$south_y + [[[ord::get_db] findMaster $slice_master] getHeight]}]
set spine_top    $north_y

proc is_far {iterm spine_bottom} {
    set net [$iterm getNet]
    lassign [$iterm getAvgXY] found x y
    foreach load [$net getITerms] {
        if {![$load isInputSignal]} {
            continue
        }
        lassign [$load getAvgXY] found load_x load_y
        if {abs($load_x - $x) > [um_to_dbu 20.0] || ($y <= $spine_bottom) != ($load_y <= $spine_bottom)} {
            return 1
        }
    }
    foreach bterm [$net getBTerms] {
        lassign [$bterm getFirstPinLocation] found port_x port_y
        if {($y <= $spine_bottom) != ($port_y <= $spine_bottom)} {
            return 1
        }
    }
    return 0
}

estimate_parasitics -placement
set spine_buffers 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isOutputSignal] || $net eq "NULL" || ![is_far $iterm $spine_bottom]} {
            continue
        }
        lassign [$iterm getAvgXY] found x y
        set edge_y [expr {$y <= $spine_bottom ? $spine_bottom + $spine_edge_gap : $spine_top - $spine_edge_gap}]
        set buffer [insert_buffer -buffer_cell $spine_buffer_cell -net [$net getName] \
            -location [list [dbu_to_um $x] [dbu_to_um $edge_y]] -buffer_name spine_edge -net_name spine_edge]
        incr spine_buffers
    }
}
puts "place: $spine_buffers slice outputs buffered at the spine's edge"

# The buffer that now drives a load pin
proc column_buffer {load} {
    foreach iterm [[$load getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    error "place: no driver on [[$load getNet] getName]"
}

set crossing_drivers {}

# Inputs on a slice's far edge that are driven from the spine get their
# own buffer at the spine's edge above the pin. The clocks are left to
# the clock tree, and tied inputs need none.
set input_buffers 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    lassign [$inst getLocation] slice_x slice_y
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"
            || [lsearch -exact {clk ring_clk} [[$iterm getMTerm] getName]] >= 0} {
            continue
        }
        lassign [$iterm getAvgXY] found x y
        set far_south [expr {$slice_y == $south_y && $y < $south_y + [um_to_dbu 1.0]}]
        set far_north [expr {$slice_y == $north_y && $y > $spine_top + [um_to_dbu 115.0]}]
        if {!$far_south && !$far_north} {
            continue
        }
        set driver_y ""
        set tied 0
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver_y [lindex [$other getAvgXY] 2]
                set tied [string match TIE* [[[$other getInst] getMaster] getName]]
            }
        }
        foreach bterm [$net getBTerms] {
            set driver_y [lindex [$bterm getFirstPinLocation] 2]
        }
        if {$driver_y eq "" || $tied || $driver_y <= $spine_bottom - [um_to_dbu 1.0] && $far_south
            || $driver_y >= $spine_top + [um_to_dbu 1.0] && $far_north} {
            continue
        }
        set edge_y [expr {$far_south ? $spine_bottom + $spine_edge_gap : $spine_top - $spine_edge_gap}]
        insert_buffer -buffer_cell $spine_buffer_cell -load_pins [get_pins [$iterm getName]] \
            -location [list [dbu_to_um $x] [dbu_to_um $edge_y]] -buffer_name spine_edge -net_name spine_edge
        lappend crossing_drivers [[column_buffer $iterm] getName]
        incr input_buffers
    }
}
puts "place: $input_buffers slice inputs buffered at the spine's edge"

# ------------------------------------------------------------------
# Broadcast from the clamps
# ------------------------------------------------------------------

# The copy bus and move data leave the clamps at the spine's centre for
# slices in all four columns. Left to repair, each bit became a chain of
# small buffers along the spine, 590 ps from clamp to the far column.
# Each such net gets a strong buffer for each column, above the column's
# pins, and one for each side of the band, which feeds the columns of
# that side.
set column_spans {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend column_spans [list [$box xMin] [$box xMax]]
    }
}
set column_spans [lsort -unique -integer -index 0 $column_spans]
set spine_middle [expr {($spine_bottom + $spine_top) / 2}]

proc column_of {x column_spans} {
    set best 0
    set best_gap ""
    set index 0
    foreach span $column_spans {
        lassign $span x1 x2
        set gap [expr {$x < $x1 ? $x1 - $x : ($x > $x2 ? $x - $x2 : 0)}]
        if {$best_gap eq "" || $gap < $best_gap} {
            set best $index
            set best_gap $gap
        }
        incr index
    }
    return $best
}

# A place in the region's box or the band round it moves to the free rows
# just outside the band, on the same side of the spine's centre line
set band_xs {}
set band_ys {}
foreach box [[[$block findGroup CLAMP_BAND] getRegion] getBoundaries] {
    lappend band_xs [$box xMin] [$box xMax]
    lappend band_ys [$box yMin] [$box yMax]
}
set band_x1 [tcl::mathfunc::min {*}$band_xs]
set band_x2 [tcl::mathfunc::max {*}$band_xs]
set band_y1 [tcl::mathfunc::min {*}$band_ys]
set band_y2 [tcl::mathfunc::max {*}$band_ys]

proc clear_of_band {x y} {
    global band_x1 band_y1 band_x2 band_y2 spine_middle
    if {$x >= $band_x1 && $x <= $band_x2 && $y >= $band_y1 && $y <= $band_y2} {
        set y [expr {$y < $spine_middle ? $band_y1 - [um_to_dbu 1.08] : $band_y2 + [um_to_dbu 1.08]}]
    }
    return [list [dbu_to_um $x] [dbu_to_um $y]]
}

set band_group [$block findGroup CLAMP_BAND]
set broadcast_nets 0
set broadcast_buffers 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]} {
        continue
    }
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } else {
            lappend loads $iterm
        }
    }
    # Only the clamp gates' outputs leave the band. The enable nets of the
    # groups stay inside it, although the band straddles two columns.
    if {$driver eq "" || [[$driver getInst] getGroup] ne $band_group
        || ![string match u_clamp*.g_bit*.u_and [[$driver getInst] getName]]} {
        continue
    }
    set by_column [dict create]
    foreach load $loads {
        lassign [$load getAvgXY] found x y
        dict lappend by_column [column_of $x $column_spans] $load
    }
    if {[dict size $by_column] < 2} {
        continue
    }
    lassign [$driver getAvgXY] found driver_x driver_y
    set sides [dict create]
    dict for {column pins} $by_column {
        set x_sum 0
        foreach pin $pins {
            incr x_sum [lindex [$pin getAvgXY] 1]
        }
        set x [expr {$x_sum / [llength $pins]}]
        insert_buffer -buffer_cell $spine_buffer_cell \
            -load_pins [get_pins [lmap pin $pins {$pin getName}]] \
            -location [clear_of_band $x $spine_middle] \
            -buffer_name broadcast -net_name broadcast
        set buffer [column_buffer [lindex $pins 0]]
        dict lappend sides [expr {$x < $driver_x ? "west" : "east"}] [[$buffer findITerm A] getName]
        incr broadcast_buffers
    }
    dict for {side pins} $sides {
        set x [expr {$side eq "west" ? $driver_x - [um_to_dbu 6.0] : $driver_x + [um_to_dbu 6.0]}]
        insert_buffer -buffer_cell $spine_buffer_cell -load_pins [get_pins $pins] \
            -location [clear_of_band $x $driver_y] \
            -buffer_name broadcast_trunk -net_name broadcast_trunk
        incr broadcast_buffers
    }
    incr broadcast_nets
}
puts "place: $broadcast_nets clamp outputs reach several columns, $broadcast_buffers buffers added"

# Repair sized most of the spine's edge buffers down to BUFx2 by the
# placement's wire estimate. The crossings that they drive into the far
# slice pins are kept from repair, and routed on lower layers than
# estimated they reached slews of 625 ps. These buffers and those of the
# broadcast keep their size. The buffers on slice outputs stay free, so
# that repair can still drive their long wires along the spine.
set kept_buffers [concat [get_cells $crossing_drivers] [get_cells -quiet broadcast*]]
set_dont_touch $kept_buffers
puts "place: [llength $kept_buffers] buffers on crossings and on the broadcast keep their size"
detailed_placement
estimate_parasitics -placement

# Crossings within the limit stay as they are: between slice pins, the
# buffers at the spine's edge and the port buffers, and from an input
# port to a far slice pin
proc crossing_end {iterm port_buffers} {
    set inst [$iterm getInst]
    return [expr {[[$inst getMaster] isBlock] || [string match spine_edge* [$inst getName]]
                  || [dict exists $port_buffers [$inst getName]]}]
}

proc keep_crossings {port_buffers} {
    global feedthrough_slew
    set kept 0
    foreach net [[top_block] getNets] {
        if {[$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] != 2 && [llength [$net getBTerms]] == 0} {
            continue
        }
        set driver ""
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            } else {
                lappend loads $iterm
            }
        }
        if {[llength $loads] != 1} {
            continue
        }
        set load [lindex $loads 0]
        set from_port [expr {$driver eq "" && [llength [$net getBTerms]] == 1
                             && [[[$load getInst] getMaster] isBlock]}]
        if {!$from_port && ($driver eq "" || ![crossing_end $driver $port_buffers]
                            || ![crossing_end $load $port_buffers])} {
            continue
        }
        lassign [$load getAvgXY] found x load_y
        if {$from_port} {
            lassign [[lindex [$net getBTerms] 0] getFirstPinLocation] found x y
        } else {
            lassign [$driver getAvgXY] found x y
        }
        if {abs($load_y - $y) < [um_to_dbu 60.0]} {
            continue
        }
        if {[get_property [get_pins [$load getName]] slew_max] <= $feedthrough_slew} {
            set_dont_touch [get_nets [$net getName]]
            incr kept
        }
    }
    puts "place: $kept crossings kept without repeaters"
}

keep_crossings {}

# ------------------------------------------------------------------
# Repair and legal placement
# ------------------------------------------------------------------

# test_mode and scan_en are still free here, so their trees are built
estimate_parasitics -placement
repair_design -max_wire_length $max_wire_length -slew_margin $slew_margin
adopt_region_buffers $region_name
release_repair_buffers CLAMP_BAND $band_patterns
release_repair_buffers WEST_END $west_patterns
detailed_placement

# Setup is repaired in the main functional mode. Its case analysis holds
# test_mode and scan_en, which are static at speed, so the paths from
# these ports and through the scan muxes and reset bypasses drop out.
read_sdc $::env(TOP_MODE_SDC)
estimate_parasitics -placement
repair_timing -setup -skip_pin_swap
adopt_region_buffers $region_name
release_repair_buffers CLAMP_BAND $band_patterns
release_repair_buffers WEST_END $west_patterns
detailed_placement

# ------------------------------------------------------------------
# Port buffers
# ------------------------------------------------------------------

# Every switching port gets a buffer of its own. On the north and south
# edges it stands in the edge rows at the pin's x, fenced from other
# cells. On the west edge it stands in the spine's rows next to its pin.
# They come after the first repairs, so that those cannot pile repeaters
# into the edge rows.
foreach blockage [$block getBlockages] {
    odb::dbBlockage_destroy $blockage
}
set known_insts [dict create]
foreach inst [$block getInsts] {
    dict set known_insts [$inst getName] 1
}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net ne "NULL" && [$net isDoNotTouch]} {
        unset_dont_touch [get_nets [$net getName]]
    }
}
buffer_ports -buffer_cell $port_buffer_cell

# buffer_ports skips the inputs under case analysis
foreach name {test_mode scan_en} {
    insert_buffer -buffer_cell $port_buffer_cell -net $name -buffer_name port_$name -net_name port_$name
}
set port_buffers [dict create]
set south_fence  [$block findGroup PORT_SOUTH]
set south_box    [lindex [[$south_fence getRegion] getBoundaries] 0]
set die_box      [$block getDieArea]
set core_box     [$block getCoreArea]
set north_y      [expr {[$core_box yMax] - [um_to_dbu $row_height]}]
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[dict exists $known_insts [$inst getName]] || ![is_buffer $inst]} {
            continue
        }
        lassign [$bterm getFirstPinLocation] found x y
        if {$y <= [$die_box yMin] + [um_to_dbu 1.0]} {
            set y [$south_box yMin]
            set x [expr {max([$south_box xMin], min($x, [$south_box xMax] - [[$inst getMaster] getWidth]))}]
            $south_fence addInst $inst
        } elseif {$y >= [$die_box yMax] - [um_to_dbu 1.0]} {
            set y $north_y
        } else {
            set x [expr {$x + [um_to_dbu $core_margin]}]
        }
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        dict set port_buffers [$inst getName] 1
    }
}
puts "place: [dict size $port_buffers] port buffers"

# Tied inputs on the south edge of the south-row slices. The edge rows
# there are fenced for the port buffers, so global placement put the
# tie cells in the nearest free rows: the column gaps, 45 um along the
# edge, and for the west column the spine, 120 um round the slice, where
# repair gave each run a buffer and the ECO stages could split it only
# from the spine (run 20: 312.9 ps at u_slice7/slice_id[0] in a trial,
# the top's worst slew). Each such pin gets a tie cell of its own in the
# fenced rows at its x, and the old chain, left without loads, goes.
# Net and cell take different names: with one name for both, sign-off's
# parasitics check found those nets without parasitics (trial of run 20).
proc chain_root {net} {
    for {set depth 0} {$depth < 8} {incr depth} {
        if {[llength [$net getBTerms]] > 0} {
            return ""
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || [[$driver getMaster] isBlock]} {
            return ""
        }
        if {[string match TIE* [[$driver getMaster] getName]]} {
            return $driver
        }
        if {![is_buffer $driver]} {
            return ""
        }
        set net ""
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal]} {
                set net [$iterm getNet]
            }
        }
        if {$net eq "" || $net eq "NULL"} {
            return ""
        }
    }
    return ""
}

# A net without loads loses its driver, and a buffer's input net is
# looked at in turn
proc drop_dead_chain {net_name} {
    set block [ord::get_db_block]
    set dropped 0
    while {$net_name ne ""} {
        set net [$block findNet $net_name]
        if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
            break
        }
        set driver ""
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            } else {
                incr loads
            }
        }
        if {$loads > 0 || $driver eq ""} {
            break
        }
        set next ""
        if {![string match TIE* [[$driver getMaster] getName]]} {
            foreach iterm [$driver getITerms] {
                if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                    set next [[$iterm getNet] getName]
                }
            }
        }
        delete_instance [$driver getName]
        delete_net $net_name
        incr dropped
        set net_name $next
    }
    return $dropped
}

set south_ties 0
set dead_cells 0
set south_tie_cells {}
set south_tie_nets {}
set south_slices {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend south_slices $inst
    }
}
foreach inst $south_slices {
    lassign [$inst getLocation] slice_x slice_y
    if {$slice_y != $south_y} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        lassign [$iterm getAvgXY] found x y
        if {$y >= $south_y + [um_to_dbu 1.0]} {
            continue
        }
        set root [chain_root $net]
        if {$root eq ""} {
            continue
        }
        set name     tie_south_$south_ties
        set net_name tie_south_net_$south_ties
        make_instance $name [[$root getMaster] getName]
        make_net $net_name
        set tie [$block findInst $name]
        foreach tie_pin [$tie getITerms] {
            if {[$tie_pin isOutputSignal]} {
                connect_pin $net_name $name/[[$tie_pin getMTerm] getName]
            }
        }
        set old_net [$net getName]
        set pin_name "[$inst getName]/[[$iterm getMTerm] getName]"
        disconnect_pin $old_net $pin_name
        connect_pin $net_name $pin_name
        lappend south_tie_cells $name
        lappend south_tie_nets $net_name
        incr dead_cells [drop_dead_chain $old_net]
        set x [expr {max([$south_box xMin], min($x, [$south_box xMax] - [[$tie getMaster] getWidth]))}]
        $tie setLocation $x [$south_box yMin]
        $tie setPlacementStatus PLACED
        $south_fence addInst $tie
        incr south_ties
    }
}
# Later repairs replace a tie cell whose load is a block pin by one in
# the nearest free row, so these keep theirs
if {$south_ties > 0} {
    set_dont_touch [get_cells $south_tie_cells]
    set_dont_touch [get_nets $south_tie_nets]
}
puts "place: $south_ties tied slice inputs on the south edge get a tie cell at their pin, $dead_cells cells of the old chains taken out"
detailed_placement
estimate_parasitics -placement
keep_crossings $port_buffers

# Hold repair sized port buffers down to BUFx2 to win delay, and those
# that drive a kept crossing then broke the slew limit at the far slice
# pin. They take a stronger buffer and keep it, and hold is mended
# ahead of them.
set crossing_ports {}
foreach name [dict keys $port_buffers] {
    set inst [$block findInst $name]
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] isDoNotTouch]} {
            replace_cell [get_cells $name] $crossing_port_cell
            lappend crossing_ports $name
        }
    }
}
if {[llength $crossing_ports] > 0} {
    set_dont_touch [get_cells $crossing_ports]
    detailed_placement
}
puts "place: [llength $crossing_ports] port buffers on crossings keep their size"

# A slice output's buffer at the spine's edge stays free while its net
# may still take repeaters. Once its net is a kept crossing, the clock
# tree stage's repair sized it down by its placement estimate (BUFx12f
# to BUFx2 on 619 of 1,674 kept crossings in release 2.0), and the far
# end's slew then rose past what keep_crossings had checked. The driver
# of every kept crossing keeps the size it was checked with.
set kept_drivers {}
foreach net [$block getNets] {
    if {![$net isDoNotTouch] || [$net getSigType] ne "SIGNAL"} {
        continue
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal] && ![$inst isDoNotTouch] && [string match spine_edge* [$inst getName]]} {
            lappend kept_drivers [$inst getName]
        }
    }
}
if {[llength $kept_drivers] > 0} {
    set_dont_touch [get_cells $kept_drivers]
}
puts "place: [llength $kept_drivers] buffers at the spine's edge that drive kept crossings keep their size"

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

# ------------------------------------------------------------------
# Routability
# ------------------------------------------------------------------

set_global_routing_layer_adjustment $signal_layers $route_adjustment
file delete $reports_dir/4_place_congestion.rpt
global_route -congestion_report_file $reports_dir/4_place_congestion.rpt -allow_congestion
# The report lists at most 20,000 edges, so a longer one gives a floor
# The router writes the report only where some edge overflows
set overflow 0
set edges 0
if {[file exists $reports_dir/4_place_congestion.rpt]} {
    set handle [open $reports_dir/4_place_congestion.rpt]
    while {[gets $handle line] >= 0} {
        if {[regexp {congestion:([0-9]+)} $line -> edge_overflow]} {
            incr overflow $edge_overflow
            incr edges
        }
    }
    close $handle
}
set overflow_text [expr {$edges >= 20000 ? "at least $overflow" : $overflow}]
puts "place: global route overflow $overflow_text on $edges gcell edges"

# A miss keeps the layout for study; make's top-place fails on the verdict
set verdict [expr {$wns_ns >= $wns_target && $overflow == 0 ? "met" : "missed"}]
set handle [open $reports_dir/4_place_figures.txt w]
puts $handle [format "setup_wns_ns   %.3f" $wns_ns]
puts $handle [format "setup_tns_ns   %.3f" $tns_ns]
puts $handle [format "hold_wns_ns    %.3f" $whs_ns]
puts $handle [format "target_wns_ns  %.3f" $wns_target]
puts $handle [format "cells          %d" $logic_cells]
puts $handle [format "slvt_pct       %.1f" $slvt_pct]
puts $handle "overflow       $overflow_text"
puts $handle "verdict $verdict"
close $handle
puts "place: placed timing and routability $verdict the target of $wns_target ns and no overflow"

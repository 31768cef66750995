# ------------------------------------------------------------------
# pdn.tcl: top power grid with VDD, VDD_RB and VSS
# ------------------------------------------------------------------

source flow/common/platform.tcl
source flow/top/settings.tcl
source flow/top/domains.tcl
set build_dir $::env(TOP_DIR)
set_thread_count $layout_threads

read_views SS
read_lef $::env(SLICE_LEF)
read_liberty $::env(SLICE_LIB)
read_db $build_dir/2_floorplan.odb
set block [ord::get_db_block]

# The platform gives M8 and M9 no resistance, which stops the drop
# analysis (PSM-0021).
set_wire_values
set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance

# ------------------------------------------------------------------
# Supply nets
# ------------------------------------------------------------------

foreach {name type} {VDD POWER VSS GROUND VDD_RB POWER} {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
    }
    $net setSpecial
    $net setSigType $type
}

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
connect_supplies $region_name

set_voltage_domain -name CORE -power VDD -ground VSS
set_voltage_domain -name RB -region $region_name -power VDD_RB -ground VSS

# ------------------------------------------------------------------
# Always-on grid
# ------------------------------------------------------------------

# pdngen counts strap offsets from the core edge; the M7 straps are
# placed from the die edge, clear of the chip's bands.
set m7_pitch   [expr {2 * $m7_period}]
set m7_spacing [expr {$m7_period - $m7_strap_width}]
set m7_offset  [expr {$m7_strap_offset - $core_margin}]

define_pdn_grid -name core -voltage_domains CORE -starts_with POWER -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_strap_width -spacing $m5_strap_spacing \
    -pitch $m5_strap_pitch -offset $m5_strap_offset
add_pdn_stripe -grid core -layer M6 -width $m6_strap_width -spacing $m6_strap_spacing \
    -pitch $m6_strap_pitch -offset $m6_strap_offset
add_pdn_stripe -grid core -layer M7 -width $m7_strap_width -spacing $m7_spacing \
    -pitch $m7_pitch -offset $m7_offset

# Sign-off feeds each slice at the middle of its M6 supply pins. With
# the nearest strap of a net 9.6 um away, the pin alone dropped 35 mV,
# so each slice column gets a strap of each net next to its centre
# line, clear of the chip's bands and of the regular straps.
set m7_band_clear  0.1
set m7_clear       0.2
set m7_taken {}
set regular_straps {}
set die_width_um [dbu_to_um [[$block getDieArea] xMax]]
for {set period 0} {$period * $m7_period < $die_width_um} {incr period} {
    set band_x [expr {$period * $m7_period + $m7_reserved_at}]
    lappend m7_taken [list [expr {$band_x - $m7_band_clear}] [expr {$band_x + $m7_reserved + $m7_band_clear}]]
    set strap_x [expr {$period * $m7_period + $m7_strap_offset}]
    lappend m7_taken [list [expr {$strap_x - $m7_strap_width / 2.0 - $m7_clear}] \
                           [expr {$strap_x + $m7_strap_width / 2.0 + $m7_clear}]]
    lappend regular_straps [list $strap_x [expr {$period % 2 ? "VSS" : "VDD"}]]
}

proc m7_free {x} {
    global m7_taken centre_strap_width
    foreach span $m7_taken {
        lassign $span x1 x2
        if {$x + $centre_strap_width / 2.0 > $x1 && $x - $centre_strap_width / 2.0 < $x2} {
            return 0
        }
    }
    return 1
}

set column_centres {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend column_centres [dbu_to_um [expr {([$box xMin] + [$box xMax]) / 2}]]
    }
}
set column_centres [lsort -real -unique $column_centres]

set centre_strap_list {}
set column 0
foreach centre $column_centres {
    set needed {}
    foreach net_name {VDD VSS} {
        set nearest 1e9
        foreach strap $regular_straps {
            lassign $strap strap_x strap_net
            if {$strap_net eq $net_name} {
                set nearest [expr {min($nearest, abs($strap_x - $centre))}]
            }
        }
        if {$nearest > $centre_strap_reach} {
            lappend needed $net_name
        }
    }
    # The straps go as one stripe at the deck's spacing, which pdngen keeps
    # only within one stripe, VDD and VSS in turn, starting with each net
    # in turn from column to column
    if {$column % 2} {
        set needed [lreverse $needed]
    }
    if {[llength $needed] == 2} {
        set group [lrepeat $centre_strap_pairs {*}$needed]
    } else {
        set group $needed
    }
    set pitch       [expr {$centre_strap_width + $m7_pair_spacing}]
    set group_width [expr {[llength $group] * $pitch - $m7_pair_spacing}]
    set first_x ""
    for {set step 0} {$step < 500 && $first_x eq "" && [llength $group] > 0} {incr step} {
        foreach candidate [list [expr {$centre + $step * 0.008}] [expr {$centre - $step * 0.008}]] {
            set left [expr {$candidate - $group_width / 2.0 + $centre_strap_width / 2.0}]
            set free 1
            for {set index 0} {$index < [llength $group]} {incr index} {
                if {![m7_free [expr {$left + $index * $pitch}]]} {
                    set free 0
                }
            }
            if {$free} {
                set first_x [expr {round($left * 1000) / 1000.0}]
                break
            }
        }
    }
    if {[llength $group] == 0} {
        incr column
        continue
    }
    # The group must stand on the centre line; a pair pushed aside by a
    # band raised the column's drop by about 6 mV
    if {$first_x eq "" || abs($first_x + ($group_width - $centre_strap_width) / 2.0 - $centre) > $centre_strap_reach} {
        error [format "pdn: no free M7 place for %s on the slice centre line at %.3f" $needed $centre]
    }
    if {[llength $needed] == 2} {
        add_pdn_stripe -grid core -layer M7 -width $centre_strap_width -spacing $m7_pair_spacing \
            -starts_with [expr {[lindex $group 0] eq "VDD" ? "POWER" : "GROUND"}] \
            -pitch [expr {2 * $pitch}] -number_of_straps $centre_strap_pairs -offset [expr {$first_x - $core_margin}]
    } else {
        add_pdn_stripe -grid core -layer M7 -width $centre_strap_width -nets $group \
            -pitch [expr {2 * $die_width_um}] -offset [expr {$first_x - $core_margin}]
    }
    set strap_x $first_x
    foreach net_name $group {
        lappend m7_taken [list [expr {$strap_x - $centre_strap_width / 2.0 - $m7_clear}] \
                               [expr {$strap_x + $centre_strap_width / 2.0 + $m7_clear}]]
        puts [format "pdn: %s strap at x %.3f, %.3f um from the slice centre" $net_name $strap_x [expr {$strap_x - $centre}]]
        lappend centre_strap_list [list $net_name $strap_x]
        set strap_x [expr {$strap_x + $pitch}]
    }
    incr column
}
add_pdn_stripe -grid core -layer M8 -width $m8_strap_width -pitch $m8_strap_pitch -offset $m8_strap_offset
add_pdn_stripe -grid core -layer M9 -width $m9_strap_width -pitch $m9_strap_pitch -offset $m9_strap_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $m8_m9_cut_pitch

# ------------------------------------------------------------------
# Region grid
# ------------------------------------------------------------------

# The region's own straps up to M9, which the VDD_RB bumps feed. pdngen
# counts a region grid's offsets from the region's corner; these put
# every strap on the core grid's tracks, VDD_RB where the core has VDD
# and VSS where it has VSS.
set region_box_dbu [region_box $region_name]
set region_x1      [dbu_to_um [$region_box_dbu xMin]]
set region_y1      [dbu_to_um [$region_box_dbu yMin]]

proc aligned_offset {core_offset region_edge pitch} {
    global core_margin
    set offset [expr {fmod($core_margin + $core_offset - $region_edge, $pitch)}]
    return [expr {$offset < 0 ? $offset + $pitch : $offset}]
}

define_pdn_grid -name region -voltage_domains RB -starts_with POWER -pins M9
add_pdn_stripe -grid region -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid region -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid region -layer M5 -width $m5_strap_width -spacing $m5_strap_spacing \
    -pitch $m5_strap_pitch -offset [aligned_offset $m5_strap_offset $region_x1 $m5_strap_pitch]
add_pdn_stripe -grid region -layer M6 -width $m6_strap_width -spacing $m6_strap_spacing \
    -pitch $m6_strap_pitch -offset [aligned_offset $m6_strap_offset $region_y1 $m6_strap_pitch]
add_pdn_stripe -grid region -layer M7 -width $m7_strap_width -spacing $m7_spacing \
    -pitch $m7_pitch -offset [aligned_offset $m7_offset $region_x1 $m7_pitch]
add_pdn_stripe -grid region -layer M8 -width $m8_strap_width -pitch $m8_strap_pitch \
    -offset [aligned_offset $m8_strap_offset $region_y1 $m8_strap_pitch]
add_pdn_stripe -grid region -layer M9 -width $m9_strap_width -pitch $m9_strap_pitch \
    -offset [aligned_offset $m9_strap_offset $region_x1 $m9_strap_pitch]
add_pdn_connect -grid region -layers {M1 M2}
add_pdn_connect -grid region -layers {M2 M5}
add_pdn_connect -grid region -layers {M5 M6}
add_pdn_connect -grid region -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch
add_pdn_connect -grid region -layers {M7 M8}
add_pdn_connect -grid region -layers {M8 M9} -cut_pitch $m8_m9_cut_pitch

# ------------------------------------------------------------------
# Slices
# ------------------------------------------------------------------

# The slices' M6 supply pins join the M7 straps that cross them. The
# core's straps stop short of the slices' north and south edges, where
# the wires into the slice pins turn; ending at the edge, their M5 and
# M6 ends broke the spacing to those wires about 1,000 times.
define_pdn_grid -macro -cells $slice_master -name slices -voltage_domains CORE \
    -halo [list 0 $slice_strap_keepout]
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch

pdngen -failed_via_report $build_dir/pdn_failed_vias.rpt

# pdngen drops a strap that it finds too near another shape, without a
# word, so each centre strap is looked for
set m7_layer [[ord::get_db_tech] findLayer M7]
foreach strap $centre_strap_list {
    lassign $strap net_name strap_x
    set found 0
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach wire [$swire getWires] {
            if {![$wire isVia] && [$wire getTechLayer] eq $m7_layer
                && abs([dbu_to_um [expr {([$wire xMin] + [$wire xMax]) / 2}]] - $strap_x) < 0.002} {
                set found 1
            }
        }
    }
    if {!$found} {
        error [format "pdn: the %s strap at x %.3f next to a slice centre is missing" $net_name $strap_x]
    }
}
puts "pdn: [llength $centre_strap_list] straps next to the slice centres"

# ------------------------------------------------------------------
# Ground joins at the region edge
# ------------------------------------------------------------------

# pdngen trims the core's straps at the region's edge and never joins
# the two grids, so VSS would be split. Where a core and a region VSS
# strap end on the same M8 or M9 track across the edge, the gap between
# them is filled.
set vss       [$block findNet VSS]
set edge_near [um_to_dbu 2.0]
set bridges   0
foreach layer_name {M8 M9} {
    set layer    [[ord::get_db_tech] findLayer $layer_name]
    set vertical [expr {$layer_name eq "M9"}]
    set pieces   {}
    foreach swire [$vss getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia] || [$wire getTechLayer] ne $layer} {
                continue
            }
            if {$vertical} {
                lappend pieces [list [$wire xMin] [$wire xMax] [$wire yMin] [$wire yMax] $swire]
            } else {
                lappend pieces [list [$wire yMin] [$wire yMax] [$wire xMin] [$wire xMax] $swire]
            }
        }
    }
    if {$vertical} {
        set edges [list [$region_box_dbu yMin] [$region_box_dbu yMax]]
    } else {
        set edges [list [$region_box_dbu xMin] [$region_box_dbu xMax]]
    }
    set pieces [lsort -integer -index 2 $pieces]
    set pieces [lsort -integer -index 0 $pieces]
    for {set index 1} {$index < [llength $pieces]} {incr index} {
        lassign [lindex $pieces [expr {$index - 1}]] low_1 high_1 start_1 end_1 swire
        lassign [lindex $pieces $index] low_2 high_2 start_2 end_2
        if {$low_1 != $low_2 || $high_1 != $high_2 || $start_2 <= $end_1} {
            continue
        }
        set at_edge 0
        foreach edge $edges {
            if {abs($end_1 - $edge) <= $edge_near || abs($start_2 - $edge) <= $edge_near} {
                set at_edge 1
            }
        }
        if {!$at_edge || $start_2 - $end_1 > 2 * $edge_near} {
            continue
        }
        if {$vertical} {
            odb::dbSBox_create $swire $layer $low_1 $end_1 $high_1 $start_2 STRIPE
        } else {
            odb::dbSBox_create $swire $layer $end_1 $low_1 $start_2 $high_1 STRIPE
        }
        incr bridges
    }
}
puts "pdn: $bridges VSS joins at the region's edge"

# The VSS rails on the region's north and south edges end at both side
# gaps, and the M2 ends there broke the end-of-line keep-out. They are
# carried across the gaps, which join only VSS to VSS.
set m2        [[ord::get_db_tech] findLayer M2]
set rail_half [expr {[um_to_dbu $rail_width] / 2}]
set gap_dbu   [um_to_dbu $region_gap]
set inset     [um_to_dbu [expr {$rail_pitch / 4.0}]]
set vss_wire  [lindex [$vss getSWires] 0]
foreach y [list [expr {[$region_box_dbu yMin] + $inset}] [expr {[$region_box_dbu yMax] - $inset}]] {
    foreach {x1 x2} [list [expr {[$region_box_dbu xMin] - $gap_dbu}] [$region_box_dbu xMin] \
                          [$region_box_dbu xMax] [expr {[$region_box_dbu xMax] + $gap_dbu}]] {
        odb::dbSBox_create $vss_wire $m2 $x1 [expr {$y - $rail_half}] $x2 [expr {$y + $rail_half}] FOLLOWPIN
    }
}

# ------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------

foreach net {VDD VSS VDD_RB} {
    check_power_grid -net $net -floorplanning -error_file $build_dir/pdn_$net.rpt
}
count_supplies $region_name $region_module

# No own M7 shape may enter the chip's bands
set m7 [[ord::get_db_tech] findLayer M7]
set bands {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq $m7} {
        lappend bands [list [$box xMin] [$box xMax]]
    }
}
set intrusions 0
foreach name {VDD VSS VDD_RB} {
    foreach swire [[$block findNet $name] getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia] || [$wire getTechLayer] ne $m7} {
                continue
            }
            foreach band $bands {
                lassign $band x1 x2
                if {[$wire xMax] > $x1 && [$wire xMin] < $x2} {
                    incr intrusions
                }
            }
        }
    }
}
if {$intrusions > 0} {
    error "pdn: $intrusions M7 supply shapes enter the chip's bands"
}

# pdngen trims straps that meet the bands without a word, so the M7
# straps must also add up to one full-height strap a period.
set core_box   [$block getCoreArea]
set periods    [expr {int(([dbu_to_um [$core_box xMax]] - $m7_strap_offset - $m7_strap_width) / $m7_period) + 1}]
set expected   [expr {$periods * [dbu_to_um [$core_box dy]]}]
set m7_length  0.0
foreach name {VDD VSS VDD_RB} {
    foreach swire [[$block findNet $name] getSWires] {
        foreach wire [$swire getWires] {
            if {![$wire isVia] && [$wire getTechLayer] eq $m7} {
                set m7_length [expr {$m7_length + [dbu_to_um [expr {[$wire yMax] - [$wire yMin]}]]}]
            }
        }
    }
}
puts [format "pdn: M7 straps %.0f um against %.0f um planned" $m7_length $expected]
if {$m7_length < 0.95 * $expected} {
    error "pdn: M7 straps are missing, so some lie in the chip's bands"
}

# ------------------------------------------------------------------
# Bumps and feed points
# ------------------------------------------------------------------

# The bump array has its middle row on the spine's centre line. VDD and
# VSS alternate; the two VDD bumps of the middle row nearest the die's
# centre feed VDD_RB instead.
set die_box  [$block getDieArea]

# In x the array stands nearest the die's centre at the phase, modulo
# the bump pitch, that puts the slice centre line farthest from a bump
# column as near to one as it can be. A slice's drop grows with the M8
# path from the nearest bump column to its centre line (18.9 um took
# column 3 to 12.8 mV on VSS). Every pad still covers at least two M9
# straps of its own net, whose pitch is 5.2 um.
set phases {}
foreach centre $column_centres {
    lappend phases [expr {fmod($centre, $bump_pitch)}]
}
set phases [lsort -real $phases]
set widest_gap [expr {[lindex $phases 0] + $bump_pitch - [lindex $phases end]}]
set span_start [lindex $phases 0]
for {set index 1} {$index < [llength $phases]} {incr index} {
    set gap [expr {[lindex $phases $index] - [lindex $phases [expr {$index - 1}]]}]
    if {$gap > $widest_gap} {
        set widest_gap $gap
        set span_start [lindex $phases $index]
    }
}
set bump_phase [expr {fmod($span_start + ($bump_pitch - $widest_gap) / 2.0, $bump_pitch)}]
set centre_x   [expr {$bump_phase + $bump_pitch * round(([dbu_to_um [$die_box xMax]] / 2.0 - $bump_phase) / $bump_pitch)}]
puts [format "pdn: bump array centred at x %.3f um, slice centre lines at most %.3f um from a bump column" \
    $centre_x [expr {($bump_pitch - $widest_gap) / 2.0}]]
set centre_y [expr {([dbu_to_um [$region_box_dbu yMin]] + [dbu_to_um [$region_box_dbu yMax]]) / 2.0}]
set middle_row    [expr {$bump_rows / 2}]
set middle_column [expr {$bump_columns / 2}]
set bumps {}
for {set row 0} {$row < $bump_rows} {incr row} {
    for {set column 0} {$column < $bump_columns} {incr column} {
        set x [expr {$centre_x + ($column - $middle_column) * $bump_pitch}]
        set y [expr {$centre_y + ($row - $middle_row) * $bump_pitch}]
        set net [expr {($row + $column) % 2 ? "VSS" : "VDD"}]
        if {$row == $middle_row && abs($column - $middle_column) == 1} {
            set net [expr {$net eq "VDD" ? "VDD_RB" : $net}]
        }
        lappend bumps [list $net $x $y]
    }
}

# A bump feeds every M9 strap of its net that lies wholly under its pad,
# along the whole length under the pad. One point a strap at the bump's
# centre put all of a bump's current into a few um of thin M9.
set m9 [[ord::get_db_tech] findLayer M9]
array set points {VDD {} VSS {} VDD_RB {}}
set feed_reach [expr {$bump_pad / 2.0 - $m9_strap_width / 2.0}]
foreach bump $bumps {
    lassign $bump net x y
    set found 0
    foreach swire [[$block findNet $net] getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia] || [$wire getTechLayer] ne $m9} {
                continue
            }
            set strap_x [dbu_to_um [expr {([$wire xMin] + [$wire xMax]) / 2}]]
            if {abs($strap_x - $x) > $feed_reach} {
                continue
            }
            for {set offset -$feed_reach} {$offset <= $feed_reach + 1e-6} {set offset [expr {$offset + $feed_step}]} {
                set feed_y [expr {$y + $offset}]
                if {[dbu_to_um [$wire yMin]] <= $feed_y && [dbu_to_um [$wire yMax]] >= $feed_y} {
                    lappend points($net) [format {["M9", %.3f, %.3f]} $strap_x $feed_y]
                    incr found
                }
            }
        }
    }
    if {$found == 0} {
        error [format "pdn: the %s bump at (%.1f %.1f) lands on no M9 strap of its net" $net $x $y]
    }
}
if {[llength $points(VDD_RB)] < 2} {
    error "pdn: VDD_RB has [llength $points(VDD_RB)] feed points, at least two are needed"
}

set handle [open $build_dir/bumps.toml w]
puts $handle "# Feed points of the top's bumps: layer, x and y in um"
puts $handle "# Generated by flow/top/pdn.tcl from the grid as built"
puts $handle "\[power\]"
foreach net {VDD VSS VDD_RB} {
    puts $handle "sources.$net = \["
    puts $handle "    [join [lsort -unique $points($net)] ",\n    "],"
    puts $handle "\]"
}
close $handle
puts "pdn: feed points VDD [llength $points(VDD)], VSS [llength $points(VSS)], VDD_RB [llength $points(VDD_RB)]"

# The committed list must match the grid as built
set committed flow/top/bumps.toml
if {![file exists $committed]} {
    error "pdn: $committed is missing; $build_dir/bumps.toml holds the list"
}
set handle [open $committed]
set committed_text [read $handle]
close $handle
set handle [open $build_dir/bumps.toml]
set built_text [read $handle]
close $handle
if {$committed_text ne $built_text} {
    error "pdn: $committed differs from the grid's feed points in $build_dir/bumps.toml"
}

write_db $build_dir/3_pdn.odb

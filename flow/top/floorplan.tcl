# ------------------------------------------------------------------
# floorplan.tcl: top outline, slices, region, pins and M7 keep-out
# ------------------------------------------------------------------

source flow/common/platform.tcl
source flow/top/settings.tcl
source flow/top/domains.tcl
set build_dir $::env(TOP_DIR)
set_thread_count $layout_threads

read_views SS
read_lef $::env(SLICE_LEF)
read_liberty $::env(SLICE_LIB)
read_verilog $build_dir/1_synth.v
link_design $design_name
read_sdc $::env(TOP_SDC)
set_wire_values

# ------------------------------------------------------------------
# Outline and rows
# ------------------------------------------------------------------

# The outline is fixed. A slice LEF of another size than planned, or a
# column pitch off the grid or over the channel limit, stops the stage.
set slice_lef    [[ord::get_db] findMaster $slice_master]
set slice_width  [dbu_to_um [$slice_lef getWidth]]
set slice_height [dbu_to_um [$slice_lef getHeight]]
if {abs($slice_width - $planned_slice_width) > 0.0005 || abs($slice_height - $planned_slice_height) > 0.0005} {
    error [format "floorplan: the slice LEF is %.3f x %.3f um, the outline was planned for %.3f x %.3f um" \
        $slice_width $slice_height $planned_slice_width $planned_slice_height]
}

proc snap {value grid} {
    return [expr {round($value / $grid) * $grid}]
}

proc on_grid {value grid} {
    return [expr {abs($value - [snap $value $grid]) < 0.0005}]
}

set channel   [expr {$column_pitch - $slice_width}]
set row_width [expr {4 * $slice_width + 3 * $channel}]
if {$channel > $channel_max + 0.0005 || ![on_grid $column_pitch $macro_grid_x] || ![on_grid $west_x $macro_grid_x]} {
    error [format "floorplan: column pitch %.3f um and west edge %.3f um must lie on %.3f um with channels of at most %.1f um" \
        $column_pitch $west_x $macro_grid_x $channel_max]
}
if {![on_grid [expr {$south_y - $core_margin}] $macro_grid_y] || ![on_grid [expr {$north_y - $core_margin}] $macro_grid_y]} {
    error "floorplan: slice rows at y $south_y and $north_y are off the row pairs"
}
if {$west_x + $row_width > $die_width - $core_margin || $north_y + $slice_height > $die_height - $core_margin
    || $south_y + $slice_height >= $north_y} {
    error "floorplan: the slices do not fit the fixed outline"
}

set core_area [list $core_margin $core_margin \
    [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] -core_area $core_area -site $site_name
source $platform_dir/openRoad/make_tracks.tcl
set block [ord::get_db_block]

# ------------------------------------------------------------------
# Slices
# ------------------------------------------------------------------

set spine_bottom [expr {$south_y + $slice_height}]
set spine_top    $north_y

foreach row_y [list $north_y $south_y] names [list $north_row $south_row] {
    set column 0
    foreach name $names {
        set inst [$block findInst $name]
        if {$inst eq "NULL" || [[$inst getMaster] getName] ne $slice_master} {
            error "floorplan: $name is not an instance of $slice_master"
        }
        set x [expr {$west_x + $column * $column_pitch}]
        place_macro -macro_name $name -location [list $x $row_y] -orientation R0 -exact
        $inst setPlacementStatus LOCKED
        incr column
    }
}
set slice_count 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $slice_master} {
        incr slice_count
    }
}
if {$slice_count != 8} {
    error "floorplan: $slice_count instances of $slice_master, the plan has 8"
}
puts [format "floorplan: die %.0f x %.0f um, slices %.3f x %.3f um, channels %.3f um, spine %.3f um, west edge %.3f um" \
    $die_width $die_height $slice_width $slice_height $channel [expr {$spine_top - $spine_bottom}] $west_x]

# ------------------------------------------------------------------
# Scan swap
# ------------------------------------------------------------------

# The swap makes each flop anew, so it runs before cells join groups
source flow/scan/swap.tcl

# ------------------------------------------------------------------
# Switched region
# ------------------------------------------------------------------

# Exclusive fence, centred on the spine, with its y edges on VSS rails
set centre_x     [expr {$die_width / 2.0}]
set centre_y     [expr {($spine_bottom + $spine_top) / 2.0}]
set site_width   0.054
set region_x1    [expr {$core_margin + [snap [expr {$centre_x - $region_width / 2.0 - $core_margin}] $site_width]}]
set region_x2    [expr {$region_x1 + [snap $region_width $site_width]}]
set region_y1    [expr {$core_margin + [snap [expr {$centre_y - $region_height / 2.0 - $core_margin}] $rail_pitch]}]
set region_y2    [expr {$region_y1 + [snap $region_height $rail_pitch]}]

# The box reaches half a row past the region's outer VSS rails, so that
# the region's grid owns them and drops vias on them; a box ending on
# the rails leaves them to neither grid.
set rail_overlap [expr {$rail_pitch / 4.0}]
set region [odb::dbRegion_create $block $region_name]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region [um_to_dbu $region_x1] [um_to_dbu [expr {$region_y1 - $rail_overlap}]] \
    [um_to_dbu $region_x2] [um_to_dbu [expr {$region_y2 + $rail_overlap}]]
set region_group [odb::dbGroup_create $region $region_name]
# A flat netlist names only the region's registers, and its gates would
# then fall outside the fence onto VDD; synthesis must keep the module.
set region_cells [insts_under $region_module]
set region_gates 0
foreach inst $region_cells {
    if {![regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
        incr region_gates
    }
}
if {$region_gates == 0} {
    error "floorplan: $region_module has no named gates; its hierarchy was not kept in synthesis"
}
foreach inst $region_cells {
    $region_group addInst $inst
}
puts [format "floorplan: %s at (%.3f %.3f) (%.3f %.3f) holds %d cells" \
    $region_name $region_x1 $region_y1 $region_x2 $region_y2 [llength $region_cells]]

# Rows are cut on both sides of the region, so the n-wells of the two
# supplies never meet and no filler can bridge them later.
set gap_x1 [expr {$region_x1 - $region_gap}]
set gap_x2 [expr {$region_x2 + $region_gap}]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] < [um_to_dbu $region_y1] || [$box yMax] > [um_to_dbu $region_y2]} {
        continue
    }
    set site     [$row getSite]
    set site_dbu [$site getWidth]
    set name     [$row getName]
    set orient   [$row getOrient]
    set x_min    [$box xMin]
    set x_max    [$box xMax]
    set y        [$box yMin]
    odb::dbRow_destroy $row
    set pieces [list \
        $x_min [um_to_dbu $gap_x1] \
        [um_to_dbu $region_x1] [um_to_dbu $region_x2] \
        [um_to_dbu $gap_x2] $x_max]
    set index 0
    foreach {x1 x2} $pieces {
        set sites [expr {($x2 - $x1) / $site_dbu}]
        if {$sites > 0} {
            odb::dbRow_create $block "${name}_$index" $site $x1 $y $orient HORIZONTAL $sites $site_dbu
        }
        incr index
    }
}

# Repeaters belong in the spine and the channels. The rows of the north
# and south margins go, so no cell can crowd the slices' pin edges,
# where every feedthrough turns. Only a few rows along the die's edges
# stay, for the port buffers alone.
set core_box          [$block getCoreArea]
set row_dbu           [um_to_dbu $row_height]
set south_port_top    [expr {[$core_box yMin] + $port_rows * $row_dbu}]
set north_port_top    [$core_box yMax]
set north_port_bottom [expr {$north_port_top - $port_rows * $row_dbu}]
set margin_rows 0
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $south_port_top || [$box yMin] >= $north_port_bottom} {
        continue
    }
    if {[$box yMax] <= [um_to_dbu $south_y] || [$box yMin] >= [um_to_dbu [expr {$north_y + $slice_height}]]} {
        odb::dbRow_destroy $row
        incr margin_rows
    }
}
puts "floorplan: $margin_rows margin rows removed"

# Nor do the west and east margins beside the slice rows keep rows. The
# west one carries the wires between the edge pins and the south row's
# far edge, and repeaters there block them.
set row_width [expr {4 * $slice_width + 3 * $channel}]
set trimmed_rows 0
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= [um_to_dbu $spine_bottom] && [$box yMax] <= [um_to_dbu $spine_top]} {
        continue
    }
    set site     [$row getSite]
    set site_dbu [$site getWidth]
    set name     [$row getName]
    set orient   [$row getOrient]
    set y        [$box yMin]
    set x1       [expr {[$box xMin] + (([um_to_dbu $west_x] - [$box xMin] + $site_dbu - 1) / $site_dbu) * $site_dbu}]
    set sites    [expr {([um_to_dbu [expr {$west_x + $row_width}]] - $x1) / $site_dbu}]
    odb::dbRow_destroy $row
    odb::dbRow_create $block $name $site $x1 $y $orient HORIZONTAL $sites $site_dbu
    incr trimmed_rows
}
puts "floorplan: $trimmed_rows rows beside the slices trimmed to the slice rows"

set channel_end_rows 0
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= [um_to_dbu $spine_bottom] && [$box yMax] <= [um_to_dbu $spine_top]} {
        continue
    }
    if {[$box yMin] >= [um_to_dbu [expr {$spine_bottom - $channel_clearance}]]
        && [$box yMax] <= [um_to_dbu [expr {$spine_top + $channel_clearance}]]} {
        odb::dbRow_destroy $row
        incr channel_end_rows
    }
}
puts "floorplan: $channel_end_rows channel rows near the spine removed"

# ------------------------------------------------------------------
# Always-on groups in the spine
# ------------------------------------------------------------------

# Clamps sit in a band just outside the region's gap, where the region's
# outputs leave it, and the region's clock gate beside them; all stay on
# VDD.
set band [odb::dbRegion_create $block CLAMP_BAND]
$band setRegionType INCLUSIVE
set band_x1 [expr {$gap_x1 - $clamp_band}]
set band_x2 [expr {$gap_x2 + $clamp_band}]
set band_y1 [expr {$region_y1 - $clamp_band}]
set band_y2 [expr {$region_y2 + $clamp_band}]
foreach {x1 y1 x2 y2} [list \
        $band_x1 $band_y1 $gap_x1  $band_y2 \
        $gap_x2  $band_y1 $band_x2 $band_y2 \
        $gap_x1  $band_y1 $gap_x2  $region_y1 \
        $gap_x1  $region_y2 $gap_x2 $band_y2] {
    odb::dbBox_create $band [um_to_dbu $x1] [um_to_dbu $y1] [um_to_dbu $x2] [um_to_dbu $y2]
}
set band_group [odb::dbGroup_create $band CLAMP_BAND]
set band_count 0
foreach pattern $band_patterns {
    set matched [insts_matching $pattern]
    if {[llength $matched] == 0} {
        error "floorplan: no cell matches $pattern"
    }
    foreach inst $matched {
        $band_group addInst $inst
        incr band_count
    }
}

# Ring and power controllers at the west end of the spine, next to
# their pins. The legal placement keeps other cells out of every group's
# box, so the outer rows of the spine stay free for the buffers at its
# edges.
set west [odb::dbRegion_create $block WEST_END]
$west setRegionType INCLUSIVE
odb::dbBox_create $west [um_to_dbu $core_margin] [um_to_dbu [expr {$spine_bottom + $spine_edge_rows}]] \
    [um_to_dbu [expr {$west_x + $west_length}]] [um_to_dbu [expr {$spine_top - $spine_edge_rows}]]
set west_group [odb::dbGroup_create $west WEST_END]
set west_count 0
foreach pattern $west_patterns {
    set matched [insts_matching $pattern]
    if {[llength $matched] == 0} {
        error "floorplan: no cell matches $pattern"
    }
    foreach inst $matched {
        $west_group addInst $inst
        incr west_count
    }
}
puts "floorplan: $band_count cells in the clamp band, $west_count cells at the west end"

# The registers behind the band's enables (the clamp enable and the
# region's clock enable) join the band. Held at the west end with the
# power controller, the clamp enable's tree crossed 255 um of spine to
# 212 gates and set the slowest path into the slices.
foreach inst [clamp_enable_registers CLAMP_BAND WEST_END] {
    $west_group removeInst $inst
    $band_group addInst $inst
    puts "floorplan: [$inst getName] moves from the west end into the clamp band"
}

# Port buffers of the north and south edges stand in the rows along
# those edges. On the south edge, where about 700 ports of a column
# crowd, an exclusive fence keeps every other cell out. OpenROAD's
# placement check stops with an index out of range on a fence in the
# top rows of the core, so the north edge, with about 130 ports a
# column, has its rows and no fence. Global placement still spreads
# cells into empty rows, so both are blocked until the port buffers
# come.
foreach {name y1 y2} [list \
        PORT_SOUTH [dbu_to_um [$core_box yMin]] [dbu_to_um $south_port_top] \
        PORT_NORTH [dbu_to_um $north_port_bottom] [dbu_to_um $north_port_top]] {
    if {$name eq "PORT_SOUTH"} {
        set fence [odb::dbRegion_create $block $name]
        $fence setRegionType EXCLUSIVE
        odb::dbBox_create $fence [um_to_dbu $west_x] [um_to_dbu $y1] \
            [um_to_dbu [expr {$west_x + $row_width}]] [um_to_dbu $y2]
        odb::dbGroup_create $fence $name
    }
    odb::dbBlockage_create $block [um_to_dbu $west_x] [um_to_dbu $y1] \
        [um_to_dbu [expr {$west_x + $row_width}]] [um_to_dbu $y2]
}

# ------------------------------------------------------------------
# Taps
# ------------------------------------------------------------------

tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# tapcell leaves short row pieces without a tap; each gets one at its
# west end, so no cell there is beyond the tap distance.
set tap_cell [[ord::get_db] findMaster $tap_master]
set tapped [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $tap_master} {
        lassign [$inst getLocation] x y
        dict lappend tapped $y $x
    }
}
set added 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set has_tap 0
    if {[dict exists $tapped [$box yMin]]} {
        foreach x [dict get $tapped [$box yMin]] {
            if {$x >= [$box xMin] && $x < [$box xMax]} {
                set has_tap 1
                break
            }
        }
    }
    if {!$has_tap} {
        set inst [odb::dbInst_create $block $tap_cell "TAP_ROW_[$row getName]"]
        $inst setOrient [$row getOrient]
        $inst setLocation [$box xMin] [$box yMin]
        $inst setPlacementStatus LOCKED
        incr added
    }
}
puts "floorplan: $added row pieces tapped by hand"

# ------------------------------------------------------------------
# Layers and the chip's M7 tracks
# ------------------------------------------------------------------

set_routing_layers -signal $signal_layers -clock $clock_layers

# Obstructions over the whole height keep a third of the M7 tracks
# free for the chip. The bands start at the die's west edge, so that
# the last, partial period still holds a whole band.
set m7          [[ord::get_db_tech] findLayer M7]
set track_grid  [$block findTrackGrid $m7]
set m7_half     [expr {[dbu_to_um [$m7 getWidth]] / 2.0}]
set m7_offset   [dbu_to_um [lindex [$track_grid getGridX] 0]]
set m7_pitch    [dbu_to_um [expr {[lindex [$track_grid getGridX] 1] - [lindex [$track_grid getGridX] 0]}]]
set band_tracks [expr {round($m7_reserved / $m7_pitch)}]
if {![on_grid $m7_reserved $m7_pitch] || ![on_grid $m7_reserved_at $m7_pitch]
    || abs($m7_period - 3 * $m7_reserved) > 0.0005} {
    error [format "floorplan: M7 bands of %.3f um every %.3f um at %.3f um are not a third of the %.3f um tracks" \
        $m7_reserved $m7_period $m7_reserved_at $m7_pitch]
}
set bands {}
for {set start 0.0} {$start + $m7_reserved_at < $die_width} {set start [expr {$start + $m7_period}]} {
    set x1 [expr {max($start + $m7_reserved_at + $m7_offset - $m7_half, 0.0)}]
    set x2 [expr {min($x1 + $m7_reserved, $die_width)}]
    odb::dbObstruction_create $block $m7 [um_to_dbu $x1] 0 [um_to_dbu $x2] [um_to_dbu $die_height]
    lappend bands [list [um_to_dbu $x1] [um_to_dbu $x2]]
}

# A track is kept when its whole wire lies in a band
set tracks [$track_grid getGridX]
set kept_tracks 0
set half_dbu [um_to_dbu $m7_half]
foreach x $tracks {
    foreach band $bands {
        lassign $band x1 x2
        if {$x - $half_dbu >= $x1 && $x + $half_dbu <= $x2} {
            incr kept_tracks
            break
        }
    }
}
puts [format "floorplan: %d M7 bands of %d tracks keep %d of %d tracks for the chip (%.2f%%)" \
    [llength $bands] $band_tracks $kept_tracks [llength $tracks] [expr {100.0 * $kept_tracks / [llength $tracks]}]]
if {3 * $kept_tracks < [llength $tracks]} {
    error "floorplan: the chip's M7 bands keep fewer than a third of the tracks"
}

# The power grid puts a VDD and VSS strap pair on every column's centre
# line, so each centre line must stand clear of the bands
for {set column 0} {$column < 4} {incr column} {
    set centre [expr {$west_x + $column * $column_pitch + $slice_width / 2.0}]
    set clearance 1e9
    foreach band $bands {
        lassign $band x1 x2
        set x1 [dbu_to_um $x1]
        set x2 [dbu_to_um $x2]
        if {$centre > $x1 && $centre < $x2} {
            set clearance 0.0
        } else {
            set clearance [expr {min($clearance, abs($centre - $x1), abs($centre - $x2))}]
        }
    }
    puts [format "floorplan: column %d centre line at x %.3f um, %.3f um from the nearest M7 band" $column $centre $clearance]
    if {$clearance < $centre_clearance} {
        error [format "floorplan: column %d's centre line at x %.3f um lies within %.3f um of an M7 band" \
            $column $centre $centre_clearance]
    }
}

# ------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------

# Bit c of a port of width 8 W belongs to channel c
proc channel_bits {port_names channel} {
    set bits {}
    foreach name $port_names {
        set ports [get_ports -quiet "${name}\[*\]"]
        if {[llength $ports] == 0} {
            error "floorplan: port $name is missing"
        }
        set width [expr {[llength $ports] / 8}]
        for {set bit [expr {$channel * $width}]} {$bit < ($channel + 1) * $width} {incr bit} {
            lappend bits "${name}\[$bit\]"
        }
    }
    return $bits
}

# Each channel's pins lie within its own slice's column. Both channels
# of a column share its span, so the pins can line up with the slice
# pins they serve and wires leave the edge without jogs.
set grouped {}
foreach name [concat $north_row $south_row] {
    set channel [string range $name [string length u_slice] end]
    set box  [[$block findInst $name] getBBox]
    set span [format "%.3f-%.3f" [dbu_to_um [$box xMin]] [dbu_to_um [$box xMax]]]
    set bits [channel_bits $south_ports $channel]
    set_io_pin_constraint -pin_names $bits -region bottom:$span
    set grouped [concat $grouped $bits]
    set bits [channel_bits $north_ports $channel]
    set_io_pin_constraint -pin_names $bits -region top:$span
    set grouped [concat $grouped $bits]
}

# West edge pins face the controllers at the spine's west end
set west_names {}
foreach name $west_ports {
    set ports [get_ports -quiet $name]
    if {[llength $ports] == 0} {
        error "floorplan: port $name is missing"
    }
    foreach port $ports {
        lappend west_names [get_full_name $port]
    }
}
set_io_pin_constraint -pin_names $west_names -region left:[format "%.2f-%.2f" $spine_bottom $spine_top]
set grouped [concat $grouped $west_names]

# Every port must fall in exactly one group
if {[llength [lsort -unique $grouped]] != [llength $grouped]} {
    error "floorplan: a port falls in two pin groups"
}
foreach port [get_ports *] {
    if {[lsearch -exact $grouped [get_full_name $port]] < 0} {
        error "floorplan: port [get_full_name $port] is in no pin group"
    }
}

place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical

# ------------------------------------------------------------------
# Results
# ------------------------------------------------------------------

set dbu       [$block getDbUnitsPerMicron]
set core_box  [$block getCoreArea]
set core_um2  [expr {double([$core_box dx]) * [$core_box dy] / $dbu / $dbu}]
set cell_um2  0.0
set macro_um2 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_um2 [expr {$macro_um2 + $area}]
    } else {
        set cell_um2 [expr {$cell_um2 + $area}]
    }
}
puts [format "floorplan: core %.1f um2, slices %.1f um2, cells and taps %.1f um2, %.1f%% of the free core" \
    $core_um2 $macro_um2 $cell_um2 [expr {100.0 * $cell_um2 / ($core_um2 - $macro_um2)}]]

write_db $build_dir/2_floorplan.odb

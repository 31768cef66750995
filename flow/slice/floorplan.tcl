# ------------------------------------------------------------------
# floorplan.tcl: slice outline, macros, taps, pins and scan swap
# ------------------------------------------------------------------

source flow/common/platform.tcl
source flow/common/checks.tcl
source flow/slice/settings.tcl
set build_dir $::env(SLICE_DIR)

read_views SS
read_verilog $build_dir/1_synth.v
link_design $design_name
bar_cells
read_sdc $::env(SLICE_SDC)
set_wire_values

# ------------------------------------------------------------------
# Outline and rows
# ------------------------------------------------------------------

initialize_floorplan -die_area $die_area -core_area $core_area -site $site_name
source $platform_dir/openRoad/make_tracks.tcl

# ------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------

# Counter SRAMs in a row flush with the north edge of the west part,
# stripe SRAMs flush with the south edge beside the copy pins. Every
# SRAM keeps R0, so its pins face the logic channel on its west side.
set block [ord::get_db_block]

proc macros_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found $inst
        }
    }
    return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

proc place_row {master_name x_list y} {
    set insts [macros_of $master_name]
    if {[llength $insts] != [llength $x_list]} {
        error "floorplan: [llength $insts] instances of $master_name, the plan has [llength $x_list]"
    }
    foreach inst $insts x $x_list {
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0 -exact
        $inst setPlacementStatus FIRM
    }
}

place_row $counter_master $counter_x $counter_y
place_row $stripe_master  $stripe_x  $stripe_y
check_macros

# ------------------------------------------------------------------
# Taps
# ------------------------------------------------------------------

tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# The tap also serves as end cap, so every row piece starts and ends on
# a tap, even the short ones beside the SRAMs. A piece without one
# stops the flow.
set taps_at {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $tap_master} {
        lassign [$inst getLocation] x y
        dict lappend taps_at $y $x
    }
}
foreach row [$block getRows] {
    set box [$row getBBox]
    set has_tap 0
    set row_taps [expr {[dict exists $taps_at [$box yMin]] ? [dict get $taps_at [$box yMin]] : {}}]
    foreach x $row_taps {
        if {$x >= [$box xMin] && $x < [$box xMax]} {
            set has_tap 1
            break
        }
    }
    if {!$has_tap} {
        error "floorplan: row [$row getName] has no tap"
    }
}
puts "floorplan: [llength [$block getRows]] row pieces, each with a tap"

# ------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------

# Every port must fall in exactly one group
set grouped {}
foreach {region patterns} $pin_groups {
    set names {}
    foreach pattern $patterns {
        foreach port [get_ports -quiet $pattern] {
            lappend names [get_full_name $port]
        }
    }
    if {[llength $names] == 0} {
        error "floorplan: no port matches the group at $region"
    }
    set_io_pin_constraint -pin_names $names -region $region
    set grouped [concat $grouped $names]
}
set all_names {}
foreach port [get_ports *] {
    lappend all_names [get_full_name $port]
}
if {[llength [lsort -unique $grouped]] != [llength $grouped]} {
    error "floorplan: a port falls in two pin groups"
}
foreach name $all_names {
    if {[lsearch -exact $grouped $name] < 0} {
        error "floorplan: port $name is in no pin group"
    }
}

place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical

# ------------------------------------------------------------------
# Scan swap
# ------------------------------------------------------------------

source flow/scan/swap.tcl

# ------------------------------------------------------------------
# Results
# ------------------------------------------------------------------

set core_box [$block getCoreArea]
set dbu      [$block getDbUnitsPerMicron]
set core_um2 [expr {double([$core_box dx]) * [$core_box dy] / $dbu / $dbu}]
array set area {cells 0.0 taps 0.0 macros 0.0}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set um2    [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set kind macros
    } elseif {[$master getName] eq $tap_master} {
        set kind taps
    } else {
        set kind cells
    }
    set area($kind) [expr {$area($kind) + $um2}]
}
set used_um2 [expr {$area(cells) + $area(taps) + $area(macros)}]
puts [format "floorplan: die %s um, core %.1f um2" [lrange $die_area 2 3] $core_um2]
puts [format "floorplan: standard cells %.1f um2, taps %.1f um2, macros %.1f um2, utilization %.1f%%" \
    $area(cells) $area(taps) $area(macros) [expr {100.0 * $used_um2 / $core_um2}]]

# A netlist that the fixed outline no longer fits at the plan's
# utilization needs a new plan, not a quiet change of density
set utilization [expr {$used_um2 / $core_um2}]
if {abs($utilization - $target_utilization) > $utilization_band} {
    error [format "floorplan: utilization %.1f%% is more than %.0f points from the plan's %.0f%%" \
        [expr {100.0 * $utilization}] [expr {100.0 * $utilization_band}] [expr {100.0 * $target_utilization}]]
}

write_db $build_dir/2_floorplan.odb

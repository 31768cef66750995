# ------------------------------------------------------------------
# slice.tcl: functional patch on the released slice database
# ------------------------------------------------------------------

source flow/common/platform.tcl
source flow/common/checks.tcl
source flow/slice/settings.tcl
source flow/eco/common.tcl
source $::env(TIMER_EXTRACT)
set start_dir  $::env(ECO_START_DIR)
set build_dir  $::env(ECO_SLICE_DIR)
set report_dir $build_dir/reports
file mkdir $report_dir

read_corner_views $repair_corners 0
read_db $start_dir/final.odb
bar_cells
set ::clock_tree_built 1
read_sdc $::env(SLICE_SDC)
set_propagated_clock [all_clocks]
set_wire_values
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
set eco_rules $platform_dir/rcx_patterns.rules

# ------------------------------------------------------------------
# Start
# ------------------------------------------------------------------

extract_for_timer $eco_rules
set before      [eco_timing before $repair_corners]
set eco_start_slack [start_slack $repair_corners]
set start_cells [placed_cells]
set start_wires [wire_shapes]

# ------------------------------------------------------------------
# Patch points
# ------------------------------------------------------------------

# The loads that take the patched count_open, found by simulation
# against the patched RTL's netlist
source $::env(ECO_LOCATE)

# A load on a net that carries count_open's complement takes an OR with
# restart_clear, one on a net that carries count_open an AND with its
# complement. Each group gets one gate, fed from the first load's net.
set groups [dict create]
foreach load $eco_loads {
    lassign $load inst_name pin_name polarity
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL" || [$inst findITerm $pin_name] eq "NULL"} {
        error "eco: pin $inst_name/$pin_name is not in the start database"
    }
    dict lappend groups $polarity [$inst findITerm $pin_name]
}
set patch_cells {}
set patch_nets  {}
foreach polarity [lsort [dict keys $groups]] {
    set loads [dict get $groups $polarity]
    set source [[lindex $loads 0] getNet]
    if {$polarity eq "negative"} {
        set master OR2x2_ASAP7_75t_R
        set guard  [lindex [dict get $eco_guard positive] 0]
    } else {
        set master AND2x2_ASAP7_75t_R
        set guard  [lindex [dict get $eco_guard negative] 0]
    }
    if {$guard eq ""} {
        error "eco: no net carries restart_clear in the polarity that the $polarity loads need"
    }
    set name [format "eco_count_open_%s" $polarity]
    set inst [insert_gate $name $master $source [$block findNet $guard] $loads A B Y]
    lappend patch_cells $inst
    lappend patch_nets [$source getName] $guard [[[$inst findITerm Y] getNet] getName]
    puts "eco: $name ($master) from [$source getName] and $guard to [llength $loads] loads"
}

# ------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------

# Start cells are locked, so that legalization moves only the new ones
# into the sites that the fill gives up
global_route -start_incremental
place_new_cells $patch_cells
global_connect
check_placement -verbose
check_supplies

# ------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------

foreach name [lsort -unique $patch_nets] {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental
detailed_route -output_drc $report_dir/eco_route_drc.rpt \
    -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer
global_connect

# ------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------

extract_for_timer $eco_rules
set patched [eco_timing patched $repair_corners]
set eco_slew_margin 20
set eco_cap_margin  10
if {[eco_needs_repair $repair_corners $setup_margin $hold_margin]} {
    source $::env(ECO_REPAIR_HOOK)
    extract_for_timer $eco_rules
} else {
    puts "eco: setup, hold, slew and capacitance meet the ECO stage's aims; no repair"
}

# ------------------------------------------------------------------
# Results
# ------------------------------------------------------------------

set markers [router_markers $report_dir/eco_markers.rpt]
set after   [eco_timing after $repair_corners]
check_placement -verbose
check_supplies

write_db  $build_dir/7_eco.odb
eco_summary $report_dir/eco_summary.txt $start_cells $start_wires $markers [concat $before $patched $after]
if {$markers > 0} {
    error "eco: $markers router markers after the patch"
}

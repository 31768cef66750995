# ------------------------------------------------------------------
# ir_power.tcl: instance power of the region-off workload
# ------------------------------------------------------------------

# Run from the project root in sta, with IR_CORNER, IR_SDC,
# IR_TOP_NETLIST, IR_SLICE_NETLIST, IR_TOP_SPEF, IR_SLICE_SPEF and
# IR_POWER (the table written) set.

set top_module   tisza_rbl
set slice_module rbl_slice
set region       u_region

# The specification's SRAM power for IR analysis, in W
set macro_power {fakeram_256x128 4.0e-3 fakeram7_128x64 2.5e-3}

# Activity per cycle of the port's clock. Host requests arrive every
# cycle with random records, and channel completions and copy data are
# taken at the same rate. Resets, pwr_good and the test controls stay
# still in use.
set data_activity 0.5
set core_ports {host_req_valid host_req_data chan_req_ready chan_cpl_valid chan_cpl_data
                copy_rd_valid copy_rd_data copy_wr_ready}
set ring_ports {ring_in_valid ring_in_data}
set still_ports {rst_n ring_rst_n pwr_good test_mode scan_en scan_in}

proc stop {message} {
    puts "FAIL region-off power: $message"
    exit 1
}

proc setting {name} {
    if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
        stop "$name is not set"
    }
    return [string trim $::env($name)]
}

proc input_file {name} {
    if {![file readable $name] || [file size $name] == 0} {
        stop "$name is missing or empty"
    }
    return $name
}

set corner        [setting IR_CORNER]
set top_netlist   [input_file [setting IR_TOP_NETLIST]]
set slice_netlist [input_file [setting IR_SLICE_NETLIST]]
set top_spef      [input_file [setting IR_TOP_SPEF]]
set slice_spef    [input_file [setting IR_SLICE_SPEF]]
set sdc_files     [lmap file [setting IR_SDC] {input_file $file}]
set table         [setting IR_POWER]
file delete $table

# ------------------------------------------------------------------
# Design
# ------------------------------------------------------------------

set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT RVT SLVT} {
    read_liberty [input_file $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz]
    read_liberty [input_file $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz]
    read_liberty [input_file $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz]
    read_liberty [input_file $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz]
    read_liberty [input_file $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib]
}
read_liberty [input_file $lib_dir/fakeram_256x128.lib]
read_liberty [input_file $lib_dir/fakeram7_128x64.lib]

read_verilog $slice_netlist
read_verilog $top_netlist
link_design $top_module

set slices [lmap cell [get_cells -filter "ref_name == $slice_module" *] {get_full_name $cell}]
if {[llength $slices] == 0} {
    stop "the top holds no $slice_module instance"
}

read_spef $top_spef
foreach slice $slices {
    read_spef -path $slice $slice_spef
}

# A net across a slice pin is read as one network, or the wire on the
# far side of the pin and its switching power are lost
source [file join [file dirname [info script]] spef_join.tcl]
set crossing_spef [file rootname $table]_crossings.spef
lassign [spef_join::write_crossings $top_spef $slice_spef $slices $crossing_spef] \
    joined_nets joined_pins open_ports
puts "region-off power: $joined_nets nets joined at $joined_pins slice pins, $open_ports slice pins without a net inside"
read_spef $crossing_spef

# Every driver with a net must have all of its parasitics (open outputs
# of spare cells have no wire to annotate)
if {[catch {spef_join::unannotated ${table}.unannotated.txt} found]} {
    stop $found
}
lassign $found open_outputs missing
if {[llength $missing] > 0} {
    stop "[llength $missing] drivers without parasitics or with part of them, first [lrange $missing 0 4]"
}
puts "region-off power: $open_outputs output pins without a net (spare cells) carry no wire"

# ------------------------------------------------------------------
# Mode and activity
# ------------------------------------------------------------------

# The region-off mode holds the clamps at 0, so the slices see no move
foreach file $sdc_files {
    source $file
}
read_spef $top_spef
read_spef $crossing_spef

set_power_activity -input_ports [get_ports $core_ports] -activity $data_activity -duty 0.5 -clock clk
set_power_activity -input_ports [get_ports $ring_ports] -activity $data_activity -duty 0.5 -clock ring_clk
set_power_activity -input_ports [get_ports $still_ports] -activity 0

# ------------------------------------------------------------------
# Instance power
# ------------------------------------------------------------------

proc plain_name {object} {
    return [string map {\\ {}} [get_full_name $object]]
}

set scene [sta::cmd_scene]
set handle [open $table w]
puts $handle "# instance\twatts"
set top_total    0.0
set region_total 0.0
set region_cells 0
set slice_total  0.0
set crossing_total   0.0
set crossing_drivers 0
set drivers [dict create]
foreach driver [spef_join::crossing_drivers] {
    dict set drivers $driver 1
}
foreach cell [get_cells *] {
    set name [plain_name $cell]
    if {[get_property $cell ref_name] eq $slice_module} {
        set watts 0.0
        set macros 0
        foreach leaf [get_cells $name/*] {
            set master [get_property $leaf ref_name]
            if {[dict exists $macro_power $master]} {
                set watts [expr {$watts + [dict get $macro_power $master]}]
                incr macros
            } else {
                set leaf_watts [lindex [sta::instance_power $leaf $scene] 3]
                set watts [expr {$watts + $leaf_watts}]
                if {[dict exists $drivers [plain_name $leaf]]} {
                    set crossing_total [expr {$crossing_total + $leaf_watts}]
                    incr crossing_drivers
                }
            }
        }
        puts [format "region-off power: %s %.2f mW with %d SRAMs" $name [expr {$watts * 1e3}] $macros]
        set slice_total [expr {$slice_total + $watts}]
    } else {
        set watts [lindex [sta::instance_power $cell $scene] 3]
        if {[string match "$region/*" $name]} {
            set region_total [expr {$region_total + $watts}]
            incr region_cells
            continue
        }
        set top_total [expr {$top_total + $watts}]
        if {[dict exists $drivers $name]} {
            set crossing_total [expr {$crossing_total + $watts}]
            incr crossing_drivers
        }
    }
    puts $handle "$name\t$watts"
}
close $handle

puts [format "region-off power: slices %.1f mW, top always-on cells %.1f mW" \
    [expr {$slice_total * 1e3}] [expr {$top_total * 1e3}]]
puts [format "region-off power: %d region cells left out, %.2f mW if they were powered" \
    $region_cells [expr {$region_total * 1e3}]]
puts [format "region-off power: %d drivers of crossing nets %.2f mW" \
    $crossing_drivers [expr {$crossing_total * 1e3}]]
if {$slice_total <= 0 || $top_total <= 0} {
    stop "no power found"
}
if {$crossing_drivers == 0} {
    stop "no driver of a crossing net among the instances"
}
exit 0

# ------------------------------------------------------------------
# handoff_sdc.tcl: one mode's resolved top SDC
# ------------------------------------------------------------------

# The mode's files are read on the routed top at SS, with the slices by
# their SS view and the sign-off extraction, and written back by the
# timer. Port budgets then name the register clock pin that they count
# from, and no file of the sign-off command is sourced by the result.

proc stop {message} {
    puts "FAIL hand-off SDC: $message"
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

set mode      [setting HANDOFF_MODE]
set netlist   [input_file [setting HANDOFF_TOP_NETLIST]]
set slice_lib [input_file [setting HANDOFF_SLICE_LIB]]
set spef      [input_file [setting HANDOFF_TOP_SPEF]]
set sdc_files [lmap file [setting HANDOFF_SDC] {input_file $file}]
set out       [setting HANDOFF_SDC_OUT]

# ------------------------------------------------------------------
# Libraries and netlist
# ------------------------------------------------------------------

set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT RVT SLVT} {
    read_liberty [input_file $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz]
    read_liberty [input_file $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz]
    read_liberty [input_file $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz]
    read_liberty [input_file $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz]
    read_liberty [input_file $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib]
}
read_liberty [input_file $lib_dir/fakeram_256x128.lib]
read_liberty [input_file $lib_dir/fakeram7_128x64.lib]
read_liberty $slice_lib

read_verilog $netlist
link_design tisza_rbl
read_spef $spef

# ------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------

set ::clock_tree_built 1
foreach file $sdc_files {
    source $file
}
foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
        set_propagated_clock $clock
    }
}
if {[llength [all_clocks]] == 0} {
    stop "mode $mode defines no clock"
}

file mkdir [file dirname $out]
write_sdc -no_timestamp -digits 4 $out
if {![file exists $out] || [file size $out] == 0} {
    stop "no SDC written to $out"
}
puts "hand-off SDC: mode $mode, [llength [all_clocks]] clocks, written to $out"

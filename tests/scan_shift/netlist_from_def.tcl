# ------------------------------------------------------------------
# netlist_from_def.tcl: Verilog netlist of a placed top DEF
# ------------------------------------------------------------------

source flow/common/platform.tcl
set_thread_count 1

foreach file $lef_files {
    read_lef $file
}
read_lef $::env(NETLIST_SLICE_LEF)
read_def $::env(NETLIST_DEF)

# Tap cells carry no function
write_verilog -remove_cells [list $tap_master] $::env(NETLIST_OUT)

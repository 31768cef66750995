# ------------------------------------------------------------------
# finish.tcl: slice final database, DEF, netlist and timing
# ------------------------------------------------------------------

source flow/common/platform.tcl
source flow/common/checks.tcl
source flow/slice/settings.tcl
set build_dir  $::env(SLICE_DIR)
set report_dir $build_dir/reports
file mkdir $report_dir

read_corner_views $repair_corners 0
read_db $build_dir/7_eco.odb
bar_cells
set ::clock_tree_built 1
read_sdc $::env(SLICE_SDC)
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------

check_placement -verbose
global_connect
check_supplies
check_macros
check_port_buffers {clk ring_clk}
set block [ord::get_db_block]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
        error "finish: net [$net getName] has no wire"
    }
}

# ------------------------------------------------------------------
# Hand-off files
# ------------------------------------------------------------------

write_db  $build_dir/final.odb
write_def $build_dir/final.def

# The netlist leaves out taps, fill and decaps, which carry no signal
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $build_dir/final.v

# ------------------------------------------------------------------
# Timing on extracted wires
# ------------------------------------------------------------------

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/final.spef
read_spef $build_dir/final.spef

report_clock_skew > $report_dir/final_skew.rpt
report_clock_latency > $report_dir/final_latency.rpt
foreach corner [string tolower $repair_corners] {
    report_checks -corner $corner -path_delay max -group_path_count 10 -fields {slew cap fanout} \
        > $report_dir/final_setup_$corner.rpt
    report_checks -corner $corner -path_delay min -group_path_count 10 -fields {slew cap fanout} \
        > $report_dir/final_hold_$corner.rpt
}

set summary [open $report_dir/final_summary.txt w]
foreach line [concat [design_figures] [timing_figures $repair_corners]] {
    puts $line
    puts $summary $line
}
close $summary

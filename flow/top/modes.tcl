# ------------------------------------------------------------------
# modes.tcl: placed top timed in one sign-off mode
# ------------------------------------------------------------------

source flow/common/platform.tcl
source flow/top/settings.tcl
set build_dir   $::env(TOP_DIR)
set reports_dir $build_dir/reports
set mode        $::env(TOP_MODE)
set_thread_count $layout_threads

read_views SS
read_lef $::env(SLICE_LEF)
read_liberty $::env(SLICE_LIB)
read_db $build_dir/4_place.odb
foreach sdc $::env(TOP_MODE_SDCS) {
    read_sdc $sdc
}
set_wire_values
set_wire_rc -signal -layers {M6 M7}
estimate_parasitics -placement

set wns_ns [expr {[sta::worst_slack_cmd max] * 1e9}]
set tns_ns [expr {[sta::total_negative_slack_cmd max] * 1e9}]
set whs_ns [expr {[sta::worst_slack_cmd min] * 1e9}]
report_checks -path_delay max -group_path_count 5 -fields {slew cap} -digits 1 \
    > $reports_dir/4_place_$mode.rpt
report_checks -path_delay max -to [get_ports scan_out*] -format end -group_path_count 18 -digits 1 \
    >> $reports_dir/4_place_$mode.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 >> $reports_dir/4_place_$mode.rpt

set handle [open $reports_dir/4_place_$mode.txt w]
puts $handle [format "%-9s setup_wns_ns %.3f setup_tns_ns %.3f hold_wns_ns %.3f" $mode $wns_ns $tns_ns $whs_ns]
close $handle
puts [format "modes: %s setup WNS %.3f ns, TNS %.3f ns, hold WNS %.3f ns" $mode $wns_ns $tns_ns $whs_ns]

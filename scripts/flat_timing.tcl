# ------------------------------------------------------------------
# flat_timing.tcl: top and slices timed flat, one mode and corner
# ------------------------------------------------------------------

# Run from the project root in sta, with FLAT_MODE, FLAT_CORNER (SS or
# FF), FLAT_SDC, FLAT_TOP_NETLIST, FLAT_SLICE_NETLIST, FLAT_TOP_SPEF,
# FLAT_SLICE_SPEF and FLAT_OUT set.

set top_module   tisza_rbl
set slice_module rbl_slice

proc stop {message} {
    puts "FAIL flat timing: $message"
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

set mode   [setting FLAT_MODE]
set corner [setting FLAT_CORNER]
set out    [setting FLAT_OUT]
if {$corner ni {SS FF}} {
    stop "corner '$corner' is neither SS nor FF"
}

set top_netlist   [input_file [setting FLAT_TOP_NETLIST]]
set slice_netlist [input_file [setting FLAT_SLICE_NETLIST]]
set top_spef      [input_file [setting FLAT_TOP_SPEF]]
set slice_spef    [input_file [setting FLAT_SLICE_SPEF]]
set sdc_files     [lmap file [setting FLAT_SDC] {input_file $file}]

set session    ${mode}_$corner
set figures    $out/$session.txt
file mkdir $out
file delete $figures

# ------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------

set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set lib_files {}
foreach vt {LVT RVT SLVT} {
    lappend lib_files $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
    lappend lib_files $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    lappend lib_files $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
    lappend lib_files $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
    lappend lib_files $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
lappend lib_files $lib_dir/fakeram_256x128.lib $lib_dir/fakeram7_128x64.lib

# The clock gate's falling arc carries a condition that disables its
# default arc, so a gate held open by scan_en in shift passes no rising
# edge and its registers go untimed. A copy of each sequential library
# without that condition is read instead.
set lib_copies $out/liberty_$session
file mkdir $lib_copies
set gate_arcs 0
foreach file $lib_files {
    input_file $file
    if {![string match *_SEQ_* $file]} {
        read_liberty $file
        continue
    }
    set handle [open $file]
    set text [read $handle]
    close $handle
    set pattern {(timing_type : combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";}
    incr gate_arcs [regsub -all $pattern $text {\1} text]
    set copy $lib_copies/[file tail $file]
    set handle [open $copy w]
    puts -nonewline $handle $text
    close $handle
    read_liberty $copy
}
puts "flat timing: $gate_arcs clock gate arcs freed of their condition"

# ------------------------------------------------------------------
# Netlists
# ------------------------------------------------------------------

read_verilog $slice_netlist
read_verilog $top_netlist
link_design $top_module

set slices [lmap cell [get_cells -filter "ref_name == $slice_module" *] {get_full_name $cell}]
if {[llength $slices] == 0} {
    stop "the top holds no $slice_module instance"
}
puts "flat timing: [llength $slices] slices ($slices)"

# ------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------

# Every slice copy takes the one extraction of the slice's layout
read_spef $top_spef
foreach slice $slices {
    read_spef -path $slice $slice_spef
}

# ------------------------------------------------------------------
# Nets across the slice boundary
# ------------------------------------------------------------------

# The wire on the far side of a slice pin is lost when each level is
# read alone, and came out as no delay and no slew. The joined nets are
# read after the others.
source [file join [file dirname [info script]] spef_join.tcl]

set crossing_spef $out/${session}_crossings.spef
lassign [spef_join::write_crossings $top_spef $slice_spef $slices $crossing_spef] \
    joined_nets joined_pins open_ports
puts "flat timing: $joined_nets nets joined at $joined_pins slice pins, $open_ports slice pins without a net inside"
read_spef $crossing_spef

with_output_to_variable annotation {report_parasitic_annotation}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    stop "no parasitic annotation report"
}
# Every driver with a net must have all of its parasitics (open outputs
# of spare cells have no wire to annotate)
if {[catch {spef_join::unannotated $out/${session}_unannotated.txt} found]} {
    stop $found
}
lassign $found open_outputs missing
if {[llength $missing] > 0} {
    stop "[llength $missing] drivers without parasitics or with part of them, first [lrange $missing 0 4], see $out/${session}_unannotated.txt"
}
puts "flat timing: $open_outputs output pins without a net (spare cells) carry no wire"

# ------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------

# The port budgets count from the mean clock arrival of the routed tree
set ::clock_tree_built 1
foreach file $sdc_files {
    source $file
}
foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
        set_propagated_clock $clock
    }
}
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# The arrival queries in the SDC freeze each net's reduced model before
# set_load applies, so the top's parasitics are read again, and the
# joined nets after them.
read_spef $top_spef
read_spef $crossing_spef

# ------------------------------------------------------------------
# Slack
# ------------------------------------------------------------------

set results {}
set failed 0
foreach side {setup hold} delay {max min} {
    set worst [worst_slack -$delay]
    if {abs($worst) > 1e20} {
        stop "$mode $corner: no constrained $side path"
    }
    set total      [total_negative_slack -$delay]
    set violations [sta::endpoint_violation_count $delay]
    set report     $out/${session}_$side.rpt
    report_checks -path_delay $delay -group_path_count 10 -endpoint_path_count 1 \
        -fields {slew cap input_pins} -digits 1 > $report
    report_checks -path_delay $delay -group_path_count 20 -format end >> $report
    report_checks -path_delay $delay -slack_max 0 -group_path_count 100000 -format end \
        > $out/${session}_${side}_violators.rpt
    set handle [open $report]
    set text [read $handle]
    close $handle
    if {![regexp {slack \((MET|VIOLATED)\)} $text]} {
        stop "$report holds no path"
    }
    set path [lindex [find_timing_paths -path_delay $delay -sort_by_slack] 0]
    set endpoint [get_full_name [get_property $path endpoint]]
    lappend results $side [list $worst $total $violations $endpoint]
    if {$worst < 0} {
        incr failed
    }
}

# ------------------------------------------------------------------
# Figures
# ------------------------------------------------------------------

lassign [dict get $results setup] setup_wns setup_tns setup_count setup_end
lassign [dict get $results hold] hold_wns hold_tns hold_count hold_end
set verdict [expr {$failed ? "fail" : "pass"}]
set line [format "%-9s %-3s %9.1f %10.1f %6d %9.1f %10.1f %6d  %s" $mode $corner \
    $setup_wns $setup_tns $setup_count $hold_wns $hold_tns $hold_count $verdict]
set handle [open $figures w]
puts $handle $line
puts $handle "  worst setup endpoint: $setup_end"
puts $handle "  worst hold endpoint:  $hold_end"
close $handle
puts "flat timing: $line"
puts "flat timing: worst setup at $setup_end, worst hold at $hold_end"

if {$failed} {
    puts "FAIL flat timing: negative slack in $mode at $corner"
    exit 1
}
puts "PASS flat timing: $mode at $corner"
exit 0

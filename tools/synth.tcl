# ------------------------------------------------------------------
# synth.tcl: synthesis of the slice and the top
# ------------------------------------------------------------------

set level    [lindex $argv 0]
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir  $platform/lib/NLDM
set out_dir  $::env(SYNTH_OUT)
file mkdir $out_dir

switch -- $level {
    slice   { set top rbl_slice }
    top     { set top tisza_rbl }
    default { error "synth.tcl: level must be slice or top, not '$level'" }
}

# ------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------

# Standard cells first, since the first file sets the time unit (ps)
foreach vt {LVT RVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
read_liberty $lib_dir/fakeram_256x128.lib
read_liberty $lib_dir/fakeram7_128x64.lib

# The top takes the placed slice as a timing model
if {$level eq "top"} {
    read_liberty $::env(SLICE_LIB)
}

# ------------------------------------------------------------------
# Cell choice
# ------------------------------------------------------------------

# DFFHQx4 has no scan twin, and every register must become SDFHx* later.
# Scan cells, clock gates, latches and other flop kinds are barred; the
# clock gates of the RTL wrappers are instantiated and stay. FAx1 is the
# only full adder and cannot be sized, so a ripple of it on a long sum
# missed the clock by 0.2 ns after placement.
set_dont_use {
    *x1p*_ASAP7* *xp*_ASAP7* FAx1_*
    DFFHQx4_* DFFLQ* DFFASRHQN* SDF* ICG* DHLx* DLLx*
}

# ------------------------------------------------------------------
# Sources
# ------------------------------------------------------------------

proc json_list {text key} {
    if {![regexp "\"$key\"\\s*:\\s*\\\[(\[^\\\]\]*)\\\]" $text -> body]} {
        return {}
    }
    return [regexp -all -inline {[^\s",]+} $body]
}

# make passes the list of designs/NAME.json, or its own where none exists
set design_json designs/$level.json
set includes {}
if {[info exists ::env(RTL_FILES)] && [string trim $::env(RTL_FILES)] ne ""} {
    set files $::env(RTL_FILES)
} elseif {[file exists $design_json]} {
    set handle [open $design_json]
    set text   [read $handle]
    close $handle
    set files    [json_list $text files]
    set includes [json_list $text inc]
} else {
    error "synth.tcl: no RTL_FILES and no $design_json"
}
if {$level eq "top"} {
    read_rtl -blackbox rbl_slice
}
foreach dir $includes {
    read_rtl -include $dir
}
set parameters [expr {[info exists ::env(RTL_PARAMETERS)] ? $::env(RTL_PARAMETERS) : ""}]
foreach {name value} [split $parameters " ="] {
    if {$name ne ""} {
        read_rtl -parameter $name=$value
    }
}
read_rtl -top $top $files

# ------------------------------------------------------------------
# Registers
# ------------------------------------------------------------------

# Registers keep their RTL names and values for the sign-off register check
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# The top keeps the switched region as a module of its own, so that its
# cells can be fenced on VDD_RB and no logic is merged across the supply
# edge. The clamp enables keep their names, which the UPF gives.
if {$level eq "top"} {
    set_keep_hierarchy rbl_region
    set_dont_touch [get_nets u_clamp_*.pass]
}

# ------------------------------------------------------------------
# Build
# ------------------------------------------------------------------

set_thread_count 8
read_sdc -read_dir $::env(SIGNOFF_SDC_DIR) $::env(SYNTH_SDC)
synthesize -stages $out_dir/${level}_stages

report_results            > $out_dir/${level}_results.rpt
report_cell_usage -flat   > $out_dir/${level}_cells.rpt
report_checks -path_count 20 > $out_dir/${level}_timing.rpt

write_netlist $::env(SYNTH_NETLIST)

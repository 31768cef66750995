# ------------------------------------------------------------------
# layout_targets.tcl: utilization, channels, SLVT share, clock slew
# ------------------------------------------------------------------

# Run from the project root in openroad, with FLOW_HOME, TARGET_LEVEL
# (slice or top), TARGET_DEF and, at the top, TARGET_SLICE_LEF set.

# The specification's targets. The slice outline is derived from the
# scan netlist at 53%. The tree, hold and repair buffers of a layout
# that meets timing add cell area after that, and 3 points of the core
# take about 16% more cell area beside the fixed SRAMs, so a wider gap
# means that the outline no longer fits the netlist.
set utilization_target    53.0
set utilization_tolerance 3.0
set channel_max_um        12.0
set slvt_max_pct          25.0
set slice_master          rbl_slice

proc stop {message} {
    puts "FAIL layout targets: $message"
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

set passed 0
set failed 0
set lines {}

proc result {name ok detail} {
    global passed failed lines
    set word [expr {$ok ? "PASS" : "FAIL"}]
    incr [expr {$ok ? "passed" : "failed"}]
    lappend lines "$word $name: $detail"
    puts "$word $name: $detail"
}

set level    [setting TARGET_LEVEL]
set def_file [input_file [setting TARGET_DEF]]
if {$level ni {slice top}} {
    stop "level '$level' is neither slice nor top"
}
if {[info exists ::env(TARGET_OUT)]} {
    file delete $::env(TARGET_OUT)
}

# ------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lef_files [list $platform_dir/lef/asap7_tech_1x_201209.lef \
                    $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
                    $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef \
                    $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
if {$level eq "slice"} {
    lappend lef_files $platform_dir/lef/fakeram_256x128.lef $platform_dir/lef/fakeram7_128x64.lef
} else {
    lappend lef_files [setting TARGET_SLICE_LEF]
}
foreach file $lef_files {
    read_lef [input_file $file]
}
read_def $def_file

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

proc area_um2 {box} {
    global units
    return [expr {double([$box dx]) * [$box dy] / $units / $units}]
}

# ------------------------------------------------------------------
# Cell census
# ------------------------------------------------------------------

# Logic cells exclude taps, fill and decap. Taps and macros count
# toward utilization, fill and decap do not.
set logic_cells 0
set slvt_cells  0
set logic_area  0.0
set tap_area    0.0
set macro_area  0.0
set blocks      {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type   [$master getType]
    set area   [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
    if {$type eq "BLOCK"} {
        set macro_area [expr {$macro_area + $area}]
        if {[$master getName] eq $slice_master} {
            lappend blocks $inst
        }
    } elseif {$type eq "CORE_WELLTAP"} {
        set tap_area [expr {$tap_area + $area}]
    } elseif {[string match CORE_SPACER $type] || [string match ENDCAP* $type]} {
        continue
    } else {
        incr logic_cells
        set logic_area [expr {$logic_area + $area}]
        if {[string match *_SL [$master getName]]} {
            incr slvt_cells
        }
    }
}
if {$logic_cells == 0} {
    stop "$def_file holds no logic cell"
}

# ------------------------------------------------------------------
# Slice utilization
# ------------------------------------------------------------------

if {$level eq "slice"} {
    set core_area [area_um2 [$block getCoreArea]]
    set utilization [expr {100.0 * ($logic_area + $tap_area + $macro_area) / $core_area}]
    set low  [expr {$utilization_target - $utilization_tolerance}]
    set high [expr {$utilization_target + $utilization_tolerance}]
    result utilization [expr {$utilization >= $low && $utilization <= $high}] \
        [format "%.1f%% (cells %.0f, taps %.0f, SRAMs %.0f um2 over a core of %.0f um2), target %.0f%% within %.0f to %.0f%%" \
            $utilization $logic_area $tap_area $macro_area $core_area $utilization_target $low $high]
}

# ------------------------------------------------------------------
# Channels between slices
# ------------------------------------------------------------------

# Slices in one row share their y; the channel is the gap to the next
# slice along x
if {$level eq "top"} {
    if {[llength $blocks] == 0} {
        stop "the top holds no $slice_master"
    }
    set rows {}
    foreach inst $blocks {
        set box [$inst getBBox]
        dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$inst getName]]
    }
    set widths {}
    set widest 0.0
    set widest_at ""
    dict for {y row} $rows {
        set row [lsort -integer -index 0 $row]
        for {set index 1} {$index < [llength $row]} {incr index} {
            lassign [lindex $row [expr {$index - 1}]] left_x1 left_x2 left_name
            lassign [lindex $row $index] right_x1 right_x2 right_name
            set width [expr {double($right_x1 - $left_x2) / $units}]
            lappend widths [format %.2f $width]
            if {$width > $widest || $widest_at eq ""} {
                set widest $width
                set widest_at "$left_name to $right_name"
            }
        }
    }
    if {[llength $widths] == 0} {
        stop "no two slices share a row"
    }
    set narrowest [tcl::mathfunc::min {*}$widths]
    result channels [expr {$widest <= $channel_max_um && $narrowest >= 0}] \
        [format "%d channels in %d rows, %.2f to %.2f um (widest %s), at most %.0f um" \
            [llength $widths] [dict size $rows] $narrowest $widest $widest_at $channel_max_um]
}

# ------------------------------------------------------------------
# SLVT share
# ------------------------------------------------------------------

set slvt_pct [expr {100.0 * $slvt_cells / $logic_cells}]
result slvt_share [expr {$slvt_pct <= $slvt_max_pct}] \
    [format "%.1f%% (%d of %d %s cells), at most %.0f%%" $slvt_pct $slvt_cells $logic_cells $level $slvt_max_pct]

# ------------------------------------------------------------------
# Clock-pin slew
# ------------------------------------------------------------------

# Measured only where the level's SDC limits the clock paths' slew. No
# such measurement is written, so a limit found here fails the check
# rather than pass unmeasured.
set limiting {}
foreach file [glob -nocomplain constraints/${level}*.sdc] {
    set handle [open $file]
    set text [read $handle]
    close $handle
    if {[regexp -line {^\s*set_max_transition\s.*-clock_path} $text]} {
        lappend limiting $file
    }
}
if {[llength $limiting] > 0} {
    result clock_slew 0 "[join $limiting {, }] limit the clock paths' slew, which this script does not measure"
} else {
    lappend lines "SKIP clock_slew: no $level SDC sets set_max_transition -clock_path"
    puts [lindex $lines end]
}

# ------------------------------------------------------------------
# Summary
# ------------------------------------------------------------------

if {[info exists ::env(TARGET_OUT)]} {
    set handle [open $::env(TARGET_OUT) w]
    puts $handle [join $lines \n]
    close $handle
}
puts "layout targets: $level $passed passed, $failed failed"
exit [expr {$failed > 0}]

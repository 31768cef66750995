# ------------------------------------------------------------------
# layout_targets.tcl: utilization, channels, SLVT share, clock slew,
# spare cells
# ------------------------------------------------------------------

# Run from the project root in openroad, with FLOW_HOME, TARGET_LEVEL
# (slice or top) and TARGET_DB (the final database) set. The spare
# check reads what only the database holds (dont_touch, supply nets).

# The specification's targets. The slice outline is derived from the
# scan netlist at 53%. The tree, hold and repair buffers of a layout
# that meets timing add cell area after that, and 3 points of the core
# take about 16% more cell area beside the fixed SRAMs, so a wider gap
# means that the outline no longer fits the netlist.
set utilization_target    53.0
set utilization_tolerance 3.0
set channel_max_um        12.0
# Spare cells (doc/plan.rst, spare cells): every register within this
# Manhattan distance of the centre of an island on its own supply
set spare_reach_um        40.0
set spare_mix {
    inv0 INVx1_ASAP7_75t_R inv1 INVx1_ASAP7_75t_R buf0 BUFx2_ASAP7_75t_R buf1 BUFx2_ASAP7_75t_R
    nand0 NAND2x1_ASAP7_75t_R nand1 NAND2x1_ASAP7_75t_R nor0 NOR2x1_ASAP7_75t_R nor1 NOR2x1_ASAP7_75t_R
    aoi21 AOI21x1_ASAP7_75t_R oai21 OAI21x1_ASAP7_75t_R aoi22 AOI22x1_ASAP7_75t_R oai22 OAI22x1_ASAP7_75t_R
    xor XOR2x1_ASAP7_75t_R mux AO22x1_ASAP7_75t_R mux_inv INVx1_ASAP7_75t_R dff DFFHQNx1_ASAP7_75t_R
    tielo TIELOx1_ASAP7_75t_R tiehi TIEHIx1_ASAP7_75t_R
}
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
set def_file [input_file [setting TARGET_DB]]
if {$level ni {slice top}} {
    stop "level '$level' is neither slice nor top"
}
if {[info exists ::env(TARGET_OUT)]} {
    file delete $::env(TARGET_OUT)
}

# ------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------

read_db $def_file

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
# Spare cells
# ------------------------------------------------------------------

# Islands are found by name: spare_<n>_<role> at the slice,
# u_region/spare_rb<n>_<role> on VDD_RB and spare_aon<n>_<role> on VDD
# at the top.
proc spare_island_of {name} {
    if {[regexp {^(?:u_region[/.])?(spare_(?:rb|aon)?[0-9]+)_([a-z0-9_]+)$} $name -> island role]} {
        return [list $island $role]
    }
    return {}
}

proc inst_middle {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc supply_of {inst} {
    set iterm [$inst findITerm VDD]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        return ""
    }
    return [[$iterm getNet] getName]
}

set islands [dict create]
set spare_faults {}
foreach inst [$block getInsts] {
    set parts [spare_island_of [$inst getName]]
    if {$parts eq ""} {
        continue
    }
    lassign $parts island role
    if {[string match u_region* [$inst getName]]} {
        set island "u_region/$island"
    }
    dict lappend islands $island [list $role $inst]
}
set mix_faults {}
set tie_faults {}
set touch_faults {}
set supply_faults {}
set spare_cells 0
set island_xy [dict create]
dict for {island cells} $islands {
    set roles [dict create]
    set sx 0
    set sy 0
    set supplies {}
    foreach cell $cells {
        lassign $cell role inst
        dict set roles $role $inst
        lassign [inst_middle $inst] x y
        incr sx $x
        incr sy $y
        incr spare_cells
        lappend supplies [supply_of $inst]
    }
    dict set island_xy $island [list [expr {$sx / [llength $cells]}] [expr {$sy / [llength $cells]}]]
    set want_supply [expr {[string match u_region/* $island] ? "VDD_RB" : "VDD"}]
    foreach supply [lsort -unique $supplies] {
        if {$supply ne $want_supply} {
            lappend supply_faults "$island on '$supply'"
        }
    }
    # the mix: each role once, with its master
    foreach {role master} $spare_mix {
        if {![dict exists $roles $role]} {
            lappend mix_faults "$island lacks $role"
        } elseif {[[[dict get $roles $role] getMaster] getName] ne $master} {
            lappend mix_faults "$island $role is [[[dict get $roles $role] getMaster] getName]"
        }
    }
    if {[dict size $roles] != [llength $spare_mix] / 2} {
        lappend mix_faults "$island holds [dict size $roles] roles"
    }
    # inputs tied by the island's own ties, outputs open, gates kept
    foreach cell $cells {
        lassign $cell role inst
        set tie [string match TIE* [[$inst getMaster] getName]]
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] ne "SIGNAL"} {
                continue
            }
            set net [$iterm getNet]
            if {[$iterm isInputSignal]} {
                set driver ""
                if {$net ne "NULL"} {
                    foreach other [$net getITerms] {
                        if {[$other isOutputSignal]} {
                            set driver [$other getInst]
                        }
                    }
                }
                if {$driver eq "" || ![string match TIE* [[$driver getMaster] getName]]
                    || ![dict exists $roles tielo] || ($driver ne [dict get $roles tielo]
                    && (![dict exists $roles tiehi] || $driver ne [dict get $roles tiehi]))} {
                    lappend tie_faults "[$inst getName]/[[$iterm getMTerm] getName] not tied in its island"
                }
            } elseif {[$iterm isOutputSignal] && !$tie && $net ne "NULL"} {
                if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
                    lappend tie_faults "[$inst getName]/[[$iterm getMTerm] getName] drives a load"
                }
            }
        }
        set flop [string match DFF* [[$inst getMaster] getName]]
        if {$flop && [$inst isDoNotTouch]} {
            lappend touch_faults "[$inst getName] is dont_touch"
        } elseif {!$flop && ![$inst isDoNotTouch]} {
            lappend touch_faults "[$inst getName] is not dont_touch"
        }
    }
}
result spare_mix [expr {[dict size $islands] > 0 && [llength $mix_faults] == 0}] \
    [expr {[dict size $islands] == 0 ? "no spare island in the layout" :
           [format "%d islands of %d cells (%d spare cells)%s" [dict size $islands] [expr {[llength $spare_mix] / 2}] \
               $spare_cells [expr {[llength $mix_faults] ? ", faults: [lrange $mix_faults 0 4]" : ""}]]}]
result spare_ties [expr {[dict size $islands] > 0 && [llength $tie_faults] == 0}] \
    [expr {[dict size $islands] == 0 ? "no spare island in the layout" : [llength $tie_faults] ? "[llength $tie_faults] faults, first: [lrange $tie_faults 0 4]" :
           "every input tied by its island's tie cells, every output open"}]
result spare_dont_touch [expr {[dict size $islands] > 0 && [llength $touch_faults] == 0}] \
    [expr {[dict size $islands] == 0 ? "no spare island in the layout" : [llength $touch_faults] ? "[llength $touch_faults] faults, first: [lrange $touch_faults 0 4]" :
           "gates and ties dont_touch, flip-flops not"}]
result spare_supply [expr {[dict size $islands] > 0 && [llength $supply_faults] == 0}] \
    [expr {[dict size $islands] == 0 ? "no spare island in the layout" : [llength $supply_faults] ? "faults: [lrange $supply_faults 0 4]" :
           "region islands on VDD_RB, the others on VDD"}]

# Reach: every register (flip-flops, latches; spare flops aside) to the
# nearest island of its own side
set worst [dict create]
set far_regs 0
set regs 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(DFF|SDF|DHL|DLL)} $master] || [spare_island_of [$inst getName]] ne ""} {
        continue
    }
    set region [expr {[string match u_region/* [$inst getName]] || [string match u_region.* [$inst getName]]}]
    set side [expr {$level eq "slice" ? "slice" : ($region ? "VDD_RB" : "VDD")}]
    lassign [inst_middle $inst] x y
    set best ""
    dict for {island xy} $island_xy {
        set island_side [expr {$level eq "slice" ? "slice" : ([string match u_region/* $island] ? "VDD_RB" : "VDD")}]
        if {$island_side ne $side} {
            continue
        }
        lassign $xy ix iy
        set d [expr {double(abs($x - $ix) + abs($y - $iy)) / $units}]
        if {$best eq "" || $d < $best} {
            set best $d
        }
    }
    incr regs
    if {$best eq "" || $best > $spare_reach_um} {
        incr far_regs
    }
    if {$best eq ""} {
        set best 1e9
    }
    if {![dict exists $worst $side] || $best > [lindex [dict get $worst $side] 0]} {
        dict set worst $side [list $best [$inst getName]]
    }
}
set reach_words {}
dict for {side w} $worst {
    lassign $w d name
    lappend reach_words [format "%s %s" $side [expr {$d >= 1e9 ? "no island" : [format "%.1f um (%s)" $d $name]}]]
}
result spare_reach [expr {$regs > 0 && $far_regs == 0}] \
    [format "%d of %d registers beyond %.0f um of an island on their supply; worst: %s" \
        $far_regs $regs $spare_reach_um [join $reach_words "; "]]
lappend lines [format "FIGURE spare_cells: %d of %d logic cells (%.2f%%)" $spare_cells $logic_cells \
    [expr {100.0 * $spare_cells / $logic_cells}]]
puts [lindex $lines end]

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

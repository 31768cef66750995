# ------------------------------------------------------------------
# check_floorplan.tcl: placed layout against floorplan and scan targets
# ------------------------------------------------------------------

# Run from the project root in openroad, with CHECK_LEVEL set to slice or
# top. CHECK_DEF and, at the top, CHECK_BLOCK_LEF name other files than
# the placed DEF and the slice abstract of the build.

set level     $::env(CHECK_LEVEL)
set def_file  build/$level/4_place.def
set block_lef build/slice/abstract/rbl_slice.lef
if {[info exists ::env(CHECK_DEF)]} {
    set def_file $::env(CHECK_DEF)
}
if {[info exists ::env(CHECK_BLOCK_LEF)]} {
    set block_lef $::env(CHECK_BLOCK_LEF)
}

source scripts/floorplan_targets.tcl
if {![dict exists $targets $level]} {
    puts "FAIL level: no targets for '$level'"
    exit 1
}
set target [dict get $targets $level]

source flow/common/platform.tcl
source flow/$level/settings.tcl
set_thread_count 1

# ------------------------------------------------------------------
# Results
# ------------------------------------------------------------------

set passed 0
set failed 0

proc result {name ok detail} {
    global passed failed
    if {$ok} {
        incr passed
        puts "PASS $name: $detail"
    } else {
        incr failed
        puts "FAIL $name: $detail"
    }
}

proc listed {items {count 5}} {
    if {[llength $items] == 0} {
        return ""
    }
    set shown [lrange $items 0 [expr {$count - 1}]]
    if {[llength $items] > $count} {
        lappend shown "and [expr {[llength $items] - $count}] more"
    }
    return " ([join $shown {, }])"
}

# ------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------

foreach file $lef_files {
    read_lef $file
}
if {$level eq "top"} {
    read_lef $block_lef
}
read_def $def_file

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]

proc um {value} {
    global dbu
    return [expr {double($value) / $dbu}]
}

proc area_um2 {master} {
    global dbu
    return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

proc is_physical {master} {
    return [expr {[$master getType] in {CORE_SPACER CORE_ANTENNACELL}}]
}

set macros {}
set cells  {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    } else {
        lappend cells $inst
    }
}

# ------------------------------------------------------------------
# Utilization
# ------------------------------------------------------------------

set used_um2 0.0
foreach inst [$block getInsts] {
    if {![is_physical [$inst getMaster]]} {
        set used_um2 [expr {$used_um2 + [area_um2 [$inst getMaster]]}]
    }
}
set core_um2    [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100.0 * $used_um2 / $core_um2}]
set goal        [dict get $target utilization]
if {$goal eq ""} {
    result utilization 1 [format "%.1f%% of the core (no target at this level)" $utilization]
} else {
    set tolerance [dict get $target tolerance]
    result utilization [expr {abs($utilization - $goal) <= $tolerance}] \
        [format "%.1f%% of the core, target %.1f%% within %.1f points" $utilization $goal $tolerance]
}

# ------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------

set aspect [dict get $target aspect]
if {$aspect ne ""} {
    set ratio [expr {double([$die dx]) / [$die dy]}]
    set off   [expr {abs($ratio / $aspect - 1.0)}]
    result aspect [expr {$off <= [dict get $target aspect_tolerance]}] \
        [format "%.3f x %.3f um, %.3f:1 against %.2f:1" [um [$die dx]] [um [$die dy]] $ratio $aspect]
}

# ------------------------------------------------------------------
# Macros: count, orientation, place and keep-out
# ------------------------------------------------------------------

set counted {}
foreach inst $macros {
    dict incr counted [[$inst getMaster] getName]
}
foreach {master count} [dict get $target macros] {
    set found [expr {[dict exists $counted $master] ? [dict get $counted $master] : 0}]
    result macros/$master [expr {$found == $count}] "$found placed, $count planned"
}

set turned {}
set loose  {}
foreach inst $macros {
    if {[$inst getOrient] ne [dict get $target orientation]} {
        lappend turned "[$inst getName] [$inst getOrient]"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend loose "[$inst getName] [$inst getPlacementStatus]"
    }
}
result orientation [expr {[llength $turned] == 0}] \
    "[llength $turned] of [llength $macros] macros not [dict get $target orientation][listed $turned]"
result macro_status [expr {[llength $loose] == 0}] \
    "[llength $loose] of [llength $macros] macros not fixed[listed $loose]"

# The slice floorplan gives each SRAM its lower left corner
if {$level eq "slice"} {
    set misplaced {}
    foreach {master xs y} [list $counter_master $counter_x $counter_y $stripe_master $stripe_x $stripe_y] {
        set planned {}
        foreach x $xs {
            lappend planned [format "%.3f %.3f" $x $y]
        }
        foreach inst $macros {
            if {[[$inst getMaster] getName] ne $master} {
                continue
            }
            lassign [$inst getLocation] x_dbu y_dbu
            set place [format "%.3f %.3f" [um $x_dbu] [um $y_dbu]]
            if {[lsearch -exact $planned $place] < 0} {
                lappend misplaced "[$inst getName] at $place"
            }
        }
    }
    result macro_places [expr {[llength $misplaced] == 0}] \
        "[llength $misplaced] SRAMs away from the planned corners[listed $misplaced]"
}

# No cell, tap or buffer may stand in the halo around a macro
set halo_dbu [expr {round($macro_halo * $dbu)}]
set intruders {}
foreach macro $macros {
    set box [$macro getBBox]
    set x1 [expr {[$box xMin] - $halo_dbu}]
    set y1 [expr {[$box yMin] - $halo_dbu}]
    set x2 [expr {[$box xMax] + $halo_dbu}]
    set y2 [expr {[$box yMax] + $halo_dbu}]
    foreach inst $cells {
        if {![$inst isPlaced]} {
            continue
        }
        set cell_box [$inst getBBox]
        if {[$cell_box xMax] > $x1 && [$cell_box xMin] < $x2 && [$cell_box yMax] > $y1 && [$cell_box yMin] < $y2} {
            lappend intruders "[$inst getName] by [$macro getName]"
        }
    }
}
result keep_out [expr {[llength $intruders] == 0}] \
    [format "%d cells within %.2f um of a macro%s" [llength $intruders] $macro_halo [listed $intruders]]

# Slices of the top stand in rows with narrow channels between them
set channel_max [dict get $target channel_max]
if {$channel_max ne ""} {
    set rows [dict create]
    foreach inst $macros {
        set box [$inst getBBox]
        dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$inst getName]]
    }
    set widest 0.0
    set wide   {}
    dict for {y row} $rows {
        set row [lsort -integer -index 0 $row]
        foreach left [lrange $row 0 end-1] right [lrange $row 1 end] {
            set gap [um [expr {[lindex $right 0] - [lindex $left 1]}]]
            set widest [expr {max($widest, $gap)}]
            if {$gap > $channel_max + 1e-6} {
                lappend wide [format "%s to %s %.3f um" [lindex $left 2] [lindex $right 2] $gap]
            }
        }
    }
    result channels [expr {[llength $wide] == 0}] \
        [format "widest %.3f um in %d rows, at most %.1f%s" $widest [dict size $rows] $channel_max [listed $wide]]
}

# ------------------------------------------------------------------
# Pin sides
# ------------------------------------------------------------------

proc edge_of {bterm} {
    global die
    set sides {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[$box yMax] >= [$die yMax]} {
                lappend sides north
            } elseif {[$box yMin] <= [$die yMin]} {
                lappend sides south
            } elseif {[$box xMin] <= [$die xMin]} {
                lappend sides west
            } elseif {[$box xMax] >= [$die xMax]} {
                lappend sides east
            } else {
                lappend sides inside
            }
        }
    }
    return [lsort -unique $sides]
}

set astray {}
set pin_count 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    set wanted ""
    foreach {pattern side} [dict get $target pin_sides] {
        if {[string match $pattern $name]} {
            set wanted $side
            break
        }
    }
    set found [edge_of $bterm]
    incr pin_count
    if {$found ne $wanted} {
        lappend astray "$name on [expr {$found eq {} ? {no edge} : $found}], not $wanted"
    }
}
result pin_sides [expr {[llength $astray] == 0}] \
    "[llength $astray] of $pin_count signal pins off their edge[listed $astray]"

# ------------------------------------------------------------------
# Routing layers
# ------------------------------------------------------------------

proc level_of {layer_name} {
    set layer [[ord::get_db_tech] findLayer $layer_name]
    if {$layer eq "NULL"} {
        error "no layer $layer_name in the technology"
    }
    return [$layer getRoutingLevel]
}

set top_layer [dict get $target top_layer]
set top_level [level_of $top_layer]

# The flow's own layer ranges, as its settings give them
foreach {kind range} [list signal $signal_layers clock $clock_layers] {
    set highest [lindex [split $range -] end]
    result layers/$kind [expr {[level_of $highest] <= $top_level}] "the flow routes $kind nets on $range, up to $top_layer"
}

set high_pins {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [$box getTechLayer]
            if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
                lappend high_pins "[$bterm getName] on [$layer getName]"
            }
        }
    }
}
result layers/pins [expr {[llength $high_pins] == 0}] "[llength $high_pins] pins above $top_layer[listed $high_pins]"

# Signal wiring in the DEF, once the layout is routed
set handle [open $def_file]
set text   [read $handle]
close $handle
set start [string first "\nNETS " $text]
set stop  [string first "\nEND NETS" $text]
set high_wires [dict create]
set wired 0
if {$start >= 0 && $stop > $start} {
    foreach {match layer} [regexp -all -inline {(?:ROUTED|NEW)\s+(\w+)} [string range $text $start $stop]] {
        incr wired
        if {[level_of $layer] > $top_level} {
            dict incr high_wires $layer
        }
    }
}
if {$wired == 0} {
    result layers/wires 1 "no signal wiring yet"
} else {
    result layers/wires [expr {[dict size $high_wires] == 0}] "$wired wire segments, above $top_layer: [expr {[dict size $high_wires] ? $high_wires : {none}}]"
}

# A third of the M7 tracks over the whole outline stay free for the chip
set reserve [dict get $target m7_reserved]
if {$reserve > 0} {
    set bands {}
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[[$box getTechLayer] getName] eq "M7" && [$box yMin] <= [$die yMin] && [$box yMax] >= [$die yMax]} {
            lappend bands [list [$box xMin] [$box xMax]]
        }
    }
    set bands [lsort -integer -index 0 $bands]
    set kept 0.0
    foreach band $bands {
        lassign $band x1 x2
        set kept [expr {$kept + [um [expr {$x2 - $x1}]]}]
    }
    set share [expr {$kept / [um [$die dx]]}]
    result m7_reservation [expr {$share >= $reserve}] \
        [format "%.1f%% of the width kept on M7 over the full height, at least %.1f%%" [expr {100 * $share}] [expr {100 * $reserve}]]

    # Bands of whole tracks at one period, with a third of every period
    set m7       [[ord::get_db_tech] findLayer M7]
    set grid_x   [[$block findTrackGrid $m7] getGridX]
    set pitch    [expr {[lindex $grid_x 1] - [lindex $grid_x 0]}]
    set edge     [expr {[lindex $grid_x 0] - [$m7 getWidth] / 2}]
    set faults   {}
    set widths   {}
    set periods  {}
    set previous ""
    foreach band $bands {
        lassign $band x1 x2
        if {($x1 - $edge) % $pitch != 0 || (($x2 - $edge) % $pitch != 0 && $x2 != [$die xMax])} {
            lappend faults [format "band %.3f-%.3f off the M7 tracks" [um $x1] [um $x2]]
        }
        if {$x2 != [$die xMax]} {
            lappend widths [expr {$x2 - $x1}]
        }
        if {$previous ne ""} {
            lappend periods [expr {$x1 - $previous}]
        }
        set previous $x1
    }
    set widths  [lsort -unique -integer $widths]
    set periods [lsort -unique -integer $periods]
    if {[llength $widths] != 1 || [llength $periods] != 1} {
        lappend faults "band widths [join $widths /] and periods [join $periods /] dbu are not regular"
    } elseif {3 * $widths < $periods} {
        lappend faults "bands keep less than a third of each period"
    } elseif {[lindex $bands 0 0] - $edge > $periods - $widths} {
        lappend faults "the first band starts too far from the west edge"
    }
    set detail [expr {[llength $faults] ? [join $faults {; }] :
        [format "%d bands of %.3f um every %.3f um, %d tracks of %d" [llength $bands] [um $widths] [um $periods] \
            [expr {$widths / $pitch}] [expr {$periods / $pitch}]]}]
    result m7_bands [expr {[llength $faults] == 0}] $detail

    # Each slice column's supply straps stand on its centre line, clear
    # of the bands
    set blocked {}
    set nearest 1e9
    foreach inst $macros {
        set box    [$inst getBBox]
        set centre [expr {([$box xMin] + [$box xMax]) / 2}]
        foreach band $bands {
            lassign $band x1 x2
            set clearance [expr {$centre > $x1 && $centre < $x2 ? 0 : min(abs($centre - $x1), abs($centre - $x2))}]
            set nearest [expr {min($nearest, $clearance)}]
            if {[um $clearance] < $centre_clearance} {
                lappend blocked [format "%s at x %.3f" [$inst getName] [um $centre]]
            }
        }
    }
    result m7_centre_lines [expr {[llength $blocked] == 0 && [llength $macros] > 0}] \
        [format "%d slice centre lines, nearest %.3f um from a band, at least %.2f um%s" \
            [llength $macros] [um $nearest] $centre_clearance [listed [lsort -unique $blocked]]]
}

# ------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------

# Buffers and inverters are passed through; clock gates on the clock
proc next_net {inst} {
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} {
                return [$iterm getNet]
            }
        }
    }
    return "NULL"
}

proc port_behind {net {through_gates 0}} {
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst   [$driver getInst]
        set master [[$inst getMaster] getName]
        if {$through_gates && [string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

# Scan inputs, scan_in pins of a block and scan_out ports that a net
# reaches through buffers and inverters; functional loads are passed over
proc chain_loads {net {depth 0}} {
    global scan_pattern
    set found {}
    foreach port [$net getBTerms] {
        if {[$port getIoType] eq "OUTPUT" && [string match {scan_out*} [$port getName]]} {
            lappend found [list port [$port getName]]
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set pin  [[$iterm getMTerm] getName]
        if {[string match $scan_pattern [[$inst getMaster] getName]] && $pin eq "SI"} {
            lappend found [list flop $inst]
        } elseif {[[$inst getMaster] isBlock] && [regexp {^scan_in\[(\d+)\]$} $pin -> inner]} {
            lappend found [list block $inst $inner]
        } elseif {$depth < 256 && [next_net $inst] ne "NULL"} {
            set found [concat $found [chain_loads [next_net $inst] [expr {$depth + 1}]]]
        }
    }
    return $found
}

# A spare flip-flop (doc/plan.rst, section 12) stays off the chains: it
# is one only if its island names it and a tie cell holds its clock
proc is_tied_spare {inst} {
    if {![regexp {^(u_region[/.])?spare_(rb|aon)?[0-9]+_dff$} [$inst getName]]} {
        return 0
    }
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
        return 0
    }
    foreach iterm [[$clock getNet] getITerms] {
        if {[$iterm isOutputSignal] && [string match TIELO* [[[$iterm getInst] getMaster] getName]]} {
            return 1
        }
    }
    return 0
}

set scan_pattern [dict get $target scan_master]
set scan_flops   [dict create]
set plain_flops  {}
set spare_flops  0
foreach inst $cells {
    set master [[$inst getMaster] getName]
    if {[string match $scan_pattern $master]} {
        dict set scan_flops [$inst getName] ""
    } elseif {[regexp [dict get $target flop_master] $master]} {
        if {[is_tied_spare $inst]} {
            incr spare_flops
        } else {
            lappend plain_flops [$inst getName]
        }
    }
}
result scan/swapped [expr {[llength $plain_flops] == 0}] \
    "[dict size $scan_flops] scan flops, [llength $plain_flops] flops left without scan[listed $plain_flops]; $spare_flops spare flip-flops with their clock tied, off the chains"

set unshifted {}
dict for {name unused} $scan_flops {
    set se [[$block findInst $name] findITerm SE]
    if {[port_behind [$se getNet]] ne "scan_en"} {
        lappend unshifted $name
    }
}
result scan/enable [expr {[llength $unshifted] == 0}] \
    "[llength $unshifted] scan flops whose SE is not driven from scan_en[listed $unshifted]"

# Walk each chain from its scan_in port to its scan_out port
set block_clocks [expr {[dict exists $target block_chain_clocks] ? [dict get $target block_chain_clocks] : {}}]
set on_chain [dict create]
set chain 0
foreach clock [dict get $target chain_clocks] {
    set name    "scan_in\[$chain\]"
    set bterm   [$block findBTerm $name]
    set faults  {}
    set length  0
    set clocks  {}
    set last    ""
    set net     [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
    set ended   0
    for {set step 0} {$net ne "NULL" && $step < 200000} {incr step} {
        set following [chain_loads $net]
        if {[llength $following] != 1} {
            lappend faults "[llength $following] chain loads on net [$net getName]"
            break
        }
        lassign [lindex $following 0] kind inst inner
        if {$kind eq "port"} {
            set ended [expr {$inst eq "scan_out\[$chain\]"}]
            if {!$ended} {
                lappend faults "ends at $inst"
            }
            break
        }
        switch $kind {
            flop {
                set flop_name [$inst getName]
                if {[dict exists $on_chain $flop_name]} {
                    lappend faults "$flop_name is reached twice"
                    break
                }
                dict set on_chain $flop_name $chain
                dict set clocks [port_behind [[$inst findITerm CLK] getNet] 1] 1
                incr length
                set last $flop_name
                set net [[$inst findITerm QN] getNet]
            }
            block {
                set pin_clock [lindex $block_clocks $inner]
                dict set clocks [port_behind [[$inst findITerm $pin_clock] getNet] 1] 1
                incr length
                set last "[$inst getName]/scan_out\[$inner\]"
                set net [[$inst findITerm "scan_out\[$inner\]"] getNet]
            }
        }
    }
    if {!$ended && [llength $faults] == 0} {
        lappend faults "stops before scan_out\[$chain\]"
    }
    set clock_names [dict keys $clocks]
    if {$clock_names ne [list $clock]} {
        lappend faults "clocked by [expr {[llength $clock_names] ? [join $clock_names {, }] : {nothing}}], not $clock alone"
    }
    if {[regexp [dict get $target sync_first_stage] $last]} {
        lappend faults "ends on the synchronizer stage $last"
    }
    result scan/chain$chain [expr {[llength $faults] == 0}] \
        "$length elements on $clock[expr {[llength $faults] ? ": [join $faults {; }]" : ""}]"
    incr chain
}

set missed {}
dict for {name unused} $scan_flops {
    if {![dict exists $on_chain $name]} {
        lappend missed $name
    }
}
result scan/coverage [expr {[llength $missed] == 0}] \
    "[dict size $on_chain] of [dict size $scan_flops] scan flops on a chain[listed $missed]"

# ------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------

puts "floorplan check of $level on $def_file"
puts "$passed passed, $failed failed"
exit [expr {$failed > 0}]

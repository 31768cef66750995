# ------------------------------------------------------------------
# checks.tcl: stops for unconstrained logic and illegal macros
# ------------------------------------------------------------------

# Every endpoint is timed by a clock or bounded by a path exception,
# and every register clock pin sees a clock.
proc check_constrained {} {
    with_output_to_variable text {
        check_setup -verbose -unconstrained_endpoints -no_clock
    }
    set section ""
    set faults  {}
    foreach line [split $text \n] {
        if {[regexp {unconstrained endpoints} $line]} {
            set section endpoint
        } elseif {[regexp {unclocked} $line]} {
            set section clock
        } elseif {[regexp {^\s+(\S+)$} $line -> name]} {
            if {$section eq "clock"} {
                lappend faults "unclocked $name"
            } elseif {$section eq "endpoint"} {
                set object [get_pins -quiet $name]
                if {$object eq ""} {
                    set object [get_ports -quiet $name]
                }
                set slack [get_property $object slack_max]
                if {$slack eq "" || abs($slack) > 1e20} {
                    lappend faults "unconstrained $name"
                }
            }
        }
    }
    if {[llength $faults] > 0} {
        puts [join $faults \n]
        error "[llength $faults] endpoints or clock pins without a constraint"
    }
}

# Macros lie inside the core, on the placement grid, apart from each
# other, and placed.
proc check_macros {} {
    set block [ord::get_db_block]
    set core  [$block getCoreArea]
    set site  [[lindex [$block getRows] 0] getSite]
    set boxes {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set name [$inst getName]
        if {![$inst isPlaced]} {
            error "macro $name is not placed"
        }
        set box [$inst getBBox]
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
            [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            error "macro $name lies outside the core"
        }
        if {([$box xMin] - [$core xMin]) % [$site getWidth] != 0 ||
            ([$box yMin] - [$core yMin]) % [$site getHeight] != 0} {
            error "macro $name is off the site grid"
        }
        foreach other $boxes {
            lassign $other other_name x0 y0 x1 y1
            if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
                error "macros $name and $other_name overlap"
            }
        }
        lappend boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    puts "checks: [llength $boxes] macros legal"
}

# Buffers, inverters and the largest fan-out of the tree that a port drives
proc buffer_tree_figures {port} {
    set block   [ord::get_db_block]
    set pending [list [[$block findBTerm $port] getNet]]
    set buffers 0
    set largest 0
    while {[llength $pending] > 0} {
        set net     [lindex $pending 0]
        set pending [lrange $pending 1 end]
        set loads   0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            incr loads
            set inst [$iterm getInst]
            if {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
                incr buffers
                lappend pending [[$inst findITerm Y] getNet]
            }
        }
        set largest [expr {max($largest, $loads)}]
    }
    return [list $buffers $largest]
}

# Every supply pin of every instance is on a net
proc check_supplies {} {
    set open {}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
                continue
            }
            set net [$iterm getNet]
            if {$net eq "NULL" || $net eq ""} {
                lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    if {[llength $open] > 0} {
        error "[llength $open] supply pins on no net, such as [lrange $open 0 4]"
    }
}

# Each port but the clocks meets buffers only: an input drives buffer
# inputs alone (one, or the roots of a tree such as scan_en's), and an
# output is driven by one buffer's output.
proc check_port_buffers {clock_ports} {
    set bare {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set name [$bterm getName]
        if {[lsearch -exact $clock_ports $name] >= 0 || [$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        set net [$bterm getNet]
        set buffered 0
        if {$net ne "NULL" && $net ne ""} {
            set iterms [$net getITerms]
            set buffered [expr {[llength $iterms] > 0}]
            if {[$bterm getIoType] eq "OUTPUT" && [llength $iterms] != 1} {
                set buffered 0
            }
            foreach iterm $iterms {
                if {![regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
                    set buffered 0
                }
            }
        }
        if {!$buffered} {
            lappend bare $name
        }
    }
    if {[llength $bare] > 0} {
        error "[llength $bare] ports not met by buffers alone, such as [lrange $bare 0 4]"
    }
    puts "checks: every port but the clocks meets buffers alone"
}

# Cells (no taps, fill or decaps), SLVT share and utilization (cells,
# taps and macros over the core), as lines for a stage's summary
proc design_figures {} {
    set block [ord::get_db_block]
    set core  [$block getCoreArea]
    set used  0.0
    set cells 0
    set slvt  0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set name   [$master getName]
        if {[regexp {^(FILLER|DECAP)} $name]} {
            continue
        }
        set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
        if {[$master isBlock] || [string match TAPCELL* $name]} {
            continue
        }
        incr cells
        if {[string match *_ASAP7_75t_SL $name]} {
            incr slvt
        }
    }
    return [list \
        [format "cells               %d" $cells] \
        [format "slvt_pct            %.1f" [expr {100.0 * $slvt / $cells}]] \
        [format "utilization_pct     %.1f" [expr {100.0 * $used / ([$core dx] * double([$core dy]))}]]]
}

# Worst and total slack of setup and hold at each corner, in ns
proc timing_figures {corners} {
    set lines {}
    foreach corner [string tolower $corners] {
        foreach {kind side} {setup max hold min} {
            set wns [sta::worst_slack -corner $corner -$side]
            set tns [sta::total_negative_slack -corner $corner -$side]
            lappend lines [format "%-5s %-5s wns_ns %7.3f  tns_ns %8.3f" $corner $kind \
                [expr {$wns / 1000.0}] [expr {$tns / 1000.0}]]
        }
    }
    return $lines
}

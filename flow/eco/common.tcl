# ------------------------------------------------------------------
# common.tcl: procedures of the functional patches
# ------------------------------------------------------------------

# Fill and decaps are taken out and put back around new cells, so they
# are not start cells
proc is_fill {inst} {
    return [regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]
}

# ------------------------------------------------------------------
# Start state
# ------------------------------------------------------------------

proc placed_cells {} {
    set cells [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {![is_fill $inst]} {
            dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
        }
    }
    return $cells
}

# A net counts as rerouted where its wire length or its count of wire
# records changed
proc wire_shapes {} {
    set shapes [dict create]
    foreach net [[ord::get_db_block] getNets] {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            dict set shapes [$net getName] "[$wire getLength]/[$wire count]"
        }
    }
    return $shapes
}

# ------------------------------------------------------------------
# Timing and limits
# ------------------------------------------------------------------

proc eco_timing {stage corners} {
    set lines {}
    foreach corner [string tolower $corners] {
        lappend lines [format "%-8s %-3s setup_wns_ps %7.1f hold_wns_ps %7.1f" $stage $corner \
            [sta::worst_slack -corner $corner -max] [sta::worst_slack -corner $corner -min]]
    }
    lappend lines [format "%-8s     slew_misses %d cap_misses %d fanout_misses %d" $stage \
        [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] \
        [sta::max_fanout_violation_count]]
    foreach line $lines {
        puts "eco: $line"
    }
    return $lines
}

# A repair runs only where the patch left a path below the stage's
# margins that was not there at the start
proc eco_needs_repair {corners setup_margin hold_margin} {
    global eco_start_slack
    foreach corner [string tolower $corners] {
        set setup [sta::worst_slack -corner $corner -max]
        set hold  [sta::worst_slack -corner $corner -min]
        if {$setup < min($setup_margin, [dict get $eco_start_slack $corner setup]) ||
            $hold < min($hold_margin, [dict get $eco_start_slack $corner hold])} {
            return 1
        }
    }
    return [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] > 0}]
}

proc start_slack {corners} {
    set slack [dict create]
    foreach corner [string tolower $corners] {
        dict set slack $corner setup [sta::worst_slack -corner $corner -max]
        dict set slack $corner hold  [sta::worst_slack -corner $corner -min]
    }
    return $slack
}

# ------------------------------------------------------------------
# Edits
# ------------------------------------------------------------------

# A gate that takes the given loads off their net, with a second input
# from another net, placed at the loads' centre
proc insert_gate {name master_name source guard loads pin_source pin_guard pin_out} {
    set block  [ord::get_db_block]
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        error "eco: no master $master_name"
    }
    if {[$block findInst $name] ne "NULL"} {
        error "eco: $name is already in the database"
    }
    set inst [odb::dbInst_create $block $master $name]
    set out  [odb::dbNet_create $block ${name}_y]

    set x_sum 0
    set y_sum 0
    foreach iterm $loads {
        set location [[$iterm getInst] getLocation]
        incr x_sum [lindex $location 0]
        incr y_sum [lindex $location 1]
        $iterm disconnect
        $iterm connect $out
    }
    [$inst findITerm $pin_source] connect $source
    [$inst findITerm $pin_guard]  connect $guard
    [$inst findITerm $pin_out]    connect $out
    $inst setLocation [expr {$x_sum / [llength $loads]}] [expr {$y_sum / [llength $loads]}]
    $inst setPlacementStatus PLACED
    return $inst
}

# Fill near each new cell goes, every other cell is locked, and the
# legalizer then moves only the new cells
proc place_new_cells {cells} {
    global filler_cells
    set block  [ord::get_db_block]
    set window [expr {3 * [$block getDbUnitsPerMicron]}]
    foreach inst $cells {
        lassign [$inst getLocation] x y
        foreach fill [$block getInsts] {
            if {![is_fill $fill]} {
                continue
            }
            set box [$fill getBBox]
            if {[$box xMax] > $x - $window && [$box xMin] < $x + $window &&
                [$box yMax] > $y - $window && [$box yMin] < $y + $window} {
                odb::dbInst_destroy $fill
            }
        }
    }
    set held {}
    foreach inst [$block getInsts] {
        if {$inst ni $cells && [$inst getPlacementStatus] ne "LOCKED"} {
            lappend held $inst [$inst getPlacementStatus]
            $inst setPlacementStatus LOCKED
        }
    }
    detailed_placement
    foreach {inst status} $held {
        $inst setPlacementStatus $status
    }
    filler_placement $filler_cells
}

# ------------------------------------------------------------------
# Results
# ------------------------------------------------------------------

proc router_markers {report} {
    drt::check_drc -output_file $report
    set category [[ord::get_db_block] findMarkerCategory DRC]
    if {$category eq "NULL" || $category eq ""} {
        error "eco: the router's check left no marker category"
    }
    return [$category getMarkerCount]
}

proc eco_summary {path start_cells start_wires markers timing} {
    set added   0
    set resized 0
    set moved   0
    set end_cells [placed_cells]
    foreach {name state} $end_cells {
        if {![dict exists $start_cells $name]} {
            incr added
            continue
        }
        set start [dict get $start_cells $name]
        if {[lindex $start 0] ne [lindex $state 0]} {
            incr resized
        }
        if {[lrange $start 1 end] ne [lrange $state 1 end]} {
            incr moved
        }
    }
    set removed 0
    foreach name [dict keys $start_cells] {
        if {![dict exists $end_cells $name]} {
            incr removed
        }
    }
    set rerouted 0
    foreach {name shapes} [wire_shapes] {
        if {![dict exists $start_wires $name] || [dict get $start_wires $name] ne $shapes} {
            incr rerouted
        }
    }
    set handle [open $path w]
    foreach line [concat $timing [list \
        [format "cells_added         %d" $added] \
        [format "cells_removed       %d" $removed] \
        [format "cells_resized       %d" $resized] \
        [format "cells_moved         %d" $moved] \
        [format "nets_rerouted       %d" $rerouted] \
        [format "router_markers      %d" $markers]]] {
        puts "eco: $line"
        puts $handle $line
    }
    close $handle
    if {$moved > 0 || $removed > 0} {
        error "eco: $moved start cells moved and $removed removed"
    }
}

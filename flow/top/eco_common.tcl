# ------------------------------------------------------------------
# eco_common.tcl: helpers of the top's routed ECO stages
# ------------------------------------------------------------------

# The main mode holds the test controls at 0, and the timer then gives
# the scan enable tree no slew. Limits are read with them free, as in
# shift, and setup and hold in the main mode.
proc free_test_controls {{ports {test_mode scan_en}}} {
    unset_case_analysis [get_ports $ports]
}

# Boxes that a new cell must stay out of: the slices and the switched
# region
proc eco_obstacles {} {
    set obstacles {}
    set block [ord::get_db_block]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend obstacles [$inst getBBox]
        }
    }
    foreach region [$block getRegions] {
        lappend obstacles {*}[$region getBoundaries]
    }
    return $obstacles
}

# Nearest point outside every obstacle, leaving each across its nearest edge
proc clear_point {x y obstacles clearance} {
    for {set pass 0} {$pass < 4} {incr pass} {
        set moved 0
        foreach box $obstacles {
            if {$x <= [$box xMin] || $x >= [$box xMax] || $y <= [$box yMin] || $y >= [$box yMax]} {
                continue
            }
            set exits [list \
                [list [expr {$x - [$box xMin]}] [expr {[$box xMin] - $clearance}] $y] \
                [list [expr {[$box xMax] - $x}] [expr {[$box xMax] + $clearance}] $y] \
                [list [expr {$y - [$box yMin]}] $x [expr {[$box yMin] - $clearance}]] \
                [list [expr {[$box yMax] - $y}] $x [expr {[$box yMax] + $clearance}]]]
            lassign [lindex [lsort -real -index 0 $exits] 0] distance x y
            set moved 1
        }
        if {!$moved} {
            break
        }
    }
    return [list $x $y]
}

# Router markers in a detailed routing report
proc count_markers {report} {
    set count 0
    if {[file exists $report]} {
        set handle [open $report]
        while {[gets $handle line] >= 0} {
            if {[string match "violation type:*" [string trim $line]]} {
                incr count
            }
        }
        close $handle
    }
    return $count
}

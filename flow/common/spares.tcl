# ------------------------------------------------------------------
# spares.tcl: islands of spare cells after global placement
# ------------------------------------------------------------------

# A later fix of a few gates is made in the metal layers alone by wiring
# these cells in. Each island holds one fixed mix of small gates, a 2:1
# multiplexer, one flip-flop and tie cells. Every input is tied through
# the island's tie cells and every output is left open. The gates are
# dont_touch, so that no repair sizes, moves into a tree or removes
# them; the flip-flop is not, since the clock tree builder stops on a
# dont_touch flop, and its clock pin is tied low, which keeps it off the
# clock tree and the scan chains.
#
# The library has no 2:1 multiplexer cell, so the island's multiplexer
# is an AO22x1 with an inverter of its own for the select (spare_mux_inv).
#
# Islands are placed where registers and logic are dense: a weighted
# centre search over the globally placed registers and logic gates,
# with as many islands as one percent of the level's cells needs, and
# more until every register lies within the reach of an island. Each
# centre is then moved, by a query of the rows, macros, blockages and
# fences, to the nearest place where the island's cells may stand.

# Island mix: name within the island, master (RVT), the tie of each
# input pin ("lo" or "hi")
set spare_mix {
    inv0     INVx1_ASAP7_75t_R     {A lo}
    inv1     INVx1_ASAP7_75t_R     {A lo}
    buf0     BUFx2_ASAP7_75t_R     {A lo}
    buf1     BUFx2_ASAP7_75t_R     {A lo}
    nand0    NAND2x1_ASAP7_75t_R   {A hi B hi}
    nand1    NAND2x1_ASAP7_75t_R   {A hi B hi}
    nor0     NOR2x1_ASAP7_75t_R    {A lo B lo}
    nor1     NOR2x1_ASAP7_75t_R    {A lo B lo}
    aoi21    AOI21x1_ASAP7_75t_R   {A1 lo A2 lo B lo}
    oai21    OAI21x1_ASAP7_75t_R   {A1 hi A2 hi B hi}
    aoi22    AOI22x1_ASAP7_75t_R   {A1 lo A2 lo B1 lo B2 lo}
    oai22    OAI22x1_ASAP7_75t_R   {A1 hi A2 hi B1 hi B2 hi}
    xor      XOR2x1_ASAP7_75t_R    {A lo B lo}
    mux      AO22x1_ASAP7_75t_R    {A1 lo A2 lo B1 lo B2 lo}
    mux_inv  INVx1_ASAP7_75t_R     {A lo}
    dff      DFFHQNx1_ASAP7_75t_R  {CLK lo D lo}
}
set spare_ties {tielo TIELOx1_ASAP7_75t_R lo L tiehi TIEHIx1_ASAP7_75t_R hi H}

# Cells of one island, ties included
proc spare_island_size {} {
    global spare_mix spare_ties
    return [expr {[llength $spare_mix] / 3 + [llength $spare_ties] / 4}]
}

proc spare_is_register {master_name} {
    return [regexp {^(DFF|SDF|DHL|DLL|ASYNC)} $master_name]
}

# Logic that a fix is likely to touch: registers and gates; buffers,
# inverters, ties, clock cells and physical cells are left out
proc spare_is_logic {inst} {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
        return 0
    }
    set name [$master getName]
    return [expr {![regexp {^(BUF|INV|HB|CKINV|TIE|TAP|FILL|DECAP|ICG)} $name]
                  && ![string match spare_* [spare_leaf [$inst getName]]]}]
}

proc spare_leaf {name} {
    return [lindex [split $name "/."] end]
}

proc spare_center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc spare_distance {x1 y1 x2 y2} {
    return [expr {abs($x1 - $x2) + abs($y1 - $y2)}]
}

# Nearest centre to a point: index and distance
proc spare_nearest {x y centers} {
    set best 0
    set best_d ""
    set index 0
    foreach center $centers {
        set d [spare_distance $x $y {*}$center]
        if {$best_d eq "" || $d < $best_d} {
            set best $index
            set best_d $d
        }
        incr index
    }
    return [list $best $best_d]
}

# Weighted centres: the first at the register nearest the mean, each
# next one at the register farthest from those chosen, then Lloyd steps
# over registers and logic; a register left beyond the reach gets a
# centre of its own, and the steps run again.
proc spare_centers {points registers count reach} {
    set sx 0
    set sy 0
    foreach point $points {
        lassign $point x y
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
    }
    set mx [expr {$sx / [llength $points]}]
    set my [expr {$sy / [llength $points]}]
    set first ""
    set first_d ""
    foreach reg $registers {
        set d [spare_distance {*}$reg $mx $my]
        if {$first_d eq "" || $d < $first_d} {
            set first $reg
            set first_d $d
        }
    }
    set centers [list $first]
    while {[llength $centers] < $count} {
        lappend centers [spare_farthest $registers $centers]
    }
    for {set round 0} {$round < 40} {incr round} {
        for {set step 0} {$step < 12} {incr step} {
            set sums [lrepeat [llength $centers] {0 0 0}]
            foreach point $points {
                lassign [spare_nearest {*}$point $centers] k
                lassign [lindex $sums $k] ax ay an
                lset sums $k [list [expr {$ax + [lindex $point 0]}] [expr {$ay + [lindex $point 1]}] [expr {$an + 1}]]
            }
            set moved {}
            foreach center $centers sum $sums {
                lassign $sum ax ay an
                if {$an > 0} {
                    lappend moved [list [expr {round(double($ax) / $an)}] [expr {round(double($ay) / $an)}]]
                } else {
                    lappend moved $center
                }
            }
            if {$moved eq $centers} {
                break
            }
            set centers $moved
        }
        set far [spare_farthest $registers $centers]
        lassign [spare_nearest {*}$far $centers] k d
        if {$d <= $reach} {
            return $centers
        }
        lappend centers $far
    }
    error "spares: no set of centres brings every register within reach"
}

proc spare_farthest {registers centers} {
    set far ""
    set far_d -1
    foreach reg $registers {
        lassign [spare_nearest {*}$reg $centers] k d
        if {$d > $far_d} {
            set far $reg
            set far_d $d
        }
    }
    return $far
}

# The nearest place to a centre where a box of w x h may stand: inside
# a row and the allowed box, clear of every forbidden box
proc spare_site {x y w h allowed forbidden rows} {
    lassign $allowed ax1 ay1 ax2 ay2
    set best ""
    set best_d ""
    foreach row $rows {
        lassign $row rx1 ry rx2
        set y0 $ry
        if {$y0 < $ay1 || $y0 + $h > $ay2} {
            continue
        }
        set lo [expr {max($rx1, $ax1)}]
        set hi [expr {min($rx2, $ax2) - $w}]
        if {$hi < $lo} {
            continue
        }
        # free spans of this row band
        set spans [list [list $lo $hi]]
        foreach box $forbidden {
            lassign $box fx1 fy1 fx2 fy2
            if {$fy2 <= $y0 || $fy1 >= $y0 + $h} {
                continue
            }
            set cut {}
            foreach span $spans {
                lassign $span s1 s2
                if {$fx2 <= $s1 || $fx1 - $w >= $s2} {
                    lappend cut $span
                    continue
                }
                if {$fx1 - $w > $s1} {
                    lappend cut [list $s1 [expr {$fx1 - $w}]]
                }
                if {$fx2 < $s2} {
                    lappend cut [list $fx2 $s2]
                }
            }
            set spans $cut
        }
        foreach span $spans {
            lassign $span s1 s2
            set px [expr {min(max($x - $w / 2, $s1), $s2)}]
            set d [spare_distance [expr {$px + $w / 2}] [expr {$y0 + $h / 2}] $x $y]
            if {$best_d eq "" || $d < $best_d} {
                set best [list $px $y0]
                set best_d $d
            }
        }
    }
    if {$best eq ""} {
        error "spares: no free place for an island near ([expr {$x / 1000.0}], [expr {$y / 1000.0}])"
    }
    return $best
}

# The box an island takes, with a gap of its own width around it
proc spare_taken {site w h} {
    lassign $site x y
    return [list [expr {$x - $w}] [expr {$y - $h}] [expr {$x + 2 * $w}] [expr {$y + 2 * $h}]]
}

# spare_islands: build the islands of one supply side.
#   prefix     name prefix of the island's cells, e.g. spare or u_region/spare_rb
#   members    instances whose registers and logic the islands serve
#   allowed    {x1 y1 x2 y2} in dbu where islands may stand
#   forbidden  boxes in dbu that islands must keep clear of
#   share      islands' cells as a fraction of the members' cells
#   reach_um   largest distance from a register to its nearest island
#   group      dbGroup the cells join, or NULL
# Returns a list of {island x y cells} for the report.
proc spare_islands {prefix members allowed forbidden share reach_um group} {
    global spare_mix spare_ties
    set block [ord::get_db_block]
    set db    [ord::get_db]
    set dbu   [$block getDbUnitsPerMicron]
    set reach [expr {round($reach_um * $dbu)}]

    set points {}
    set registers {}
    set member_cells 0
    foreach inst $members {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] ne "CORE"} {
            continue
        }
        incr member_cells
        if {![spare_is_logic $inst]} {
            continue
        }
        set center [spare_center $inst]
        lappend points $center
        if {[spare_is_register [$master getName]]} {
            lappend registers $center
        }
    }
    if {[llength $registers] == 0} {
        error "spares: $prefix serves no register"
    }
    set count [expr {max(1, int(ceil($share * $member_cells / [spare_island_size])))}]
    set centers [spare_centers $points $registers $count $reach]
    puts "spares: $prefix: $member_cells cells, [llength $registers] registers, [llength $centers] islands (one percent asks $count)"

    # Rows as {x1 y x2}, all of one height
    set rows {}
    set row_h ""
    foreach row [$block getRows] {
        set box [$row getBBox]
        lappend rows [list [$box xMin] [$box yMin] [$box xMax]]
        set row_h [$box dy]
    }

    # An island stands in two rows, its cells side by side
    set widths {}
    foreach {name master_name ties} [concat $spare_mix {*}[lmap {a b c d} $spare_ties {list $a $b {}}]] {
        set master [$db findMaster $master_name]
        if {$master eq "NULL"} {
            error "spares: no master $master_name"
        }
        lappend widths [$master getWidth]
    }
    set island_w [expr {([tcl::mathop::+ {*}$widths] + 1) / 2 + round(0.432 * $dbu)}]
    set island_h [expr {2 * $row_h}]

    # Each centre moves to the nearest free place. A register that the
    # move leaves beyond the reach gets an island at the nearest free
    # place to itself.
    set sites {}
    foreach center $centers {
        set site [spare_site {*}$center $island_w $island_h $allowed $forbidden $rows]
        lappend sites $site
        lappend forbidden [spare_taken $site $island_w $island_h]
    }
    for {set extra 0} {1} {incr extra} {
        set middles [lmap site $sites {list [expr {[lindex $site 0] + $island_w / 2}] [expr {[lindex $site 1] + $island_h / 2}]}]
        set far [spare_farthest $registers $middles]
        lassign [spare_nearest {*}$far $middles] k d
        if {$d <= $reach} {
            break
        }
        if {$extra >= 50} {
            error "spares: $prefix: a register stays [expr {double($d) / $dbu}] um from every island"
        }
        set site [spare_site {*}$far $island_w $island_h $allowed $forbidden $rows]
        lappend sites $site
        lappend forbidden [spare_taken $site $island_w $island_h]
    }
    puts "spares: $prefix: [llength $sites] islands placed, worst register reach [format %.1f [expr {double($d) / $dbu}]] um"

    set islands {}
    set index 0
    foreach site $sites {
        lassign $site x0 y0
        set name_of [dict create]
        set tie_net [dict create]
        # ties first, then the mix, filling the first row then the second
        set cells {}
        foreach {tname tmaster level suffix} $spare_ties {
            lappend cells [list $tname $tmaster {} $level]
        }
        foreach {name master_name ties} $spare_mix {
            lappend cells [list $name $master_name $ties ""]
        }
        set x $x0
        set y $y0
        set half [expr {$island_w - round(0.432 * $dbu)}]
        foreach cell $cells {
            lassign $cell name master_name ties level
            set master [$db findMaster $master_name]
            set inst_name "${prefix}${index}_$name"
            set inst [odb::dbInst_create $block $master $inst_name]
            if {$x + [$master getWidth] > $x0 + $half && $y == $y0} {
                set x $x0
                set y [expr {$y0 + $row_h}]
            }
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            set x [expr {$x + [$master getWidth]}]
            if {$group ne "NULL"} {
                $group addInst $inst
            }
            if {$level ne ""} {
                set net [odb::dbNet_create $block "${prefix}${index}_tie${level}_net"]
                foreach mterm [$master getMTerms] {
                    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "OUTPUT"} {
                        [$inst getITerm $mterm] connect $net
                    }
                }
                dict set tie_net $level $net
            } else {
                foreach {pin tie} $ties {
                    set iterm [$inst findITerm $pin]
                    if {$iterm eq "NULL"} {
                        error "spares: $master_name has no pin $pin"
                    }
                    $iterm connect [dict get $tie_net $tie]
                }
            }
            if {![spare_is_register $master_name]} {
                $inst setDoNotTouch 1
            }
        }
        # The tie nets keep their single tie cell through every repair
        dict for {level net} $tie_net {
            $net setDoNotTouch 1
        }
        lappend islands [list "${prefix}${index}" [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}] [llength $cells]]
        incr index
    }
    return $islands
}

# Boxes of the placed macros, with a margin, in dbu
proc spare_macro_boxes {margin_um} {
    set block [ord::get_db_block]
    set m [expr {round($margin_um * [$block getDbUnitsPerMicron])}]
    set boxes {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend boxes [list [expr {[$box xMin] - $m}] [expr {[$box yMin] - $m}] \
                               [expr {[$box xMax] + $m}] [expr {[$box yMax] + $m}]]
        }
    }
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    return $boxes
}

# Distance from every register of a set to the nearest island of a set:
# worst distance in um and the register that has it
proc spare_reach {registers islands} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set worst -1
    set worst_name ""
    foreach inst $registers {
        lassign [spare_center $inst] x y
        set best ""
        foreach island $islands {
            lassign $island name ix iy
            set d [spare_distance $x $y [expr {round($ix * $dbu)}] [expr {round($iy * $dbu)}]]
            if {$best eq "" || $d < $best} {
                set best $d
            }
        }
        if {$best > $worst} {
            set worst $best
            set worst_name [$inst getName]
        }
    }
    return [list [expr {double($worst) / $dbu}] $worst_name]
}

proc spare_write_report {file rows} {
    set out [open $file w]
    puts $out "# island x_um y_um cells supply"
    foreach row $rows {
        puts $out [join $row " "]
    }
    close $out
}

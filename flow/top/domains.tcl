# ------------------------------------------------------------------
# domains.tcl: views, region membership and supply checks
# ------------------------------------------------------------------

# Both corners in one session, so that repair sees setup at the slow
# corner and hold at the fast one
proc read_corner_views {} {
    global lef_files
    define_corners slow fast
    foreach file $lef_files {
        read_lef $file
    }
    read_lef $::env(SLICE_LEF)
    foreach corner {slow fast} view {SS FF} slice_lib [list $::env(SLICE_LIB) $::env(SLICE_LIB_FF)] {
        foreach file [liberty_files $view] {
            read_liberty -corner $corner $file
        }
        read_liberty -corner $corner $slice_lib
    }
}

proc top_block {} {
    return [ord::get_db_block]
}

proc um_to_dbu {value} {
    return [expr {round($value * [[top_block] getDbUnitsPerMicron])}]
}

proc dbu_to_um {value} {
    return [expr {double($value) / [[top_block] getDbUnitsPerMicron]}]
}

# Flat netlists keep the hierarchy in the name, with '.' or '/'
proc insts_under {prefix} {
    set found {}
    foreach inst [[top_block] getInsts] {
        if {[string match "${prefix}.*" [$inst getName]] || [string match "${prefix}/*" [$inst getName]]} {
            lappend found $inst
        }
    }
    return $found
}

proc insts_matching {pattern} {
    set found {}
    foreach inst [[top_block] getInsts] {
        if {[string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    return $found
}

proc region_box {name} {
    set region [[top_block] findRegion $name]
    if {$region eq "NULL"} {
        error "domains: region $name is missing"
    }
    return [lindex [$region getBoundaries] 0]
}

proc inside_box {inst box} {
    set inst_box [$inst getBBox]
    return [expr {[$inst_box xMin] >= [$box xMin] && [$inst_box xMax] <= [$box xMax]
                  && [$inst_box yMin] >= [$box yMin] && [$inst_box yMax] <= [$box yMax]}]
}

proc is_physical_only {inst} {
    set type [[$inst getMaster] getType]
    return [expr {[string match "CORE_WELLTAP" $type] || [string match "ENDCAP*" $type]
                  || [string match "CORE_SPACER" $type] || [string match "CORE_ANTENNACELL" $type]}]
}

# Region cells, and taps and fill inside its box, go on VDD_RB
proc on_region_supply {inst group box} {
    if {[$inst getGroup] eq $group} {
        return 1
    }
    return [expr {[$inst getGroup] eq "NULL" && [is_physical_only $inst] && [inside_box $inst $box]}]
}

proc is_buffer {inst} {
    set name [[$inst getMaster] getName]
    return [regexp {^(BUF|INV|HB)} $name]
}

# Registers that another group holds, within a few gates upstream of the
# clamp band's gate inputs. The clamp enable register is one of them and
# belongs beside its gates.
proc clamp_enable_registers {band_name from_name {depth 4}} {
    set block [top_block]
    set band  [$block findGroup $band_name]
    set from  [$block findGroup $from_name]
    set found [dict create]
    set pending {}
    foreach inst [$band getInsts] {
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend pending [list [$iterm getNet] 1]
            }
        }
    }
    set seen [dict create]
    while {[llength $pending] > 0} {
        lassign [lindex $pending 0] net level
        set pending [lrange $pending 1 end]
        if {[dict exists $seen [$net getName]] || $level > $depth} {
            continue
        }
        dict set seen [$net getName] 1
        foreach driver [$net getITerms] {
            if {![$driver isOutputSignal]} {
                continue
            }
            set inst [$driver getInst]
            if {[regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
                if {[$inst getGroup] eq $from} {
                    dict set found [$inst getName] $inst
                }
                continue
            }
            if {[$inst getGroup] ne "NULL" && [$inst getGroup] ne $from} {
                continue
            }
            foreach input [$inst getITerms] {
                if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                    lappend pending [list [$input getNet] [expr {$level + 1}]]
                }
            }
        }
    }
    return [dict values $found]
}

# ------------------------------------------------------------------
# Repair buffers
# ------------------------------------------------------------------

# Buffers that repair adds join no group. One driven from the region
# must sit on VDD_RB, since it is unpowered with the region, so it is
# added to the region's group. The rest stay always-on.
proc adopt_region_buffers {region_name} {
    set group [[top_block] findGroup $region_name]
    set adopted 0
    set changed 1
    while {$changed} {
        set changed 0
        foreach inst [[top_block] getInsts] {
            if {[$inst getGroup] ne "NULL" || ![is_buffer $inst] || [[$inst getMaster] isBlock]} {
                continue
            }
            foreach iterm [$inst getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set net [$iterm getNet]
                if {$net eq "NULL"} {
                    continue
                }
                foreach driver [$net getITerms] {
                    if {[$driver isOutputSignal] && [[$driver getInst] getGroup] eq $group} {
                        $group addInst $inst
                        incr adopted
                        set changed 1
                        break
                    }
                }
            }
        }
    }
    puts "domains: $adopted repair buffers joined $region_name"
    return $adopted
}

# Repair gives a new buffer its driver's group. In the always-on groups
# that would pin a long-wire repeater to the clamp band or the west end,
# far from the loads it serves, so buffers that the group's patterns do
# not name are let go. Registers moved into a group stay.
proc release_repair_buffers {group_name patterns} {
    set group [[top_block] findGroup $group_name]
    set released 0
    foreach inst [$group getInsts] {
        if {![is_buffer $inst]} {
            continue
        }
        set named 0
        foreach pattern $patterns {
            if {[string match $pattern [$inst getName]]} {
                set named 1
                break
            }
        }
        if {!$named} {
            $group removeInst $inst
            incr released
        }
    }
    puts "domains: $released repair buffers left $group_name"
    return $released
}

# Tree buffers join no group. One whose loads all lie in the region
# serves only the region's flops, so it goes into the region on VDD_RB.
# The tree is walked up from the flops until no buffer joins.
proc adopt_region_clock_buffers {region_name} {
    set group [[top_block] findGroup $region_name]
    set adopted 0
    set changed 1
    while {$changed} {
        set changed 0
        foreach inst [[top_block] getInsts] {
            if {[$inst getGroup] ne "NULL" || ![is_buffer $inst] || [[$inst getMaster] isBlock]} {
                continue
            }
            set clock_input 0
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
                    set clock_input 1
                }
            }
            if {!$clock_input} {
                continue
            }
            set loads 0
            set inside 1
            foreach iterm [$inst getITerms] {
                if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
                    continue
                }
                foreach load [[$iterm getNet] getITerms] {
                    if {$load eq $iterm} {
                        continue
                    }
                    incr loads
                    if {[[$load getInst] getGroup] ne $group} {
                        set inside 0
                    }
                }
                if {[llength [[$iterm getNet] getBTerms]] > 0} {
                    set inside 0
                }
            }
            if {$loads > 0 && $inside} {
                $group addInst $inst
                incr adopted
                set changed 1
            }
        }
    }
    puts "domains: $adopted tree buffers joined $region_name"
    return $adopted
}

# Repair puts hold buffers between a port and its port buffer, and
# after it. Such a buffer joins no group, and legal placement then puts
# it in the nearest channel, from where its wires run back along the
# margin. A buffer that hangs on a port or a port buffer, with all its
# other pins near the same edge, is therefore moved next to what it
# hangs on, and on the south edge it joins the fence.
proc adopt_port_chains {} {
    set block [top_block]
    set die   [$block getDieArea]
    set core  [$block getCoreArea]
    set reach [um_to_dbu 20.0]
    set fence [$block findGroup PORT_SOUTH]
    set fence_box [lindex [[$fence getRegion] getBoundaries] 0]
    set adopted 0
    foreach inst [$block getInsts] {
        if {[$inst getGroup] ne "NULL" || ![is_buffer $inst] || [[$inst getMaster] isBlock]} {
            continue
        }
        set edge ""
        set anchor_x ""
        set pins_y {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
                continue
            }
            foreach bterm [$net getBTerms] {
                lassign [$bterm getFirstPinLocation] found x y
                lappend pins_y $y
                set edge [expr {$y < [$die yCenter] ? "south" : "north"}]
                set anchor_x $x
            }
            foreach other [$net getITerms] {
                if {[$other getInst] eq $inst} {
                    continue
                }
                lassign [$other getAvgXY] found x y
                if {[[$other getInst] getGroup] eq $fence} {
                    set edge south
                    set anchor_x $x
                }
                lappend pins_y $y
            }
        }
        if {$edge eq ""} {
            continue
        }
        set edge_y [expr {$edge eq "south" ? [$die yMin] : [$die yMax]}]
        set near 1
        foreach y $pins_y {
            if {abs($y - $edge_y) > $reach} {
                set near 0
            }
        }
        if {!$near} {
            continue
        }
        if {$edge eq "south"} {
            $fence addInst $inst
            $inst setLocation $anchor_x [expr {([$fence_box yMin] + [$fence_box yMax]) / 2}]
        } else {
            $inst setLocation $anchor_x [expr {[$core yMax] - [um_to_dbu 1.0]}]
        }
        incr adopted
    }
    puts "domains: $adopted port buffers and their hold buffers placed at the edges"
    return $adopted
}

# ------------------------------------------------------------------
# Supply connections
# ------------------------------------------------------------------

# add_global_connection -region leaves region cells on the first rule's
# net without an error, so the region's cells, taps and endcaps are
# joined to VDD_RB here by group and by place.
proc connect_supplies {region_name} {
    set block [top_block]
    set vdd    [$block findNet VDD]
    set vdd_rb [$block findNet VDD_RB]
    if {$vdd eq "NULL" || $vdd_rb eq "NULL"} {
        error "domains: supply nets VDD and VDD_RB must exist before they are joined"
    }
    global_connect
    set group [$block findGroup $region_name]
    set box   [region_box $region_name]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            continue
        }
        set iterm [$inst findITerm VDD]
        if {$iterm eq "NULL"} {
            continue
        }
        # dont_touch cells (the spare cells) take their supply too
        set kept [$inst isDoNotTouch]
        if {$kept} {
            $inst setDoNotTouch 0
        }
        if {[on_region_supply $inst $group $box]} {
            $iterm connect $vdd_rb
        } else {
            $iterm connect $vdd
        }
        $iterm setSpecial
        if {$kept} {
            $inst setDoNotTouch 1
        }
    }
}

# Every region cell on VDD_RB, every other cell on VDD, every cell on
# VSS; a miss stops the flow.
proc count_supplies {region_name region_module} {
    set block [top_block]
    set group [$block findGroup $region_name]
    set box   [region_box $region_name]
    set on_rb 0
    set on_vdd 0
    set wrong {}
    set region_cells [llength [insts_under $region_module]]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            foreach pin {VDD VSS} {
                set iterm [$inst findITerm $pin]
                if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne $pin} {
                    lappend wrong "[$inst getName]/$pin"
                }
            }
            continue
        }
        set power  [$inst findITerm VDD]
        set ground [$inst findITerm VSS]
        if {$power eq "NULL" || $ground eq "NULL"} {
            continue
        }
        set power_net  [expr {[$power getNet] eq "NULL" ? "" : [[$power getNet] getName]}]
        set ground_net [expr {[$ground getNet] eq "NULL" ? "" : [[$ground getNet] getName]}]
        set in_region [on_region_supply $inst $group $box]
        set name [$inst getName]
        if {!$in_region && [$inst isPlaced] && [inside_box $inst $box]} {
            lappend wrong "$name (always-on cell inside $region_name)"
        }
        set own_cell [expr {[string match "${region_module}.*" $name] || [string match "${region_module}/*" $name]}]
        if {$own_cell && !$in_region} {
            lappend wrong "$name (region cell outside $region_name)"
        }
        set expected [expr {$in_region ? "VDD_RB" : "VDD"}]
        if {$power_net ne $expected} {
            lappend wrong "$name/VDD on '$power_net'"
        } elseif {$in_region} {
            incr on_rb
        } else {
            incr on_vdd
        }
        if {$ground_net ne "VSS"} {
            lappend wrong "$name/VSS on '$ground_net'"
        }
    }
    puts "domains: $on_rb cells on VDD_RB ($region_cells from $region_module), $on_vdd cells on VDD"
    if {[llength $wrong] > 0} {
        puts "domains: [llength $wrong] supply faults, first: [lrange $wrong 0 9]"
        error "domains: supply connections are wrong"
    }
    return [list $on_rb $on_vdd]
}

# ------------------------------------------------------------------
# After each repair
# ------------------------------------------------------------------

# New buffers driven from the region join it, those that took an
# always-on group leave it, the cells are legalized and every supply pin
# is joined and counted again. Buffers that repair hangs on a port
# buffer keep its fence, since the edge rows are the only rows near the
# ports; pushed out, hold buffers of the south ports ran along the
# margin to the channels and back.
proc settle_domains {} {
    global region_name region_module band_patterns west_patterns
    adopt_region_buffers $region_name
    release_repair_buffers CLAMP_BAND $band_patterns
    release_repair_buffers WEST_END $west_patterns
    adopt_port_chains
    detailed_placement
    connect_supplies $region_name
    count_supplies $region_name $region_module
}

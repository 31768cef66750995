# ------------------------------------------------------------------
# stitch.tcl: scan chains by location, one clock each
# ------------------------------------------------------------------

# Set before sourcing: scan_chains, a list of {chain clock_port}, and
# scan_band, the height in um of the bands that a chain sweeps.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------
# Clock of each scan flop
# ------------------------------------------------------------------

# Follow the clock pin back through buffers, inverters and clock gates
# to the port.
proc clock_port_of {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || $driver eq ""} {
            return ""
        }
        set inst   [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return ""
        }
        if {$net eq "NULL" || $net eq ""} {
            return ""
        }
    }
    return ""
}

array set members {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set port [clock_port_of [[$inst findITerm CLK] getNet]]
    lappend members($port) $inst
}
foreach port [array names members] {
    if {[lsearch -exact [lmap pair $scan_chains {lindex $pair 1}] $port] < 0} {
        error "scan stitch: [llength $members($port)] flops on clock '$port', which has no chain"
    }
}

# ------------------------------------------------------------------
# Order
# ------------------------------------------------------------------

# Bands from south to north, swept west to east and back, so that each
# link joins near neighbours.
proc band_order {insts band_height} {
    set keyed {}
    foreach inst $insts {
        lassign [$inst getLocation] x y
        set band  [expr {int($y / $band_height)}]
        set sweep [expr {$band % 2 ? -$x : $x}]
        lappend keyed [list $band $sweep [$inst getName] $inst]
    }
    set keyed [lsort -integer -index 1 $keyed]
    set keyed [lsort -integer -index 0 $keyed]
    return [lmap item $keyed {lindex $item 3}]
}

# The first stage of a synchronizer must not drive a scan output, or
# the crossing check sees a second, unsynchronized path.
proc is_sync_first_stage {inst} {
    return [regexp {(^|\.)stage1(\\?\[[0-9]+\\?\])?(\$|$)} [$inst getName]]
}

# ------------------------------------------------------------------
# Links
# ------------------------------------------------------------------

proc net_of_output {inst pin} {
    set iterm [$inst findITerm $pin]
    set net   [$iterm getNet]
    if {$net eq "NULL" || $net eq ""} {
        set block [ord::get_db_block]
        set net [odb::dbNet_create $block "[$inst getName]_scan_q"]
        $iterm connect $net
    }
    return $net
}

# The RTL ties scan_out low; take that driver and its buffers away.
proc free_output_port {bterm} {
    set net [$bterm getNet]
    if {$net eq "NULL" || $net eq ""} {
        return
    }
    $bterm disconnect
    while {[llength [$net getBTerms]] == 0} {
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                incr loads
            }
        }
        if {$loads > 0} {
            return
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || $driver eq ""} {
            odb::dbNet_destroy $net
            return
        }
        set inst  [$driver getInst]
        set input ""
        if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
            set input [[$inst findITerm A] getNet]
        }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        if {$input eq "" || $input eq "NULL"} {
            return
        }
        set net $input
    }
}

set report [open $::env(SLICE_DIR)/scan_chains.txt w]
foreach pair $scan_chains {
    lassign $pair chain port
    if {![info exists members($port)]} {
        error "scan stitch: chain $chain has no flops on $port"
    }
    set ordered [band_order $members($port) [expr {round($scan_band * $dbu)}]]

    set last [lindex $ordered end]
    if {[is_sync_first_stage $last]} {
        set index [llength $ordered]
        while {[incr index -1] >= 0 && [is_sync_first_stage [lindex $ordered $index]]} {}
        if {$index < 0} {
            error "scan stitch: chain $chain holds only synchronizer first stages"
        }
        set moved   [lindex $ordered $index]
        set ordered [concat [lreplace $ordered $index $index] [list $moved]]
    }

    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set in_net  [$scan_in getNet]
    if {$in_net eq "NULL" || $in_net eq ""} {
        set in_net [odb::dbNet_create $block "scan_in\[$chain\]"]
        $scan_in connect $in_net
    }
    set previous $in_net
    foreach inst $ordered {
        set si [$inst findITerm SI]
        $si disconnect
        $si connect $previous
        set previous [net_of_output $inst QN]
    }
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    free_output_port $scan_out
    $scan_out connect $previous

    puts $report "chain $chain clock $port length [llength $ordered] inverting QN"
    foreach inst $ordered {
        puts $report "  [$inst getName]"
    }
    puts "scan stitch: chain $chain on $port, [llength $ordered] flops"
}
close $report

# ------------------------------------------------------------------
# Trace
# ------------------------------------------------------------------

# Walk every chain from its input port to its output port
set chained 0
foreach pair $scan_chains {
    lassign $pair chain port
    set net  [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set seen 0
    while {[lsearch -exact [lmap bterm [$net getBTerms] {$bterm getName}] "scan_out\[$chain\]"] < 0} {
        set next ""
        foreach iterm [$net getITerms] {
            if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "SI"} {
                set last [$iterm getInst]
                set next [[$last findITerm QN] getNet]
                break
            }
        }
        if {$next eq "" || [incr seen] > [llength $members($port)]} {
            error "scan stitch: chain $chain breaks after $seen flops"
        }
        set net $next
    }
    if {$seen != [llength $members($port)]} {
        error "scan stitch: chain $chain passes $seen of [llength $members($port)] flops"
    }
    if {[is_sync_first_stage $last]} {
        error "scan stitch: chain $chain ends on [$last getName], a synchronizer's first stage"
    }
    incr chained $seen
}
set scan_flops 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        incr scan_flops
    }
}
if {$chained != $scan_flops} {
    error "scan stitch: $chained of $scan_flops scan flops are in a chain"
}

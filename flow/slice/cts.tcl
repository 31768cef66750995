# ------------------------------------------------------------------
# cts.tcl: slice clock trees, timing and hold repair
# ------------------------------------------------------------------

source flow/common/platform.tcl
source flow/common/checks.tcl
source flow/slice/settings.tcl
set build_dir  $::env(SLICE_DIR)
set report_dir $build_dir/reports
file mkdir $report_dir

read_corner_views $repair_corners 0
read_db $build_dir/4_place.odb
bar_cells
read_sdc $::env(SLICE_SDC)
set_wire_values
set_routing_layers -signal $signal_layers -clock $clock_layers
if {[info exists ::env(SLICE_CTS_HOOK)] && $::env(SLICE_CTS_HOOK) ne ""} {
    source $::env(SLICE_CTS_HOOK)
}

# ------------------------------------------------------------------
# SRAM clock pins
# ------------------------------------------------------------------

# The tree builder would put the SRAMs on a macro tree of their own,
# clocked well ahead of the registers. Their clock pins are taken off
# the net here and joined to the register tree once it stands.
set block [ord::get_db_block]
set sram_clock_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set iterm [$inst findITerm clk]
    set net   [$iterm getNet]
    if {$net eq "NULL" || [$net getName] ne "clk"} {
        error "cts: [$inst getName] is not clocked by the clk port"
    }
    $iterm disconnect
    lappend sram_clock_pins $iterm
}
puts "cts: [llength $sram_clock_pins] SRAM clock pins taken off clk"

# ------------------------------------------------------------------
# Trees
# ------------------------------------------------------------------

clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -max_skew $clock_max_skew -max_slew $clock_max_slew -apply_ndr none

# ------------------------------------------------------------------
# SRAMs onto the register tree
# ------------------------------------------------------------------

# A leaf net is driven by a tree buffer, reaches register clock pins and
# lies behind no clock gate, so that it carries every edge of clk.
proc ungated_from_clk {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [expr {[$bterm getName] eq "clk"}]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || $driver eq ""} {
            return 0
        }
        set inst [$driver getInst]
        if {![regexp {^(BUF|CKINV|INV)} [[$inst getMaster] getName]]} {
            return 0
        }
        set net [[$inst findITerm A] getNet]
    }
    return 0
}

set leaves {}
foreach net [$block getNets] {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"
            && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
            lappend sinks [[$iterm getInst] getLocation]
        }
    }
    if {[llength $sinks] == 0} {
        continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || $driver eq ""} {
        continue
    }
    if {![string match BUF* [[[$driver getInst] getMaster] getName]] || ![ungated_from_clk $net]} {
        continue
    }
    lappend leaves [list $net $sinks]
}
if {[llength $leaves] == 0} {
    error "cts: no leaf net of the clk tree found"
}

# An SRAM clock pin loads 25 fF, as much as some 50 registers, so each
# SRAM gets a buffer of its own beside the pin. The buffer hangs on the
# net that drives the leaf with a register nearest the pin, one level
# above the registers, so that the SRAM is clocked with them.
set dbu    [$block getDbUnitsPerMicron]
set db     [ord::get_db]
set master [$db findMaster $sram_clock_buffer]
set count  0
foreach iterm $sram_clock_pins {
    set box  [$iterm getBBox]
    set px   [expr {([$box xMin] + [$box xMax]) / 2}]
    set py   [expr {([$box yMin] + [$box yMax]) / 2}]
    set best ""
    set best_distance 1e30
    foreach leaf $leaves {
        lassign $leaf net sinks
        foreach sink $sinks {
            lassign $sink x y
            set distance [expr {abs($x - $px) + abs($y - $py)}]
            if {$distance < $best_distance} {
                set best $net
                set best_distance $distance
            }
        }
    }
    set leaf_buffer [[$best getFirstOutput] getInst]
    set parent      [[$leaf_buffer findITerm A] getNet]

    set name   clkbuf_sram_[incr count]
    set buffer [odb::dbInst_create $block $master $name]
    set net    [odb::dbNet_create $block ${name}_clk]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    set macro_box [[$iterm getInst] getBBox]
    $buffer setLocation [expr {[$macro_box xMin] - round(($macro_halo + 1.0) * $dbu)}] \
        [expr {$py - $py % round(0.27 * $dbu)}]
    $buffer setPlacementStatus PLACED
    puts [format "cts: %s/clk on %s from %s, whose nearest register is %.1f um away" \
        [[$iterm getInst] getName] $name [$parent getName] [expr {$best_distance / double($dbu)}]]
}
detailed_placement

# ------------------------------------------------------------------
# Constraints on the built tree
# ------------------------------------------------------------------

# Port budgets count from the mean arrival at the registers, so the
# SDC is read again once the tree stands.
set ::clock_tree_built 1
read_sdc $::env(SLICE_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ------------------------------------------------------------------
# Setup and hold repair at SS and FF
# ------------------------------------------------------------------

repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_connect
check_supplies
estimate_parasitics -placement

# ------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------

report_clock_skew > $report_dir/cts_skew.rpt
report_clock_latency > $report_dir/cts_latency.rpt
foreach corner [string tolower $repair_corners] {
    report_checks -corner $corner -path_delay max -group_path_count 10 -fields {slew cap fanout} \
        > $report_dir/cts_setup_$corner.rpt
    report_checks -corner $corner -path_delay min -group_path_count 10 -fields {slew cap fanout} \
        > $report_dir/cts_hold_$corner.rpt
}

set summary [open $report_dir/cts_summary.txt w]
foreach line [concat [design_figures] [timing_figures $repair_corners]] {
    puts $line
    puts $summary $line
}
close $summary

write_db $build_dir/5_cts.odb

# ------------------------------------------------------------------
# flat_timing.tcl: top and slices timed flat, one mode and corner
# ------------------------------------------------------------------

# Run from the project root in sta, with FLAT_MODE, FLAT_CORNER (SS or
# FF), FLAT_SDC, FLAT_TOP_NETLIST, FLAT_SLICE_NETLIST, FLAT_TOP_SPEF,
# FLAT_SLICE_SPEF and FLAT_OUT set.

set top_module   tisza_rbl
set slice_module rbl_slice

proc stop {message} {
    puts "FAIL flat timing: $message"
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

set mode   [setting FLAT_MODE]
set corner [setting FLAT_CORNER]
set out    [setting FLAT_OUT]
if {$corner ni {SS FF}} {
    stop "corner '$corner' is neither SS nor FF"
}

set top_netlist   [input_file [setting FLAT_TOP_NETLIST]]
set slice_netlist [input_file [setting FLAT_SLICE_NETLIST]]
set top_spef      [input_file [setting FLAT_TOP_SPEF]]
set slice_spef    [input_file [setting FLAT_SLICE_SPEF]]
set sdc_files     [lmap file [setting FLAT_SDC] {input_file $file}]

set session    ${mode}_$corner
set figures    $out/$session.txt
file mkdir $out
file delete $figures

# ------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------

set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set lib_files {}
foreach vt {LVT RVT SLVT} {
    lappend lib_files $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
    lappend lib_files $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    lappend lib_files $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
    lappend lib_files $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
    lappend lib_files $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
lappend lib_files $lib_dir/fakeram_256x128.lib $lib_dir/fakeram7_128x64.lib

# The clock gate's falling arc carries a condition that disables its
# default arc, so a gate held open by scan_en in shift passes no rising
# edge and its registers go untimed. A copy of each sequential library
# without that condition is read instead.
set lib_copies $out/liberty_$session
file mkdir $lib_copies
set gate_arcs 0
foreach file $lib_files {
    input_file $file
    if {![string match *_SEQ_* $file]} {
        read_liberty $file
        continue
    }
    set handle [open $file]
    set text [read $handle]
    close $handle
    set pattern {(timing_type : combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";}
    incr gate_arcs [regsub -all $pattern $text {\1} text]
    set copy $lib_copies/[file tail $file]
    set handle [open $copy w]
    puts -nonewline $handle $text
    close $handle
    read_liberty $copy
}
puts "flat timing: $gate_arcs clock gate arcs freed of their condition"

# ------------------------------------------------------------------
# Netlists
# ------------------------------------------------------------------

read_verilog $slice_netlist
read_verilog $top_netlist
link_design $top_module

set slices [lmap cell [get_cells -filter "ref_name == $slice_module" *] {get_full_name $cell}]
if {[llength $slices] == 0} {
    stop "the top holds no $slice_module instance"
}
puts "flat timing: [llength $slices] slices ($slices)"

# ------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------

# Every slice copy takes the one extraction of the slice's layout
read_spef $top_spef
foreach slice $slices {
    read_spef -path $slice $slice_spef
}

# ------------------------------------------------------------------
# Nets across the slice boundary
# ------------------------------------------------------------------

# The top's network of a net that reaches a slice pin ends at that pin,
# and the slice's network of the port's net starts there. The timer
# joins neither, so the wire on each side came out as no delay and no
# slew. Each such net is written again as one network, the top's part
# and the slice's part joined at the pin, and read after the others.
# Coupling capacitance of a joined net is grounded, as the timer reads
# it by default.

# A token of a SPEF line, with *INDEX[:SUFFIX] taken through the name map
proc spef_name {names token} {
    if {[regexp {^\*([0-9]+)(:(.*))?$} $token -> index colon suffix]} {
        if {![dict exists $names *$index]} {
            stop "no name for *$index in a SPEF"
        }
        set name [dict get $names *$index]
        return [expr {$colon eq "" ? $name : "$name:$suffix"}]
    }
    return $token
}

# The lines ahead of the name map
proc spef_header {file} {
    set handle [open $file]
    set lines {}
    while {[gets $handle line] >= 0 && ![string match {\*NAME_MAP*} $line]} {
        lappend lines $line
    }
    close $handle
    return $lines
}

# Reads a SPEF net by net. Each net goes to the command with the name
# map, as its index, connections, capacitances and resistors, each a
# list of tokens. Lines are split on spaces, since the names carry
# backslashes.
proc spef_nets {file command} {
    set handle [open $file]
    fconfigure $handle -buffersize 1000000
    set names [dict create]
    set section header
    while {[gets $handle line] >= 0} {
        set fields [regexp -all -inline {\S+} $line]
        switch -- [lindex $fields 0] {
            *NAME_MAP   { set section names; continue }
            *PORTS - *POWER_NETS - *GROUND_NETS { set section none; continue }
            *D_NET      {
                set section conn
                set net [lindex $fields 1]
                lassign {} connections capacitances resistors
                continue
            }
            *CONN       { set section conn; continue }
            *CAP        { set section caps; continue }
            *RES        { set section res; continue }
            *END        {
                {*}$command $names $net $connections $capacitances $resistors
                set section none
                continue
            }
        }
        if {[llength $fields] == 0} {
            continue
        }
        switch $section {
            names  { dict set names [lindex $fields 0] [lindex $fields 1] }
            conn   { lappend connections $fields }
            caps   { lappend capacitances [lrange $fields 1 end] }
            res    { lappend resistors [lrange $fields 1 end] }
        }
    }
    close $handle
    if {$section ne "none"} {
        stop "$file ends inside a net"
    }
}

# The slice's port nets, by port
proc keep_port_net {names net connections capacitances resistors} {
    foreach entry $connections {
        if {[lindex $entry 0] eq "*P"} {
            dict set ::port_nets [lindex $entry 1] \
                [list [spef_name $names $net] $net $names $connections $capacitances $resistors]
        }
    }
}

# The node that carries a capacitance: a coupling capacitance is put on
# whichever of its two nodes belongs to the net
proc own_node {capacitance own} {
    if {[llength $capacitance] == 2} {
        return [lindex $capacitance 0]
    }
    lassign $capacitance first second
    return [expr {[dict exists $own $first] ? $first : $second}]
}

proc own_nodes {capacitances} {
    set own [dict create]
    foreach capacitance $capacitances {
        if {[llength $capacitance] == 2} {
            dict set own [lindex $capacitance 0] 1
        }
    }
    return $own
}

# Node names of the joined net: the top's own, the slice pin as a node
# of the net, and the slice's nodes under the slice instance, named
# with the top SPEF's divider
proc joined_node {map names node} {
    if {[dict exists $map $node]} {
        return [dict get $map $node]
    }
    return [spef_name $names $node]
}

proc join_crossing {out names net connections capacitances resistors} {
    set name [spef_name $names $net]
    set pins {}
    foreach entry $connections {
        if {[lindex $entry 0] eq "*I"} {
            set pin [spef_name $names [lindex $entry 1]]
            if {[lindex [split $pin :] 0] in $::slices} {
                lappend pins [lindex $entry 1] $pin
            }
        }
    }
    if {[llength $pins] == 0} {
        return
    }

    set map [dict create]
    set node_index 0
    set joined_connections {}
    set joined_capacitances {}
    set joined_resistors {}
    foreach {token pin} $pins {
        lassign [split $pin :] slice port
        incr node_index 1000000
        set pin_node $name:$node_index
        dict set map $token $pin_node
        if {![dict exists $::port_nets $port]} {
            incr ::open_ports
            continue
        }
        lassign [dict get $::port_nets $port] port_net port_index port_names \
            port_connections port_capacitances port_resistors
        set port_map [dict create $port $pin_node]
        foreach entry $port_connections {
            if {[lindex $entry 0] eq "*P"} {
                if {[lindex $entry 1] ne $port} {
                    stop "the slice net $port_net joins ports $port and [lindex $entry 1]"
                }
                continue
            }
            set node $slice$::spef_divider[spef_name $port_names [lindex $entry 1]]
            dict set port_map [lindex $entry 1] $node
            lappend joined_connections [lreplace $entry 1 1 $node]
        }
        set port_own [own_nodes $port_capacitances]
        foreach node [dict keys $port_own] {
            if {![dict exists $port_map $node]} {
                if {![regexp "^\\$port_index:(\[0-9\]+)\$" $node -> inner]} {
                    stop "node $node of the slice net $port_net is neither a pin nor its own"
                }
                dict set port_map $node $name:[expr {$node_index + $inner}]
            }
        }
        foreach capacitance $port_capacitances {
            lappend joined_capacitances [list \
                [dict get $port_map [own_node $capacitance $port_own]] [lindex $capacitance end]]
        }
        foreach resistor $port_resistors {
            lassign $resistor first second value
            lappend joined_resistors [list [dict get $port_map $first] [dict get $port_map $second] $value]
        }
        incr ::joined_pins
    }

    foreach entry $connections {
        if {![dict exists $map [lindex $entry 1]]} {
            lappend joined_connections [lreplace $entry 1 1 [spef_name $names [lindex $entry 1]]]
        }
    }
    set own [own_nodes $capacitances]
    foreach capacitance $capacitances {
        lappend joined_capacitances [list \
            [joined_node $map $names [own_node $capacitance $own]] [lindex $capacitance end]]
    }
    foreach resistor $resistors {
        lassign $resistor first second value
        lappend joined_resistors [list [joined_node $map $names $first] [joined_node $map $names $second] $value]
    }

    set total 0.0
    foreach capacitance $joined_capacitances {
        set total [expr {$total + [lindex $capacitance 1]}]
    }
    puts $out "\n*D_NET $name $total\n*CONN"
    foreach entry $joined_connections {
        puts $out [join $entry]
    }
    puts $out "*CAP"
    set count 0
    foreach capacitance $joined_capacitances {
        puts $out "[incr count] [join $capacitance]"
    }
    puts $out "*RES"
    set count 0
    foreach resistor $joined_resistors {
        puts $out "[incr count] [join $resistor]"
    }
    puts $out "*END"
    incr ::joined_nets
}

set port_nets [dict create]
spef_nets $slice_spef keep_port_net
if {[dict size $port_nets] == 0} {
    stop "$slice_spef holds no port net"
}

set crossing_spef $out/${session}_crossings.spef
set handle [open $crossing_spef w]
fconfigure $handle -buffersize 1000000
set spef_header [spef_header $top_spef]
puts $handle [join $spef_header \n]
set spef_divider /
foreach line $spef_header {
    regexp {^\*DIVIDER\s+(\S)} $line -> spef_divider
}
lassign {0 0 0} joined_nets joined_pins open_ports
spef_nets $top_spef [list join_crossing $handle]
close $handle
puts "flat timing: $joined_nets nets joined at $joined_pins slice pins, $open_ports slice pins without a net inside"
if {$joined_pins == 0} {
    stop "no net of $top_spef reaches a slice pin"
}
read_spef $crossing_spef

with_output_to_variable annotation {report_parasitic_annotation}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    stop "no parasitic annotation report"
}
if {$unannotated > 0 || $partial > 0} {
    report_parasitic_annotation -report_unannotated > $out/${session}_unannotated.txt
    stop "$unannotated drivers without parasitics and $partial in part, see $out/${session}_unannotated.txt"
}

# ------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------

# The port budgets count from the mean clock arrival of the routed tree
set ::clock_tree_built 1
foreach file $sdc_files {
    source $file
}
foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
        set_propagated_clock $clock
    }
}
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# The arrival queries in the SDC freeze each net's reduced model before
# set_load applies, so the top's parasitics are read again, and the
# joined nets after them.
read_spef $top_spef
read_spef $crossing_spef

# ------------------------------------------------------------------
# Slack
# ------------------------------------------------------------------

set results {}
set failed 0
foreach side {setup hold} delay {max min} {
    set worst [worst_slack -$delay]
    if {abs($worst) > 1e20} {
        stop "$mode $corner: no constrained $side path"
    }
    set total      [total_negative_slack -$delay]
    set violations [sta::endpoint_violation_count $delay]
    set report     $out/${session}_$side.rpt
    report_checks -path_delay $delay -group_path_count 10 -endpoint_path_count 1 \
        -fields {slew cap input_pins} -digits 1 > $report
    report_checks -path_delay $delay -group_path_count 20 -format end >> $report
    report_checks -path_delay $delay -slack_max 0 -group_path_count 100000 -format end \
        > $out/${session}_${side}_violators.rpt
    set handle [open $report]
    set text [read $handle]
    close $handle
    if {![regexp {slack \((MET|VIOLATED)\)} $text]} {
        stop "$report holds no path"
    }
    set path [lindex [find_timing_paths -path_delay $delay -sort_by_slack] 0]
    set endpoint [get_full_name [get_property $path endpoint]]
    lappend results $side [list $worst $total $violations $endpoint]
    if {$worst < 0} {
        incr failed
    }
}

# ------------------------------------------------------------------
# Figures
# ------------------------------------------------------------------

lassign [dict get $results setup] setup_wns setup_tns setup_count setup_end
lassign [dict get $results hold] hold_wns hold_tns hold_count hold_end
set verdict [expr {$failed ? "fail" : "pass"}]
set line [format "%-9s %-3s %9.1f %10.1f %6d %9.1f %10.1f %6d  %s" $mode $corner \
    $setup_wns $setup_tns $setup_count $hold_wns $hold_tns $hold_count $verdict]
set handle [open $figures w]
puts $handle $line
puts $handle "  worst setup endpoint: $setup_end"
puts $handle "  worst hold endpoint:  $hold_end"
close $handle
puts "flat timing: $line"
puts "flat timing: worst setup at $setup_end, worst hold at $hold_end"

if {$failed} {
    puts "FAIL flat timing: negative slack in $mode at $corner"
    exit 1
}
puts "PASS flat timing: $mode at $corner"
exit 0

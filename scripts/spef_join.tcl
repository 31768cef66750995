# ------------------------------------------------------------------
# spef_join.tcl: top and slice networks joined at slice pins
# ------------------------------------------------------------------

# Sourced by flat_timing.tcl and ir_power.tcl, which define stop

namespace eval spef_join {
    variable slices     {}
    variable port_nets  {}
    variable divider    /
    variable drivers    {}
    variable nets       0
    variable pins       0
    variable open_ports 0
}

# A token of a SPEF line, with *INDEX[:SUFFIX] taken through the name map
proc spef_join::token_name {names token} {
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
proc spef_join::header {file} {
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
proc spef_join::nets {file command} {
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
proc spef_join::keep_port_net {names net connections capacitances resistors} {
    variable port_nets
    foreach entry $connections {
        if {[lindex $entry 0] eq "*P"} {
            dict set port_nets [lindex $entry 1] \
                [list [token_name $names $net] $net $names $connections $capacitances $resistors]
        }
    }
}

# The node that carries a capacitance: a coupling capacitance is put on
# whichever of its two nodes belongs to the net
proc spef_join::own_node {capacitance own} {
    if {[llength $capacitance] == 2} {
        return [lindex $capacitance 0]
    }
    lassign $capacitance first second
    return [expr {[dict exists $own $first] ? $first : $second}]
}

proc spef_join::own_nodes {capacitances} {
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
proc spef_join::joined_node {map names node} {
    if {[dict exists $map $node]} {
        return [dict get $map $node]
    }
    return [token_name $names $node]
}

# Instances that drive a joined net, by name without escapes, with a
# slice's cells under the slice instance
proc spef_join::keep_driver {entry {slice ""}} {
    variable drivers
    if {[lindex $entry 0] eq "*I" && [lindex $entry 2] eq "O"
        && [regexp {^(.*):[^:]+$} [lindex $entry 1] -> instance]} {
        if {$slice ne ""} {
            set instance $slice/$instance
        }
        dict set drivers [string map {\\ {}} $instance] 1
    }
}

proc spef_join::join_crossing {out names net connections capacitances resistors} {
    variable slices
    variable port_nets
    variable divider
    variable nets
    variable pins
    variable open_ports
    set name [token_name $names $net]
    set slice_pins {}
    foreach entry $connections {
        if {[lindex $entry 0] eq "*I"} {
            set pin [token_name $names [lindex $entry 1]]
            if {[lindex [split $pin :] 0] in $slices} {
                lappend slice_pins [lindex $entry 1] $pin
            }
        }
    }
    if {[llength $slice_pins] == 0} {
        return
    }

    set map [dict create]
    set node_index 0
    set joined_connections {}
    set joined_capacitances {}
    set joined_resistors {}
    foreach {token pin} $slice_pins {
        lassign [split $pin :] slice port
        incr node_index 1000000
        set pin_node $name:$node_index
        dict set map $token $pin_node
        if {![dict exists $port_nets $port]} {
            incr open_ports
            continue
        }
        lassign [dict get $port_nets $port] port_net port_index port_names \
            port_connections port_capacitances port_resistors
        set port_map [dict create $port $pin_node]
        foreach entry $port_connections {
            if {[lindex $entry 0] eq "*P"} {
                if {[lindex $entry 1] ne $port} {
                    stop "the slice net $port_net joins ports $port and [lindex $entry 1]"
                }
                continue
            }
            set inner_pin [token_name $port_names [lindex $entry 1]]
            set node $slice$divider$inner_pin
            dict set port_map [lindex $entry 1] $node
            lappend joined_connections [lreplace $entry 1 1 $node]
            keep_driver [lreplace $entry 1 1 $inner_pin] $slice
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
        incr pins
    }

    foreach entry $connections {
        if {![dict exists $map [lindex $entry 1]]} {
            set entry [lreplace $entry 1 1 [token_name $names [lindex $entry 1]]]
            lappend joined_connections $entry
            keep_driver $entry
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
    incr nets
}

# ------------------------------------------------------------------
# Crossing nets
# ------------------------------------------------------------------

# The top's network of a net that reaches a slice pin ends at that pin,
# and the slice's network of the port's net starts there. The timer
# joins neither when each slice takes its SPEF by read_spef -path, so
# the wire on the far side of the pin is lost. Each such net is written
# again as one network, the top's part and the slice's part joined at
# the pin, to be read after the others. Coupling capacitance of a joined
# net is grounded, as the timer reads it by default. Returns the counts
# of joined nets, joined slice pins and slice pins whose port has no net
# inside.
proc spef_join::write_crossings {top_spef slice_spef slice_instances file} {
    variable slices $slice_instances
    variable port_nets [dict create]
    variable divider /
    variable drivers [dict create]
    variable nets 0
    variable pins 0
    variable open_ports 0

    nets $slice_spef [namespace current]::keep_port_net
    if {[dict size $port_nets] == 0} {
        stop "$slice_spef holds no port net"
    }

    set handle [open $file w]
    fconfigure $handle -buffersize 1000000
    set lines [header $top_spef]
    puts $handle [join $lines \n]
    foreach line $lines {
        regexp {^\*DIVIDER\s+(\S)} $line -> divider
    }
    nets $top_spef [list [namespace current]::join_crossing $handle]
    close $handle
    if {$pins == 0} {
        stop "no net of $top_spef reaches a slice pin"
    }
    return [list $nets $pins $open_ports]
}

# Instances that drive a joined net, from the last write_crossings
proc spef_join::crossing_drivers {} {
    variable drivers
    return [dict keys $drivers]
}

# Drivers that the timer reports without parasitics. An output pin
# without a net (the open outputs of spare cells) drives no wire and has
# nothing to annotate; every other driver must have all of its
# parasitics. Writes the timer's list to FILE and returns the count of
# open outputs and the list of the others; fails if the list and the
# report's counts disagree.
proc spef_join::unannotated {file} {
    with_output_to_variable annotation {report_parasitic_annotation}
    if {![regexp {Found (\d+) unannotated drivers} $annotation -> whole]
        || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
        error "spef_join: no parasitic annotation report"
    }
    report_parasitic_annotation -report_unannotated > $file
    set handle [open $file]
    set open_outputs 0
    set missing {}
    set section ""
    while {[gets $handle line] >= 0} {
        if {[regexp {^Found \d+ (partially )?unannotated drivers} $line -> part]} {
            set section [expr {$part ne "" ? "partial" : "whole"}]
            continue
        }
        set name [string trim $line]
        if {$name eq "" || $section eq ""} {
            continue
        }
        # the timer gives a pin without a net the net NULL
        set pin [get_pins -quiet $name]
        set nets [expr {$pin eq "" ? "" : [get_nets -quiet -of_objects $pin]}]
        if {$section eq "whole" && $pin ne "" && ($nets eq "" || $nets eq "NULL")} {
            incr open_outputs
        } else {
            lappend missing $name
        }
    }
    close $handle
    if {$open_outputs + [llength $missing] != $whole + $partial} {
        error "spef_join: $file lists [expr {$open_outputs + [llength $missing]}] drivers, the report counts [expr {$whole + $partial}]"
    }
    return [list $open_outputs $missing]
}

# ------------------------------------------------------------------
# handoff_readback.tcl: hand-off timing views read back in sta
# ------------------------------------------------------------------

# One session a view. READBACK_VIEW is "netlist" for the top netlist
# with the slice's view, the SPEF and a mode's SDC, "upf" for the power
# intent's object names in the top netlist, or the name of a top Liberty
# view, which is linked into a small chip around the block.

proc stop {message} {
    puts "READBACK FAIL: $message"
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

# A path report must hold a slack line, or it is no reading
proc path_slack {args} {
    with_output_to_variable text [list report_checks {*}$args -digits 3]
    puts $text
    if {![regexp {(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)} $text -> slack verdict]} {
        stop "no path reported for report_checks $args"
    }
    return [list $slack $verdict]
}

set view    [setting READBACK_VIEW]
set netlist [input_file [setting READBACK_TOP_NETLIST]]
set top     tisza_rbl

# ------------------------------------------------------------------
# Top netlist with the slice view, SPEF and SDC
# ------------------------------------------------------------------

# The cell libraries of one corner and the slice's view, then the netlist
proc link_top {corner} {
    global netlist top
    set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
    foreach vt {LVT RVT SLVT} {
        read_liberty [input_file $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz]
        read_liberty [input_file $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz]
        read_liberty [input_file $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz]
        read_liberty [input_file $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz]
        read_liberty [input_file $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib]
    }
    read_liberty [input_file $lib_dir/fakeram_256x128.lib]
    read_liberty [input_file $lib_dir/fakeram7_128x64.lib]
    read_liberty [input_file [setting READBACK_SLICE_LIB]]
    read_verilog $netlist
    if {![link_design $top]} {
        stop "the top netlist does not link"
    }
    set slices [get_cells -quiet -filter "ref_name == rbl_slice" *]
    if {[llength $slices] != 8} {
        stop "[llength $slices] slice instances linked, 8 expected"
    }
}

if {$view eq "netlist"} {
    set corner [setting READBACK_CORNER]
    link_top $corner
    read_spef [input_file [setting READBACK_SPEF]]
    read_sdc [input_file [setting READBACK_SDC]]

    # Every driver must carry parasitics, save the open outputs of the
    # spare cells, which have no net; each unannotated driver is listed
    with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
    if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
        stop "no parasitic annotation report"
    }
    set listed 0
    set spare_outputs 0
    set others {}
    foreach line [lrange [split $annotation "\n"] 1 end] {
        set pin [string trim $line]
        if {$pin eq "" || [string match "Found *" $pin]} {
            continue
        }
        incr listed
        puts "unannotated driver: $pin"
        set leaf [lindex [split $pin "/"] end-1]
        if {[string match spare_* $leaf]} {
            incr spare_outputs
        } else {
            lappend others $pin
        }
    }
    if {$listed != $unannotated} {
        stop "$unannotated unannotated drivers reported, $listed listed"
    }
    if {[llength $others] > 0} {
        stop "[llength $others] unannotated drivers that are no spare cell's open output: [lrange $others 0 9]"
    }
    path_slack -path_delay max
    path_slack -path_delay min
    with_output_to_variable setup {report_worst_slack -max -digits 3}
    with_output_to_variable hold {report_worst_slack -min -digits 3}
    if {![regexp {worst slack (?:max |min )?(-?[0-9.]+)} $setup -> setup] || ![regexp {worst slack (?:max |min )?(-?[0-9.]+)} $hold -> hold]} {
        stop "no worst slack reported ([string trim $setup] / [string trim $hold])"
    }
    puts [format "READBACK netlist %s: 8 slices linked, %d unannotated drivers (all open outputs of spare cells), %d clocks, worst setup %s ps, worst hold %s ps" \
        $corner $unannotated [llength [all_clocks]] $setup $hold]
    exit 0
}

# ------------------------------------------------------------------
# Power intent names in the top netlist
# ------------------------------------------------------------------

# Every command of the UPF must be one of these, with these options. An
# option's kind says what its value names: instances and signals must
# be objects of the netlist, supply ports may also be declared by the UPF
# itself, and plain values name nothing in the netlist.
set upf_commands {
    upf_version           {names 1}
    create_power_domain   {names 1 -include_scope flag -elements instances}
    create_supply_port    {names 1 -direction value}
    create_supply_net     {names 1 -domain value -reuse flag}
    connect_supply_net    {names 1 -ports supply_ports}
    set_domain_supply_net {names 1 -primary_power_net value -primary_ground_net value}
    add_port_state        {names 1 -state value}
    create_pst            {names 1 -supplies value}
    add_pst_state         {names 1 -pst value -state value}
    set_isolation         {names 1 -domain value -applies_to value -clamp_value value
                           -isolation_power_net value -isolation_ground_net value
                           -isolation_signal signals -isolation_sense value -location value
                           -elements signals}
}

# A name resolves to one object of exactly that full name. A signal may
# be a net, a port or a pin.
proc exact_object {kind name} {
    switch -- $kind {
        instances    { set queries {get_cells} }
        signals      { set queries {get_nets get_ports get_pins} }
        supply_ports { set queries {get_ports} }
    }
    foreach query $queries {
        set exact [lmap object [$query -quiet $name] {
            if {[get_full_name $object] ne $name} continue
            set object
        }]
        if {[llength $exact] == 1} {
            return 1
        }
    }
    return 0
}

# Each command of the UPF records the names that its options give
proc upf_command {name args} {
    global upf_commands uses
    set syntax [dict get $upf_commands $name]
    set positional {}
    for {set index 0} {$index < [llength $args]} {incr index} {
        set word [lindex $args $index]
        if {[string index $word 0] ne "-"} {
            lappend positional $word
            continue
        }
        if {![dict exists $syntax $word]} {
            stop "option $word of $name is not read by this check"
        }
        set kind [dict get $syntax $word]
        if {$kind eq "flag"} {
            continue
        }
        incr index
        if {$index >= [llength $args]} {
            stop "option $word of $name has no value"
        }
        if {$kind ne "value"} {
            foreach object [lindex $args $index] {
                lappend uses $kind $object "$name $word"
            }
        }
    }
    if {[llength $positional] != [dict get $syntax names]} {
        stop "$name [lindex $positional 0] takes [dict get $syntax names] name, [llength $positional] given"
    }
    if {$name eq "create_supply_port"} {
        lappend uses declared_port [lindex $positional 0] $name
    }
}

if {$view eq "upf"} {
    set upf [input_file [setting READBACK_UPF]]
    set handle [open $upf]
    set text [read $handle]
    close $handle

    # The UPF runs in a safe interpreter that knows only the commands
    # above, so any other command or query stops the check
    set uses {}
    set reader [interp create -safe]
    foreach name [dict keys $upf_commands] {
        $reader alias $name upf_command $name
    }
    if {[catch {$reader eval $text} message]} {
        stop "$upf not read: $message"
    }
    interp delete $reader
    if {[llength $uses] == 0} {
        stop "$upf names no object"
    }

    link_top [setting READBACK_CORNER]

    set declared_ports [dict create]
    foreach {kind object where} $uses {
        if {$kind eq "declared_port"} {
            dict set declared_ports $object 1
        }
    }
    set resolved [dict create instances 0 signals 0 supply_ports 0]
    set missing {}
    foreach {kind object where} $uses {
        if {$kind eq "declared_port"} {
            continue
        }
        if {[string first * $object] >= 0 || [string first ? $object] >= 0} {
            lappend missing "$where $object (a pattern, not a name)"
        } elseif {$kind eq "supply_ports" && [dict exists $declared_ports $object]} {
            dict incr resolved supply_ports
        } elseif {[exact_object $kind $object]} {
            dict incr resolved $kind
        } else {
            lappend missing "$where $object (no [string map {_ " "} [string trimright $kind s]] of that name)"
        }
    }
    foreach entry $missing {
        puts "unresolved: $entry"
    }
    if {[llength $missing] > 0} {
        stop "[llength $missing] object names of [file tail $upf] do not resolve in $netlist"
    }
    puts [format "READBACK upf: %d instance and %d signal names of %s found in %s, %d supply ports declared in the UPF" \
        [dict get $resolved instances] [dict get $resolved signals] [file tail $upf] $netlist \
        [dict get $resolved supply_ports]]
    exit 0
}

# ------------------------------------------------------------------
# Top Liberty view in a chip
# ------------------------------------------------------------------

set lib_file [input_file $view]
set out      [setting READBACK_OUT]
read_liberty $lib_file
set lib_cell [get_lib_cells -quiet */$top]
if {[llength $lib_cell] != 1} {
    stop "$lib_file holds no cell $top"
}

# The chip's ports are the block's own, taken from the netlist's module
# header, and each is wired straight to the block
set handle [open $netlist]
set text [read $handle]
close $handle
set declarations {}
foreach {-> direction range name} [regexp -all -inline {\n\s*(input|output|inout)\s+(\[[0-9]+:[0-9]+\])?\s*([A-Za-z_][A-Za-z0-9_]*)\s*;} $text] {
    lappend declarations [list $direction $range $name]
}
if {[llength $declarations] == 0} {
    stop "no port declarations in $netlist"
}

# Every bit of the netlist must be a pin of the view, with its direction
set bits 0
foreach declaration $declarations {
    lassign $declaration direction range name
    set names $name
    if {$range ne ""} {
        regexp {\[([0-9]+):([0-9]+)\]} $range -> high low
        set names {}
        for {set bit $low} {$bit <= $high} {incr bit} {
            lappend names "$name\[$bit\]"
        }
    }
    foreach bit_name $names {
        set pin [get_lib_pins -quiet "*/$top/$bit_name"]
        if {[llength $pin] == 0} {
            stop "$bit_name of the netlist is no pin of $lib_file"
        }
        if {[get_property $pin direction] ne $direction} {
            stop "$bit_name is an $direction of the netlist and an [get_property $pin direction] of $lib_file"
        }
        incr bits
    }
}

set chip $out/readback_chip.v
file mkdir $out
set handle [open $chip w]
puts $handle "module readback_chip ("
puts $handle "    [join [lmap declaration $declarations {lindex $declaration 2}] {, }]"
puts $handle ");"
foreach declaration $declarations {
    lassign $declaration direction range name
    puts $handle "    $direction $range $name;"
}
puts $handle "    $top u_block ("
puts $handle "        [join [lmap declaration $declarations {set name [lindex $declaration 2]; format {.%s(%s)} $name $name}] ",\n        "]"
puts $handle "    );"
puts $handle "endmodule"
close $handle

read_verilog $chip
if {![link_design readback_chip]} {
    stop "the chip around $lib_file does not link"
}

create_clock -name clk -period 1111 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set inputs [lmap port [all_inputs] {
    if {[get_full_name $port] in {clk ring_clk}} continue
    set port
}]
set_input_delay 0 -clock clk $inputs
set_output_delay 0 -clock clk [all_outputs]

lassign [path_slack -path_delay max -to [get_ports copy_wr_data*]] output_slack output_verdict
lassign [path_slack -path_delay max -from [get_ports host_req_data*]] input_slack input_verdict
puts [format "READBACK %s: %d pins of the netlist found in the view, chip linked, output path slack %s ps, input path slack %s ps" \
    [file tail $lib_file] $bits $output_slack $input_slack]

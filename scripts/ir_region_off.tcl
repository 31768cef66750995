# ------------------------------------------------------------------
# ir_region_off.tcl: static drop on VDD with the region unpowered
# ------------------------------------------------------------------

# Run from the project root in openroad, with FLOW_HOME, IR_DEF,
# IR_SLICE_LEF, IR_POWER (from ir_power.tcl), IR_BUMPS and IR_OUT set.

set supply_net   VDD
set region_net   VDD_RB
set region       u_region

# The analysis runs at the nominal 0.70 V, as sign-off's does, and gives
# its percentage of that voltage, so that the two figures can be added
set supply_volts 0.70
set peak_scale   1.25

proc stop {message} {
    puts "FAIL region-off IR: $message"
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

set def_file   [input_file [setting IR_DEF]]
set slice_lef  [input_file [setting IR_SLICE_LEF]]
set power_file [input_file [setting IR_POWER]]
set bump_file  [input_file [setting IR_BUMPS]]
set out        [setting IR_OUT]
file mkdir $out
file delete $out/ir_region_off.txt

# The top's share of the rail budget, from the locked limits
set handle [open [input_file signoff/top.limits.toml]]
set limits_text [read $handle]
close $handle
if {![regexp -line {^ir_drop_pct\s*=\s*([0-9.]+)} $limits_text -> limit_pct]} {
    stop "signoff/top.limits.toml gives no ir_drop_pct"
}

# Bump pad size and the resistance of M8 and M9 come from the top's
# own settings
source flow/top/settings.tcl

# ------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------

set platform_dir $::env(FLOW_HOME)/platforms/asap7
foreach file [list $platform_dir/lef/asap7_tech_1x_201209.lef \
                   $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
                   $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef \
                   $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
                   $slice_lef] {
    read_lef [input_file $file]
}
read_def $def_file

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set net   [$block findNet $supply_net]
if {$net eq "NULL"} {
    stop "the layout has no $supply_net net"
}
set units [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------
# Resistance
# ------------------------------------------------------------------

# The platform's values for M1 to M7 and the vias, and the top's own
# for M8 and M9, which the platform lacks (the drop analysis stops
# without them, PSM-0021). They are in kOhm per um of the layer's
# minimum width, or kOhm a cut, the units of its libraries, and go into
# the database as ohms a square or a cut. set_layer_rc would need a
# library read for its units, and with one read the drop no longer
# followed the table (189 mV with every instance at 1 nW).
set handle [open [input_file $platform_dir/setRC.tcl]]
set rc_text [read $handle]
close $handle
set kilohms [dict create M8 $m8_resistance M9 $m9_resistance]
foreach {match kind name value} [regexp -all -inline -line \
        {^\s*set_layer_rc\s+-(layer|via)\s+(\S+)\s+-resistance\s+(\S+)} $rc_text] {
    dict set kilohms $name $value
}
dict for {name value} $kilohms {
    set layer [$tech findLayer $name]
    if {$layer eq "NULL"} {
        stop "the technology has no layer $name"
    }
    if {[$layer getType] eq "ROUTING"} {
        $layer setResistance [expr {$value * 1e3 * [$layer getWidth] / $units}]
    } else {
        $layer setResistance [expr {$value * 1e3}]
    }
}

# Every metal up to the net's highest strap, and every cut below it,
# needs a resistance
set top_level 0
foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
        if {![$wire isVia]} {
            set top_level [expr {max($top_level, [[$wire getTechLayer] getRoutingLevel])}]
        }
    }
}
set missing {}
foreach layer [$tech getLayers] {
    set type [$layer getType]
    if {$type eq "ROUTING"} {
        set level [$layer getRoutingLevel]
    } elseif {$type eq "CUT" && [$layer getUpperLayer] ne "NULL" && [$layer getLowerLayer] ne "NULL"
              && [[$layer getLowerLayer] getRoutingLevel] >= 1} {
        set level [[$layer getUpperLayer] getRoutingLevel]
    } else {
        continue
    }
    if {$level < 1 || $level > $top_level} {
        continue
    }
    puts [format "region-off IR: %-3s %.4g ohm a square or a cut" [$layer getName] [$layer getResistance]]
    if {[$layer getResistance] <= 0} {
        lappend missing [$layer getName]
    }
}
if {[llength $missing] > 0} {
    stop "no resistance on $missing"
}

# ------------------------------------------------------------------
# Instance power
# ------------------------------------------------------------------

# Cells of the region, and any cell on its rail, draw nothing. The rest
# draw the power that the workload gave them, and no library is read, so
# an instance left out of the table draws nothing either.
set handle [open $power_file]
set watts {}
while {[gets $handle line] >= 0} {
    if {[string match "#*" $line]} {
        continue
    }
    lassign [split $line "\t"] name value
    dict set watts $name $value
}
close $handle

set powered 0
set unpowered 0
set missing {}
set total 0.0
foreach inst [$block getInsts] {
    set supply [$inst findITerm $supply_net]
    if {$supply eq "NULL" || [$supply getNet] eq "NULL"} {
        continue
    }
    set name [string map {\\ {}} [$inst getName]]
    if {[string match "$region/*" $name] || [[$supply getNet] getName] eq $region_net} {
        incr unpowered
        continue
    }
    if {![dict exists $watts $name]} {
        if {[[$inst getMaster] getType] in {CORE BLOCK}} {
            lappend missing $name
        }
        continue
    }
    set power [dict get $watts $name]
    set_pdnsim_inst_power -inst [$inst getName] -power $power
    set total [expr {$total + $power}]
    incr powered
}
puts [format "region-off IR: %d instances draw %.1f mW, %d region instances draw nothing" \
    $powered [expr {$total * 1e3}] $unpowered]
if {[llength $missing] > 0} {
    stop "[llength $missing] cells on $supply_net have no power, first [lrange $missing 0 4]"
}

# ------------------------------------------------------------------
# Bump feed points
# ------------------------------------------------------------------

# The feed points of a bump lie along each strap under its pad, one
# feed step apart, so each feeds its own step of the strap and together
# they cover the pad's length.
set handle [open $bump_file]
set points {}
set inside 0
while {[gets $handle line] >= 0} {
    if {[regexp "^sources\\.$supply_net\\s*=" $line]} {
        set inside 1
    } elseif {$inside && [regexp {^\]} $line]} {
        set inside 0
    } elseif {$inside && [regexp {\["(\w+)",\s*([0-9.]+),\s*([0-9.]+)\]} $line -> layer_name x y]} {
        lappend points $layer_name $x $y
    }
}
close $handle
if {[llength $points] == 0} {
    stop "$bump_file lists no sources.$supply_net"
}

set feeds {}
foreach {layer_name x y} $points {
    set layer [$tech findLayer $layer_name]
    set x_dbu [expr {round($x * $units)}]
    set y_dbu [expr {round($y * $units)}]
    set half  [expr {round($feed_step * $units / 2)}]
    set found ""
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia] || [$wire getTechLayer] ne $layer} {
                continue
            }
            if {$x_dbu >= [$wire xMin] && $x_dbu <= [$wire xMax] && $y_dbu >= [$wire yMin] && $y_dbu <= [$wire yMax]} {
                set found [list [$wire xMin] [expr {max([$wire yMin], $y_dbu - $half)}] \
                               [$wire xMax] [expr {min([$wire yMax], $y_dbu + $half)}]]
                break
            }
        }
        if {$found ne ""} {
            break
        }
    }
    if {$found eq ""} {
        stop "the feed point ($x $y) on $layer_name lands on no $supply_net strap"
    }
    lappend feeds [list $layer {*}$found]
}
if {[llength $feeds] == 0} {
    stop "no feed point for $supply_net"
}
puts "region-off IR: [llength $feeds] feed points on $supply_net"

# The solver feeds a net over its pins, so the grid's own pins become
# plain strap metal and one pin holds the bump pads
set pin_wire [odb::dbSWire_create $net ROUTED]
foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            odb::dbSBox_create $pin_wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
        }
        odb::dbBPin_destroy $bpin
    }
}
set bterm [lindex [$net getBTerms] 0]
if {$bterm eq ""} {
    set bterm [odb::dbBTerm_create $net ${supply_net}_bumps]
}
set bump_pin [odb::dbBPin_create $bterm]
foreach feed $feeds {
    odb::dbBox_create $bump_pin {*}$feed
}
$bump_pin setPlacementStatus FIRM

# ------------------------------------------------------------------
# Drop
# ------------------------------------------------------------------

set_pdnsim_net_voltage -net $supply_net -voltage $supply_volts
set voltage_file $out/${supply_net}_region_off.csv
file delete $voltage_file
analyze_power_grid -net $supply_net -voltage_file $voltage_file

# The worst cell or slice pin on the net
set handle [open [input_file $voltage_file]]
gets $handle header
set columns [split $header ,]
set name_column    [lsearch -glob $columns Instance*]
set voltage_column [lsearch -glob $columns Voltage*]
set lowest $supply_volts
set lowest_at ""
while {[gets $handle line] >= 0} {
    set fields [split $line ,]
    set volts [lindex $fields $voltage_column]
    if {[string is double -strict $volts] && $volts < $lowest} {
        set lowest $volts
        set lowest_at [lindex $fields $name_column]
    }
}
close $handle
if {$lowest_at eq ""} {
    stop "$voltage_file holds no instance voltage"
}

# The grid is linear, so the drop scales with the power
set drop_mv    [expr {($supply_volts - $lowest) * 1e3}]
set drop_pct   [expr {100.0 * ($supply_volts - $lowest) / $supply_volts}]
set peak_pct   [expr {$peak_scale * $drop_pct}]
set peak_limit [expr {$peak_scale * $limit_pct}]
set verdict    [expr {$drop_pct <= $limit_pct ? "pass" : "fail"}]

set lines [list \
    [format "%-28s %8s %8s %8s" "VDD, region off (estimate)" "mV" "%" "limit %"] \
    [format "%-28s %8.2f %8.3f %8.2f" "at peak power" $drop_mv $drop_pct $limit_pct] \
    [format "%-28s %8.2f %8.3f %8.2f" "at 1.25 times peak" [expr {$peak_scale * $drop_mv}] $peak_pct $peak_limit] \
    [format "%-28s %.1f mW on %s, worst at %s" "power" [expr {$total * 1e3}] $supply_net $lowest_at] \
    "verdict $verdict"]
set handle [open $out/ir_region_off.txt w]
puts $handle [join $lines \n]
close $handle
puts [join $lines \n]

if {$verdict ne "pass"} {
    puts [format "FAIL region-off IR: %.3f%% of %.2f V over the top's %.2f%%" $drop_pct $supply_volts $limit_pct]
    exit 1
}
puts [format "PASS region-off IR: %.3f%% of %.2f V within the top's %.2f%%" $drop_pct $supply_volts $limit_pct]
exit 0

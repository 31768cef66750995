# ------------------------------------------------------------------
# swap.tcl: replace every flop by its scan twin
# ------------------------------------------------------------------

# DFFHQNx<n> becomes SDFHx<n> of the same threshold flavor. Both give
# QN = !D in function (SE = 0), so the logic keeps its polarity, and
# SI is left open until the chains are stitched after placement.
set block    [ord::get_db_block]
set db       [ord::get_db]
set scan_net [[$block findBTerm scan_en] getNet]
if {$scan_net eq "NULL" || $scan_net eq ""} {
    error "scan swap: port scan_en drives no net"
}

set swapped 0
set kept    {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_([A-Z]+)$} $master_name -> size flavor]} {
        if {[regexp {^(DFF|SDF|DHL|DLL)} $master_name]} {
            lappend kept "[$inst getName] ($master_name)"
        }
        continue
    }
    set scan_master [$db findMaster SDFHx${size}_ASAP7_75t_${flavor}]
    if {$scan_master eq "NULL" || $scan_master eq ""} {
        error "scan swap: no SDFHx${size}_ASAP7_75t_${flavor} in the views"
    }

    # Note the connections, then rebuild the instance under its own name
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
        set net [[$inst findITerm $pin] getNet]
        lappend nets $pin $net
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $nets {
        if {$net ne "NULL" && $net ne ""} {
            [$scan_inst findITerm $pin] connect $net
        }
    }
    [$scan_inst findITerm SE] connect $scan_net
    incr swapped
}

if {[llength $kept] > 0} {
    error "scan swap: flops without a scan twin: [lrange $kept 0 9]"
}
puts "scan swap: $swapped flops replaced by SDFH"

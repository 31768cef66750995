# ------------------------------------------------------------------
# region_cells.tcl: cells on the switched supply, from the database
# ------------------------------------------------------------------

set database $::env(REGION_DATABASE)
set supply   $::env(REGION_SUPPLY)
set out_file $::env(REGION_CELLS)

if {![file exists $database]} {
    error "region_cells: no database $database"
}

# A DEF, as the top's ECO leaves, carries every cell's supply connection
# too, and is read over the kit's and the slice's LEF
if {[file extension $database] eq ".def"} {
    source flow/common/platform.tcl
    foreach file $lef_files {
        read_lef $file
    }
    read_lef $::env(REGION_SLICE_LEF)
    read_def $database
} else {
    read_db $database
}
set block [ord::get_db_block]
if {[$block findNet $supply] eq "NULL"} {
    error "region_cells: $database has no supply net $supply"
}

# ------------------------------------------------------------------
# Cells whose power pin is on the supply
# ------------------------------------------------------------------

# The power pin's net decides, so buffers that repair or the clock tree
# put on the supply are found with the region's own cells
proc power_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "POWER" && [$iterm getNet] ne "NULL"} {
            return [[$iterm getNet] getName]
        }
    }
    return ""
}

set on_supply [dict create]
set physical 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [power_net $inst] ne $supply} {
        continue
    }
    set has_output 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            set has_output 1
        }
    }
    if {$has_output} {
        dict set on_supply [$inst getName] $inst
    } else {
        incr physical
    }
}

# ------------------------------------------------------------------
# Outputs and the nets that leave the supply
# ------------------------------------------------------------------

set file [open $out_file w]
puts $file "# Written by region_cells.tcl from $database"
puts $file "database $database"
puts $file "supply $supply"
puts $file "physical $physical"

set logic_cells 0
set grouped 0
set output_pins 0
set crossing_nets 0
foreach name [lsort [dict keys $on_supply]] {
    set inst [dict get $on_supply $name]
    set group [$inst getGroup]
    set group_name [expr {$group eq "NULL" ? "-" : [$group getName]}]
    if {$group ne "NULL"} {
        incr grouped
    }
    puts $file "cell $name [[$inst getMaster] getName] $group_name"
    incr logic_cells

    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set pin [[$iterm getMTerm] getName]
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            puts $file "pin $name $pin - open"
            continue
        }
        set leaves [expr {[llength [$net getBTerms]] > 0}]
        foreach load [$net getITerms] {
            if {$load eq $iterm} {
                continue
            }
            set load_inst [$load getInst]
            if {![dict exists $on_supply [$load_inst getName]]} {
                set leaves 1
            }
        }
        puts $file "pin $name $pin [$net getName] [expr {$leaves ? "crossing" : "internal"}]"
        incr output_pins
        incr crossing_nets $leaves
    }
}
close $file

# Spare cells (doc/plan.rst, section 12) on the supply are among the
# cells above; their outputs are open, and their tie cells' are forced
set spares 0
foreach name [dict keys $on_supply] {
    if {[regexp {spare_(rb|aon)?[0-9]+_[a-z0-9_]+$} $name]} {
        incr spares
    }
}
puts "region_cells: $logic_cells cells with outputs and $physical physical cells on $supply,\
      $grouped of them in a group, $output_pins outputs, $crossing_nets nets leave $supply,\
      $spares spare cells among them"
if {$logic_cells == 0} {
    error "region_cells: no cell of $database is on $supply"
}

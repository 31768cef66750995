# ------------------------------------------------------------------
# buffer_on_region.tcl: database copy with a clamp load on VDD_RB
# ------------------------------------------------------------------

read_db $::env(FAULT_DATABASE)
set block [ord::get_db_block]

# The database escapes the brackets of a flat name
set clamp_name [expr {[info exists ::env(FAULT_CLAMP)] ? $::env(FAULT_CLAMP) : "u_clamp_cmd.g_bit\[27\].u_and"}]
set clamp [$block findInst [string map {\[ \\\[ \] \\\]} $clamp_name]]
if {$clamp eq "NULL"} {
    error "buffer_on_region: no instance $clamp_name"
}

# First cell that the clamp output drives
set output [$clamp findITerm Y]
set load NULL
foreach iterm [[$output getNet] getITerms] {
    if {[$iterm isInputSignal] && ![[[$iterm getInst] getMaster] isBlock]} {
        set load [$iterm getInst]
        break
    }
}
if {$load eq "NULL"} {
    error "buffer_on_region: $clamp_name drives no cell"
}

# Broadcast buffers are marked don't-touch by the flow
set supply [$block findNet VDD_RB]
$load setDoNotTouch false
foreach iterm [$load getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "POWER"} {
        $iterm connect $supply
    }
}
puts "buffer_on_region: [$load getName] ([[$load getMaster] getName]) behind $clamp_name moved to VDD_RB"
write_db $::env(FAULT_OUT)

# ------------------------------------------------------------------
# eco_repair_hook.tcl: routed repair after a functional patch
# ------------------------------------------------------------------

# Start cells stay where they are: repairs may resize them and add
# buffers, and only the new cells are legalized. laypnr then routes
# what changed and mends what the fill and the repairs left.
remove_fillers
repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
    -design_args [list -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin] \
    -extract_args [list -ext_model_file $eco_rules -exact]
set held {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $start_cells [$inst getName]] && [$inst getPlacementStatus] ne "LOCKED"} {
        lappend held $inst [$inst getPlacementStatus]
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach {inst status} $held {
    $inst setPlacementStatus $status
}
filler_placement $filler_cells
global_connect
finish_route

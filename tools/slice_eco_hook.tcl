# ------------------------------------------------------------------
# slice_eco_hook.tcl: routed repair of the slice's ECO stage
# ------------------------------------------------------------------

# The fill goes out so that new and larger cells find room, and comes
# back once laypnr has routed them. finish_route then mends what the
# fill and the repairs left. Hold is mended below its margin and not
# padded above it: run 21's padding added 799 buffers and took the
# slice over its utilization band.
remove_fillers
repair_routed_timing -setup_margin $eco_setup_margin -hold_margin $hold_margin \
    -hold_args {-hold_missed_only} \
    -design_args [list -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin] \
    -extract_args [list -ext_model_file $eco_rules -exact]
detailed_placement
filler_placement $filler_cells
global_connect
finish_route

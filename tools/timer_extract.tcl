# ------------------------------------------------------------------
# timer_extract.tcl: extraction handed straight to the layout tool's timer
# ------------------------------------------------------------------

# The ECO stages extract the routed wires and time them in the same
# session. laypnr hands its extraction to its own timer with one option,
# which OpenROAD does not have; OpenROAD would write the SPEF and read it
# back. The stage scripts call this procedure and name no option.
proc extract_for_timer {rules} {
    extract_parasitics -ext_model_file $rules -for_timing
}

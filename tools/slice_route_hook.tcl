# ------------------------------------------------------------------
# slice_route_hook.tcl: slice routing stage settings of laypnr
# ------------------------------------------------------------------

# Hold repair on global routes mends the ends below the hold margin and
# pads no end that already meets it. laypnr's padding of ends that meet
# the margin narrowly put 689 buffers into run 21's slice, where the
# utilization band leaves no room for them.
set hold_repair_args {-hold_missed_only}

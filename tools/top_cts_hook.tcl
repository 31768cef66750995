# ------------------------------------------------------------------
# top_cts_hook.tcl: clock tree options of the top
# ------------------------------------------------------------------

# laypnr's tree builder spends skew on timing unless -max_skew bounds
# it. Sign-off holds the registers on port paths within 30 ps of the
# mean arrival.
lappend clock_tree_options -max_skew $clock_max_skew

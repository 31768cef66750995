# ------------------------------------------------------------------
# abstract.tcl: slice LEF and timing view of one corner
# ------------------------------------------------------------------

source flow/common/platform.tcl
source flow/slice/settings.tcl
set corner   $::env(VIEW_CORNER)
set view_dir $::env(SLICE_DIR)/abstract
file mkdir $view_dir

read_views $corner 0
read_db $::env(VIEW_DB)
bar_cells

# write_timing_model counts the driving cell of the clock port into
# every arc, which makes the top read hold from the block better than
# it is. The SDC's driving cells are passed over in this session.
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {}

# The view is taken in the main functional mode. With test_mode and
# scan_en free, the reset bypass and the scan muxes would give the top
# setup arcs of 800 to 900 ps on rst_n, test_mode and scan_en.
set ::clock_tree_built 1
foreach file $::env(VIEW_SDC) {
    read_sdc $file
}
set_propagated_clock [all_clocks]
read_spef $::env(VIEW_SPEF)

set suffix [dict get {SS "" FF _ff TT _tt} $corner]
write_timing_model -library_name ${design_name}${suffix} $view_dir/${design_name}${suffix}.lib
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $view_dir/$design_name.lef
}

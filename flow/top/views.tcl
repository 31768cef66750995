# ------------------------------------------------------------------
# views.tcl: top abstract and timing view of one corner
# ------------------------------------------------------------------

source flow/common/platform.tcl
source flow/top/settings.tcl
source flow/top/domains.tcl
set corner   $::env(VIEW_CORNER)
set view_dir $::env(TOP_DIR)/views
file mkdir $view_dir
set_thread_count $layout_threads

read_views $corner
read_lef $::env(SLICE_LEF)
read_liberty $::env(VIEW_SLICE_LIB)
read_db $::env(TOP_DIR)/final.odb

# write_timing_model counts the driving cell of the clock port into
# every arc, which makes the chip read hold from the top better than it
# is. The SDC's driving cells are passed over in this session.
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {}

# The view is taken in the main functional mode, with the port budgets
# counted from the routed tree's mean arrival
set ::clock_tree_built 1
foreach file $::env(VIEW_SDC) {
    read_sdc $file
}
set_propagated_clock [all_clocks]
read_spef $::env(TOP_DIR)/final.spef

set suffix [dict get {SS "" FF _ff TT _tt} $corner]
write_timing_model -library_name ${design_name}${suffix} $view_dir/${design_name}${suffix}.lib
# The chip's M7 bands are obstructions of the top's own routing, and an
# abstract would hand them on to the chip. They are dropped in this
# session, and the abstract is written from the shapes, since a layer
# blocked as a whole would close the bands too.
if {$corner eq "SS"} {
    set block [ord::get_db_block]
    set bands 0
    foreach obstruction [$block getObstructions] {
        if {[[[$obstruction getBBox] getTechLayer] getName] eq "M7"} {
            odb::dbObstruction_destroy $obstruction
            incr bands
        }
    }
    if {$bands == 0} {
        error "views: the database holds no M7 band"
    }
    puts "views: $bands M7 bands left open in the abstract"
    write_abstract_lef $view_dir/$design_name.lef
}

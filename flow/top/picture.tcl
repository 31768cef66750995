# ------------------------------------------------------------------
# picture.tcl: picture of the placed top
# ------------------------------------------------------------------

source flow/common/platform.tcl
set build_dir $::env(TOP_DIR)

foreach file $lef_files {
    read_lef $file
}
read_lef $::env(SLICE_LEF)
read_def $build_dir/4_place.def

# The supply grid and the M7 keep-out hide the cells at this scale, and
# single cells are too small to draw, so the placement shows as density
save_image -resolution 1.0 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Layers/M7 false} \
    -display_option {Instances/Physical/* false} \
    -display_option {Misc/Regions true} \
    -display_option [list {Heat Maps/Placement Density} true] \
    $::env(PICTURE)

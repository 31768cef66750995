# ------------------------------------------------------------------
# picture.tcl: picture of the routed top
# ------------------------------------------------------------------

source flow/common/platform.tcl
set build_dir $::env(TOP_DIR)

foreach file $lef_files {
    read_lef $file
}
read_lef $::env(SLICE_LEF)
read_def $build_dir/final.def

# The supply grid and the chip's M7 bands would hide the signal wires at
# this scale, so they are left out with the fillers and taps
save_image -resolution 1.0 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Instances/Physical/* false} \
    -display_option {Blockages/Routing false} \
    -display_option {Misc/Regions true} \
    $::env(PICTURE)

# ------------------------------------------------------------------
# image.tcl: picture of a slice layout
# ------------------------------------------------------------------

source flow/common/platform.tcl
foreach file $lef_files {
    read_lef $file
}
read_def $::env(IMAGE_DEF)

save_image -width 720 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    $::env(IMAGE_PNG)

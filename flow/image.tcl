# ============================================================================
# image.tcl : layout picture of a saved stage
# ============================================================================

source flow/views.tcl
set stage $::env(STAGE)
read_def $build/$stage.def

# The viewer leaves out cells smaller than a pixel, so the picture is drawn
# at 0.1 um a pixel and scaled down afterwards.
save_image -resolution 0.1 \
    -display_option {Layers/M1 false} \
    -display_option {Layers/M2 false} \
    -display_option {Layers/M5 false} \
    -display_option {Layers/M6 false} \
    -display_option {Layers/M7 false} \
    $build/$stage.png

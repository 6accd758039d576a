# ============================================================================
# image.tcl : layout picture of a saved stage
# ============================================================================

source flow/views.tcl
set stage $::env(STAGE)
read_def $build/$stage.def

# cells and macros, with the rails and straps hidden
save_image -width 1200 \
    -display_option {Layers/M1 false} \
    -display_option {Layers/M2 false} \
    -display_option {Layers/M5 false} \
    -display_option {Layers/M6 false} \
    -display_option {Layers/M7 false} \
    $build/$stage.png

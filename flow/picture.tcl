# ==========================================================================
# picture.tcl : layout picture of a placed level
# ==========================================================================

source flow/platform.tcl
read_db $build/detail_place.odb

# Cells and macros only: rails and straps would cover them.
save_image \
    -resolution     $::env(RESOLUTION) \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    $::env(PICTURE)

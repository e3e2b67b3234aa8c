# ===========================================================================
# image.tcl : layout picture for the documents
# ===========================================================================

set image_db 3_place.odb
if {[info exists ::env(EQ_IMAGE_DB)]} {
    set image_db $::env(EQ_IMAGE_DB)
}
read_db $::env(RESULTS_DIR)/$image_db

# The headless renderer takes display options per call. The GUI session
# fails to write images offscreen.
save_image -width 600 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    $::env(EQ_IMAGE)

# ===========================================================================
# image.tcl : placement picture for the documents
# ===========================================================================

read_db $::env(RESULTS_DIR)/3_place.odb

# The headless renderer takes display options per call. The GUI session
# fails to write images offscreen.
save_image -width 600 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    $::env(EQ_IMAGE)

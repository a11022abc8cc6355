# =============================================================================
# picture.tcl
# Small PNG of the placed layout
# =============================================================================

read_db $::env(PICTURE_DB)

# Supply nets are hidden, since the M8 and M9 mesh covers the whole core
save_image -width 760 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $::env(PICTURE)

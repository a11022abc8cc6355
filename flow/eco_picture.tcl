# =============================================================================
# eco_picture.tcl
# PNG of an ECO layout with its new cells marked
# =============================================================================

read_db $::env(PICTURE_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The new cells are a few sites wide, so each is marked by an M9
# obstruction of 8 x 8 um around it, which is drawn above the signal layers.
# The obstructions exist only in this session.
set top_layer [[[ord::get_db] getTech] findLayer M9]
set half [expr {4 * $dbu}]
set marked 0
foreach inst [$block getInsts] {
  if {![string match $::env(PICTURE_CELLS) [$inst getName]]} continue
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  odb::dbObstruction_create $block $top_layer [expr {$x - $half}] [expr {$y - $half}] \
    [expr {$x + $half}] [expr {$y + $half}]
  incr marked
}
if {$marked == 0} {
  error "picture: no instance matches $::env(PICTURE_CELLS)"
}
puts "picture: $marked cells marked"

# Supply nets are hidden, since the M8 and M9 mesh covers the whole core
save_image -width 760 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $::env(PICTURE)

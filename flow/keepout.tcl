# Keep-out for the chip's process and temperature monitor: no cells, and no
# routing below TopMetal1. The grid's TopMetal1 stripes still cross it.

source $::env(FLOORPLAN_GEOMETRY)

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
lassign [lmap value $floorplan_keepout {expr {round($value * $dbu)}}] x0 y0 x1 y1

create_blockage -region $floorplan_keepout

foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  odb::dbObstruction_create $block [$tech findLayer $layer] $x0 $y0 $x1 $y1
}

# Rows inside the keep-out would carry Metal1 rails through it
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $y0 || [$box xMax] <= $x0} {
    continue
  }
  set name [$row getName]
  set site [$row getSite]
  set orientation [$row getOrient]
  set origin_x [lindex [$row getOrigin] 0]
  set origin_y [lindex [$row getOrigin] 1]
  set spacing [$row getSpacing]
  odb::dbRow_destroy $row
  set sites [expr {($x0 - $origin_x) / $spacing}]
  if {$sites > 0} {
    odb::dbRow_create $block $name $site $origin_x $origin_y $orientation HORIZONTAL $sites $spacing
  }
}

# Central channel repeaters

# Move repeaters or clock buffers beside the tile bodies in the central channel to the nearest lane
# The match is on the leaf name, since the resizer names the repeaters of a unit's nets inside the unit.
proc clear_central_channel {{pattern {^(wire|max_length|load_slew|split|rebuffer)[0-9]}}} {
  set block [ord::get_db_block]
  set tile_boxes [lmap inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    $inst getBBox
  }]
  set column_edges [lsort -integer -unique [concat {*}[lmap box $tile_boxes {list [$box xMin] [$box xMax]}]]]
  set central_low [lindex $column_edges 3]
  set central_high [lindex $column_edges 4]
  set row_edges [lsort -integer -unique [concat {*}[lmap box $tile_boxes {list [$box yMin] [$box yMax]}]]]
  lassign $row_edges south_low south_high north_low north_high
  set die_high [[$block getDieArea] yMax]
  set lanes [list [expr {$south_low / 2}] [expr {($south_high + $north_low) / 2}] [expr {($north_high + $die_high) / 2}]]

  set moved 0
  foreach inst [$block getInsts] {
    set leaf [lindex [split [$inst getName] /] end]
    if {![regexp $pattern $leaf]} continue
    lassign [$inst getLocation] x y
    if {$x < $central_low || $x >= $central_high} continue
    if {!(($y > $south_low && $y < $south_high) || ($y > $north_low && $y < $north_high))} continue
    set nearest [lindex [lsort -real -index 1 [lmap lane $lanes {list $lane [expr {abs($lane - $y)}]}]] 0 0]
    $inst setLocation $x $nearest
    incr moved
  }
  return $moved
}

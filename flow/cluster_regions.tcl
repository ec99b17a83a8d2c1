# ---------------------------------------------------------------
# cluster_regions.tcl : new cells near a margin join its region
# ---------------------------------------------------------------

# Cells that repair drops just outside a region, such as a buffer at a
# port on the die edge, are moved inside it before join_regions, or the
# legalizer takes them to the nearest row outside every region, which at
# the cluster lay 100 um away
proc into_nearby_regions {reach} {
  set reach [ord::microns_to_dbu $reach]
  set boxes {}
  foreach region [[ord::get_db_block] getRegions] {
    foreach box [$region getBoundaries] {
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set moved 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getGroup] ne "NULL" || [$inst isFixed] || [$inst isBlock]} {
      continue
    }
    lassign [$inst getLocation] x y
    set width  [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      set inside_x [expr {min(max($x, $x0), $x1 - $width)}]
      set inside_y [expr {min(max($y, $y0), $y1 - $height)}]
      set distance [expr {abs($inside_x - $x) + abs($inside_y - $y)}]
      if {$distance > 0 && $distance <= $reach} {
        $inst setLocation $inside_x $inside_y
        incr moved
        break
      }
    }
  }
  puts "$moved new cells moved into a region nearby"
}

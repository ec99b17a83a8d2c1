# ---------------------------------------------------------------
# cluster_wide_wires.tcl : the spine's wide wires as the router's check
# sees them
# ---------------------------------------------------------------
# The spine's non-default rule draws 0.16 um wires on M6 and M7, and the
# kit's spacing table wants 0.072 um beside any wire wider than 0.033 um.
# The detailed router, reading a routed database, holds another net's via
# pad only 0.032 um from such a segment, since it takes the segment's width
# from the rule: run SC3 found two such pads (M6 beside clock_tile_r0_c1_net,
# M7 beside the same net) that the router's own check passed. The same
# segments written as plain rectangles (patches) are held to the table:
# with them, drt::check_drc finds both breaks on the C10-E4 database.
#
# wide_patches_add appends a patch over each wide segment of every net
# with a non-default rule, so that the ECO's router sees and mends such
# breaks. The patches stay: they cover the segment exactly, extraction
# drops patches (it reads path segments only), and the router rewrites
# such nets with patches of its own (C10-E5 tried to take them out after
# the route and found clock_tile_r0_c2_net rewritten). The shift pass
# adds its own over those of the function pass, which is harmless.

# Returns the number of patches added
proc wide_patches_add {} {
  set block [ord::get_db_block]
  set nets 0
  set count 0
  foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule eq "NULL" || [$net getWire] eq "NULL"} {
      continue
    }
    set rects {}
    set dec [odb::dbWireDecoder]
    $dec begin [$net getWire]
    set layer NULL
    set prev {}
    set half 0
    while {1} {
      set op [$dec next]
      if {$op == $odb::dbWireDecoder_END_DECODE} {
        break
      }
      if {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_JUNCTION || $op == $odb::dbWireDecoder_SHORT} {
        set layer [$dec getLayer]
        set prev {}
        set half 0
      } elseif {$op == $odb::dbWireDecoder_RULE} {
        set layer_rule [$rule getLayerRule $layer]
        set half 0
        if {$layer_rule ne "NULL" && [$layer_rule getWidth] > [$layer getWidth]} {
          set half [expr {[$layer_rule getWidth] / 2}]
        }
      } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
        set point [lrange [$dec getPoint] 0 1]
        if {$prev ne {} && $half > 0} {
          lassign $prev x0 y0
          lassign $point x1 y1
          lappend rects [list $layer $x0 $y0 \
            [expr {min($x0, $x1) - $half - $x0}] [expr {min($y0, $y1) - $half - $y0}] \
            [expr {max($x0, $x1) + $half - $x0}] [expr {max($y0, $y1) + $half - $y0}]]
        }
        set prev $point
      } else {
        set prev {}
      }
    }
    if {$rects eq {}} {
      continue
    }
    set patches [odb::dbWire_create $block 0]
    set encoder [odb::dbWireEncoder]
    $encoder begin $patches
    foreach rect $rects {
      lassign $rect layer x y dx1 dy1 dx2 dy2
      $encoder newPath $layer ROUTED
      $encoder addPoint $x $y
      $encoder addRect $dx1 $dy1 $dx2 $dy2
      incr count
    }
    $encoder end
    [$net getWire] append $patches
    odb::dbWire_destroy $patches
    incr nets
  }
  puts "wide wires: $count patches on $nets nets with a non-default rule"
  return $count
}

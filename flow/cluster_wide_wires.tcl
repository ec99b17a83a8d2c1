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
# breaks; wide_patches_remove puts each net's wire back as it was, so that
# extraction counts each segment once. A net whose wire the router changed
# in between stops the stage.

proc wide_wire_ops {wire} {
  set ops {}
  set dec [odb::dbWireDecoder]
  $dec begin $wire
  while {1} {
    set op [$dec next]
    if {$op == $odb::dbWireDecoder_END_DECODE} {
      break
    }
    set item [list $op]
    if {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_JUNCTION || $op == $odb::dbWireDecoder_SHORT} {
      lappend item [[$dec getLayer] getName]
    } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
      lappend item {*}[$dec getPoint]
    } elseif {$op == $odb::dbWireDecoder_TECH_VIA} {
      lappend item [[$dec getTechVia] getName]
    }
    lappend ops $item
  }
  return $ops
}

# Returns a list of {net saved_wire ops_with_patches}
proc wide_patches_add {} {
  set block [ord::get_db_block]
  set saved {}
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
    set copy [odb::dbWire_create $block 0]
    $copy append [$net getWire]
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
    lappend saved [list $net $copy [wide_wire_ops [$net getWire]]]
  }
  puts "wide wires: $count patches on [llength $saved] nets with a non-default rule"
  return $saved
}

proc wide_patches_remove {saved} {
  foreach item $saved {
    lassign $item net copy ops
    if {[$net getWire] eq "NULL" || [wide_wire_ops [$net getWire]] ne $ops} {
      utl::error FLW 84 "the router changed the wire of [$net getName], which carries wide-wire patches"
    }
    odb::dbWire_destroy [$net getWire]
    set wire [odb::dbWire_create $net]
    $wire append $copy
    odb::dbWire_destroy $copy
  }
}

# ---------------------------------------------------------------
# pdn_cluster.tcl : cluster power grid from M9 to the tiles
# ---------------------------------------------------------------

set block [ord::get_db_block]
set die   [$block getDieArea]

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ---------------------------------------------------------------
# Grid geometry
# ---------------------------------------------------------------

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(TILE_MASTER)} {
    lappend macros $inst
  }
}
set macro_width  [ord::dbu_to_microns [[[lindex $macros 0] getMaster] getWidth]]
set lefts        [lsort -unique -real [lmap macro $macros {ord::dbu_to_microns [[$macro getBBox] xMin]}]]
set column_pitch [expr {[lindex $lefts 1] - [lindex $lefts 0]}]

# Rails in a vertical channel are only a channel long, so every channel
# and the west margin must hold an M7 pair. An eighth of the column pitch,
# with one pair centred on the first channel, puts one in each.
set m7_width   0.544
set m7_spacing 0.096
set m7_pitch   [expr {$column_pitch / 8}]
set m7_centre  [expr {[lindex $lefts 0] + $macro_width + ($column_pitch - $macro_width) / 2}]
set m7_offset  [expr {fmod($m7_centre - $m7_width - $m7_spacing / 2, $m7_pitch)}]

# ---------------------------------------------------------------
# Cluster grid
# ---------------------------------------------------------------

# M9 straps are the cluster's supply pins
define_pdn_grid -name cluster -voltage_domains CORE -pins M9

# Cell rails, only where rows are
add_pdn_stripe -grid cluster -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid cluster -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# Straps over the whole die
add_pdn_stripe -grid cluster -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_pitch -offset $m7_offset -snap_to_grid

# Mesh
add_pdn_stripe -grid cluster -layer M8 -width 1.6 -spacing 1.0 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid cluster -layer M9 -width 1.6 -spacing 1.0 -pitch 10.8 -offset 2.7

# The kit's rules want wider cut pitches than pdngen's default via
# arrays from M6 up: 0.078 um on V6 and V7 for cut spacing, 0.114 um on V8.
# The stacks from the rails to M7 pass V6 too, where the default pitch
# left 39,640 spacing markers in run SC1.
add_pdn_connect -grid cluster -layers {M1 M2}
add_pdn_connect -grid cluster -layers {M2 M7} -cut_pitch 0.078
add_pdn_connect -grid cluster -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid cluster -layers {M8 M9} -cut_pitch 0.114

# ---------------------------------------------------------------
# Tiles
# ---------------------------------------------------------------

# M6 straps cross the tiles' M5 straps, which are their supply pins, and
# reach M7 above. They stay over the tiles, because a cell rail under an
# M6 strap could not reach M7 through it.
define_pdn_grid -macro -name tiles -cells $::env(TILE_MASTER) -voltage_domains CORE -grid_over_boundary
add_pdn_stripe -grid tiles -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 1.35 -snap_to_grid
add_pdn_connect -grid tiles -layers {M5 M6}
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch 0.078

pdngen

# ---------------------------------------------------------------
# Supply points
# ---------------------------------------------------------------

# Bumps of each rail stand on a 50 um grid, the two rails offset by half
# a pitch. Each bump is given as points on every M9 strap of its net under
# its 16 um pad, since one point per bump overstates the drop.
set bump_pitch 50.0
set pad_half   8.0
set die_width  [ord::dbu_to_microns [$die xMax]]
set die_height [ord::dbu_to_microns [$die yMax]]

set straps [dict create VDD {} VSS {}]
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
        dict lappend straps $name [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
      }
    }
  }
}

set points [dict create VDD {} VSS {}]
foreach {name start} [list VDD [expr {$bump_pitch / 2}] VSS $bump_pitch] {
  for {set x $start} {$x + $pad_half <= $die_width} {set x [expr {$x + $bump_pitch}]} {
    for {set y $start} {$y + $pad_half <= $die_height} {set y [expr {$y + $bump_pitch}]} {
      foreach strap [lsort -unique -real [dict get $straps $name]] {
        if {abs($strap - $x) > $pad_half} {
          continue
        }
        foreach along [list [expr {$y - $pad_half}] $y [expr {$y + $pad_half}]] {
          dict lappend points $name [format {["M9", %.3f, %.3f]} $strap $along]
        }
      }
    }
  }
}

set supply [open $build/supply_points.toml w]
puts $supply "# Supply points of mxu_cluster on M9, for the sign-off \[power\] table"
puts $supply "\[power\]"
foreach name {VDD VSS} {
  puts $supply "sources.$name = \["
  puts $supply "  [join [dict get $points $name] ",\n  "]"
  puts $supply "\]"
}
close $supply
puts [format "supply points: %d on VDD, %d on VSS, in %s" \
  [llength [dict get $points VDD]] [llength [dict get $points VSS]] $build/supply_points.toml]

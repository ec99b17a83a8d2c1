# ---------------------------------------------------------------
# tile_clock_slew.tcl : the clock edge that the cluster brings to the
# tiles, for the tile's hand-off views
# ---------------------------------------------------------------
# The tile's views are written without a driving cell on clk, which
# write_timing_model would count into every arc, and so with an ideal
# edge at the clock pin. The cluster's tile drivers bring about 20 ps at
# SS (run MS1), and the tile's first clock buffers are slower on that
# edge: the hand-off check of MS1 read the scan outputs through the tiles
# up to 6.9 ps later flat than with the views, and the scan inputs' hold
# 8.5 ps apart. This session times the final cluster at one corner, the
# tiles by the flow's views, and writes the slowest edge at the sixteen
# tile clock pins (ps), which flow/tile_handoff_view.tcl sets on clk.

source flow/load.tcl

set view   $::env(VIEW)
set output $::env(CLOCK_SLEW_FILE)

read_corners $view
read_db $build/6_final.odb
read_spef $build/6_final.spef
set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)
set_propagated_clock [all_clocks]

set slews {}
foreach inst [get_cells -filter "ref_name == $::env(TILE_MASTER)" *] {
  set pin [get_pins [get_full_name $inst]/clk]
  foreach edge {rise fall} {
    set value [get_property $pin slew_max_$edge]
    if {![string is double -strict $value]} {
      utl::error FLW 120 "no $edge slew at [get_full_name $pin]"
    }
    lappend slews $value
  }
}
if {[llength $slews] != 32} {
  utl::error FLW 121 "found [expr {[llength $slews] / 2}] tile clock pins, expected 16"
}
set slowest [tcl::mathfunc::max {*}$slews]
set file [open $output w]
puts $file [format "%.2f" $slowest]
close $file
puts [format "tile clock pins at %s: %.1f to %.1f ps" [string toupper $view] \
  [tcl::mathfunc::min {*}$slews] $slowest]

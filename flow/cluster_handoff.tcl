# ---------------------------------------------------------------
# cluster_handoff.tcl : cluster abstract and timing view of one corner
# ---------------------------------------------------------------

source flow/load.tcl

set view  $::env(VIEW)
set views $build/views
file mkdir $views

# ---------------------------------------------------------------
# Abstract
# ---------------------------------------------------------------

if {$view eq "lef"} {
  read_db $build/6_final.odb
  write_abstract_lef -bloat_occupied_layers $views/mxu_cluster.lef
  exit
}

# ---------------------------------------------------------------
# Timing view
# ---------------------------------------------------------------

# One corner per session: with several loaded, the view would take the
# slow corner's clock-to-output, which hides hold at the next level.
# The tiles are timed by their hand-off views, whose setup and hold are
# tables over the input slew.
read_corners $view
read_db $build/6_final.odb
read_spef $build/6_final.spef
set ::clock_tree_built 1

# The constraints drive every input through a BUFx4, clocks too, which
# write_timing_model would count into every arc and which would win over
# set_input_transition. They are read without it: the clocks are ideal,
# and the view is written once for each slew of VIEW_SLEWS (ps) at every
# other input, then merged into setup and hold tables over the input
# slew (flow/liberty_slew_tables.py) with the kit's limit on each input
# and the derates that write_timing_model leaves out, as the tile's
# hand-off views are.
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {}
read_constraints $::env(SDC_FUNC)
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell
# The tiles' views derate their delay arcs on the early side
# (flow/view_derate.tcl), as integration reads them
source $::env(TILE_EARLY_SDC)

set output $views/mxu_cluster_$view.lib
set slews  $::env(VIEW_SLEWS)
set inputs [all_inputs -no_clocks]

set parts {}
foreach slew $slews {
  set_input_transition $slew $inputs
  set part [file rootname $output]_slew$slew.lib
  write_timing_model -library_name mxu_cluster_$view $part
  lappend parts $part
}
# What the view's checks lack of the derates (flow/view_derate.tcl), at
# the middle of the slews. The searches come after the views are written:
# run first, they left the views' delay arcs 5% slower (a tile view's
# clk to scan_out, 12 ps), which the next level derates again.
source flow/view_derate.tcl
lassign $::env(VIEW_DERATE) early late
set_input_transition [lindex $slews [expr {[llength $slews] / 2}]] $inputs
set corrections [file rootname $output]_derate.tsv
puts "derate corrections: [derate_corrections $corrections $early $late]"

# The view's own early side, the tiles' early derate included
lassign [early_factor [file rootname $output]_early.tsv $early $late] factor pin
write_early_fragment [file rootname $output]_early.sdc mxu_cluster $factor $pin $early $build/6_final.odb
puts [format "early factor %.5f at %s" $factor $pin]

puts [exec python3 flow/liberty_slew_tables.py --max-transition $::env(PIN_MAX_TRANSITION) \
  --corrections $corrections $output $slews {*}$parts]
file delete {*}$parts

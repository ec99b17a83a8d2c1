# ---------------------------------------------------------------
# tile_handoff_view.tcl : the tile's hand-off timing view of one corner,
# with setup and hold over the input slew
# ---------------------------------------------------------------
# As the flow's view (flow/cluster_views.tcl: one corner a session, the
# final database and its parasitics, propagated clock, no driving cell on
# clk, the kit's max_transition on every signal input), except that its
# setup and hold checks are tables over the slew at the input, with the
# derates that write_timing_model leaves out added (flow/view_derate.tcl). The flow's
# view holds single values, taken at the slew of a BUFx4 beside the pin,
# while the tile's inputs see about 20 to 300 ps in the cluster: the
# hand-off check of C4 and T2 read up to 80.8 ps more setup slack at the
# scan inputs than flat timing, and a view taken at the slowest edge that
# the cluster brings to each input (C10-E4) still read up to 77.5 ps away,
# since one value cannot serve sixteen instances with different edges.
# The view is written once for each slew of VIEW_SLEWS (ps), every input
# but the clock driven at that slew, and flow/liberty_slew_tables.py
# merges the files. The clock pin gets the edge that the cluster brings
# to it, and the view comes with a fragment that derates its delay arcs
# on the early side (flow/view_derate.tcl). The flow's own views stay as they are, since the
# cluster is built and signed off with them.

source flow/load.tcl

set view   $::env(VIEW)
set output $::env(VIEW_FILE)
set slews  $::env(VIEW_SLEWS)
set source $::env(TILE_SOURCE)

read_corners $view
read_db $source

# The constraints' set_driving_cell would win over set_input_transition,
# so it is set aside while they are read; clk has none in any case
set clock_port_driver 0
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {}
read_constraints $::env(TILE_SDC)
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell

source $::env(RC_TCL)
read_spef [file rootname $source].spef
set_propagated_clock [all_clocks]

set inputs [all_inputs -no_clocks]

# The clock edge that the cluster brings to the tiles at this corner
# (flow/tile_clock_slew.tcl), in place of an ideal one
set file [open $::env(VIEW_CLOCK_SLEW_FILE)]
set clock_slew [string trim [read $file]]
close $file
if {![string is double -strict $clock_slew] || $clock_slew <= 0} {
  utl::error FLW 123 "$::env(VIEW_CLOCK_SLEW_FILE) holds no clock slew: '$clock_slew'"
}
set_input_transition $clock_slew [get_ports clk]
puts "clock slew at clk: $clock_slew ps"

set parts {}
foreach slew $slews {
  set_input_transition $slew $inputs
  set part [file rootname $output]_slew$slew.lib
  write_timing_model -library_name mxu_tile_$view $part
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

# The view's early side (flow/view_derate.tcl), with the derates on
lassign [early_factor [file rootname $output]_early.tsv $early $late] factor pin
write_early_fragment [file rootname $output]_early.sdc mxu_tile $factor $pin $early $source
puts [format "early factor %.5f at %s" $factor $pin]

puts [exec python3 flow/liberty_slew_tables.py --max-transition $::env(TILE_PIN_MAX_TRANSITION) \
  --corrections $corrections $output $slews {*}$parts]
file delete {*}$parts

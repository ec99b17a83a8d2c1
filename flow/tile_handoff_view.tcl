# ---------------------------------------------------------------
# tile_handoff_view.tcl : the tile's hand-off timing view of one corner,
# in context
# ---------------------------------------------------------------
# As the flow's view (flow/cluster_views.tcl: one corner a session, the
# final database and its parasitics, propagated clock, no driving cell on
# clk, the kit's max_transition on every signal input), except that each
# input is driven by the slew that the final cluster brings to it
# (CONTEXT_SDC, written by flow/tile_context.tcl) in place of the
# constraints' BUFx4. The view's setup and hold values are single numbers
# taken at that slew, so a view written at the BUFx4's slew read up to
# 80.8 ps more setup slack at the scan inputs than flat timing (hand-off
# check of C4 and T2). The flow's own views stay as they are, since the
# cluster is built and signed off with them before any context exists.

source flow/load.tcl

set view    $::env(VIEW)
set output  $::env(VIEW_FILE)
set context $::env(CONTEXT_SDC)
set source  $::env(TILE_SOURCE)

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
read_sdc $context

source $::env(RC_TCL)
read_spef [file rootname $source].spef
set_propagated_clock [all_clocks]

write_timing_model -library_name mxu_tile_$view $output

# The kit's limit on every signal input, as in the flow's views
set limit $::env(TILE_PIN_MAX_TRANSITION)
set file [open $output]
set lines [split [read $file] \n]
close $file
set pin ""
set count 0
set out {}
foreach line $lines {
  regexp {^\s*pin\("([^"]+)"\)} $line -> pin
  lappend out $line
  if {$pin ni {VDD VSS} && [regexp {^(\s*)direction : input;} $line -> indent]} {
    lappend out "${indent}max_transition : $limit;"
    incr count
  }
}
set file [open $output w]
puts -nonewline $file [join $out \n]
close $file
puts "hand-off view $output: input slews from $context, max_transition $limit on $count input pins"

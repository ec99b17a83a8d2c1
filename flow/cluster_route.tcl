# ---------------------------------------------------------------
# cluster_route.tcl : cluster global route and its judgement
# ---------------------------------------------------------------

source flow/load.tcl
source flow/cluster_regions.tcl
source flow/cluster_spine_rc.tcl

read_corners {ss ff}
read_db $build/5_1_cts.odb
set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)

source $::env(RC_TCL)
set_wire_rc -clock -layers {M6 M7}
set_routing_layers \
  -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock  $::env(CLOCK_MIN_LAYER)-$::env(MAX_ROUTING_LAYER)
apply_dont_use

set block [ord::get_db_block]
set displacement {1000 200}

# Capacity kept back on each layer, from a base for every layer and a
# list of exceptions
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(GRT_ADJUSTMENT)
foreach {layer adjustment} $::env(GRT_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}

proc timing_line {label} {
  return [format "%-16s setup WNS %7.1f TNS %9.1f ps at SS, hold WNS %6.1f ps at SS %6.1f ps at FF" $label \
    [worst_slack -max -corner ss] [total_negative_slack -max -corner ss] \
    [worst_slack -min -corner ss] [worst_slack -min -corner ff]]
}

# Total overflow is the last figure of the last congestion table
proc overflow_of {messages} {
  set overflow -1
  foreach line [split $messages \n] {
    regexp {^Total\s.*/\s*(\d+)\s*$} $line -> overflow
  }
  return $overflow
}

# ---------------------------------------------------------------
# Global route
# ---------------------------------------------------------------

# The spine's cells are held. Repair had resized them, and the
# incremental route of their wide-wire nets then stopped on a wrapped edge
# count (GRT-0228, usage 65535).
set spine_cells {}
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    # The tiles on the tile drivers' nets stay free: the resizer stops
    # (RSZ-3006) where it would buffer ahead of a held tile's input
    foreach iterm [$net getITerms] {
      if {![[[$iterm getInst] getMaster] isBlock]} {
        lappend spine_cells [[$iterm getInst] getName]
      }
    }
  }
}
set_dont_touch [get_cells [lsort -unique $spine_cells]]

# Congestion is let through, so that its report and the timing on the
# routes come out whatever the overflow. The spine stays out of this route
# and of repair, and is timed on its own wire.
set spine_nets [spine_nets_aside]
utl::teeStringBegin
global_route -allow_congestion -congestion_iterations $::env(GRT_ITERATIONS) \
  -congestion_report_file $reports/5_2_congestion.rpt -verbose
set overflow [overflow_of [utl::teeStringEnd]]
estimate_parasitics -global_routing
annotate_spine $spine_nets
set lines [list [timing_line "global route"] [format "%-16s %d" "overflow" $overflow]]
puts [join $lines \n]

# Repair on the routes only from a clean route
set hold_worst [expr {min([worst_slack -min -corner ss], [worst_slack -min -corner ff])}]
if {$overflow >= 0 && $overflow <= $::env(GRT_OVERFLOW_LIMIT) && ([worst_slack -max -corner ss] < 0 || $hold_worst < 0)} {
  global_route -start_incremental
  repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(SLEW_MARGIN) -verbose
  repair_timing -setup -setup_margin 0 -verbose
  unset_dont_use $::env(HOLD_CELLS)
  if {[catch {repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent $::env(HOLD_BUFFER_PERCENT) -verbose} message]} {
    puts "hold repair stopped: $message"
  }
  set_dont_use $::env(HOLD_CELLS)
  into_nearby_regions 2.0
  join_regions
  legalize $displacement
  # Only the route's messages are taken in: the legalization's check
  # reads its own, and the logger takes one capture at a time (UTL-0102)
  utl::teeStringBegin
  global_route -end_incremental -allow_congestion -congestion_report_file $reports/5_2_congestion_repair.rpt
  utl::teeStringEnd
  estimate_parasitics -global_routing
  annotate_spine $spine_nets
  lappend lines [timing_line "after repair"] [format "%-16s %d" "overflow" $overflow]
}

set paths $reports/5_2_grt_setup.txt
report_checks -path_delay max -corner ss -group_path_count 10 -endpoint_path_count 1 \
  -fields {fanout cap slew} -digits 1 > $paths
report_checks -path_delay max -corner ss -group_path_count 20 -endpoint_path_count 1 \
  -format end -digits 1 >> $paths
report_checks -path_delay min -corner ff -group_path_count 10 -endpoint_path_count 1 \
  -fields {fanout cap slew} -digits 1 > $reports/5_2_grt_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/5_2_grt_checks.txt

set wns     [worst_slack -max -corner ss]
set hold_ss [worst_slack -min -corner ss]
set hold_ff [worst_slack -min -corner ff]
set summary [join $lines \n]
set report [open $reports/5_2_grt_summary.txt w]
puts $report $summary
close $report
puts $summary

# The route that detailed routing follows, with the spine in it
spine_nets_back $spine_nets
utl::teeStringBegin
global_route -allow_congestion -congestion_iterations $::env(GRT_ITERATIONS) \
  -congestion_report_file $reports/5_2_congestion_final.rpt -verbose
set overflow [overflow_of [utl::teeStringEnd]]
lappend lines [format "%-16s %d" "final overflow" $overflow]
set report [open $reports/5_2_grt_summary.txt w]
puts $report [join $lines \n]
close $report
puts [lindex $lines end]

write_guides $build/5_2_route.guide
# Kept under a second name until the judgement below has passed
write_db $build/5_2_grt.unjudged.odb

save_image -width 1600 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $reports/5_2_grt.png

# ---------------------------------------------------------------
# Judgement
# ---------------------------------------------------------------

# Detailed routing starts only from a global route within the overflow
# limit, with setup and hold within theirs
if {$overflow < 0 || $overflow > $::env(GRT_OVERFLOW_LIMIT)} {
  utl::error FLW 60 "global route overflow is $overflow, or its table was not found"
}
if {$wns < $::env(GRT_SETUP_LIMIT) || min($hold_ss, $hold_ff) < $::env(GRT_HOLD_LIMIT)} {
  utl::error FLW 61 [format "timing at global route is too far off: setup %.1f ps, hold %.1f ps" \
    $wns [expr {min($hold_ss, $hold_ff)}]]
}

file rename -force $build/5_2_grt.unjudged.odb $build/5_2_grt.odb

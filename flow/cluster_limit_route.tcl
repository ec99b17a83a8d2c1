# ---------------------------------------------------------------
# cluster_limit_route.tcl : nets that a tile drives past a limit, routed again
# ---------------------------------------------------------------

# The finish mends a slew or capacitance miss by the driver's SLVT twin
# (flow/final_timing.tcl), which cannot serve a net that a tile drives. In
# MS8 the ECO's last route from the guides gave drain_chain[158], from
# u_tile_r3_c2/drain_out[30] to a head bank of the result drain, 38.6 fF
# of wire for about 55 um between its pins, and its far load read
# 361.2 ps at SS against 320 ps. This stage reads the finished cluster
# with its extracted wires, takes up the wires of every net that a tile
# drives past a limit, routes those nets again from a new global route
# with every other wire kept, and extracts the cluster again. It changes
# no cell, so the netlist stays as the finish wrote it. Without such a
# net it writes nothing.
#
# The flow does not call this stage yet: on copies of MS8's finished
# cluster its route stopped on a pin without access (DRT-1231) on a net
# that it had not touched (runs LR1 to LR3, runs/release_ms8.rst). Run by
# hand, it takes the environment of the finish (CLUSTER_LAYOUT_ENV).

source flow/load.tcl
source flow/cluster_spine_rc.tcl
source flow/cluster_wide_wires.tcl
source flow/split_pin_wires.tcl

read_corners {ss ff}
read_db $build/6_final.odb
set block [ord::get_db_block]
source $::env(RC_TCL)
foreach corner {ss ff} {
  read_spef -corner $corner $build/6_final.spef
}
set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)

# Pins over a limit, from the violators' report
proc limit_miss_pins {} {
  utl::teeStringBegin
  report_check_types -max_slew -max_capacitance -violators
  set text [utl::teeStringEnd]
  set names {}
  foreach line [split $text \n] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name]} {
      lappend names $name
    }
  }
  return [lsort -unique $names]
}

set misses [limit_miss_pins]
set nets [dict create]
foreach name $misses {
  set pins [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
  if {[llength $pins] != 1} {
    utl::error FLW 130 "limit miss at $name names no single pin"
  }
  set net [sta::sta_to_db_net [get_nets -of_objects $pins]]
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && [[$driver getInst] isBlock]} {
    dict set nets [$net getName] $net
  }
}
set lines [list [format "%d pins over a slew or capacitance limit, %d nets driven by a tile among them" \
  [llength $misses] [dict size $nets]]]

if {[dict size $nets] == 0} {
  lappend lines "nothing routed again"
  set report [open $reports/6_limit_route_summary.txt w]
  puts $report [join $lines \n]
  close $report
  puts [join $lines \n]
  exit
}

set_routing_layers \
  -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock  $::env(CLOCK_MIN_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(GRT_ADJUSTMENT)
foreach {layer adjustment} $::env(GRT_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# The fill goes before the route and comes back after it: a first trial
# of this stage with the fill in place stopped on a pin without access
# (DRT-1231 at g_wgt[3].u_wgt_ingress.g_slot[1].beat[183]_reg/SE, on a
# net that was not touched), as incremental routes have before
remove_fillers

# As in the ECO: a global route of the whole cluster with the spine out
# of it, then only the named nets lose their wires
set spine_nets [spine_nets_aside]
utl::teeStringBegin
global_route -allow_congestion -congestion_iterations $::env(GRT_ITERATIONS)
utl::teeStringEnd
global_route -start_incremental
dict for {name net} $nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  lappend lines "routed again: $name"
}
global_route -end_incremental -allow_congestion
spine_nets_back $spine_nets

# Nets whose kept wire ends on a GCell line over one of its own pins lose
# their wires too (flow/split_pin_wires.py): the router's first pass
# stops on such a pin (DRT-1231), as LR1 to LR3 did
set split [split_pin_nets $build/6_limit_route_wires.def]
lappend lines [format "%d nets with a wire split on a GCell line over their own pin routed again: %s" \
  [llength $split] [join $split " "]]
puts [lindex $lines end]

wide_patches_add
# A pin without access stops the router (DRT-1231) on a net that was not
# touched, as in the ECO's incremental routes: the wires of every net of
# that cell, large ones too, and of the small nets within 2 um of it are
# taken up, and the route is called again, three times at most
set tries 0
while 1 {
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc $reports/6_limit_route_drc.rpt -drc_report_iter_step 1 -verbose 1} message]
  set output_text [utl::teeStringEnd]
  if {!$failed} {
    break
  }
  if {![regexp {Pin (\S+)/[^/\s]+ does not have access point} $output_text -> name] || [incr tries] > 3} {
    error $message
  }
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error $message
  }
  set box [$inst getBBox]
  set reach [ord::microns_to_dbu 2.0]
  set count 0
  foreach other [$block getInsts] {
    set other_box [$other getBBox]
    if {[$other_box xMax] < [$box xMin] - $reach || [$other_box xMin] > [$box xMax] + $reach ||
        [$other_box yMax] < [$box yMin] - $reach || [$other_box yMin] > [$box yMax] + $reach} {
      continue
    }
    foreach iterm [$other getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}
          || [$net getNonDefaultRule] ne "NULL" || [$net getWire] eq "NULL"} {
        continue
      }
      if {$other eq $inst || [llength [$net getITerms]] <= 50} {
        odb::dbWire_destroy [$net getWire]
        incr count
      }
    }
  }
  lappend lines "pin without access on $name, try $tries: $count nets routed again"
  puts [lindex $lines end]
}
if {![file exists $reports/6_limit_route_drc.rpt]} {
  utl::error FLW 131 "the router wrote no marker report"
}
set file [open $reports/6_limit_route_drc.rpt]
set markers [regexp -all -line {^\s*violation type:} [read $file]]
close $file
lappend lines "detailed route: $markers violations"
if {$markers > 0} {
  utl::error FLW 132 "$markers routing violations after the limit route, see 6_limit_route_drc.rpt"
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# Written ahead of the extraction, which would drop the router's patches
write_db $build/6_final.odb
write_def $build/6_final.def

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $build/6_final.spef
foreach corner {ss ff} {
  read_spef -corner $corner $build/6_final.spef
}
set left [limit_miss_pins]
lappend lines [format "%d pins over a limit after the route%s" [llength $left] \
  [expr {[llength $left] > 0 ? ": [join $left { }]" : ""}]]
set report [open $reports/6_limit_route_summary.txt w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]

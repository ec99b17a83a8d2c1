# ---------------------------------------------------------------
# route.tcl : global route, repair, judgement, detailed route
# ---------------------------------------------------------------

source flow/load.tcl

read_corners {ss ff}
read_db $build/5_1_cts.odb
set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)

source $::env(RC_TCL)
set_wire_rc -clock -layer M5
set_routing_layers \
  -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock  $::env(CLOCK_MIN_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(GRT_ADJUSTMENT)
apply_dont_use

set block [ord::get_db_block]

proc timing_line {label} {
  return [format "%-22s setup WNS %7.1f TNS %9.1f ps at SS, hold WNS %6.1f ps at SS %6.1f ps at FF" $label \
    [worst_slack -max -corner ss] [total_negative_slack -max -corner ss] \
    [worst_slack -min -corner ss] [worst_slack -min -corner ff]]
}

# New cells outside every region (some hold buffers land in the channels)
# are moved just inside the nearest one, where join_regions takes them in
proc into_regions {} {
  set boxes {}
  foreach region [$::block getRegions] {
    foreach box [$region getBoundaries] {
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  foreach inst [$::block getInsts] {
    if {[$inst getGroup] ne "NULL" || [$inst isFixed]} {
      continue
    }
    lassign [$inst getLocation] x y
    set width  [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    set best {}
    set best_distance -1
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      set inside_x [expr {min(max($x, $x0), $x1 - $width)}]
      set inside_y [expr {min(max($y, $y0), $y1 - $height)}]
      set distance [expr {abs($inside_x - $x) + abs($inside_y - $y)}]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best_distance $distance
        set best [list $inside_x $inside_y]
      }
    }
    if {$best_distance > 0} {
      $inst setLocation {*}$best
    }
  }
}

# Global routing with the netlist held, so that each round of repair
# reroutes only the nets it touched. With held set, the cells that were
# there before keep their places and only new and resized ones are
# legalized.
proc reroute_after {script {held 0}} {
  set before [dict create]
  foreach inst [$::block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
  }
  global_route -start_incremental
  uplevel 1 $script
  set locked {}
  if {$held} {
    foreach inst [$::block getInsts] {
      set name [$inst getName]
      if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]
          && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    }
  }
  into_regions
  join_regions
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  global_route -end_incremental -congestion_report_file $::reports/5_2_congestion_repair.rpt
  estimate_parasitics -global_routing
}

# ---------------------------------------------------------------
# Global route and repair
# ---------------------------------------------------------------

utl::teeStringBegin
global_route -congestion_report_file $reports/5_2_congestion.rpt -verbose
estimate_parasitics -global_routing
set lines [list [timing_line "global route"]]

# The clock tree stage repaired hold on a global route already, so few
# hold buffers are left for here. They go in with every other cell held,
# because cells pushed aside came back from the incremental route with
# detours worth 250 ps of setup.
# Slew and load are repaired with a margin, since detailed routing
# lengthened the plane file's select nets by up to a fifth (run ST3: 382
# ps against 320 ps at SS)
reroute_after {repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(SLEW_MARGIN) -verbose}
reroute_after {
  repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -verbose
  unset_dont_use $::env(HOLD_CELLS)
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent $::env(HOLD_BUFFER_PERCENT) -verbose
  set_dont_use $::env(HOLD_CELLS)
} 1
set messages [utl::teeStringEnd]
lappend lines [timing_line "after repair"]

# Total overflow is the last figure of the last congestion table
set overflow -1
foreach line [split $messages \n] {
  regexp {^Total\s.*/\s*(\d+)\s*$} $line -> overflow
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
lappend lines [format "%-22s %d" "overflow" $overflow]
set summary [join $lines \n]
set report [open $reports/5_2_grt_summary.txt w]
puts $report $summary
close $report
puts $summary

write_guides $build/5_2_route.guide
write_db $build/5_2_grt.odb

# ---------------------------------------------------------------
# Judgement
# ---------------------------------------------------------------

# Detailed routing takes most of the run, so it starts only from a clean
# global route with timing near closure
if {$overflow != 0} {
  utl::error FLW 60 "global route overflow is $overflow, or its table was not found"
}
if {$wns < $::env(GRT_SETUP_LIMIT) || min($hold_ss, $hold_ff) < $::env(GRT_HOLD_LIMIT)} {
  utl::error FLW 61 [format "timing at global route is too far off: setup %.1f ps, hold %.1f ps" \
    $wns [expr {min($hold_ss, $hold_ff)}]]
}

# ---------------------------------------------------------------
# Detailed route
# ---------------------------------------------------------------

detailed_route \
  -output_drc $reports/5_3_route_drc.rpt \
  -verbose 1

set violations 0
if {[file exists $reports/5_3_route_drc.rpt]} {
  set drc [open $reports/5_3_route_drc.rpt]
  set violations [regexp -all -line {^\s*violation type:} [read $drc]]
  close $drc
}
puts "detailed route: $violations violations"

write_db $build/5_3_route.odb

if {$violations > 0} {
  utl::error FLW 62 "$violations routing violations remain, see 5_3_route_drc.rpt"
}

# ---------------------------------------------------------------
# cts.tcl : clock tree from the centre pin, then repair
# ---------------------------------------------------------------

source flow/load.tcl

read_corners {ss ff}
read_db $build/4_place.odb
read_constraints $::env(SDC_FUNC)

source $::env(RC_TCL)
set_wire_rc -clock -layer M5
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
apply_dont_use

set block [ord::get_db_block]
set db    [ord::get_db]

# Register clock pins by name with their early and late rising arrival
# at each corner
proc clock_arrivals {} {
  sta::worst_slack_cmd max
  set found [dict create]
  foreach pin [all_registers -clock_pins] {
    set vertex [lindex [$pin vertices] 0]
    foreach side {min max} {
      set paths [$vertex path_iterator rise $side]
      while {[$paths has_next]} {
        set path [$paths next]
        if {[regexp {^\S+ (\S+) } [$path tag] -> corner]} {
          dict set found $corner [get_full_name $pin] $side [$path arrival]
        }
      }
      $paths finish
    }
  }
  return $found
}

# Insertion (latest register) and skew of the midpoint between early and
# late arrival, in ps, as {corner {insertion skew mean}}
proc clock_figures {} {
  set figures [dict create]
  dict for {corner pins} [clock_arrivals] {
    set mids {}
    dict for {pin sides} $pins {
      lappend mids [expr {([dict get $sides min] + [dict get $sides max]) / 2e-12}]
    }
    set mids [lsort -real $mids]
    dict set figures $corner [list [lindex $mids end] [expr {[lindex $mids end] - [lindex $mids 0]}] \
      [expr {[tcl::mathop::+ {*}$mids] / [llength $mids]}]]
  }
  return $figures
}

# New cells outside every region (port buffers at the die edge, and some
# in the channels) are moved just inside the nearest one, where
# join_regions takes them in. The channels alone cannot hold them.
proc into_regions {} {
  set boxes {}
  foreach region [$::block getRegions] {
    foreach box [$region getBoundaries] {
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set moved 0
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
      incr moved
    }
  }
  puts "$moved new cells moved into a region"
}

# ---------------------------------------------------------------
# Clock tree
# ---------------------------------------------------------------

source flow/clock_leaves.tcl

# Clock gates take their SLVT twin, like the tree's buffers: each stage of
# the tree costs 20 to 25 ps at SS in LVT (run T2), and the clock cells are
# about 2% of the tile's cells against the SLVT limit
set swapped 0
foreach {from to} $::env(CLOCK_GATE_SWAP) {
  set master [$db findMaster $to]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $from} {
      $inst swapMaster $master
      incr swapped
    }
  }
}
puts "$swapped clock gates swapped to their SLVT twin"

repair_clock_inverters
clock_tree_synthesis \
  -root_buf                      $::env(CTS_ROOT_BUFFER) \
  -buf_list                      $::env(CTS_BUFFERS) \
  -distance_between_buffers      $::env(CTS_BUFFER_DISTANCE) \
  -sink_clustering_enable \
  -sink_clustering_size          $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter  $::env(CTS_CLUSTER_DIAMETER) \
  -macro_clustering_size         $::env(CTS_GATE_CLUSTER_SIZE) \
  -macro_clustering_max_diameter $::env(CTS_GATE_CLUSTER_DIAMETER) \
  -repair_clock_nets

set_propagated_clock [all_clocks]
estimate_parasitics -placement
into_regions
join_regions
detailed_placement
estimate_parasitics -placement
set built [clock_figures]
puts "clock figures as built: $built"

source flow/clock_gates.tcl
set balance_lines [balance_clock_gates $::env(CLOCK_BALANCE_CELL) $::env(CLOCK_BALANCE_LIMIT)]
puts [join $balance_lines \n]
into_regions
join_regions
detailed_placement
estimate_parasitics -placement
set balanced [clock_figures]
puts "clock figures with the gates balanced: $balanced"

# ---------------------------------------------------------------
# Repair with the built tree
# ---------------------------------------------------------------

# Port budgets now count from the registers' mean clock arrival, which
# the constraints find once the tree exists
set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)
estimate_parasitics -placement

report_worst_slack -max
report_worst_slack -min

# Every port that switches gets a buffer of its own, which sign-off asks
# for and which gives hold repair a net to work on behind input ports
buffer_ports -inputs -outputs
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(SLEW_MARGIN) -verbose
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -verbose
into_regions
join_regions
detailed_placement

# Hold is repaired on a global route of the whole tile. Routed clock nets
# came out up to 35 ps slower than their M5 estimate, and the 500 hold
# buffers that this left for the routing stage displaced its cells into
# detours. Here they are legalized with the rest.
set_routing_layers \
  -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock  $::env(CLOCK_MIN_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(GRT_ADJUSTMENT)
global_route
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -verbose

# Over a thousand inputs need 40 to 70 ps each at FF, since their
# registers are clocked late against the mean arrival that the port
# budgets count from. The kit's hold cells give about three times the
# delay of BUFx2 for 1.4 times its area, so they are allowed for hold
# repair alone.
unset_dont_use $::env(HOLD_CELLS)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent $::env(HOLD_BUFFER_PERCENT) -verbose
set_dont_use $::env(HOLD_CELLS)
into_regions
join_regions
detailed_placement
optimize_mirroring
global_route
estimate_parasitics -global_routing

# Leaves whose register clock pins see more than CTS_LEAF_SLEW on the
# global routes are split last. Repair after the split stopped on an
# inconsistent parasitics state (EST-0104), so the route stage repairs
# with the split leaves from a session of its own.
set split_lines [split_clock_leaves $::env(CTS_LEAF_SLEW) clock_leaf_split]
foreach line $split_lines {
  puts $line
}
into_regions
join_regions
detailed_placement
check_placement -verbose
global_route
estimate_parasitics -global_routing
set repaired [clock_figures]

# ---------------------------------------------------------------
# Reports
# ---------------------------------------------------------------

set paths $reports/5_1_cts_setup.txt
report_checks -path_delay max -corner ss -group_path_count 10 -endpoint_path_count 1 \
  -fields {fanout cap slew} -digits 1 > $paths
report_checks -path_delay max -corner ss -group_path_count 10 -endpoint_path_count 1 \
  -format end -digits 1 >> $paths
set paths $reports/5_1_cts_hold.txt
report_checks -path_delay min -corner ff -group_path_count 10 -endpoint_path_count 1 \
  -fields {fanout cap slew} -digits 1 > $paths
report_checks -path_delay min -corner ss -group_path_count 10 -endpoint_path_count 1 \
  -format end -digits 1 >> $paths
report_clock_latency > $reports/5_1_cts_clock.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/5_1_cts_checks.txt

set counts   [cell_counts]
set cells    [expr {[dict get $counts LVT] + [dict get $counts SLVT] + [dict get $counts RVT]}]
set slvt_pct [expr {100.0 * [dict get $counts SLVT] / $cells}]
set clock_buffers 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
      incr clock_buffers
    }
  }
}

set lines {}
foreach {stage figures} [list "built" $built "balanced" $balanced "repaired" $repaired] {
  foreach corner {ss ff} {
    lassign [dict get $figures $corner] insertion skew mean
    lappend lines [format "%-34s %10.1f ps" "clock insertion, $stage, [string toupper $corner]" $insertion]
    lappend lines [format "%-34s %10.1f ps" "clock skew, $stage, [string toupper $corner]" $skew]
  }
}
lappend lines \
  [format "%-34s %10.1f ps" "setup WNS at SS" [worst_slack -max -corner ss]] \
  [format "%-34s %10.1f ps" "setup TNS at SS" [total_negative_slack -max -corner ss]] \
  [format "%-34s %10.1f ps" "hold WNS at SS" [worst_slack -min -corner ss]] \
  [format "%-34s %10.1f ps" "hold WNS at FF" [worst_slack -min -corner ff]] \
  [format "%-34s %10d" "clock buffers" $clock_buffers] \
  [format "%-34s %10d" "clock leaves split for slew" [llength $split_lines]] \
  [format "%-34s %10d" "clock leaves above the slew limit" [llength [clock_slew_nets $::env(CTS_LEAF_SLEW)]]] \
  [format "%-34s %10d" "cells without taps" $cells] \
  [format "%-34s %10d (%.1f %%)" "SLVT cells" [dict get $counts SLVT] $slvt_pct]
lappend lines {*}$balance_lines
set summary [join $lines \n]
set report [open $reports/5_1_cts_summary.txt w]
puts $report $summary
close $report
puts $summary

write_db $build/5_1_cts.odb

if {$slvt_pct > $::env(SLVT_LIMIT)} {
  utl::error FLW 42 [format "SLVT share %.1f%% is above %s%%" $slvt_pct $::env(SLVT_LIMIT)]
}

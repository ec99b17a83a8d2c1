# ---------------------------------------------------------------
# cluster_place.tcl : cluster placement, scan chains and clock spine
# ---------------------------------------------------------------

source flow/load.tcl

read_corners ss
read_db $build/3_scan.odb
read_constraints $::env(SDC_FUNC)

# The clock spine runs on M6 and M7. Signal nets keep the kit's average:
# the top's long nets cross the tiles on M6 and M7 alone, yet timing on
# their global routes came out a little worse than the average, not better.
source flow/cluster_regions.tcl
source $::env(RC_TCL)
set_wire_rc -clock -layers {M6 M7}
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# LVT only
apply_dont_use
set_dont_use *_ASAP7_75t_SL

set block [ord::get_db_block]

# The top's registers are to be clocked at the tiles' mean arrival, the
# tile's own insertion after its clock pin. The tile's view gives its
# shortest and longest clock tree path, and the mean is taken midway. With
# ideal clocks, clk takes that latency everywhere but at the tile pins, so
# that paths into and out of the tiles, and the port budgets, count from
# the same edge as they will once the tree is built.
set tile_insertion 0.0
foreach lib $::env(LIBS_SS) {
  if {[string match */$::env(TILE_MASTER)_ss.lib $lib]} {
    set view [open $lib]
    set text [read $view]
    close $view
    set paths {}
    foreach side {min max} {
      set pattern {SIDE_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.]+)"\)}
      if {[regexp [string map [list SIDE $side] $pattern] $text -> value]} {
        lappend paths $value
      }
    }
    if {[llength $paths] == 2} {
      set tile_insertion [expr {([lindex $paths 0] + [lindex $paths 1]) / 2}]
    }
  }
}
set_clock_latency $tile_insertion [get_clocks clk]
set_clock_latency 0 [get_pins u_tile_r*_c*/clk]
puts [format "top registers at the tile insertion of %.1f ps" $tile_insertion]

proc microns {dbu} {
  return [ord::dbu_to_microns $dbu]
}

proc dbu {microns} {
  return [ord::microns_to_dbu $microns]
}

# ---------------------------------------------------------------
# Global placement
# ---------------------------------------------------------------

remove_buffers

# The placer counts every placement blockage against the free area of
# each region, which leaves the regions no room. The rows under the tiles
# are cut already, so the blockages stand aside for global placement.
set blockages {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend blockages [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  odb::dbBlockage_destroy $blockage
}

global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY)

foreach box $blockages {
  odb::dbBlockage_create $block {*}$box
}

source flow/cluster_scan_stitch.tcl

# Synthesis ties every constant input to one cell: a single TIELO drove
# the 512 drain inputs of the tiles in row 0 across the whole width, at
# 12.6 ns of slew (run C10). Each tied pin gets a tie cell of its own
# beside it, ahead of the supply connection and the parasitics
# (EST-0104 otherwise).
foreach tie_port $::env(TIE_PORTS) {
  repair_tie_fanout -separation 0.5 $tie_port
}

# Supplies before parasitics: a new supply connection afterwards leaves
# the parasitics stale, and repair then stops (EST-0104)
global_connect
check_supply_pins
estimate_parasitics -placement

if {![check_setup -verbose]} {
  utl::error FLW 60 "the constraints leave paths unchecked"
}

# ---------------------------------------------------------------
# Repair and legalization
# ---------------------------------------------------------------

# Repair drops buffers along the wires, over the tiles too, where the
# nearest row can be half a tile away
set displacement {1000 200}

repair_design -verbose
join_regions
legalize $displacement
estimate_parasitics -placement
report_worst_slack -max

# SLVT is allowed from here on, where timing needs it
unset_dont_use *_ASAP7_75t_SL
apply_dont_use
repair_timing -setup -verbose
join_regions
legalize $displacement
estimate_parasitics -placement
report_worst_slack -max

# ---------------------------------------------------------------
# Clock spine
# ---------------------------------------------------------------

# The clock enters at the south-west corner. A trunk runs east along the
# south strip and north up the middle channel to the centre of the grid,
# where an H-tree in the channels reaches the four quadrant centres. Each
# quadrant centre drives the clock pins of its four tiles. Three taps at
# the same depth as the quadrant centres serve the margins, and the tree
# of each tap is left to clock tree synthesis.
source flow/cluster_clock.tcl

# ---------------------------------------------------------------
# Reports
# ---------------------------------------------------------------

# The spine is timed with propagated clocks, the tiles' pins as its
# sinks. The estimate follows the propagation, since an ideal clock's
# nets get no parasitics.
unset_clock_latency [get_pins u_tile_r*_c*/clk]
unset_clock_latency [get_clocks clk]
set_propagated_clock [get_clocks clk]
estimate_parasitics -placement

# Latest and earliest arrival of the rising clock edge at a pin
proc clock_arrival {pin} {
  set vertex [lindex [[sta::find_pin $pin] vertices] 0]
  set times {}
  foreach side {max min} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {\^ \(clock prop\)} [$path tag]]} {
        lappend times [sta::time_sta_ui [$path arrival]]
      }
    }
    $paths finish
  }
  return [list [tcl::mathfunc::max {*}$times] [tcl::mathfunc::min {*}$times]]
}

sta::worst_slack_cmd max
set rows {}
dict for {tile pin} $tile_pins {
  lappend rows [list $tile {*}[clock_arrival $pin]]
}
set late   [lmap row $rows {lindex $row 1}]
set latest [tcl::mathfunc::max {*}$late]
set skew   [expr {$latest - [tcl::mathfunc::min {*}$late]}]

set report [open $reports/4_place_clock.txt w]
puts $report "Insertion from the clk port to each tile clock pin, SS, placement parasitics"
puts $report [format "%-16s %10s %10s" tile "late ps" "early ps"]
foreach row [lsort -index 0 $rows] {
  puts $report [format "%-16s %10.1f %10.1f" {*}$row]
}
puts $report [format "%-16s %10.1f" latest $latest]
puts $report [format "%-16s %10.1f" skew $skew]
close $report
puts [exec cat $reports/4_place_clock.txt]

# Top paths are timed with ideal clocks again, as the taps have no tree yet
unset_propagated_clock [get_clocks clk]
set_clock_latency $tile_insertion [get_clocks clk]
set_clock_latency 0 [get_pins u_tile_r*_c*/clk]
estimate_parasitics -placement

set paths $reports/4_place_setup.txt
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
  -fields {fanout cap slew} -digits 1 > $paths
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
  -format end -digits 1 >> $paths

set wns      [worst_slack -max]
set tns      [total_negative_slack -max]
set counts   [cell_counts]
set cells    [expr {[dict get $counts LVT] + [dict get $counts SLVT] + [dict get $counts RVT] - [dict size $tile_pins]}]
set slvt_pct [expr {100.0 * [dict get $counts SLVT] / $cells}]
set summary [join [list \
  [format "%-34s %10.1f ps" "setup WNS at SS, ideal clocks" $wns] \
  [format "%-34s %10.1f ps" "setup TNS at SS, ideal clocks" $tns] \
  [format "%-34s %10.1f ps" "top registers' latency" $tile_insertion] \
  [format "%-34s %10.1f ps" "latest tile clock pin" $latest] \
  [format "%-34s %10.1f ps" "skew between tile clock pins" $skew] \
  [format "%-34s %10d" "standard cells without taps" $cells] \
  [format "%-34s %10d (%.1f %%)" "SLVT cells" [dict get $counts SLVT] $slvt_pct]] \n]
set report [open $reports/4_place_summary.txt w]
puts $report $summary
close $report
puts $summary
report_design_area

write_db $build/4_place.odb

# ---------------------------------------------------------------
# Congestion
# ---------------------------------------------------------------

# A global route of the placed database, for its overflow only. The
# database above is written without it.
set_routing_layers -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
global_route -allow_congestion -congestion_iterations 5 \
  -congestion_report_file $reports/4_place_congestion.rpt -verbose

# Timing on the layers of the global routes
estimate_parasitics -global_routing
set report [open $reports/4_place_summary.txt a]
puts $report [format "%-34s %10.1f ps" "setup WNS, global routes" [worst_slack -max]]
puts $report [format "%-34s %10.1f ps" "setup TNS, global routes" [total_negative_slack -max]]
close $report
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
  -fields {fanout cap slew} -digits 1 > $reports/4_place_setup_routed.txt

# ---------------------------------------------------------------
# Picture
# ---------------------------------------------------------------

# The supply wires leave this session only, after the database is
# written, so that the picture shows cells, spine and pins
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    odb::dbSWire_destroy $swire
  }
  foreach bterm [[$block findNet $name] getBTerms] {
    foreach bpin [$bterm getBPins] {
      odb::dbBPin_destroy $bpin
    }
  }
}
save_image -web -width 1600 $reports/4_place.png

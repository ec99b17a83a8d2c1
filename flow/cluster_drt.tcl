# ---------------------------------------------------------------
# cluster_drt.tcl : cluster detailed route from the judged global route
# ---------------------------------------------------------------

# A stage of its own, so that a detailed route starts again from the
# saved global route when only its own settings change.
#
# The router runs in rounds of DRT_ROUND passes. After each round the
# database is saved (5_3_route.partial.odb), and the next round goes on
# from the routes and markers that the last one left, as a new call of
# the router on a routed database does. A stopped run goes on from the
# last saved round with DRT_RESUME=1. DRT_END_ITER, when set, limits the
# passes of all rounds together; the rounds stop at DRT_MAX_ROUNDS.

source flow/load.tcl

set partial $build/5_3_route.partial.odb
set progress $reports/5_3_route_rounds.txt
if {$::env(DRT_RESUME) && [file exists $partial]} {
  read_db $partial
  set file [open $progress]
  set lines [split [string trim [read $file]] \n]
  close $file
  set round  [llength $lines]
  set passes [lindex $lines end 1]
  puts "detailed route goes on from round $round ($passes passes)"
} else {
  read_db $build/5_2_grt.odb
  if {![grt::have_routes]} {
    utl::error FLW 63 "5_2_grt.odb holds no global route"
  }
  set lines  {}
  set round  0
  set passes 0
}

proc marker_count {rpt} {
  if {![file exists $rpt]} {
    utl::error FLW 64 "the router wrote no marker report $rpt"
  }
  set drc [open $rpt]
  set count [regexp -all -line {^\s*violation type:} [read $drc]]
  close $drc
  return $count
}

set limit $::env(DRT_END_ITER)
while 1 {
  # An empty DRT_ROUND is one call of the router's own schedule
  set count $::env(DRT_ROUND)
  if {$count eq ""} {
    set count $limit
  } elseif {$limit ne ""} {
    set count [expr {min($count, $limit - $passes)}]
  }
  if {$count ne "" && $count <= 0} {
    break
  }
  incr round
  file delete -force $reports/5_3_route_drc.rpt
  # The markers of every pass are written too, to see where they stay
  set passes_arg [expr {$count eq "" ? {} : [list -droute_end_iter $count]}]
  detailed_route \
    -output_drc $reports/5_3_route_drc.rpt \
    -drc_report_iter_step 1 \
    {*}$passes_arg \
    -verbose 1
  set violations [marker_count $reports/5_3_route_drc.rpt]
  if {$count eq ""} {
    # The passes of the router's own schedule, from its log
    set count [llength [lsearch -all -inline -not [glob -nocomplain $reports/5_3_route_drc*] $reports/5_3_route_drc.rpt]]
  }
  incr passes $count
  lappend lines [format "%d %d %d" $round $passes $violations]
  write_db $partial
  set file [open $progress w]
  puts $file [join $lines \n]
  close $file
  puts "detailed route round $round: $violations markers after $passes passes"
  if {$violations == 0 || $round >= $::env(DRT_MAX_ROUNDS) || $::env(DRT_ROUND) eq ""} {
    break
  }
}

set violations [marker_count $reports/5_3_route_drc.rpt]
puts "detailed route: $violations violations"
file rename -force $partial $build/5_3_route.odb

# A few markers may stay: the ECO's function pass takes up every signal
# wire but the spine's and routes again from the guides, and the ECO
# stage fails on any marker of its own route
if {$violations > $::env(DRT_MARKER_LIMIT) && $limit eq ""} {
  utl::error FLW 62 "$violations routing violations remain, see 5_3_route_drc.rpt"
} elseif {$violations > 0} {
  utl::warn FLW 65 "$violations routing violations remain (limit $::env(DRT_MARKER_LIMIT)), for the ECO's full route"
}

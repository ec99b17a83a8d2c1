# ---------------------------------------------------------------
# tile_final_report.tcl : final reports of the finished tile
# ---------------------------------------------------------------

# A fresh session on the database that final_timing.tcl wrote, with its
# extracted wires at both corners

source flow/load.tcl

read_corners {ss ff}
read_db $build/6_final.odb
set block [ord::get_db_block]
foreach corner {ss ff} {
  read_spef -corner $corner $build/6_final.spef
}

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

# Fillers are left out of the counts
set counts [cell_counts]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} {
    dict incr counts [expr {[string match *_ASAP7_75t_SL [$master getName]] ? "SLVT" : "LVT"}] -1
  }
}

set file [open $reports/6_final_swap.txt]
lassign [read $file] swapped_cells before
close $file

# The mean clock arrival of the port budgets is measured on the extracted
# wires, so the constraints are read after the parasitics
set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)

# ---------------------------------------------------------------
# Reports
# ---------------------------------------------------------------

set paths $reports/6_final_setup.txt
report_checks -path_delay max -corner ss -group_path_count 10 -endpoint_path_count 1 \
  -fields {fanout cap slew} -digits 1 > $paths
report_checks -path_delay max -corner ff -group_path_count 1 -digits 1 >> $paths
set paths $reports/6_final_hold.txt
report_checks -path_delay min -corner ff -group_path_count 10 -endpoint_path_count 1 \
  -fields {fanout cap slew} -digits 1 > $paths
report_checks -path_delay min -corner ss -group_path_count 1 -digits 1 >> $paths
report_clock_latency > $reports/6_final_clock.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_final_checks.txt

set lines {}
foreach corner {ss ff} {
  lappend lines \
    [format "%-34s %10.1f ps" "setup WNS at [string toupper $corner]" [worst_slack -max -corner $corner]] \
    [format "%-34s %10.1f ps" "setup TNS at [string toupper $corner]" [total_negative_slack -max -corner $corner]] \
    [format "%-34s %10.1f ps" "hold WNS at [string toupper $corner]" [worst_slack -min -corner $corner]]
}

dict for {corner pins} [clock_arrivals] {
  set mids {}
  dict for {pin sides} $pins {
    lappend mids [expr {([dict get $sides min] + [dict get $sides max]) / 2e-12}]
  }
  set mids [lsort -real $mids]
  lappend lines \
    [format "%-34s %10.1f ps" "clock insertion at [string toupper $corner]" [lindex $mids end]] \
    [format "%-34s %10.1f ps" "clock skew at [string toupper $corner]" [expr {[lindex $mids end] - [lindex $mids 0]}]] \
    [format "%-34s %10.1f ps" "mean clock arrival at [string toupper $corner]" \
      [expr {[tcl::mathop::+ {*}$mids] / [llength $mids]}]]
}

set cells    [expr {[dict get $counts LVT] + [dict get $counts SLVT] + [dict get $counts RVT]}]
set slvt_pct [expr {100.0 * [dict get $counts SLVT] / $cells}]
lappend lines \
  [format "%-34s %10d" "cells without taps" $cells] \
  [format "%-34s %10d (%.1f %%)" "SLVT cells" [dict get $counts SLVT] $slvt_pct] \
  [format "%-34s %10d" "cells swapped to SLVT at finish" $swapped_cells] \
  [format "%-34s %10.1f ps" "setup WNS at SS before the swap" $before]

set summary [join $lines \n]
set report [open $reports/6_final_summary.txt w]
puts $report $summary
close $report
puts $summary
report_design_area

save_image -resolution 0.12 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Instances/Physical/* false} \
  $reports/6_final.png

if {$slvt_pct > $::env(SLVT_LIMIT)} {
  utl::error FLW 42 [format "SLVT share %.1f%% is above %s%%" $slvt_pct $::env(SLVT_LIMIT)]
}

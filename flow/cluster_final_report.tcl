# ---------------------------------------------------------------
# cluster_final_report.tcl : final reports of the finished cluster
# ---------------------------------------------------------------

# A fresh session on the database that final_timing.tcl wrote,
# with its extracted wires at both corners and the constraints read after
# them, as the mean clock arrival of the port budgets needs

source flow/load.tcl

read_corners {ss ff}
read_db $build/6_final.odb
source $::env(RC_TCL)
foreach corner {ss ff} {
  read_spef -corner $corner $build/6_final.spef
}
set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)

set file [open $reports/6_final_swap.txt]
lassign [read $file] swapped_cells before
close $file

set paths $reports/6_final_setup.txt
report_checks -path_delay max -corner ss -group_path_count 10 -endpoint_path_count 1 \
  -fields {fanout cap slew} -digits 1 > $paths
set paths $reports/6_final_hold.txt
report_checks -path_delay min -corner ff -group_path_count 10 -endpoint_path_count 1 \
  -fields {fanout cap slew} -digits 1 > $paths
report_clock_latency -include_internal_latency > $reports/6_final_clock.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_final_checks.txt

set lines {}
foreach corner {ss ff} {
  lappend lines \
    [format "%-34s %10.1f ps" "setup WNS at [string toupper $corner]" [worst_slack -max -corner $corner]] \
    [format "%-34s %10.1f ps" "setup TNS at [string toupper $corner]" [total_negative_slack -max -corner $corner]] \
    [format "%-34s %10.1f ps" "hold WNS at [string toupper $corner]" [worst_slack -min -corner $corner]]
}
set counts [cell_counts]
lappend lines [format "%-34s %10d" "SLVT cells" [dict get $counts SLVT]]
lappend lines [format "%-34s %10d" "cells swapped to SLVT at finish" $swapped_cells]
lappend lines [format "%-34s %10.1f ps" "setup WNS at SS before the swap" $before]

# The worst slew at a register's clock pin, at the slowest corner loaded
# (sign-off bounds it at TT)
set clock_pin_slew 0.0
set clock_pin ""
foreach pin [all_registers -clock_pins] {
  set slew [get_property $pin slew_max_rise]
  if {$slew > $clock_pin_slew} {
    set clock_pin_slew $slew
    set clock_pin [get_full_name $pin]
  }
}
lappend lines [format "%-34s %10.1f ps at %s" "register clock-pin slew, worst" $clock_pin_slew $clock_pin]

# Hold with the tile views' early side, as the ECO passes judge it
# (flow/cluster_views.tcl); the lines above read the views as sign-off does
source $::env(TILE_EARLY_SDC)
lappend lines [format "%-34s %10.1f ps" "hold WNS at FF, views' early side" [worst_slack -min -corner ff]]
set summary [join $lines \n]
set report [open $reports/6_final_summary.txt w]
puts $report $summary
close $report
puts $summary
report_design_area

save_image -width 1600 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Instances/Physical/* false} \
  $reports/6_final.png

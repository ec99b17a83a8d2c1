# ---------------------------------------------------------------
# finish.tcl : fill, final checks, netlist, DEF and parasitics
# ---------------------------------------------------------------

source flow/load.tcl

read_corners {ss ff}
read_db $build/5_4_eco.odb

set block [ord::get_db_block]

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

# ---------------------------------------------------------------
# Fill
# ---------------------------------------------------------------

# Counted before fill, which would add to every kind
set counts [cell_counts]

# Plain fillers only. They carry just the rails, so they cannot break
# spacing to the routed wires, which decaps with M1 inside could.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
check_supply_pins

set unplaced 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
if {$unplaced > 0} {
  utl::error FLW 70 "$unplaced instances are not placed"
}

# ---------------------------------------------------------------
# Final views
# ---------------------------------------------------------------

write_db $build/6_final.odb
write_def $build/6_final.def

set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $build/6_final.v

# ---------------------------------------------------------------
# Parasitics
# ---------------------------------------------------------------

# The kit has one set of extraction rules, so both corners read the
# same SPEF, each by its own read_spef
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $build/6_final.spef
foreach corner {ss ff} {
  read_spef -corner $corner $build/6_final.spef
}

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
  [format "%-34s %10d (%.1f %%)" "SLVT cells" [dict get $counts SLVT] $slvt_pct]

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

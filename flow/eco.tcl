# ---------------------------------------------------------------
# eco.tcl : last timing repairs on the routed tile
# ---------------------------------------------------------------

source flow/load.tcl

read_corners {ss ff}
read_db $build/5_3_route.odb

source $::env(RC_TCL)
set_wire_rc -clock -layer M5
set_routing_layers \
  -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock  $::env(CLOCK_MIN_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(GRT_ADJUSTMENT)
apply_dont_use

set block [ord::get_db_block]
define_process_corner -ext_model_index 0 X

proc extract {spef} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner {ss ff} {
    read_spef -corner $corner $spef
  }
}

proc timing_line {label} {
  return [format "%-14s setup WNS %7.1f ps at SS %7.1f ps at FF, hold WNS %6.1f ps at SS %6.1f ps at FF" $label \
    [worst_slack -max -corner ss] [worst_slack -max -corner ff] \
    [worst_slack -min -corner ss] [worst_slack -min -corner ff]]
}

proc worst {side} {
  return [expr {min([worst_slack -$side -corner ss], [worst_slack -$side -corner ff])}]
}

# The mean clock arrival of the port budgets is measured on the extracted
# wires, so the constraints are read after the parasitics
extract $build/5_4_eco.spef
set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)

set lines [list [timing_line "routed"]]
if {[worst max] >= 0 && [worst min] >= 0} {
  lappend lines "nothing to repair"
  set report [open $reports/5_4_eco_summary.txt w]
  puts $report [join $lines \n]
  close $report
  puts [join $lines \n]
  write_db $build/5_4_eco.odb
  exit
}

# ---------------------------------------------------------------
# Repair
# ---------------------------------------------------------------

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# The routed database holds no guides, so the whole tile is routed
# globally first
global_route
global_route -start_incremental
repair_timing -setup -setup_margin 0 -verbose
unset_dont_use $::env(HOLD_CELLS)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent $::env(HOLD_BUFFER_PERCENT) -verbose
set_dont_use $::env(HOLD_CELLS)

# Only new and resized cells may move in legalization
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
join_regions
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Every signal wire is destroyed and the tile routed again from the
# guides. Destroying only the touched nets' wires left this router with a
# million markers in its first pass and a crash on a port net.
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
    incr changed
  }
}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
lappend lines "$changed cells added or changed"
global_route -end_incremental -congestion_report_file $reports/5_4_congestion.rpt

detailed_route \
  -output_drc $reports/5_4_eco_drc.rpt \
  -verbose 1

set violations 0
if {[file exists $reports/5_4_eco_drc.rpt]} {
  set drc [open $reports/5_4_eco_drc.rpt]
  set violations [regexp -all -line {^\s*violation type:} [read $drc]]
  close $drc
}
lappend lines "detailed route: $violations violations"

write_db $build/5_4_eco.odb

extract $build/5_4_eco.spef
lappend lines [timing_line "repaired"]
set report [open $reports/5_4_eco_summary.txt w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]

if {$violations > 0} {
  utl::error FLW 80 "$violations routing violations after the repair, see 5_4_eco_drc.rpt"
}

# ---------------------------------------------------------------
# finish.tcl : fill, final checks, netlist, DEF and parasitics
# ---------------------------------------------------------------

source flow/load.tcl

read_corners {ss ff}
read_db $build/5_4_eco.odb

set block [ord::get_db_block]

# ---------------------------------------------------------------
# Fill
# ---------------------------------------------------------------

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
# same SPEF, each by its own read_spef in the later sessions
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $build/6_final.spef

# Constraints, the last setup repair and the reports follow in
# final_timing.tcl and tile_final_report.tcl, each in a session of its own

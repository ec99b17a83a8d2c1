# ---------------------------------------------------------------
# cluster_finish.tcl : cluster fill, final views and parasitics
# ---------------------------------------------------------------

source flow/load.tcl

read_corners {ss ff}
read_db $build/5_4_eco.odb

set block [ord::get_db_block]

# The platform leaves M8 and M9 without resistance, which stops any drop
# analysis on the mesh (PSM-0021). These are the extraction rules' values.
source $::env(RC_TCL)
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# ---------------------------------------------------------------
# Fill
# ---------------------------------------------------------------

filler_placement $::env(FILL_CELLS)

# The ECO stage holds the spine's cells with dont_touch, which
# global_connect skips: C10's first finish left the supply pins of the
# three tap delay cells open (FLW-0002). No stage after this one edits
# cells, so the hold is released here.
set held 0
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    incr held
  }
}
puts "released dont_touch on $held cells"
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
# Net names
# ---------------------------------------------------------------

# The scan stitch moves a scan_out port off the tie-off that synthesis
# shared with the drain inputs of the northern tiles, and the tie-off's
# net keeps the port's name. Verilog would join that net to the port
# and give the port two drivers, so it is renamed.
set renamed 0
foreach net [$block getNets] {
  set bterm [$block findBTerm [$net getName]]
  if {$bterm ne "NULL" && [$bterm getNet] ne $net} {
    $net rename "[$net getName]_inner"
    incr renamed
  }
}
puts "$renamed nets that carried a port's name without its pin renamed"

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

# One set of extraction rules serves both corners, each reading the
# SPEF by its own read_spef
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $build/6_final.spef
foreach corner {ss ff} {
  read_spef -corner $corner $build/6_final.spef
}

# Constraints, the last setup repair and the reports follow in
# final_timing.tcl, in a session of its own

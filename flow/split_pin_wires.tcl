# ---------------------------------------------------------------
# split_pin_wires.tcl : wires that a route keeping wires cannot start from
# ---------------------------------------------------------------

# Takes up the wires of every net whose kept wire ends on a GCell line
# over an M2 shape of one of its own pins (flow/split_pin_wires.py says
# why the detailed router stops on such a pin), and returns their names.
# Call it after the global route, which sets the GCell grid, and before a
# detailed route that keeps wires. DEF is a scratch file, removed after.
proc split_pin_nets {def} {
  set block [ord::get_db_block]
  write_def $def
  if {[catch {exec python3 flow/split_pin_wires.py $def {*}$::env(CELL_LEFS)} names]} {
    utl::error FLW 140 "flow/split_pin_wires.py failed: $names"
  }
  file delete $def
  set taken {}
  foreach name [split [string trim $names] \n] {
    if {$name eq ""} {
      continue
    }
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      set net [$block findNet [string map {\\ {}} $name]]
    }
    if {$net eq "NULL"} {
      utl::error FLW 141 "flow/split_pin_wires.py named $name, which is no net of the block"
    }
    if {[$net getWire] ne "NULL" && ![$net isSpecial] && [$net getNonDefaultRule] eq "NULL"} {
      odb::dbWire_destroy [$net getWire]
      lappend taken [$net getName]
    }
  }
  return $taken
}

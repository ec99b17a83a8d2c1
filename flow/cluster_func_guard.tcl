# ---------------------------------------------------------------
# cluster_func_guard.tcl : function-mode setup slack of named pins
# ---------------------------------------------------------------
# The ECO's shift pass (flow/cluster_eco.tcl) calls this in a session of
# its own, since one session holds one mode's constraints. It reads the
# pass's input database and the SPEF extracted from it, the function
# mode's constraints and the tile views' early side, as the function and
# check passes do, and writes the worst setup slack at SS of each pin
# named in GUARD_PINS (one full pin name a line) to GUARD_SLACKS, as
# "name<TAB>slack in ps". A pin that no function-mode path crosses reads
# the timer's infinite slack. A name that matches no pin stops the session.

source flow/load.tcl

set input $build/$::env(ECO_IN)

read_corners {ss}
read_db $input
read_spef -corner ss [file rootname $input].spef
set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)
source $::env(TILE_EARLY_SDC)

set file [open $::env(GUARD_PINS)]
set names [split [string trim [read $file]] \n]
close $file
if {[llength $names] == 0} {
  utl::error FLW 151 "$::env(GUARD_PINS) names no pin"
}

set out [open $::env(GUARD_SLACKS) w]
foreach name $names {
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1} {
    utl::error FLW 150 "pin $name matches [llength $pin] pins"
  }
  set slack [get_property $pin slack_max]
  if {![string is double -strict $slack]} {
    utl::error FLW 152 "pin $name has no setup slack: '$slack'"
  }
  puts $out "$name\t$slack"
}
close $out
puts "function-mode setup slack at SS written for [llength $names] pins"

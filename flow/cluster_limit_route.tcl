# ---------------------------------------------------------------
# cluster_limit_route.tcl : the last limit misses of the finished cluster
# ---------------------------------------------------------------

# The finish mends a slew or capacitance miss by the driver's SLVT twin
# in place (flow/final_timing.tcl), which cannot serve a net that a tile
# drives, nor a driver that is SLVT already. In MS8 the ECO's last route
# gave drain_chain[158], from u_tile_r3_c2/drain_out[30] to a head bank
# of the result drain, 38.6 fF of wire, and its far load read 361.2 ps at
# SS against 320 ps. This stage reads the finished cluster with its
# extracted wires; for each net still over a limit it puts a buffer
# beside the driver (1 um out from the tile's edge nearest a tile's pin),
# legalizes the new cells alone with the fill taken out, routes the
# buffered nets again from an incremental global route with every other
# wire kept, puts the fill back and extracts again. Without such a net
# it writes nothing.
#
# A route that keeps wires stopped on pins without access (DRT-1231) in
# runs LR1 to LR3 on copies of MS8's finished cluster; the wires split on
# a GCell line over their own pin are now taken up first
# (flow/split_pin_wires.tcl, runs/eco_limits_e10.rst).

source flow/load.tcl
source flow/cluster_spine_rc.tcl
source flow/cluster_wide_wires.tcl
source flow/split_pin_wires.tcl
source flow/cluster_regions.tcl

read_corners {ss ff}
read_db $build/6_final.odb
set block [ord::get_db_block]
source $::env(RC_TCL)
foreach corner {ss ff} {
  read_spef -corner $corner $build/6_final.spef
}
set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)

# Pins over a limit, from the violators' report
proc limit_miss_pins {} {
  utl::teeStringBegin
  report_check_types -max_slew -max_capacitance -violators
  set text [utl::teeStringEnd]
  set names {}
  foreach line [split $text \n] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name]} {
      lappend names $name
    }
  }
  return [lsort -unique $names]
}

set misses [limit_miss_pins]
set nets [dict create]
set clock 0
foreach name $misses {
  # An instance name holds escaped brackets, a tile's bus pin plain ones
  set pins [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
  if {[llength $pins] != 1} {
    set pins [get_pins -quiet $name]
  }
  if {[llength $pins] != 1} {
    utl::error FLW 130 "limit miss at $name names no single pin"
  }
  set net [sta::sta_to_db_net [get_nets -of_objects $pins]]
  set driver [$net getFirstOutput]
  set on_clock [expr {[$net getSigType] eq "CLOCK"}]
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
      set on_clock 1
    }
  }
  if {$on_clock || [$net getNonDefaultRule] ne "NULL"} {
    incr clock
  } elseif {$driver ne "NULL"} {
    dict set nets [$net getName] $net
  }
}
set lines [list [format "%d pins over a slew or capacitance limit, on %d nets with a cell or tile driver; %d on the clock tree, left to it" \
  [llength $misses] [dict size $nets] $clock]]
if {$clock > 0} {
  utl::warn FLW 133 "a limit miss on the clock tree is left to sign-off: [join $misses { }]"
}

# Nets named in LIMIT_ROUTE_NETS (empty in the flow) are routed again as
# well, without a buffer: the nets of a spacing break that sign-off
# reports and the router did not, for a run of this stage by hand
set named [dict create]
foreach name [expr {[info exists ::env(LIMIT_ROUTE_NETS)] ? $::env(LIMIT_ROUTE_NETS) : ""}] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 134 "LIMIT_ROUTE_NETS names $name, which is no net of the block"
  }
  dict set named $name $net
}
if {[dict size $named] > 0} {
  lappend lines "named to be routed again: [join [dict keys $named] { }]"
}

if {[dict size $nets] == 0 && [dict size $named] == 0} {
  lappend lines "nothing routed again"
  set report [open $reports/6_limit_route_summary.txt w]
  puts $report [join $lines \n]
  close $report
  puts [join $lines \n]
  exit
}

set_routing_layers \
  -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock  $::env(CLOCK_MIN_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(GRT_ADJUSTMENT)
foreach {layer adjustment} $::env(GRT_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# The fill goes before the route and comes back after it: a first trial
# of this stage with the fill in place stopped on a pin without access
# (DRT-1231 at g_wgt[3].u_wgt_ingress.g_slot[1].beat[183]_reg/SE, on a
# net that was not touched), as incremental routes have before
remove_fillers

# A buffer beside each driver takes the net's loads
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}
set buffers 0
set buffered {}
dict for {name net} $nets {
  set driver [$net getFirstOutput]
  set inst [$driver getInst]
  lassign [$driver getAvgXY] found x y
  if {[$inst isBlock]} {
    set box [$inst getBBox]
    set edges [lsort -real -index 0 [list \
      [list [expr {$x - [$box xMin]}] [expr {[$box xMin] - 1000}] $y] \
      [list [expr {[$box xMax] - $x}] [expr {[$box xMax] + 1000}] $y] \
      [list [expr {$y - [$box yMin]}] $x [expr {[$box yMin] - 1000}]] \
      [list [expr {[$box yMax] - $y}] $x [expr {[$box yMax] + 1000}]]]]
    lassign [lindex $edges 0] distance x y
  }
  $net setDoNotTouch 0
  set buffer limit_route_buffer_[incr buffers]
  insert_buffer -net $name -buffer_cell $::env(ECO_PORT_BUFFER) \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name $buffer
  # The driver's net now ends at the buffer's input, whatever name the
  # command gave the buffer
  set found {}
  foreach iterm [[$driver getNet] getITerms] {
    if {[$iterm getInst] ne $inst} {
      lappend found [$iterm getInst]
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 135 "the buffer on $name was not found on its driver's net"
  }
  lappend buffered [lindex $found 0]
}
# Only the new buffers move, each with a site clear on both sides
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
if {$buffers > 0} {
  into_nearby_regions 2.0
  join_regions
  set_placement_padding -instances [get_cells [lmap inst $buffered {$inst getName}]] -left 1 -right 1
  legalize {1000 200}
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
lappend lines [format "%d buffers put in and legalized" $buffers]

# As in the ECO: a global route of the whole cluster with the spine out
# of it, then only the named nets lose their wires
set spine_nets [spine_nets_aside]
utl::teeStringBegin
global_route -allow_congestion -congestion_iterations $::env(GRT_ITERATIONS)
utl::teeStringEnd
global_route -start_incremental
foreach inst $buffered {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
dict for {name net} $named {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
lappend lines "routed again: [join [concat [dict keys $nets] [dict keys $named]] { }] and the buffers' outputs"
global_route -end_incremental -allow_congestion
spine_nets_back $spine_nets

# Nets whose kept wire ends on a GCell line over one of its own pins lose
# their wires too (flow/split_pin_wires.py): the router's first pass
# stops on such a pin (DRT-1231), as LR1 to LR3 did
set split [split_pin_nets $build/6_limit_route_wires.def]
lappend lines [format "%d nets with a wire split on a GCell line over their own pin routed again: %s" \
  [llength $split] [join $split " "]]
puts [lindex $lines end]

wide_patches_add
# A stop on a pin without access is the stage's failure: the split wires
# above were the cause of every such stop read so far, and LR3's retries
# with more wires taken up ended at 590 markers
detailed_route -output_drc $reports/6_limit_route_drc.rpt -drc_report_iter_step 1 -verbose 1
if {![file exists $reports/6_limit_route_drc.rpt]} {
  utl::error FLW 131 "the router wrote no marker report"
}
set file [open $reports/6_limit_route_drc.rpt]
set markers [regexp -all -line {^\s*violation type:} [read $file]]
close $file
lappend lines "detailed route: $markers violations"
if {$markers > 0} {
  utl::error FLW 132 "$markers routing violations after the limit route, see 6_limit_route_drc.rpt"
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# Written ahead of the extraction, which would drop the router's patches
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

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $build/6_final.spef
foreach corner {ss ff} {
  read_spef -corner $corner $build/6_final.spef
}
set left [limit_miss_pins]
lappend lines [format "%d pins over a limit after the route%s" [llength $left] \
  [expr {[llength $left] > 0 ? ": [join $left { }]" : ""}]]
set report [open $reports/6_limit_route_summary.txt w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]

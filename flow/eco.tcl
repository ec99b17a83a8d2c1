# ---------------------------------------------------------------
# eco.tcl : last repairs on the routed tile
# ---------------------------------------------------------------

source flow/load.tcl

read_corners {ss ff tt}
read_db $build/5_3_route.odb

source $::env(RC_TCL)
set_wire_rc -clock -layer M5
set_routing_layers \
  -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock  $::env(CLOCK_MIN_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(GRT_ADJUSTMENT)
apply_dont_use

set block [ord::get_db_block]

# Parasitics come from eco_extract.tcl. The constraints follow them, since
# the port budgets count from the mean clock arrival on the extracted
# wires.
foreach corner {ss ff tt} {
  read_spef -corner $corner $build/5_3_route.spef
}
set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)

proc timing_line {label} {
  return [format "%-10s setup WNS %7.1f ps at SS, hold WNS %6.1f ps at SS %6.1f ps at FF, %d slew and %d clock slew misses" \
    $label [worst_slack -max -corner ss] [worst_slack -min -corner ss] [worst_slack -min -corner ff] \
    [slew_misses] [llength [clock_slew_nets]]]
}

proc slew_misses {} {
  utl::teeStringBegin
  report_check_types -max_slew -max_capacitance -violators
  return [regexp -all {VIOLATED} [utl::teeStringEnd]]
}

# Clock nets with a register clock pin above the limit, on the worst
# corner's slew
proc clock_slew_nets {} {
  set nets {}
  foreach pin [all_registers -clock_pins] {
    if {[get_property $pin slew_max_rise] > $::env(ECO_CLOCK_SLEW)} {
      lappend nets [sta::sta_to_db_net [get_nets -of_objects $pin]]
    }
  }
  return [lsort -unique $nets]
}

set lines [list [timing_line "routed"]]
set worst [expr {min([worst_slack -max -corner ss], [worst_slack -min -corner ss], [worst_slack -min -corner ff])}]
if {!$::env(ECO_REPAIR) || ($worst >= 0 && [slew_misses] == 0 && [llength [clock_slew_nets]] == 0)} {
  lappend lines [expr {$::env(ECO_REPAIR) ? "nothing to repair" : "repair is switched off (ECO_REPAIR)"}]
  set report [open $reports/5_4_eco_summary.txt w]
  puts $report [join $lines \n]
  close $report
  puts [join $lines \n]
  file copy -force $build/5_3_route.odb $build/5_4_eco.odb
  file mtime $build/5_4_eco.odb [clock seconds]
  exit
}

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# The routed database holds no guides, so the incremental route starts
# from a global route of the whole tile
global_route
global_route -start_incremental

# ---------------------------------------------------------------
# Clock leaf split
# ---------------------------------------------------------------

# A leaf driver that is already the largest buffer gets a twin on the
# same parent net, which takes the half of the registers on the far side
# of their median. Both halves keep the leaf's depth in the tree.
set split 0
foreach net [clock_slew_nets] {
  set name   [$net getName]
  set driver [$net getFirstOutput]
  set inst   [$driver getInst]
  set parent [[$inst findITerm A] getNet]
  set sinks  {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      lappend sinks [list $iterm $x $y]
    }
  }
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >
                  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sinks [lsort -integer -index $axis $sinks]
  lassign [$inst getLocation] drive_x drive_y
  set half [expr {[llength $sinks] / 2}]
  set near [lrange $sinks 0 [expr {$half - 1}]]
  set far  [lrange $sinks $half end]
  if {abs([lindex $far 0 $axis] - ($axis == 1 ? $drive_x : $drive_y)) <
      abs([lindex $near end $axis] - ($axis == 1 ? $drive_x : $drive_y))} {
    lassign [list $far $near] near far
  }

  incr split
  set twin     [odb::dbInst_create $block [$inst getMaster] eco_clock_split_$split]
  set twin_net [odb::dbNet_create $block eco_clock_split_${split}_net]
  $twin_net setSigType CLOCK
  [$twin findITerm A] connect $parent
  [$twin findITerm Y] connect $twin_net
  set sum_x 0
  set sum_y 0
  foreach sink $far {
    lassign $sink iterm x y
    $iterm disconnect
    $iterm connect $twin_net
    incr sum_x $x
    incr sum_y $y
  }
  $twin setLocation [expr {$sum_x / [llength $far]}] [expr {$sum_y / [llength $far]}]
  $twin setPlacementStatus PLACED
  lappend lines [format "clock net %s split: %d registers stay, %d move to %s" \
    $name [llength $near] [llength $far] [$twin getName]]
}
global_connect

# ---------------------------------------------------------------
# Repair
# ---------------------------------------------------------------

repair_design -verbose
repair_timing -setup -setup_margin 0 -verbose
unset_dont_use $::env(HOLD_CELLS)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent $::env(HOLD_BUFFER_PERCENT) -verbose
set_dont_use $::env(HOLD_CELLS)

# Only new and resized cells may move in legalization. They keep a site
# clear on each side: abutting a routed flip-flop, they had left its scan
# pins without access (DRT-1231).
set locked {}
set moving {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  } elseif {![$inst isFixed]} {
    lappend moving [$inst getName]
  }
}
set_placement_padding -instances [get_cells $moving] -left 1 -right 1
join_regions
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# The router can stop on an untouched pin that the new cells left without
# access (DRT-1231). The nets of that pin's cell, and then of its
# neighbours, lose their wires too, and the route starts again.
proc destroy_wires_near {inst reach} {
  set box [$inst getBBox]
  set reach [ord::microns_to_dbu $reach]
  set count 0
  foreach other [$::block getInsts] {
    set other_box [$other getBBox]
    if {[$other_box xMax] < [$box xMin] - $reach || [$other_box xMin] > [$box xMax] + $reach ||
        [$other_box yMax] < [$box yMin] - $reach || [$other_box yMin] > [$box yMax] + $reach} {
      continue
    }
    foreach iterm [$other getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr count
      }
    }
  }
  return $count
}

# Wires of every net on a new, resized or moved cell are destroyed, and
# so are the other nets of every cell on those nets. With the changed
# cells' own nets alone, the router found the scan pins of flip-flops on
# them without access, one at a time (DRT-1231). Nets of more than 50
# pins (scan enable, clock trunks) keep their wires.
proc small_nets_of {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [llength [$net getITerms]] <= 50} {
      lappend nets $net
    }
  }
  return $nets
}

set cells 0
set touched [dict create]
if {$::env(ECO_REROUTE) eq "all"} {
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      dict set touched_all [$net getName] $net
    }
  }
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
    continue
  }
  incr cells
  foreach net [small_nets_of $inst] {
    foreach iterm [$net getITerms] {
      dict set touched [[$iterm getInst] getName] [$iterm getInst]
    }
  }
}
set destroyed [dict create]
dict for {name inst} $touched {
  foreach net [small_nets_of $inst] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      dict set destroyed [$net getName] 1
    }
  }
}
if {[info exists touched_all]} {
  dict for {name net} $touched_all {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      dict set destroyed $name 1
    }
  }
}
set nets [dict size $destroyed]
lappend lines [format "%d cells added or changed, %d nets routed again" $cells $nets]
global_route -end_incremental -congestion_report_file $reports/5_4_congestion.rpt

set attempts [dict create]
while 1 {
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc $reports/5_4_eco_drc.rpt -verbose 1} message]
  set output [utl::teeStringEnd]
  if {!$failed} {
    break
  }
  if {![regexp {Pin (\S+)/[^/\s]+ does not have access point} $output -> name]} {
    error $message
  }
  dict incr attempts $name
  set tries [dict get $attempts $name]
  set inst [$block findInst $name]
  if {$inst eq "NULL" || $tries > 3 || [dict size $attempts] > 20} {
    error $message
  }
  set count [destroy_wires_near $inst [expr {$tries * 2.0}]]
  lappend lines "pin without access on $name, try $tries: $count nets routed again"
  puts [lindex $lines end]
}

set violations 0
if {[file exists $reports/5_4_eco_drc.rpt]} {
  set drc [open $reports/5_4_eco_drc.rpt]
  set violations [regexp -all -line {^\s*violation type:} [read $drc]]
  close $drc
}
lappend lines "detailed route: $violations violations"

# Written ahead of any extraction, which would drop the router's patches
write_db $build/5_4_eco.odb

set report [open $reports/5_4_eco_summary.txt w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]

if {$violations > 0} {
  utl::error FLW 80 "$violations routing violations after the repair, see 5_4_eco_drc.rpt"
}

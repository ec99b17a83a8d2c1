# ---------------------------------------------------------------
# clock_leaves.tcl : split clock leaves whose registers see too much slew
# ---------------------------------------------------------------
# Sourced by a stage after its tree exists and its parasitics are
# estimated. Sign-off bounds the slew at register clock pins at 60 ps at
# TT; on the routed tile of run T2 the slow corner read 4 to 14% above TT
# on the same pins, and one leaf alone broke the limit (its wire, not
# its driver, set the slew).

# Clock nets with a register clock pin above limit (ps), on the slew of
# the worst loaded corner
proc clock_slew_nets {limit} {
  set nets {}
  foreach pin [all_registers -clock_pins] {
    if {[get_property $pin slew_max_rise] > $limit} {
      lappend nets [sta::sta_to_db_net [get_nets -of_objects $pin]]
    }
  }
  return [lsort -unique $nets]
}

# Each such leaf gets a twin driver of the same master on the same parent
# net, which takes the half of the registers on the far side of their
# median along the leaf's longer side. Both halves keep the leaf's depth
# in the tree. Returns one line for each split.
proc split_clock_leaves {limit prefix} {
  set block [ord::get_db_block]
  set lines {}
  set split 0
  foreach net [clock_slew_nets $limit] {
    set name   [$net getName]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      lappend lines "clock net $name: no driver, not split"
      continue
    }
    set inst   [$driver getInst]
    set input  [$inst findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      lappend lines "clock net $name: driver [$inst getName] is not a buffer, not split"
      continue
    }
    set parent [$input getNet]
    set sinks  {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [[$iterm getInst] getLocation] x y
        lappend sinks [list $iterm $x $y]
      }
    }
    if {[llength $sinks] < 2} {
      lappend lines "clock net $name: one sink, not split"
      continue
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
    set drive [expr {$axis == 1 ? $drive_x : $drive_y}]
    if {abs([lindex $far 0 $axis] - $drive) < abs([lindex $near end $axis] - $drive)} {
      lassign [list $far $near] near far
    }

    incr split
    set twin     [odb::dbInst_create $block [$inst getMaster] ${prefix}_$split]
    set twin_net [odb::dbNet_create $block ${prefix}_${split}_net]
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
  return $lines
}

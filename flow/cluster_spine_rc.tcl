# ---------------------------------------------------------------
# cluster_spine_rc.tcl : spine parasitics from its own wire
# ---------------------------------------------------------------
# The global-route estimate gives the spine's 0.16 um nets the layers'
# single-width resistance, which put the tile clock pins about 140 ps
# later than the placement estimate with the spine's own wire (run C5:
# 450 to 461 ps against 302 to 311 ps at SS). The spine nets are taken out
# of global routing (special) while timing is judged and repaired, and
# each gets a pi model and an Elmore delay to each load from SPINE_WIRE_RC.

# Marks the spine's nets special and returns them
proc spine_nets_aside {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
      $net setSpecial
      lappend nets $net
    }
  }
  return $nets
}

proc spine_nets_back {nets} {
  foreach net $nets {
    $net clearSpecial
  }
}

proc pin_point {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]]
}

proc pin_name {iterm} {
  return [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

# Wire length from the half perimeter of the pins, each load's Elmore
# delay along its own Manhattan run from the driver, with 2 fF for the
# load's pin
proc annotate_spine {nets} {
  lassign $::env(SPINE_WIRE_RC) resistance capacitance
  foreach net $nets {
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
      set driver_pin [pin_name $driver]
      lassign [pin_point $driver] drive_x drive_y
    } else {
      set bterm [lindex [$net getBTerms] 0]
      set driver_pin [$bterm getName]
      set box [$bterm getBBox]
      set drive_x [expr {([$box xMin] + [$box xMax]) / 2000.0}]
      set drive_y [expr {([$box yMin] + [$box yMax]) / 2000.0}]
    }
    set xs [list $drive_x]
    set ys [list $drive_y]
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [pin_point $iterm] x y
        lappend xs $x
        lappend ys $y
        lappend loads [list [pin_name $iterm] $x $y]
      }
    }
    set length [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                      + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set wire_c [expr {max(1e-3, $capacitance * $length)}]
    set wire_r [expr {max(1e-6, $resistance * $length)}]
    sta::set_pi_model $driver_pin [expr {$wire_c / 2}] $wire_r [expr {$wire_c / 2}]
    foreach load $loads {
      lassign $load load_pin x y
      set run [expr {abs($x - $drive_x) + abs($y - $drive_y)}]
      sta::set_elmore $driver_pin $load_pin [expr {max(1e-3, $resistance * $run * ($capacitance * $run / 2 + 2.0))}]
    }
  }
}

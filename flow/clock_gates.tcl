# ---------------------------------------------------------------
# clock_gates.tcl : delay the early clock gates of a built tree
# ---------------------------------------------------------------
# The tree builder balances the clock gates as sinks of the upper tree,
# but not the subtrees below them: on the tile of run T3 the registers
# behind one gate were within 15 ps of each other, while the gates' means
# lay from 176 to 231 ps at SS. Delay buffers at the clock pin of each
# early gate bring its registers up to the latest group.

# Clock gate (or "ungated") above each register clock pin, through the
# buffers and inverters of the tree
proc clock_gate_groups {} {
  set groups [dict create]
  foreach pin [all_registers -clock_pins] {
    set inst  [sta::sta_to_db_inst [$pin instance]]
    set iterm [$inst findITerm [get_property $pin lib_pin_name]]
    set group ungated
    while {1} {
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        break
      }
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        break
      }
      set driver_inst [$driver getInst]
      if {[string match ICG* [[$driver_inst getMaster] getName]]} {
        set group [$driver_inst getName]
        break
      }
      set iterm [$driver_inst findITerm A]
      if {$iterm eq "NULL"} {
        break
      }
    }
    dict lappend groups $group $pin
  }
  return $groups
}

# Mean late arrival (ps) of each group on the slow corner
proc clock_gate_means {groups} {
  sta::worst_slack_cmd max
  set means [dict create]
  dict for {group pins} $groups {
    set sum 0.0
    foreach pin $pins {
      set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    }
    dict set means $group [expr {$sum / [llength $pins]}]
  }
  return $means
}

# Puts count delay buffers in series at the gate's clock pin
proc delay_clock_gate {gate cell count tag} {
  set pin [get_pins $gate/CLK]
  for {set index 1} {$index <= $count} {incr index} {
    set name [string map {/ _ . _ \\ "" \[ _ \] _} $gate]_${tag}_$index
    insert_buffer -buffer_cell $cell -net [get_nets -of_objects $pin] -load_pins $pin \
      -buffer_name $name -net_name ${name}_net
  }
}

# Two rounds: the first with the delay of one buffer measured on the
# earliest gate, the second to take up what the first left. Returns the
# lines of a report.
proc balance_clock_gates {cell limit} {
  set groups [clock_gate_groups]
  estimate_parasitics -placement
  set means  [clock_gate_means $groups]
  set gates  [lsearch -all -inline -not [dict keys $means] ungated]
  set target [tcl::mathfunc::max {*}[lmap gate $gates {dict get $means $gate}]]
  set lines  [list [format "clock gates: %d, group means %.1f to %.1f ps at SS" [llength $gates] \
    [tcl::mathfunc::min {*}[lmap gate $gates {dict get $means $gate}]] $target]]

  set earliest [lindex [lsort -real -index 1 [lmap gate $gates {list $gate [dict get $means $gate]}]] 0 0]
  delay_clock_gate $earliest $cell 1 clock_balance_0
  estimate_parasitics -placement
  set step [expr {max(1.0, [dict get [clock_gate_means [dict create $earliest [dict get $groups $earliest]]] $earliest]
                  - [dict get $means $earliest])}]
  lappend lines [format "one %s at a gate's clock pin: %.1f ps" $cell $step]
  dict set means $earliest [expr {[dict get $means $earliest] + $step}]
  set added [dict create $earliest 1]

  foreach round {1 2} {
    foreach gate $gates {
      # Rounded down past a quarter step, since a gate pushed beyond the
      # target moves the latest register
      set count [expr {int(floor(($target - [dict get $means $gate]) / $step + 0.25))}]
      set count [expr {min($count, $limit - ([dict exists $added $gate] ? [dict get $added $gate] : 0))}]
      if {$count > 0} {
        delay_clock_gate $gate $cell $count clock_balance_$round
        dict incr added $gate $count
      }
    }
    estimate_parasitics -placement
    set means [clock_gate_means $groups]
  }
  set total 0
  dict for {gate count} $added {
    incr total $count
  }
  lappend lines [format "%d delay buffers at %d gates, group means now %.1f to %.1f ps at SS" $total [dict size $added] \
    [tcl::mathfunc::min {*}[lmap gate $gates {dict get $means $gate}]] \
    [tcl::mathfunc::max {*}[lmap gate $gates {dict get $means $gate}]]]
  return $lines
}

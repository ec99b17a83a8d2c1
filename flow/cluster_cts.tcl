# ---------------------------------------------------------------
# cluster_cts.tcl : margin clock trees, tap delay and repair
# ---------------------------------------------------------------

source flow/load.tcl
source flow/cluster_regions.tcl

read_corners {ss ff}
read_db $build/4_place.odb
read_constraints $::env(SDC_FUNC)

source $::env(RC_TCL)
set_wire_rc -clock -layers {M6 M7}
set_routing_layers \
  -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock  $::env(CLOCK_MIN_LAYER)-$::env(MAX_ROUTING_LAYER)
apply_dont_use

set block [ord::get_db_block]

# Repair drops buffers over the tiles too, where the nearest row can be
# half a tile away
set displacement {1000 200}

# ---------------------------------------------------------------
# Clock sinks by tap
# ---------------------------------------------------------------

set property [odb::dbStringProperty_find $block clock_tap_nets]
if {$property eq "NULL"} {
  utl::error FLW 90 "the placed database names no clock tap nets"
}
set tap_nets [$property getValue]

# Registers behind a clock gate count for the gate's tap, and the gated
# net gets a tree of its own. The tree builder drives a tap's own
# registers through a net with the suffix _regs, and they are grouped
# under that name.
set sink_tap   [dict create]
set gated_nets {}
set tap_gates  [dict create]
set sink_gate  [dict create]
foreach tap_net $tap_nets {
  set net [$block findNet $tap_net]
  if {$net eq "NULL"} {
    utl::error FLW 91 "tap net $tap_net is not in the database"
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      dict set sink_tap [$inst getName] gates
      # Gates are balanced within one unit behind one tap, whose
      # registers feed each other
      if {![regexp {^(g_[^.]+\.u_[^.]+|u_[^.]+)} [$inst getName] -> unit]} {
        set unit [$inst getName]
      }
      dict lappend tap_gates "$tap_net $unit" [$inst getName]
      set gated [[$inst findITerm GCLK] getNet]
      lappend gated_nets [$gated getName]
      foreach load [$gated getITerms] {
        if {[$load isInputSignal]} {
          dict set sink_tap [[$load getInst] getName] $tap_net
          dict set sink_gate [[$load getInst] getName] [$inst getName]
        }
      }
    } else {
      dict set sink_tap [$inst getName] ${tap_net}_regs
    }
  }
}

set ring_nets {}
foreach iterm [[$block findNet ring_clk] getITerms] {
  set inst [$iterm getInst]
  if {[string match ICG* [[$inst getMaster] getName]] && [$iterm isInputSignal]} {
    lappend ring_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
lappend ring_nets ring_clk

# The tile's own insertion from its timing view, {min max} at a corner
proc tile_insertion {corner} {
  foreach lib $::env(LIBS_[string toupper $corner]) {
    if {![string match */$::env(TILE_MASTER)_$corner.lib $lib]} {
      continue
    }
    set view [open $lib]
    set text [read $view]
    close $view
    set paths {}
    foreach side {min max} {
      set pattern {SIDE_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.]+)"\)}
      if {[regexp [string map [list SIDE $side] $pattern] $text -> value]} {
        lappend paths $value
      }
    }
    if {[llength $paths] == 2} {
      return $paths
    }
  }
  utl::error FLW 92 "no clock tree paths in the $corner view of $::env(TILE_MASTER)"
}

set insertion [dict create ss [tile_insertion ss] ff [tile_insertion ff]]

# ---------------------------------------------------------------
# Clock arrival figures
# ---------------------------------------------------------------

# Early and late rising arrival of a clock at a pin, {corner {early late}}
# in ps
proc clock_arrival {pin clock} {
  set vertex [lindex [$pin vertices] 0]
  set found [dict create]
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp "^\\S+ (\\S+) \\S+ $clock \\^ \\(clock prop\\)" [$path tag] -> corner]} {
        continue
      }
      set time [sta::time_sta_ui [$path arrival]]
      set index [expr {$side eq "min" ? 0 : 1}]
      if {![dict exists $found $corner]} {
        dict set found $corner [list $time $time]
      }
      set old [lindex [dict get $found $corner] $index]
      dict set found $corner [lreplace [dict get $found $corner] $index $index \
        [expr {$side eq "min" ? min($old, $time) : max($old, $time)}]]
    }
    $paths finish
  }
  return $found
}

# Register clock pins by group: each tap, the clock gates, ring and tile
# pins. The registers stay the same from here on, so the groups are found
# once.
proc sink_groups {} {
  if {[info exists ::groups]} {
    return $::groups
  }
  set groups [dict create]
  foreach pin [all_registers -clock_pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    set name [$inst getName]
    if {[$inst isBlock]} {
      dict lappend groups tiles $pin
    } elseif {[dict exists $::sink_tap $name]} {
      dict lappend groups [dict get $::sink_tap $name] $pin
    } else {
      dict lappend groups ring $pin
    }
  }
  set ::groups $groups
  return $groups
}

# {group {corner {earliest latest mean spread count}}}, spread being the
# range of the midpoints between early and late
proc clock_figures {} {
  sta::worst_slack_cmd max
  set figures [dict create]
  dict for {group pins} [sink_groups] {
    set clock [expr {$group eq "ring" ? "ring_clk" : "clk"}]
    set early [dict create]
    set late  [dict create]
    set mids  [dict create]
    foreach pin $pins {
      dict for {corner times} [clock_arrival $pin $clock] {
        lassign $times first last
        dict lappend early $corner $first
        dict lappend late  $corner $last
        dict lappend mids  $corner [expr {($first + $last) / 2}]
      }
    }
    dict for {corner values} $mids {
      dict set figures $group $corner [list \
        [tcl::mathfunc::min {*}[dict get $early $corner]] \
        [tcl::mathfunc::max {*}[dict get $late $corner]] \
        [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] \
        [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}] \
        [llength $values]]
    }
  }
  return $figures
}

# Mean arrival at the tiles' own flip-flops, their pins plus the view's
# midway insertion, less the spine's correction below
proc tile_target {figures corner} {
  lassign [dict get $::insertion $corner] low high
  return [expr {[lindex [dict get $figures tiles $corner] 2] + ($low + $high) / 2
                - [dict get $::spine_correction $corner]}]
}

# The estimate gives every clock net the kit's single-width wire, but the
# spine is routed at double width. Its tile pins are therefore timed once
# more with the spine's own wire, and the difference is taken off the
# target that the taps are balanced to.
proc spine_correction {} {
  estimate_parasitics -placement
  set single [clock_figures]
  set_wire_rc -clock -resistance [lindex $::env(SPINE_WIRE_RC) 0] -capacitance [lindex $::env(SPINE_WIRE_RC) 1]
  estimate_parasitics -placement
  set double [clock_figures]
  set_wire_rc -clock -layers {M6 M7}
  estimate_parasitics -placement
  set correction [dict create]
  foreach corner {ss ff} {
    dict set correction $corner [expr {[lindex [dict get $single tiles $corner] 2] - [lindex [dict get $double tiles $corner] 2]}]
    puts [format "spine correction at %s: tile pins %.1f ps at single width, %.1f ps at double width" \
      [string toupper $corner] [lindex [dict get $single tiles $corner] 2] [lindex [dict get $double tiles $corner] 2]]
  }
  return $correction
}

proc figure_lines {figures} {
  set lines [list [format "%-20s %-6s %9s %9s %9s %9s %7s" group corner "early ps" "late ps" "mean ps" \
    "spread" sinks]]
  foreach group [lsort [dict keys $figures]] {
    foreach corner {ss ff} {
      if {[dict exists $figures $group $corner]} {
        lappend lines [format "%-20s %-6s %9.1f %9.1f %9.1f %9.1f %7d" $group $corner \
          {*}[dict get $figures $group $corner]]
      }
    }
  }
  foreach corner {ss ff} {
    lassign [dict get $::insertion $corner] low high
    lassign [dict get $figures tiles $corner] early late mean spread count
    lappend lines [format "%-20s %-6s %9.1f %9.1f %9.1f %9.1f %7d" "tile flip-flops" $corner \
      [expr {$early + $low}] [expr {$late + $high}] [tile_target $figures $corner] \
      [expr {$spread + $high - $low}] $count]
  }
  return $lines
}

# ---------------------------------------------------------------
# Clock tree
# ---------------------------------------------------------------

# The tap nets were held for placement. Only they, the gated nets behind
# them and ring_clk get a tree, so that the trunk and H-tree stay as built.
foreach tap_net $tap_nets {
  unset_dont_touch [get_nets $tap_net]
}

# The names go to the tree builder as one plain string, since a Tcl list
# would brace the escaped brackets of the gated nets
set tree_nets [concat $tap_nets $gated_nets $ring_nets]
puts "clock tree for [llength $tree_nets] nets: $tree_nets"

# Clock gates take their SLVT twin, like the tree's buffers
set swapped 0
foreach {from to} $::env(CLOCK_GATE_SWAP) {
  set master [[ord::get_db] findMaster $to]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $from} {
      $inst swapMaster $master
      incr swapped
    }
  }
}
puts "$swapped clock gates swapped to their SLVT twin"

# No -repair_clock_nets: it would buffer the spine's 200 um runs, which
# are held
repair_clock_inverters
clock_tree_synthesis \
  -clk_nets                     [join $tree_nets] \
  -root_buf                     $::env(CTS_ROOT_BUFFER) \
  -buf_list                     $::env(CTS_BUFFERS) \
  -sink_clustering_enable \
  -sink_clustering_size         $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -apply_ndr none

set_propagated_clock [all_clocks]
join_regions
legalize $displacement

# Tree leaves built without -repair_clock_nets reached 105 ps at TT on
# the routed cluster of run SC1 against 60 ps. A leaf above CTS_LEAF_SLEW
# at SS on the placement estimate is halved, up to CTS_LEAF_ROUNDS times.
# Each halving keeps the half nearest the driver, so a leaf whose driver
# stands away from its registers needs more rounds than its size alone
# would: in MS7 the leaf of the south strip's tap went from 29 registers
# to 3 in three rounds, and those 3, the compute reset pipeline at the
# west edge, stayed 96 um from their driver, which the routed cluster of
# run SC10 read at 86.4 ps at TT on their clock pins. Two more rounds
# would have given them a driver of their own.
source flow/clock_leaves.tcl
estimate_parasitics -placement
set split_lines {}
for {set round 1} {$round <= $::env(CTS_LEAF_ROUNDS)} {incr round} {
  set lines [split_clock_leaves $::env(CTS_LEAF_SLEW) clock_leaf_split_$round]
  if {[llength $lines] == 0} {
    break
  }
  lappend split_lines {*}$lines
  into_nearby_regions 2.0
  join_regions
  legalize $displacement
  estimate_parasitics -placement
}
puts [join $split_lines \n]
set spine_correction [spine_correction]
estimate_parasitics -placement
set built [clock_figures]
puts [join [figure_lines $built] \n]

# ---------------------------------------------------------------
# Delay buffers
# ---------------------------------------------------------------

# Buffers go in one at a time at the root of a net until the mean
# arrival of a group of registers reaches the target at SS: the nearest
# count, or with side "below" the last count that stays short of the
# target. Returns the number added.
proc delay_net {net group target {side nearest}} {
  set figures [clock_figures]
  set start   [lindex [dict get $figures $group ss] 2]
  set step    $::env(CLOCK_DELAY_STEP)
  set added   0
  while {$added < $::env(CLOCK_DELAY_LIMIT)} {
    set mean [lindex [dict get $figures $group ss] 2]
    if {$added > 0} {
      set step [expr {max(1.0, ($mean - $start) / $added)}]
    }
    if {$side eq "below" ? $mean + $step > $target : $target - $mean < $step / 2} {
      break
    }
    incr added
    set name [string map {_net ""} $net]_delay_$added
    insert_buffer -buffer_cell $::env(CLOCK_DELAY_CELL) -net $net -buffer_name $name -net_name ${name}_net
    estimate_parasitics -placement
    set figures [clock_figures]
  }
  puts [format "%s: %d delay buffers, mean of %s %.1f ps against %.1f ps" $net $added $group \
    [lindex [dict get $figures $group ss] 2] $target]
  return $added
}

# The tree builder balances a tap's gated branches apart from each other.
# On MS2's extracted route the slot registers of weight ingress 0, behind
# four slot gates, were clocked 29.2 ps before the data registers behind
# its broadcast gate (21.9 to 25.1 ps in ingresses 1 and 2, 5.6 ps in
# ingress 3), and the hold repair put most of its cells on the paths
# between them. Delay buffers at the clock pin of each early gate bring
# its registers up to the latest gated group of its unit and tap at SS,
# the unit being the instance below the cluster (g_wgt[0].u_wgt_ingress,
# u_result_drain, and so on): the step of one
# buffer is measured at the earliest gate, then two rounds take the
# nearest count.

# Clock pins of the gated registers, found once
proc gated_pins {} {
  if {![info exists ::gated_pins]} {
    set ::gated_pins {}
    foreach pin [all_registers -clock_pins] {
      if {[dict exists $::sink_gate [[sta::sta_to_db_inst [$pin instance]] getName]]} {
        lappend ::gated_pins $pin
      }
    }
  }
  return $::gated_pins
}

# Mean of the midpoints between early and late arrival at SS, by gate
proc gate_means {} {
  sta::worst_slack_cmd max
  set sums [dict create]
  foreach pin [gated_pins] {
    set gate [dict get $::sink_gate [[sta::sta_to_db_inst [$pin instance]] getName]]
    set arrival [clock_arrival $pin clk]
    if {![dict exists $arrival ss]} {
      utl::error FLW 94 "no clk arrival at SS on [get_full_name $pin]"
    }
    lassign [dict get $arrival ss] first last
    dict lappend sums $gate [expr {($first + $last) / 2}]
  }
  set means [dict create]
  dict for {gate values} $sums {
    dict set means $gate [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  }
  return $means
}

proc delay_gate {gate count tag} {
  set pin [get_pins $gate/CLK]
  for {set index 1} {$index <= $count} {incr index} {
    set name [string map {/ _ . _ \\ "" \[ _ \] _} $gate]_${tag}_$index
    insert_buffer -buffer_cell $::env(GATE_BALANCE_CELL) -net [get_nets -of_objects $pin] -load_pins $pin \
      -buffer_name $name -net_name ${name}_net
  }
}

set means [gate_means]
set gate_lines {}
set targets [dict create]
dict for {branch gates} $tap_gates {
  set values [lmap gate $gates {dict get $means $gate}]
  dict set targets $branch [tcl::mathfunc::max {*}$values]
  lappend gate_lines [format "%-44s %2d gates, group means %.1f to %.1f ps at SS" $branch [llength $gates] \
    [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}
set gaps {}
dict for {branch gates} $tap_gates {
  foreach gate $gates {
    lappend gaps [list $gate [expr {[dict get $targets $branch] - [dict get $means $gate]}]]
  }
}
set earliest [lindex [lsort -real -decreasing -index 1 $gaps] 0]
set gate_added [dict create]
if {[lindex $earliest 1] > 0} {
  set gate [lindex $earliest 0]
  delay_gate $gate 1 gate_balance_0
  dict set gate_added $gate 1
  estimate_parasitics -placement
  set step [expr {max(1.0, [dict get [gate_means] $gate] - [dict get $means $gate])}]
  lappend gate_lines [format "one %s at a gate's clock pin: %.1f ps at SS" $::env(GATE_BALANCE_CELL) $step]
  dict set means $gate [expr {[dict get $means $gate] + $step}]
  foreach round {1 2} {
    dict for {branch gates} $tap_gates {
      foreach gate $gates {
        set count [expr {int(floor(([dict get $targets $branch] - [dict get $means $gate]) / $step + 0.5))}]
        set done  [expr {[dict exists $gate_added $gate] ? [dict get $gate_added $gate] : 0}]
        set count [expr {min($count, $::env(GATE_BALANCE_LIMIT) - $done)}]
        if {$count > 0} {
          delay_gate $gate $count gate_balance_$round
          dict incr gate_added $gate $count
        }
      }
    }
    estimate_parasitics -placement
    set means [gate_means]
  }
}
dict for {branch gates} $tap_gates {
  set values [lmap gate $gates {dict get $means $gate}]
  set count 0
  foreach gate $gates {
    if {[dict exists $gate_added $gate]} {
      incr count [dict get $gate_added $gate]
    }
  }
  lappend gate_lines [format "%-44s %2d delay buffers, group means now %.1f to %.1f ps at SS" $branch $count \
    [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}
puts [join $gate_lines \n]
set built [clock_figures]

# The tree builder balances no gated branch against the tap's own
# registers, which came out 150 ps ahead in the north margin and left
# thousands of hold misses on the scan and data paths between them. Each
# tap's own registers are delayed to the mean of its gated registers.
set delay_buffers [dict create]
foreach tap_net $tap_nets {
  if {[$block findNet ${tap_net}_regs] eq "NULL"} {
    utl::error FLW 93 "the tree builder left no net ${tap_net}_regs"
  }
  dict set delay_buffers ${tap_net}_regs \
    [delay_net ${tap_net}_regs ${tap_net}_regs [lindex [dict get $built $tap_net ss] 2]]
}

# The taps stand at the depth of the quadrant centres, so their trees
# alone leave the top's registers ahead of the tiles' flip-flops, which
# sit the tile's insertion after their pins. Each tap is then delayed
# until its gated registers reach the tiles' mean at SS, so that the
# budgets of placement, counted from that edge, still hold. A buffer is
# worth 28 to 37 ps here, and a tap stays short of the mean rather than
# pass it: the latest register sets the insertion, and the north tap,
# whose registers spread widest, carries the domain's latest arrival
# (run F3: 545 ps at the weight ingress' midpoints against 533 ps in the
# tiles).
set target [tile_target $built ss]
foreach tap_net $tap_nets {
  dict set delay_buffers $tap_net [delay_net $tap_net $tap_net $target below]
}

join_regions
legalize $displacement
estimate_parasitics -placement
set balanced [clock_figures]
puts [join [figure_lines $balanced] \n]

# ---------------------------------------------------------------
# Repair with the built tree
# ---------------------------------------------------------------

# Port budgets now count from the registers' mean clock arrival, which
# the constraints find once the tree exists
set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)
estimate_parasitics -placement
set before [list [worst_slack -max -corner ss] [total_negative_slack -max -corner ss] \
  [worst_slack -min -corner ss] [worst_slack -min -corner ff]]
puts [format "before repair: setup WNS %.1f TNS %.1f ps, hold WNS %.1f ps at SS, %.1f ps at FF" {*}$before]

# Sign-off wants a buffer at every port that switches. The nets between
# port and buffer are held, so that hold cells go in behind the buffer
# and only on the branches that need them: on the port net they had
# delayed the clock-gate enables too.
buffer_ports -inputs -outputs
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
    $net setDoNotTouch 1
  }
}
into_nearby_regions 2.0
join_regions
legalize $displacement
estimate_parasitics -placement
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(SLEW_MARGIN) -verbose
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -verbose

# Repair stops with RSZ-0060 at the buffer limit. The stage goes on, so
# that the misses left are reported and judged at global route.
unset_dont_use $::env(HOLD_CELLS)
if {[catch {repair_timing -hold -hold_margin $::env(HOLD_MARGIN) \
              -max_buffer_percent $::env(HOLD_BUFFER_PERCENT) -verbose} message]} {
  puts "hold repair stopped: $message"
}
set_dont_use $::env(HOLD_CELLS)
into_nearby_regions 2.0
join_regions
legalize $displacement
check_placement -verbose
estimate_parasitics -placement
set repaired [clock_figures]

# ---------------------------------------------------------------
# Reports
# ---------------------------------------------------------------

set paths $reports/5_1_cts_setup.txt
report_checks -path_delay max -corner ss -group_path_count 10 -endpoint_path_count 1 \
  -fields {fanout cap slew} -digits 1 > $paths
report_checks -path_delay max -corner ss -group_path_count 20 -endpoint_path_count 1 \
  -format end -digits 1 >> $paths
set paths $reports/5_1_cts_hold.txt
report_checks -path_delay min -corner ff -group_path_count 10 -endpoint_path_count 1 \
  -fields {fanout cap slew} -digits 1 > $paths
report_checks -path_delay min -corner ss -group_path_count 20 -endpoint_path_count 1 \
  -format end -digits 1 >> $paths
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/5_1_cts_checks.txt

set report [open $reports/5_1_cts_clock.txt w]
foreach {stage figures} [list "tree as built" $built "with tap delay" $balanced "after repair" $repaired] {
  puts $report "Clock arrival, $stage, placement parasitics"
  puts $report [join [figure_lines $figures] \n]
  puts $report ""
}
dict for {tap_net count} $delay_buffers {
  puts $report [format "%-20s %3d delay buffers (%s)" $tap_net $count $::env(CLOCK_DELAY_CELL)]
}
puts $report ""
puts $report "Clock gates balanced within each unit and tap ($::env(GATE_BALANCE_CELL)), placement parasitics"
puts $report [join $gate_lines \n]
close $report

set counts [cell_counts]
set blocks [llength [lsearch -all -inline [lmap inst [$block getInsts] {$inst isBlock}] 1]]
set cells  [expr {[dict get $counts LVT] + [dict get $counts SLVT] + [dict get $counts RVT] - $blocks}]
set clock_buffers 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
      incr clock_buffers
    }
  }
}

set top_groups [concat $tap_nets [lmap tap_net $tap_nets {string cat $tap_net _regs}]]
set top_late [tcl::mathfunc::max {*}[lmap group $top_groups {lindex [dict get $repaired $group ss] 1}]]
set top_mids [lmap group $top_groups {lindex [dict get $repaired $group ss] 2}]
set lines [list \
  [format "%-36s %10.1f ps" "latest tile clock pin, SS" [lindex [dict get $repaired tiles ss] 1]] \
  [format "%-36s %10.1f ps" "latest top register, SS" $top_late] \
  [format "%-36s %10.1f ps" "tile flip-flops' mean, SS" [tile_target $repaired ss]] \
  [format "%-36s %10.1f ps" "register group means apart, SS" \
    [expr {[tcl::mathfunc::max {*}$top_mids] - [tcl::mathfunc::min {*}$top_mids]}]] \
  [format "%-36s %10.1f ps" "setup WNS at SS, before repair" [lindex $before 0]] \
  [format "%-36s %10.1f ps" "hold WNS at FF, before repair" [lindex $before 3]] \
  [format "%-36s %10.1f ps" "setup WNS at SS" [worst_slack -max -corner ss]] \
  [format "%-36s %10.1f ps" "setup TNS at SS" [total_negative_slack -max -corner ss]] \
  [format "%-36s %10.1f ps" "hold WNS at SS" [worst_slack -min -corner ss]] \
  [format "%-36s %10.1f ps" "hold WNS at FF" [worst_slack -min -corner ff]] \
  [format "%-36s %10d" "clock buffers" $clock_buffers] \
  [format "%-36s %10d" "clock leaves split for slew" [llength $split_lines]] \
  [format "%-36s %10d" "clock leaves above the slew limit" [llength [clock_slew_nets $::env(CTS_LEAF_SLEW)]]] \
  [format "%-36s %10d" "standard cells without taps" $cells] \
  [format "%-36s %10d" "SLVT cells" [dict get $counts SLVT]]]
set summary [join $lines \n]
set report [open $reports/5_1_cts_summary.txt w]
puts $report $summary
close $report
puts $summary
puts [exec cat $reports/5_1_cts_clock.txt]

write_db $build/5_1_cts.odb

# ---------------------------------------------------------------
# cluster_eco.tcl : last repairs on the routed cluster, one mode a pass
# ---------------------------------------------------------------

# ECO_PASS names the pass: func, check (the function mode again, on the
# extracted wires of the function pass's route) or shift. The pass reads ECO_IN and the
# SPEF that eco_extract.tcl wrote from it, repairs on those extracted
# wires, legalizes only the new and changed cells, routes again only the
# nets that they touch and the nets at the detailed router's markers,
# and writes ECO_OUT.

source flow/load.tcl
source flow/cluster_regions.tcl
source flow/cluster_spine_rc.tcl
source flow/cluster_wide_wires.tcl
source flow/split_pin_wires.tcl

set pass   $::env(ECO_PASS)
set input  $build/$::env(ECO_IN)
set output $build/$::env(ECO_OUT)

read_corners {ss ff}
read_db $input

source $::env(RC_TCL)
set_routing_layers \
  -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock  $::env(CLOCK_MIN_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(GRT_ADJUSTMENT)
foreach {layer adjustment} $::env(GRT_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
apply_dont_use

set block [ord::get_db_block]
set displacement {1000 200}

# The constraints follow the parasitics, since the port budgets count
# from the mean clock arrival on the extracted wires
foreach corner {ss ff} {
  read_spef -corner $corner [file rootname $input].spef
}
set ::clock_tree_built 1
read_constraints [expr {$pass eq "shift" ? $::env(SDC_SHIFT) : $::env(SDC_FUNC)}]
# The tile views' early side (flow/cluster_views.tcl), so that hold is
# judged and repaired as flat timing finds it at the tiles' outputs; the
# FF view's factor serves both corners
source $::env(TILE_EARLY_SDC)

proc slew_misses {} {
  utl::teeStringBegin
  report_check_types -max_slew -max_capacitance -violators
  return [regexp -all {VIOLATED} [utl::teeStringEnd]]
}

proc timing_line {label} {
  return [format "%-12s %-5s setup WNS %7.1f ps at SS, hold WNS %6.1f ps at SS %6.1f ps at FF, %d slew misses" \
    $label $::pass [worst_slack -max -corner ss] [worst_slack -min -corner ss] [worst_slack -min -corner ff] \
    [slew_misses]]
}

# The spine's nets (non-default rule) and their cells are held as they are
set spine_cells {}
set spine_nets  {}
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    lappend spine_nets $net
    # The tiles on the tile drivers' nets stay free: the resizer stops
    # (RSZ-3006) where it would buffer ahead of a held tile's input
    foreach iterm [$net getITerms] {
      if {![[[$iterm getInst] getMaster] isBlock]} {
        lappend spine_cells [[$iterm getInst] getName]
      }
    }
  }
}
set_dont_touch [get_cells [lsort -unique $spine_cells]]

# ---------------------------------------------------------------
# Nets at the detailed router's markers
# ---------------------------------------------------------------

# In the function pass, every signal net named at a marker that the
# detailed route left loses its wires, and so do the signal nets of a cell
# named there
set marked [dict create]
set markers 0
if {$pass eq "func" && [file exists $reports/5_3_route_drc.rpt]} {
  set file [open $reports/5_3_route_drc.rpt]
  foreach line [split [read $file] \n] {
    if {[regexp {^\s*violation type:} $line]} {
      incr markers
    }
    if {![regexp {^\s*srcs:(.*)$} $line -> sources]} {
      continue
    }
    foreach source $sources {
      if {[regexp {^net:(.+)$} $source -> name]} {
        set net [$block findNet [string map {\\ {}} $name]]
        if {$net ne "NULL"} {
          dict set marked [$net getName] $net
        }
      } elseif {[regexp {^inst:(.+)$} $source -> name]} {
        set inst [$block findInst [string map {\\ {}} $name]]
        if {$inst ne "NULL"} {
          foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL"} {
              dict set marked [$net getName] $net
            }
          }
        }
      }
    }
  }
  close $file
}
dict for {name net} $marked {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getNonDefaultRule] ne "NULL"} {
    dict unset marked $name
  }
}

set lines [list [timing_line "routed"] \
  [format "%d router markers in the detailed route, %d signal nets at them" $markers [dict size $marked]]]
set setup_worst [worst_slack -max -corner ss]
set hold_worst [expr {min([worst_slack -min -corner ss], [worst_slack -min -corner ff])}]
# The function pass always routes, since only the router's check, with
# the wide-wire patches in place, finds spacing breaks beside the spine.
# The other passes repair only where setup is missed or hold lies below
# the ECO's margin: the flow's extraction read hold 1.6 ps better than
# sign-off's in MS1 (+5.1 ps against +3.5 ps at FF).
#
# A later pass takes its input as it is where setup is met, hold is at
# least ECO_ACCEPT_HOLD and no limit is missed, and where only limits are
# missed it repairs them alone, without margin. Every incremental route of
# a later pass has stayed at hundreds of markers in the south strip and
# the north margin (MS2: 1,126; V3: 2,859; MS4's check pass: 999 after
# 33 cells, then 999 in its full route as well), while both full routes
# of a function pass ended clean (V2, MS4); the fewer nets a later pass
# routes again, the better its chance.
set limits_only [expr {$pass ne "func" && $setup_worst >= 0 && $hold_worst >= $::env(ECO_ACCEPT_HOLD)
                       && [dict size $marked] == 0}]

# Drivers of the pins that miss a slew or capacitance limit take their
# SLVT twin in place: the same footprint and pins, so that no cell moves
# and no wire changes. Returns the names swapped.
proc swap_limit_drivers {} {
  utl::teeStringBegin
  report_check_types -max_slew -max_capacitance -violators
  set text [utl::teeStringEnd]
  set swapped {}
  foreach line [split $text \n] {
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name]} {
      continue
    }
    set pins [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    if {[llength $pins] != 1} {
      continue
    }
    set net [sta::sta_to_db_net [get_nets -of_objects $pins]]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set inst [$driver getInst]
    set from [[$inst getMaster] getName]
    if {[$inst isBlock] || ![regsub {_ASAP7_75t_(L|R)$} $from _ASAP7_75t_SL to]} {
      continue
    }
    set master [[ord::get_db] findMaster $to]
    if {$master ne "NULL" && [lsearch -exact $swapped [$inst getName]] < 0} {
      $inst swapMaster $master
      lappend swapped [$inst getName]
    }
  }
  return $swapped
}

if {$limits_only && [slew_misses] > 0} {
  set swapped [swap_limit_drivers]
  lappend lines [format "limits only: %d drivers swapped to their SLVT twin in place (%s)" \
    [llength $swapped] [join $swapped " "]]
  lappend lines [timing_line "swapped"]
  puts [join $lines \n]
  set setup_worst [worst_slack -max -corner ss]
  set hold_worst [expr {min([worst_slack -min -corner ss], [worst_slack -min -corner ff])}]
  if {[slew_misses] == 0 && $setup_worst >= 0 && $hold_worst >= $::env(ECO_ACCEPT_HOLD)} {
    lappend lines "no cell moved and no wire changed"
    set report [open $reports/5_4_eco_${pass}_summary.txt w]
    puts $report [join $lines \n]
    close $report
    puts [join $lines \n]
    write_db $output
    exit
  }
}
if {$limits_only && [slew_misses] == 0} {
  lappend lines "nothing to repair"
  set report [open $reports/5_4_eco_${pass}_summary.txt w]
  puts $report [join $lines \n]
  close $report
  puts [join $lines \n]
  file copy -force $input $output
  file mtime $output [clock seconds]
  exit
}

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# The incremental route starts from a global route of the whole cluster,
# with the spine out of it as in the route stage (GRT-0228 otherwise)
spine_nets_aside
utl::teeStringBegin
global_route -allow_congestion -congestion_iterations $::env(GRT_ITERATIONS)
utl::teeStringEnd
global_route -start_incremental

# ---------------------------------------------------------------
# Repair
# ---------------------------------------------------------------

# An input port that both modes hold constant (test_mode) gets no buffer
# from buffer_ports at the tree stage, and its held net then drove all 36
# of its loads across the cluster: 4.4 ns of slew at SS in C10's final
# report, and up to 1.06 ns on the nets behind them. Each such port gets
# a buffer beside its pin in the function pass, and the buffer a chain of
# repeaters to its loads. repair_design reads no wire on a net that the
# ECO has not routed yet: left to it, the buffer alone drove the loads
# at 7.5 ns (run C10-E2). A tree of repeaters at the loads' centres (run
# C10-E3) put cells in the tile channels, and the ECO's router then
# stayed at 370 markers for fifty passes.

# A new buffer at (x, y) in DBU with its input on net; returns the buffer
proc eco_repeater {net x y} {
  set block [ord::get_db_block]
  set name eco_rep_[incr ::eco_repeaters]
  set master [[ord::get_db] findMaster $::env(ECO_PORT_BUFFER)]
  set inst [odb::dbInst_create $block $master $name]
  set out [odb::dbNet_create $block ${name}_net]
  if {$net ne "NULL"} {
    [$inst findITerm A] connect $net
  }
  [$inst findITerm Y] connect $out
  $inst setLocation [expr {$x - [$master getWidth] / 2}] $y
  $inst setPlacementStatus PLACED
  return $inst
}

# Connects items {iterm x y} to net, driven from (x, y), by a chain of
# repeaters along ECO_REPEATER_PATH (x y pairs in um: the south strip,
# the west margin and the north margin, clear of the tiles and their
# channels), at most ECO_REPEATER_HOP um apart; each load hangs on the
# nearest repeater, and the chain ends at the one farthest out that
# serves a load
proc eco_bus {net x y items} {
  set path [lmap value $::env(ECO_REPEATER_PATH) {ord::microns_to_dbu $value}]
  set hop [ord::microns_to_dbu $::env(ECO_REPEATER_HOP)]
  set sites [list [list $x $y]]
  set carried 0
  foreach {x0 y0} [lrange $path 0 end-2] {x1 y1} [lrange $path 2 end] {
    if {$x1 eq ""} {
      break
    }
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    set at [expr {$hop - $carried}]
    while {$at <= $length} {
      lappend sites [list [expr {$x0 + ($x1 - $x0) * $at / $length}] [expr {$y0 + ($y1 - $y0) * $at / $length}]]
      set at [expr {$at + $hop}]
    }
    set carried [expr {$length - ($at - $hop)}]
  }
  set served [dict create]
  set last 0
  foreach item $items {
    lassign $item iterm ix iy
    set best 0
    set best_distance {}
    set index 0
    foreach site $sites {
      lassign $site sx sy
      set distance [expr {abs($ix - $sx) + abs($iy - $sy)}]
      if {$best_distance eq "" || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    dict lappend served $best $iterm
    set last [expr {max($last, $best)}]
  }
  set nets [list $net]
  for {set index 1} {$index <= $last} {incr index} {
    lassign [lindex $sites $index] sx sy
    lappend nets [[[eco_repeater [lindex $nets end] $sx $sy] findITerm Y] getNet]
  }
  dict for {index iterms} $served {
    foreach iterm $iterms {
      $iterm connect [lindex $nets $index]
    }
  }
}

set ::eco_repeaters 0
if {$pass eq "func"} {
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getIoType] ne "INPUT" || [$net getSigType] ne "SIGNAL"
        || [llength [$net getITerms]] < 2} {
      continue
    }
    lassign [$bterm getFirstPinLocation] found x y
    $net setDoNotTouch 0
    insert_buffer -net [$net getName] -buffer_cell $::env(ECO_PORT_BUFFER) \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns [expr {$y + 1000}]]] \
      -buffer_name port_buffer_[$bterm getName]
    # The port's net now ends at the buffer's input, whatever names the
    # command gave the buffer and the nets; it is held again, and the
    # buffer's output net is free
    set port_net [$bterm getNet]
    set buffer [[lindex [$port_net getITerms] 0] getInst]
    set out [[$buffer findITerm Y] getNet]
    $out setDoNotTouch 0
    $port_net setDoNotTouch 1
    set items {}
    foreach iterm [$out getITerms] {
      if {[$iterm getInst] eq $buffer} {
        continue
      }
      set box [[$iterm getInst] getBBox]
      lappend items [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    foreach item $items {
      [lindex $item 0] disconnect
    }
    set before_tree $::eco_repeaters
    lassign [$buffer getLocation] bx by
    eco_bus $out $bx $by $items
    lappend lines [format "port %s: buffer and %d repeaters put in ahead of its %d loads" [$bterm getName] \
      [expr {$::eco_repeaters - $before_tree}] [llength $items]]
  }
}

# The shift mode's constraints give every path 10 ns, so its hold repair
# finds setup to spare on every net and puts its buffer at the first
# driver of the path, often the input buffer of a port. Run E10's shift
# pass put an HB4xp67 behind the input buffer of s_act1_tvalid for the
# shift-mode hold of g_act[1].u_act_ingress.beat_count[1]_reg/D, where the
# function mode's path to the clock gate g_act[1].u_act_ingress.u_data_gate
# then took 108.7 ps of it at SS, and the finish ended 6.9 ps short of
# setup (E10-F). So each net on the worst hold paths (up to
# ECO_SHIFT_GUARD_PATHS to an endpoint, at SS and FF) whose function-mode
# setup slack at SS lies under ECO_SHIFT_FUNC_GUARD is held for the
# shift pass's hold repair, which then buffers further along the path
# (the resizer skips a held net). The slack comes from a session with
# the function mode's constraints on the same database and SPEF
# (flow/cluster_func_guard.tcl). Returns the nets that it held.
proc shift_hold_guard {margin} {
  set names [dict create]
  set ends 0
  foreach corner {ss ff} {
    foreach path_end [find_timing_paths -path_delay min -corner $corner -slack_max $margin \
                        -group_path_count 1000000 -endpoint_path_count $::env(ECO_SHIFT_GUARD_PATHS) \
                        -unique_paths_to_endpoint] {
      incr ends
      foreach pin [[$path_end path] pins] {
        if {![$pin is_top_level_port]} {
          dict set names [get_full_name $pin] $pin
        }
      }
    }
  }
  if {[dict size $names] == 0} {
    lappend ::lines "shift hold guard: no hold path below $margin ps"
    return {}
  }
  set pins $::reports/5_4_eco_shift_guard_pins.txt
  set slacks $::reports/5_4_eco_shift_guard.txt
  set file [open $pins w]
  puts $file [join [dict keys $names] \n]
  close $file
  file delete $slacks
  set ::env(GUARD_PINS) $pins
  set ::env(GUARD_SLACKS) $slacks
  if {[catch {exec [info nameofexecutable] -no_init -no_splash -exit -threads 4 flow/cluster_func_guard.tcl \
                > $::env(LOGS)/5_4_eco_shift_guard.log 2>@1} message]} {
    utl::error FLW 153 "the function-mode slack session failed, see 5_4_eco_shift_guard.log: $message"
  }
  set file [open $slacks]
  set rows [split [string trim [read $file]] \n]
  close $file
  if {[llength $rows] != [dict size $names]} {
    utl::error FLW 154 "[llength $rows] slacks for [dict size $names] pins in $slacks"
  }
  set held {}
  foreach row $rows {
    lassign [split $row \t] name slack
    if {$slack >= $::env(ECO_SHIFT_FUNC_GUARD)} {
      continue
    }
    if {![dict exists $names $name]} {
      utl::error FLW 155 "$slacks names a pin that was not asked for: $name"
    }
    set iterm [sta::sta_to_db_pin [dict get $names $name]]
    if {$iterm eq "NULL"} {
      utl::error FLW 155 "no database pin for $name"
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net isDoNotTouch]} {
      continue
    }
    $net setDoNotTouch 1
    lappend held $net
  }
  lappend ::lines [format "shift hold guard: %d hold paths below %.1f ps cross %d pins; %d nets with less than %s ps of function-mode setup at SS held from the hold repair" \
    $ends $margin [dict size $names] [llength $held] $::env(ECO_SHIFT_FUNC_GUARD)]
  puts [lindex $::lines end]
  return $held
}

if {$limits_only} {
  lappend lines "limits only: setup and hold taken as they are"
  repair_design -slew_margin 0 -cap_margin 0 -verbose
} else {
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(SLEW_MARGIN) -verbose
if {[worst_slack -max -corner ss] < 0} {
  repair_timing -setup -setup_margin 0 -verbose
}
# Hold is repaired to ECO_HOLD_MARGIN plus what the pass's own route from
# the guides moves it by. In run E1 (the function pass on MS7's detailed
# route, with the tile views' early side) the repair left hold at FF at
# +5.0 ps with 65 hold buffers, and the route from the guides then read
# +0.1 ps at u_result_drain.g_head[2].group[326]_reg/D, below
# ECO_ACCEPT_HOLD, so that the check pass would have repaired and routed
# the whole cluster once more. A path from a tile's output into a head
# bank of the result drain has hardly a cell of its own (in flat timing
# F7, the tile's output buffer alone), so its wires set much of its hold.
set route_hold_shift 5.0
set hold_target [expr {$::env(ECO_HOLD_MARGIN) + $route_hold_shift}]
set guarded {}
if {$pass eq "shift"} {
  set guarded [shift_hold_guard $hold_target]
}
unset_dont_use $::env(HOLD_CELLS)
if {[catch {repair_timing -hold -hold_margin $hold_target \
              -max_buffer_percent $::env(HOLD_BUFFER_PERCENT) -verbose} message]} {
  puts "hold repair stopped: $message"
}
set_dont_use $::env(HOLD_CELLS)
foreach net $guarded {
  $net setDoNotTouch 0
}
# Hold cells on input paths cost setup there: C10's final report read
# -2.9 ps on m_res_tready behind a hold cell. Setup is repaired once
# more by sizing, with the margin of the tree stage.
if {[worst_slack -max -corner ss] < $::env(ECO_SETUP_MARGIN)} {
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_buffering -skip_buffer_removal -skip_pin_swap -verbose
}
}
lappend lines [timing_line "repaired"]

# Only new and resized cells move in legalization, each with a site clear
# on both sides (DRT-1231 beside routed flip-flops in the tile's ECO).
# Cells named in the dict before, as they were, stay where they are.
proc legalize_changed {before} {
  set locked {}
  set moving {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    } elseif {![$inst isFixed]} {
      lappend moving [$inst getName]
    }
  }
  into_nearby_regions 2.0
  join_regions
  # Cells of a region go without the padding: the legalizer crashed on a
  # padded region cell beside the gaps of the drain's region (signal 11 in
  # dpl::PlacementDRC::checkPadding, first ECO of run C10)
  set moving [lmap name $moving {
    set inst [$::block findInst $name]
    expr {[$inst getGroup] eq "NULL" ? $name : [continue]}
  }]
  if {[llength $moving] > 0} {
    set_placement_padding -instances [get_cells $moving] -left 1 -right 1
  }
  legalize $::displacement
  check_placement -verbose
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

proc cell_snapshot {} {
  set cells [dict create]
  foreach inst [$::block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  return $cells
}

legalize_changed $before

# ---------------------------------------------------------------
# Wires routed again
# ---------------------------------------------------------------

# Nets of more than 50 pins (scan enable, clock trunks) and the spine
# keep their wires
proc small_nets_of {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getNonDefaultRule] eq "NULL"
        && [$net getSigType] ni {POWER GROUND} && [llength [$net getITerms]] <= 50} {
      lappend nets $net
    }
  }
  return $nets
}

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
    foreach net [small_nets_of $other] {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr count
      }
    }
  }
  return $count
}

# Every net of a new, resized or moved cell, and the other nets of the
# cells on those nets (the tile's ECO found their scan pins without
# access one at a time otherwise)
set cells 0
set touched [dict create]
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
dict for {name net} $marked {
  if {[$block findNet $name] ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    dict set destroyed $name 1
  }
}
lappend lines [format "%d cells added or changed, %d nets routed again" $cells [dict size $destroyed]]
global_route -end_incremental -allow_congestion -congestion_report_file $reports/5_4_eco_${pass}_congestion.rpt

# ---------------------------------------------------------------
# Slew and load on the global route's wires
# ---------------------------------------------------------------

# repair_design above reads no wire: the extracted SPEF is no estimate to
# it, and it falls back on wire-load models (EST-0027). A net that the
# global route takes round a crowded place thus keeps a slew that no pass
# sees to. In MS8 the function pass put hold buffer hold31703 on
# drain_chain[158], from u_tile_r3_c2/drain_out[30] to three head banks
# of the result drain; the global route of each later pass took the net
# 270 um round by y = 112 um, above the crowded south strip, and the
# detailed route followed: 38.6 fF of wire and 358 ps of slew at SS
# against 320 ps at g_head[1].group[286]_reg/D, from the check pass's
# input to sign-off SC12. A tile's output can be neither resized nor
# swapped, and the repair, blind to the wire, left it.
#
# Here each pass reads the parasitics of its own global route and finds
# the pins whose slew on them comes within ECO_GRT_SLEW_MARGIN per cent
# of the limit, for what the detailed route adds. The driver of each
# takes its SLVT twin in place where it has one; a tile's output, or a
# cell that has none, gets a buffer beside it that drives the net. The
# new cells are legalized alone and their nets routed in the global route
# once more. repair_design is not called on these wires: on MS8's
# function pass it stopped on a scan enable net whose global route it
# could not follow (RSZ-0074, net18710, 38 scan enable pins in weight
# ingress 0; trial E9).
proc grt_limit_pins {} {
  utl::teeStringBegin
  report_check_types -max_slew -violators
  set text [utl::teeStringEnd]
  set pins {}
  foreach line [split $text \n] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name]} {
      lappend pins $name
    }
  }
  return $pins
}
estimate_parasitics -global_routing
annotate_spine $spine_nets
lappend lines [timing_line "global route"]
set grt_limit [expr {320.0 * (100 - $::env(ECO_GRT_SLEW_MARGIN)) / 100.0}]
set_max_transition $grt_limit [current_design]
set before_grt [cell_snapshot]
global_route -start_incremental
set mended [dict create]
set grt_swapped 0
set grt_buffers 0
set grt_clock 0
set unread {}
foreach name [grt_limit_pins] {
  # An instance name holds escaped brackets, a tile's bus pin plain ones
  set pins [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
  if {[llength $pins] != 1} {
    set pins [get_pins -quiet $name]
  }
  if {[llength $pins] != 1} {
    lappend unread $name
    continue
  }
  set net [sta::sta_to_db_net [get_nets -of_objects $pins]]
  if {[dict exists $mended [$net getName]] || [$net getNonDefaultRule] ne "NULL" || [$net isSpecial]} {
    continue
  }
  dict set mended [$net getName] 1
  # The clock tree is the tree stage's: a net with a clock pin on it is
  # counted and left
  set clock 0
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
      set clock 1
    }
  }
  if {$clock || [$net getSigType] eq "CLOCK"} {
    incr grt_clock
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    # A net from an input port, which has a buffer at its pin
    continue
  }
  set inst [$driver getInst]
  set from [[$inst getMaster] getName]
  if {![$inst isBlock] && [regsub {_ASAP7_75t_(L|R)$} $from _ASAP7_75t_SL to]
      && [set master [[ord::get_db] findMaster $to]] ne "NULL"} {
    $inst swapMaster $master
    incr grt_swapped
    continue
  }
  lassign [$driver getAvgXY] found x y
  if {[$inst isBlock]} {
    # Beside the tile, 1 um out from the edge nearest its pin
    set box [$inst getBBox]
    set edges [lsort -real -index 0 [list \
      [list [expr {$x - [$box xMin]}] [expr {[$box xMin] - 1000}] $y] \
      [list [expr {[$box xMax] - $x}] [expr {[$box xMax] + 1000}] $y] \
      [list [expr {$y - [$box yMin]}] $x [expr {[$box yMin] - 1000}]] \
      [list [expr {[$box yMax] - $y}] $x [expr {[$box yMax] + 1000}]]]]
    lassign [lindex $edges 0] distance x y
  }
  $net setDoNotTouch 0
  insert_buffer -net [$net getName] -buffer_cell $::env(ECO_PORT_BUFFER) \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name limit_buffer_[incr grt_buffers]
}
set_max_transition 320 [current_design]
# The nets of a new or resized cell lose their wires, for a pass that
# routes only the nets it changed
set grt_cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before_grt $name] && [lindex [dict get $before_grt $name] 0] eq [[$inst getMaster] getName]} {
    continue
  }
  incr grt_cells
  foreach net [small_nets_of $inst] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      dict set destroyed [$net getName] 1
    }
  }
}
if {$grt_buffers > 0} {
  legalize_changed $before_grt
}
global_route -end_incremental -allow_congestion -congestion_report_file $reports/5_4_eco_${pass}_congestion_limits.rpt
estimate_parasitics -global_routing
annotate_spine $spine_nets
lappend lines [format "global route's wires: %d nets over %.0f ps of slew, %d of the clock tree left, %d drivers swapped to SLVT, %d buffers" \
  [dict size $mended] $grt_limit $grt_clock $grt_swapped $grt_buffers] [timing_line "wires mended"]
if {[llength $unread] > 0} {
  lappend lines "global route's wires: slew misses at pins not found by name, left: [join $unread { }]"
}
puts [join [lrange $lines end-3 end] \n]
spine_nets_back $spine_nets

# Every signal wire but the spine's, for a detailed route from the
# global route's guides as in the route stage. MS2's function pass routed
# 12,000 nets again around the wires that it kept (612 new or changed
# cells, 424 of them hold buffers in the weight ingress 0 corner): the
# router stopped on a pin without access (DRT-1231), and its second call
# stayed at 1,126 markers from its fifth pass to its sixty-fourth, in the
# north-west corner and in the south strip at the trunk corner, where
# hardly a cell had changed. The route stage's detailed route of the same
# placement, with no wire kept, ended with none.
proc destroy_all_wires {} {
  set count 0
  foreach net [$::block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getNonDefaultRule] ne "NULL"} {
      continue
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr count
    }
  }
  return $count
}
if {$pass in $::env(ECO_FULL_REROUTE)} {
  set count [destroy_all_wires]
  lappend lines "full reroute: the wires of $count nets taken up, the spine's kept"
  puts [lindex $lines end]
} else {
  # A route that keeps wires cannot start from a wire split on a GCell
  # line over its own pin (flow/split_pin_wires.py)
  set split [split_pin_nets $build/5_4_eco_${pass}_wires.def]
  lappend lines [format "%d nets with a wire split on a GCell line over their own pin routed again" [llength $split]]
  puts [lindex $lines end]
}

wide_patches_add
set attempts [dict create]
set full_retry [expr {$pass in $::env(ECO_FULL_REROUTE)}]
while 1 {
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc $reports/5_4_eco_${pass}_drc.rpt -drc_report_iter_step 1 -verbose 1} message]
  set output_text [utl::teeStringEnd]
  if {!$failed} {
    break
  }
  if {![regexp {Pin (\S+)/[^/\s]+ does not have access point} $output_text -> name]} {
    error $message
  }
  # A route from the guides is not called again in the same session. The
  # router keeps its state from the failed call, and the second calls of
  # MS2, V3 and MS4 ended their schedules at 1,126, about 2,890 and 999
  # markers.
  if {$pass in $::env(ECO_FULL_REROUTE)} {
    utl::error FLW 82 "pin $name has no access point in the route from the guides: $message"
  }
  # A pin without access in an incremental route: first the wires of
  # every net of that cell are taken up, large ones too, with the small
  # nets around it. V2's check pass met it at a scan enable pin beside its
  # new hold cells, whose net of more than 50 pins the small-net retries
  # keep: its first three calls stopped there, while the full route of the
  # function pass before it met none. If the pin stops the route again,
  # the pass goes over to a route from the guides with no wire kept.
  set inst [$block findInst $name]
  if {!$full_retry && $inst ne "NULL"} {
    dict incr attempts "incremental $name"
    if {[dict get $attempts "incremental $name"] == 1} {
      set count [destroy_wires_near $inst 2.0]
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}
            && [$net getNonDefaultRule] eq "NULL" && [$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
          incr count
        }
      }
      lappend lines "pin without access on $name: its cell's nets, large ones too, and $count nets in all routed again"
      puts [lindex $lines end]
      continue
    }
    set full_retry 1
    set count [destroy_all_wires]
    lappend lines "pin without access on $name again: full reroute, the wires of $count nets taken up, the spine's kept"
    puts [lindex $lines end]
    continue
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

proc marker_count {rpt} {
  if {![file exists $rpt]} {
    utl::error FLW 81 "the router wrote no marker report"
  }
  set drc [open $rpt]
  set count [regexp -all -line {^\s*violation type:} [read $drc]]
  close $drc
  return $count
}
set violations [marker_count $reports/5_4_eco_${pass}_drc.rpt]
lappend lines "detailed route: $violations violations"
# An incremental route that leaves markers is followed by one from the
# guides with no wire kept
if {$violations > 0 && !$full_retry} {
  set count [destroy_all_wires]
  lappend lines "full reroute after the markers: the wires of $count nets taken up, the spine's kept"
  puts [lindex $lines end]
  detailed_route -output_drc $reports/5_4_eco_${pass}_drc.rpt -drc_report_iter_step 1 -verbose 1
  set violations [marker_count $reports/5_4_eco_${pass}_drc.rpt]
  lappend lines "detailed route: $violations violations"
}

# A route from the guides that ends its schedule with markers, up to ten
# times DRT_MARKER_LIMIT, gets a second route in the same session, of
# the nets at the markers alone, with every other wire kept. Trial E11's
# shift pass stood at 27 markers in the twentieth pass of its route from
# the guides when it was stopped for memory. Run E10's shift pass ended at one M3
# spacing marker between VSS and net18694 after 41,240 nets were routed
# from the guides. The wires split on a GCell line over their own pin go
# too, or the router stops on a pin without access (DRT-1231,
# flow/split_pin_wires.tcl).
proc marker_nets {rpt} {
  set nets [dict create]
  set file [open $rpt]
  foreach line [split [read $file] \n] {
    if {![regexp {^\s*srcs:(.*)$} $line -> sources]} {
      continue
    }
    foreach source $sources {
      set found {}
      if {[regexp {^net:(.+)$} $source -> name]} {
        set found [list [$::block findNet [string map {\\ {}} $name]]]
      } elseif {[regexp {^inst:(.+)$} $source -> name]} {
        set inst [$::block findInst [string map {\\ {}} $name]]
        if {$inst ne "NULL"} {
          set found [lmap iterm [$inst getITerms] {$iterm getNet}]
        }
      }
      foreach net $found {
        if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}
            && [$net getNonDefaultRule] eq "NULL"} {
          dict set nets [$net getName] $net
        }
      }
    }
  }
  close $file
  return $nets
}
if {$violations > 0 && $violations <= 10 * $::env(DRT_MARKER_LIMIT) && $full_retry} {
  set nets [marker_nets $reports/5_4_eco_${pass}_drc.rpt]
  dict for {name net} $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  set split [split_pin_nets $build/5_4_eco_${pass}_wires.def]
  lappend lines [format "second route of the nets at the markers: %s, and %d nets split over their own pin" \
    [join [dict keys $nets] { }] [llength $split]]
  puts [lindex $lines end]
  detailed_route -output_drc $reports/5_4_eco_${pass}_drc.rpt -drc_report_iter_step 1 -verbose 1
  set violations [marker_count $reports/5_4_eco_${pass}_drc.rpt]
  lappend lines "detailed route: $violations violations"
}

# Written ahead of any extraction, which would drop the router's patches
write_db $output

set report [open $reports/5_4_eco_${pass}_summary.txt w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]

# Markers left after that second route, up to DRT_MARKER_LIMIT, go on
# with the database and are listed in the pass's summary: sign-off's DRC
# deck and its routing check judge the layout. E10-S's second route came
# back to the same M3 spacing marker between VSS and net18694 at
# (149.76, 411.77) um, beside the via stack under an M7 strap, where the
# deck found nothing (SC13), and the stage had stopped there with the
# pass's database already written.
if {$violations > 0} {
  if {!$full_retry || $violations > $::env(DRT_MARKER_LIMIT)} {
    utl::error FLW 80 "$violations routing violations after the $pass repair, see 5_4_eco_${pass}_drc.rpt"
  }
  set file [open $reports/5_4_eco_${pass}_drc.rpt]
  set text [read $file]
  close $file
  set report [open $reports/5_4_eco_${pass}_summary.txt a]
  puts $report "markers left for sign-off's DRC and routing check:"
  puts $report [string trim $text]
  close $report
  utl::warn FLW 156 "$violations routing markers after the $pass repair go on to sign-off, see 5_4_eco_${pass}_drc.rpt"
}

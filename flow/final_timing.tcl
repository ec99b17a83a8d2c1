# ---------------------------------------------------------------
# final_timing.tcl : last setup repair of a finished level
# ---------------------------------------------------------------

# Reads the finished level and its extracted wires. Setup misses left
# there are mended by threshold voltage alone, which moves no wire; the
# database, DEF and netlist are written again only if a cell changed.
# This runs apart from the finish, whose extraction would drop the
# router's patches from a database written after it.

source flow/load.tcl

read_corners {ss ff}
read_db $build/6_final.odb
set block [ord::get_db_block]
source $::env(RC_TCL)
foreach corner {ss ff} {
  read_spef -corner $corner $build/6_final.spef
}

# The mean clock arrival of the port budgets is measured on the extracted
# wires, so the constraints are read after the parasitics
set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)

# ---------------------------------------------------------------
# Setup by threshold voltage
# ---------------------------------------------------------------

# Setup misses left on the extracted wires are mended by swapping the
# LVT cells of the failing paths to their SLVT twins, which have the same
# outline and pins, so that the routing stands as it is. A cell is
# swapped only while each of its pins keeps FINISH_HOLD_KEEP ps of hold
# slack; hold cells, flip-flops and clock gates are left as they are.
proc vt_swap_setup {target keep} {
  set swapped 0
  for {set round 0} {$round < 20 && [worst_slack -max -corner ss] < $target} {incr round} {
    # Candidates are collected first: a swap invalidates the paths found
    set candidates [dict create]
    foreach path [find_timing_paths -path_delay max -corner ss -group_path_count 50 \
                    -endpoint_path_count 1 -slack_max $target] {
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin is_port]} {
          continue
        }
        set cell [get_cells -of_objects $pin]
        dict set candidates [get_full_name $cell] $cell
      }
    }
    set changed 0
    dict for {name cell} $candidates {
      set master [get_property $cell ref_name]
      if {![regexp {^(.*)_ASAP7_75t_L$} $master -> base]
          || [regexp {^(HB|DFF|SDF|ICG|DHL|DLL|TAP|FILL|DECAP)} $base]} {
        continue
      }
      set twin [get_lib_cells -quiet */${base}_ASAP7_75t_SL]
      if {$twin eq ""} {
        continue
      }
      set safe 1
      foreach cell_pin [get_pins -of_objects $cell] {
        set slack [get_property $cell_pin slack_min]
        if {$slack ne "" && $slack ne "INF" && $slack < $keep} {
          set safe 0
        }
      }
      if {$safe} {
        replace_cell $cell [lindex $twin 0]
        incr changed
        incr swapped
      }
    }
    if {$changed == 0} {
      break
    }
  }
  return $swapped
}

# ---------------------------------------------------------------
# Slew by threshold voltage
# ---------------------------------------------------------------

# The driver of a pin that misses its slew or capacitance limit takes its
# SLVT twin in place, while each of its pins keeps FINISH_HOLD_KEEP ps of
# hold slack. MS7's shift pass routed every net again, and its finish
# then left place17674/A at 338.9 ps against the 320 ps limit.
proc limit_pins {} {
  utl::teeStringBegin
  report_check_types -max_slew -max_capacitance -violators
  set text [utl::teeStringEnd]
  set pins {}
  foreach line [split $text \n] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name]} {
      lappend pins $name
    }
  }
  return $pins
}

proc vt_swap_limits {keep} {
  set swapped 0
  foreach name [limit_pins] {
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
    if {[$inst isBlock] || ![regsub {_ASAP7_75t_(L|R)$} [[$inst getMaster] getName] _ASAP7_75t_SL twin]} {
      continue
    }
    set master [[ord::get_db] findMaster $twin]
    if {$master eq "NULL"} {
      continue
    }
    set safe 1
    foreach cell_pin [get_pins -of_objects [get_cells [$inst getName]]] {
      set slack [get_property $cell_pin slack_min]
      if {$slack ne "" && $slack ne "INF" && $slack < $keep} {
        set safe 0
      }
    }
    if {$safe} {
      $inst swapMaster $master
      incr swapped
    }
  }
  return $swapped
}

set before [list [worst_slack -max -corner ss] [worst_slack -min -corner ff]]
set swapped_cells [vt_swap_setup $::env(FINISH_SETUP_TARGET) $::env(FINISH_HOLD_KEEP)]
puts [format "%d cells swapped to SLVT: setup WNS %.1f -> %.1f ps at SS, hold WNS %.1f -> %.1f ps at FF" \
  $swapped_cells [lindex $before 0] [worst_slack -max -corner ss] [lindex $before 1] [worst_slack -min -corner ff]]
set limit_misses [llength [limit_pins]]
set limit_swaps [vt_swap_limits $::env(FINISH_HOLD_KEEP)]
puts [format "%d slew or capacitance misses, %d drivers swapped to SLVT, %d misses left" \
  $limit_misses $limit_swaps [llength [limit_pins]]]
incr swapped_cells $limit_swaps
if {$swapped_cells > 0} {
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
}

# The reports come from a fresh session (the level's final report):
# after the swaps of run MS1, this session read -1232.8 ps of setup at SS
# where a fresh one on the written database reads +4.7 ps
set file [open $reports/6_final_swap.txt w]
puts $file [list $swapped_cells [lindex $before 0]]
close $file

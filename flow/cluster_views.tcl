# ---------------------------------------------------------------
# cluster_views.tcl : tile abstract and timing views for the cluster
# ---------------------------------------------------------------

source flow/load.tcl

set source $::env(TILE_SOURCE)
set view   $::env(VIEW)
set output $::env(VIEW_FILE)

# Stages from the clock tree on carry a built tree, which the views keep
regexp {^(\d+)_} [file tail $source] -> stage
set built_tree [expr {$stage >= 5}]
puts "tile views from $source, stage $stage, [expr {$built_tree ? "propagated" : "ideal"}] clock"

# ---------------------------------------------------------------
# Abstract
# ---------------------------------------------------------------

if {$view eq "lef"} {
  read_db $source
  write_abstract_lef -bloat_occupied_layers $output

  # The cluster flow reads an abstract without the whole-layer M5
  # obstruction. The global router halves M6 over any macro obstruction on
  # M5 that spans two gcells, since VIA67 makes M6 a transition layer, and
  # counted 4 of 9 M6 tracks over each tile where the detailed router has
  # all 9. Only the exact M5 shapes within ROUTE_LEF_BAND of the north and
  # south edges and within ROUTE_LEF_WINDOW of the clock pin stay, and the
  # cluster floorplan blocks M5 over the rest of each tile at the top level.
  set route_output $::env(ROUTE_VIEW_FILE)
  set exact        [file rootname $route_output]_exact.lef
  set band         $::env(ROUTE_LEF_BAND)
  write_abstract_lef -bloat_factor 0 $exact
  set height [ord::dbu_to_microns [[[ord::get_db_block] getBBox] yMax]]

  # Windows around the M5 signal pins inside the tile (the clock pin at
  # its centre), where the exact shapes stay too
  set reach   $::env(ROUTE_LEF_WINDOW)
  set windows {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] ne "M5"} {
          continue
        }
        set y0 [ord::dbu_to_microns [$box yMin]]
        set y1 [ord::dbu_to_microns [$box yMax]]
        if {$y0 >= $band && $y1 <= $height - $band} {
          lappend windows [list [expr {[ord::dbu_to_microns [$box xMin]] - $reach}] [expr {$y0 - $reach}] \
                                [expr {[ord::dbu_to_microns [$box xMax]] + $reach}] [expr {$y1 + $reach}]]
        }
      }
    }
  }

  set rects {}
  set layer ""
  set in_obs 0
  set file [open $exact]
  while {[gets $file line] >= 0} {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set in_obs 1
    } elseif {$in_obs && [regexp {^\s*LAYER (\S+) ;} $line -> layer]} {
    } elseif {$in_obs && $layer eq "M5" && [regexp {RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $line -> x0 y0 x1 y1]} {
      if {$y0 < $band} {
        lappend rects [format "     RECT  %.3f %.3f %.3f %.3f ;" $x0 $y0 $x1 [expr {min($y1, $band)}]]
      }
      if {$y1 > $height - $band} {
        lappend rects [format "     RECT  %.3f %.3f %.3f %.3f ;" $x0 [expr {max($y0, $height - $band)}] $x1 $y1]
      }
      foreach window $windows {
        lassign $window wx0 wy0 wx1 wy1
        if {$x1 > $wx0 && $x0 < $wx1 && $y1 > $wy0 && $y0 < $wy1} {
          lappend rects [format "     RECT  %.3f %.3f %.3f %.3f ;" [expr {max($x0, $wx0)}] [expr {max($y0, $wy0)}] \
            [expr {min($x1, $wx1)}] [expr {min($y1, $wy1)}]]
        }
      }
    }
  }
  close $file
  file delete $exact

  set file [open $output]
  set text [read $file]
  close $file
  if {[llength $rects] > 0} {
    set count [regsub {(\n    LAYER M5 ;\n)     RECT[^\n]*\n} $text "\\1[join $rects \n]\n" text]
  } else {
    set count [regsub {\n    LAYER M5 ;\n     RECT[^\n]*\n} $text "\n" text]
  }
  if {$count != 1} {
    utl::error FLW 95 "no whole-layer M5 obstruction to replace for $route_output"
  }
  set file [open $route_output w]
  puts -nonewline $file $text
  close $file
  puts "[llength $rects] M5 shapes at the edges and [llength $windows] pin windows in $route_output"
  exit
}

# ---------------------------------------------------------------
# Timing view of one corner
# ---------------------------------------------------------------

# One corner per session: with several loaded, every view would take the
# slow clock-to-output
read_corners $view
read_db $source

# Without a driving cell on clk, which write_timing_model would count into
# every arc
set clock_port_driver 0
read_constraints $::env(TILE_SDC)

source $::env(RC_TCL)
set spef [file rootname $source].spef
if {$built_tree && [file exists $spef]} {
  read_spef $spef
} else {
  estimate_parasitics -placement
}
if {$built_tree} {
  set_propagated_clock [all_clocks]
}

write_timing_model -library_name mxu_tile_$view $output

# write_timing_model gives the pins no limit, so that neither the cluster's
# repair nor sign-off checked the slew at a tile input: run C10 brought up
# to 624.8 ps at SS to inputs whose loads inside the tile are kit cells
# with a 320 ps limit (wgt_data, act_data, the commands and resets along
# each row). Every signal input of the view gets the kit's limit.
set limit $::env(TILE_PIN_MAX_TRANSITION)
set file [open $output]
set lines [split [read $file] \n]
close $file
set pin ""
set count 0
set out {}
foreach line $lines {
  regexp {^\s*pin\("([^"]+)"\)} $line -> pin
  lappend out $line
  if {$pin ni {VDD VSS} && [regexp {^(\s*)direction : input;} $line -> indent]} {
    lappend out "${indent}max_transition : $limit;"
    incr count
  }
}
set file [open $output w]
puts -nonewline $file [join $out \n]
close $file
puts "max_transition $limit on $count input pins of $output"

# The view's early side (flow/view_derate.tcl): its clock-to-output arcs
# come from the late analysis, while flat timing takes the early arrival
# from the early one. Flat timing F7 of MS7 read hold at FF 2.1 ps below
# zero from u_tile_r3_c2's chain outputs into the result drain's head
# bank, where the cluster's sign-off on these views read +3.2 ps; with
# this fragment sourced, the same views read -5.8 ps there. The cluster's
# ECO passes source it, so that their hold repair covers what flat
# timing finds; sign-off reads the views as written. The searches come
# after the view is written (see flow/tile_handoff_view.tcl).
source flow/view_derate.tcl
lassign $::env(VIEW_DERATE) early late
lassign [early_factor [file rootname $output]_early.tsv $early $late] factor pin
write_early_fragment [file rootname $output]_early.sdc mxu_tile $factor $pin $early $source
puts [format "early factor %.5f at %s" $factor $pin]

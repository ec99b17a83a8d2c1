# ---------------------------------------------------------------
# view_derate.tcl : the derates that write_timing_model leaves out
# ---------------------------------------------------------------
# write_timing_model ignores set_timing_derate: a tile view written with
# and without the constraints' 5% derates came out byte for byte the same.
# The setup and hold values of a view are then those of the block's
# underated clock and data paths, while flat timing derates them, so the
# view reads both checks better than flat timing by the derate's share of
# the block's own delays (about 15 of the 24.3 ps that the hand-off check
# of C10-E4 found at the scan inputs).
#
# derate_corrections writes, for each input and edge, what its setup and
# hold values lack: with early and late factors e and l, a setup path's
# data arrival a (late) and capture clock delay c (early) need
# a (l - 1) / l + c (1 - e) / e more, and a hold path's c (late) and a
# (early) need c (l - 1) / l + a (1 - e) / e more. The worst path of each
# input, edge and check is taken at the session's input slew, and
# flow/liberty_slew_tables.py adds the figure to every slew of the table.

proc derate_corrections {path early late} {
  set file [open $path w]
  set count 0
  foreach port [all_inputs -no_clocks] {
    set name [get_full_name $port]
    foreach edge {rise fall} {
      foreach check {max min} {
        set ends [find_timing_paths -${edge}_from $port -path_delay $check -group_path_count 1]
        if {[llength $ends] == 0} {
          continue
        }
        set end [lindex $ends 0]
        if {![$end is_check]} {
          continue
        }
        # The path objects give seconds
        set path  [$end path]
        set start [[$path start_path] arrival]
        set data  [sta::time_sta_ui [expr {[$end data_arrival_time] - $start}]]
        set clock [sta::time_sta_ui [$end target_clk_delay]]
        if {$check eq "max"} {
          set add [expr {$data * ($late - 1.0) / $late + $clock * (1.0 - $early) / $early}]
          set type setup_rising
        } else {
          set add [expr {$clock * ($late - 1.0) / $late + $data * (1.0 - $early) / $early}]
          set type hold_rising
        }
        puts $file [format "%s\t%s\t%s\t%.4f" $name $type $edge $add]
        incr count
      }
    }
  }
  close $file
  return $count
}

# write_timing_model takes each clock-to-output arc from the late
# analysis, and the next level derates that one table both ways. Flat
# timing takes the early arrival from the early analysis, whose slews and
# pin loads are the smaller ones: through the tile's clock tree and
# output stage it is about 5% earlier than the late one before any
# derate (run MS1's hand-off check: scan_out[48] at SS, 294.8 ps early
# against the view's 305.9 ps). early_factor writes, for each output and
# edge, the early arrival over the late one with the session's derates
# e and l taken out, (early / e) / (late / l), and returns the smallest
# with its pin. The view's early derate fragment scales the view's delay
# arcs by that factor on the early side.
proc early_factor {path early late} {
  set file [open $path w]
  set smallest ""
  foreach port [all_outputs] {
    set name [get_full_name $port]
    foreach edge {rise fall} {
      set ends [find_timing_paths -${edge}_to $port -path_delay min -group_path_count 1]
      if {[llength $ends] == 0} {
        continue
      }
      set first [sta::time_sta_ui [[lindex $ends 0] data_arrival_time]]
      set ends [find_timing_paths -${edge}_to $port -path_delay max -group_path_count 1]
      if {[llength $ends] == 0} {
        continue
      }
      set last [sta::time_sta_ui [[lindex $ends 0] data_arrival_time]]
      if {$first <= 0 || $last <= 0} {
        continue
      }
      set factor [expr {($first / $early) / ($last / $late)}]
      puts $file [format "%s\t%s\t%.3f\t%.3f\t%.5f" $name $edge $first $last $factor]
      if {$smallest eq "" || $factor < [lindex $smallest 0]} {
        set smallest [list $factor "$name $edge"]
      }
    }
  }
  close $file
  if {$smallest eq ""} {
    utl::error FLW 122 "no output has a clocked path, so the early factor cannot be found"
  }
  return $smallest
}

# The fragment that integration sources after its own derates: the
# view's cell on the early side at the constraints' early derate times
# the view's early factor
proc write_early_fragment {path cell factor pin early source} {
  set file [open $path w]
  puts $file "# Early derate of $cell's timing view, written by flow/view_derate.tcl"
  puts $file "# from $source. Source it after the constraints' own derates."
  puts $file [format "# Early factor %.5f (smallest at %s) times the early derate %.2f." $factor $pin $early]
  puts $file [format "set_timing_derate -early %.5f -cell_delay \[get_lib_cells */%s\]" [expr {$early * $factor}] $cell]
  close $file
}

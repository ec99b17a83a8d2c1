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

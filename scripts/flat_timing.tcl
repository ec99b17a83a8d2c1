# ---------------------------------------------------------------
# flat_timing.tcl : flat timing of the cluster and its tiles
# ---------------------------------------------------------------

set insertion_limit 595.0
set skew_limit      100.0

proc fail_to_run {message} {
  puts "FAIL  flat timing could not run: $message"
  exit 2
}

proc need_file {path} {
  if {![file isfile $path]} {
    fail_to_run "$path does not exist"
  }
  return $path
}

proc read_text {path} {
  set file [open $path]
  set text [read $file]
  close $file
  return $text
}

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail_to_run "$name is not set"
  }
  return $::env($name)
}

# ---------------------------------------------------------------
# Export of a placed database
# ---------------------------------------------------------------

# Before sign-off has extracted a level, openroad writes the netlist and
# the estimated parasitics of its placed database for the sta sessions
if {[info exists ::env(FLAT_EXPORT_DB)]} {
  if {[info commands read_db] eq ""} {
    fail_to_run "the export runs in openroad"
  }
  set database [need_file $::env(FLAT_EXPORT_DB)]
  set netlist  [setting FLAT_EXPORT_NETLIST]
  set spef     [setting FLAT_EXPORT_SPEF]

  foreach library [setting LIBS_SS] {
    read_liberty [need_file $library]
  }
  read_db $database
  set top [[ord::get_db_block] getName]

  # Wire models as each level's placement stage sets them. ASAP7 has one
  # set of layer RC, so one SPEF serves both corners.
  source [need_file [setting RC_TCL]]
  if {$top eq "mxu_tile"} {
    set_wire_rc -clock -layer M5
  } else {
    set_wire_rc -signal -layers {M6 M7}
    set_wire_rc -clock -layers {M6 M7}
  }
  estimate_parasitics -placement -spef_file $spef
  write_verilog $netlist
  puts "exported $top from $database"
  exit 0
}

# ---------------------------------------------------------------
# Design
# ---------------------------------------------------------------

set corner [setting FLAT_CORNER]
set mode   [setting FLAT_MODE]
set source [setting FLAT_SOURCE]
set reports [setting FLAT_REPORTS]
file mkdir $reports

if {$corner ni {SS FF}} {
  fail_to_run "corner $corner is neither SS nor FF"
}
if {$mode ni {func shift}} {
  fail_to_run "mode $mode is neither func nor shift"
}
set sdc [need_file constraints/mxu_cluster.$mode.sdc]

set top_netlist   [need_file [setting FLAT_TOP_NETLIST]]
set top_spef      [need_file [setting FLAT_TOP_SPEF]]
set block_netlist [need_file [setting FLAT_BLOCK_NETLIST]]
set block_spef    [need_file [setting FLAT_BLOCK_SPEF]]

foreach library [setting LIBS_$corner] {
  read_liberty [need_file $library]
}
read_verilog $block_netlist
read_verilog $top_netlist
if {![link_design mxu_cluster]} {
  fail_to_run "mxu_cluster does not link"
}

set tiles [get_cells -filter "ref_name == mxu_tile" *]
if {[llength $tiles] != 16} {
  fail_to_run "found [llength $tiles] instances of mxu_tile, expected 16"
}

# ---------------------------------------------------------------
# Parasitics
# ---------------------------------------------------------------

read_spef $top_spef
foreach tile $tiles {
  read_spef -path [get_full_name $tile] $block_spef
}

# ---------------------------------------------------------------
# Constraints
# ---------------------------------------------------------------

# The port budgets count from the register nearest the mean clock arrival
# at the registers. Sign-off reads the tiles by their views, and its
# helper leaves them out as macros, so that the mean is the cluster's own
# registers'. Here the tiles' flip-flops are cells like the top's, and the
# helper would count all of them: in run F3 that moved the reference
# 15 ps later and read input paths 15 ps short of sign-off. The reference
# is therefore found first, with the helper's own measure, over the
# registers outside the tiles, and the constraints take it from
# flat_port_reference.
source /opt/signoff/sdc.tcl
create_clock -name clk      -period 943  [get_ports clk]
create_clock -name ring_clk -period 5000 [get_ports ring_clk]
set_propagated_clock [all_clocks]
set_timing_derate -early 0.95
set_timing_derate -late  1.05
set tile_names [lmap tile $tiles {get_full_name $tile}]
set latencies [::clock_arrival::latencies]
set flat_port_reference [dict create]
set reference_lines {}
foreach clock {clk ring_clk} {
  if {![dict exists $latencies $clock]} {
    fail_to_run "no register is clocked by $clock"
  }
  set own [dict create]
  set all_sum 0.0
  set all_count 0
  dict for {pin corners} [dict get $latencies $clock] {
    set time [lindex [dict values $corners] 0]
    set all_sum [expr {$all_sum + $time}]
    incr all_count
    set owner [lindex [split [get_full_name [$pin instance]] /] 0]
    if {[llength [split [get_full_name [$pin instance]] /]] == 1 || $owner ni $tile_names} {
      dict set own $pin $time
    }
  }
  if {[dict size $own] == 0} {
    fail_to_run "no register of the cluster's own is clocked by $clock"
  }
  set mean [expr {[tcl::mathop::+ {*}[dict values $own]] / [dict size $own]}]
  set best ""
  dict for {pin time} $own {
    set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $rising $clock]} {
      continue
    }
    set off [expr {abs([lindex [dict values [dict get $rising $clock]] 0] - $mean)}]
    if {$best eq "" || $off < [lindex $best 0]
        || ($off == [lindex $best 0] && [get_full_name $pin] < [get_full_name [lindex $best 1]])} {
      set best [list $off $pin]
    }
  }
  if {$best eq ""} {
    fail_to_run "every register of the cluster's own sees $clock inverted"
  }
  set pin [lindex $best 1]
  dict set flat_port_reference $clock [list -clock $clock -reference_pin $pin]
  lappend reference_lines [format "note: port reference of %s: %s, mean %.1f ps over the cluster's %d registers (%.1f ps over all %d registers, tiles' flip-flops included)" \
    $clock [get_full_name $pin] [expr {$mean * 1e12}] [dict size $own] \
    [expr {$all_sum / $all_count * 1e12}] $all_count]
}
unset_timing_derate

# Clocks are propagated, and the port budgets count from that reference
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# OpenSTA passes no rising edge through a clock gate whose SE is held at
# 1, which leaves every gated register untimed in shift. The hold moves
# from the scan_en port to the SE pins of the scan flip-flops, so that
# each gate stays free and passes its clock.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
  set scan_flops [get_cells -hierarchical -filter "ref_name =~ SDF*" *]
  set_case_analysis 1 [get_pins -of_objects $scan_flops -filter "lib_pin_name == SE"]
}

# ---------------------------------------------------------------
# Reports
# ---------------------------------------------------------------

set name    [string tolower $corner]_$mode
set prefix  $reports/$name

report_parasitic_annotation -report_unannotated > $prefix.annotation.txt
set annotation [read_text $prefix.annotation.txt]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  fail_to_run "no driver count in $prefix.annotation.txt"
}

# A driver whose net has no load, such as the output of a clock tree's
# dummy load cell, needs no parasitics and is not counted
set unloaded 0
set listed [regexp -all -inline -line {^ (\S+)$} $annotation]
foreach {line name} $listed {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq "" || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] == 0} {
    incr unloaded
  }
}
set unannotated [expr {$unannotated - $unloaded}]

report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -digits 1 \
  -fields {fanout cap slew} > $prefix.setup.txt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -digits 1 \
  -fields {fanout cap slew} > $prefix.hold.txt
set setup [worst_slack -max]
set hold  [worst_slack -min]
set tns   [total_negative_slack -max]

# Insertion and skew are the tree's own, so they are read without the
# 5% early and late derates of the checks above, which alone would part
# the earliest and latest flip-flop by a tenth of the insertion
unset_timing_derate
report_clock_latency -clocks clk -include_internal_latency -digits 1 > $prefix.latency.txt

# Earliest and latest arrival of the rising edge at the flip-flops
set flops   [llength [all_registers -clock clk -edge_triggered]]
set latency [read_text $prefix.latency.txt]
if {![regexp {rise -> rise\s+min\s+max\s+(\S+)\s+(\S+)\s+source latency\s+(\S+)\s+network latency (\S+)\s+(\S+)\s+network latency (\S+)} \
        $latency -> source_min source_max network_min early_pin network_max late_pin]} {
  fail_to_run "no rise latency of clk in $prefix.latency.txt"
}
set earliest [expr {$source_min + $network_min}]
set latest   [expr {$source_max + $network_max}]
set skew     [expr {$latest - $earliest}]

# ---------------------------------------------------------------
# Verdict
# ---------------------------------------------------------------

set failures 0
proc verdict {condition message} {
  if {[uplevel 1 [list expr $condition]]} {
    puts "PASS  $message"
  } else {
    puts "FAIL  $message"
    incr ::failures
  }
}

puts "$corner $mode, $source"
foreach line $reference_lines {
  puts $line
}
verdict {$unannotated == 0 && $partial == 0} \
  "every driven net has parasitics to each load: $unannotated drivers without, $partial with some loads left out, $unloaded without a load not counted ($prefix.annotation.txt)"
verdict {$setup >= 0} [format "worst setup slack %.1f ps (TNS %.1f ps)" $setup $tns]
verdict {$hold >= 0} [format "worst hold slack %.1f ps" $hold]
verdict {$latest <= $insertion_limit} \
  [format "clock insertion from clk to %d flip-flops at most %.1f ps (%s), limit %.0f" \
    $flops $latest $late_pin $insertion_limit]
verdict {$skew <= $skew_limit} \
  [format "skew across the clk domain %.1f ps (earliest %.1f ps at %s), limit %.0f" $skew $earliest $early_pin $skew_limit]

set figures [format "setup %.1f ps, hold %.1f ps, insertion %.1f ps, skew %.1f ps" $setup $hold $latest $skew]
if {$failures > 0} {
  puts "FAIL  flat timing $corner $mode: $figures, $failures failed"
  exit 1
}
puts "PASS  flat timing $corner $mode: $figures"
exit 0

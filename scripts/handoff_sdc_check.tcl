# ---------------------------------------------------------------
# handoff_sdc_check.tcl : port timing of a netlist under one SDC
# ---------------------------------------------------------------

# Slacks agree to within this (ps), which covers the three decimals that
# the written SDC keeps
set tolerance 0.01

proc fail_to_run {message} {
  puts "FAIL  hand-off SDC check could not run: $message"
  exit 2
}

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail_to_run "$name is not set"
  }
  return $::env($name)
}

proc need_file {path} {
  if {![file isfile $path]} {
    fail_to_run "$path does not exist"
  }
  return $path
}

# ---------------------------------------------------------------
# Design
# ---------------------------------------------------------------

set top     [setting TOP]
set corner  [string toupper [setting HANDOFF_CORNER]]
set sdc     [need_file [setting HANDOFF_CHECK_SDC]]
set figures [setting HANDOFF_FIGURES]

read_lef [need_file [setting TECH_LEF]]
foreach lef [setting CELL_LEFS] {
  read_lef [need_file $lef]
}
foreach library [setting LIBS_$corner] {
  read_liberty [need_file $library]
}
read_verilog [need_file [setting HANDOFF_NETLIST]]
link_design $top
read_spef [need_file [setting HANDOFF_SPEF]]

# OpenSTA passes no edge through a clock gate of the kit whose SE is held
# at 1. In shift the case on scan_en goes to the SE pins of the scan
# flip-flops instead, as in flat timing, so that the gates pass their
# clocks as in sign-off. The port, constant in this mode, starts no path.
proc scan_enable_at_flops {value objects} {
  set others {}
  foreach object $objects {
    if {[sta::is_object $object] && [sta::object_type $object] eq "Port" && [get_full_name $object] eq "scan_en"} {
      set flops [get_cells -hierarchical -filter "ref_name =~ SDF*" *]
      handoff_case_analysis $value [get_pins -of_objects $flops -filter "lib_pin_name == SE"]
    } else {
      lappend others $object
    }
  }
  if {[llength $others]} {
    handoff_case_analysis $value $others
  }
}
set shift [expr {[setting HANDOFF_MODE] eq "shift"}]
if {$shift} {
  rename ::set_case_analysis ::handoff_case_analysis
  interp alias {} ::set_case_analysis {} scan_enable_at_flops
}

# The project's constraints see a built tree and, as in sign-off, hold
# scan_en low in function mode. The written SDC reads neither variable.
set ::clock_tree_built 1
set ::scan_enable_free 0
read_sdc $sdc
if {$shift} {
  set_false_path -from [get_ports scan_en]
}

# ---------------------------------------------------------------
# Figures
# ---------------------------------------------------------------

proc slack_text {value} {
  if {abs($value) > 1e20} {
    return none
  }
  return [format %.3f $value]
}

set rows {}
lappend rows [list setup_wns [slack_text [worst_slack -max]]]
lappend rows [list hold_wns [slack_text [worst_slack -min]]]
lappend rows [list setup_tns [format %.3f [total_negative_slack -max]]]

set inputs  [all_inputs -no_clocks]
set outputs [all_outputs]
foreach side {max min} {
  set from [find_timing_paths -from $inputs -path_delay $side -group_path_count 100000000 -endpoint_path_count 1]
  set to   [find_timing_paths -to $outputs -path_delay $side -group_path_count 100000000 -endpoint_path_count 1]
  lappend rows [list paths_from_inputs_$side [llength $from]] [list paths_to_outputs_$side [llength $to]]
}

set timed {max 0 min 0}
foreach port [lsort -dictionary [lmap object [concat $inputs $outputs] { get_full_name $object }]] {
  set object [get_ports $port]
  foreach side {max min} {
    set slack [slack_text [get_property $object slack_$side]]
    if {$slack ne "none"} {
      dict incr timed $side
    }
    lappend rows [list "port_${side} $port" $slack]
  }
}
lappend rows [list ports_timed_max [dict get $timed max]] [list ports_timed_min [dict get $timed min]]

set file [open $figures w]
foreach row $rows {
  puts $file [join $row \t]
}
close $file
puts "$top [setting HANDOFF_MODE] $corner under $sdc: setup [lindex $rows 0 1] ps, hold [lindex $rows 1 1] ps"

# ---------------------------------------------------------------
# Comparison
# ---------------------------------------------------------------

if {![info exists ::env(HANDOFF_AGAINST)] || $::env(HANDOFF_AGAINST) eq ""} {
  exit 0
}

set file [open [need_file $::env(HANDOFF_AGAINST)]]
set expected {}
foreach line [split [string trim [read $file]] \n] {
  lassign [split $line \t] key value
  dict set expected $key $value
}
close $file

set mismatches 0
set ports 0
set totals 0
set worst 0.0
foreach row $rows {
  lassign $row key value
  if {![dict exists $expected $key]} {
    puts "FAIL  $key is only under $sdc"
    incr mismatches
    continue
  }
  set other [dict get $expected $key]
  dict unset expected $key
  if {[string match port_* $key]} {
    incr ports
  } else {
    incr totals
  }
  if {$value eq "none" || $other eq "none" || [string match *paths* $key] || [string match ports_* $key]} {
    set same [expr {$value eq $other}]
  } else {
    set difference [expr {abs($value - $other)}]
    set worst [expr {max($worst, $difference)}]
    set same [expr {$difference <= $tolerance}]
  }
  if {!$same} {
    if {[incr mismatches] <= 20} {
      puts "FAIL  $key: $other with $::env(HANDOFF_AGAINST), $value here"
    }
  } elseif {![string match port_* $key]} {
    puts "PASS  $key: $value"
  }
}
foreach key [dict keys $expected] {
  puts "FAIL  $key is missing under $sdc"
  incr mismatches
}

set summary [format "%d port slacks and %d totals compared, largest difference %.3f ps, tolerance %.2f ps" \
  $ports $totals $worst $tolerance]
if {$mismatches > 0} {
  puts "FAIL  $top [setting HANDOFF_MODE] $corner: $mismatches figures differ; $summary"
  exit 1
}
puts "PASS  $top [setting HANDOFF_MODE] $corner: $summary"
exit 0

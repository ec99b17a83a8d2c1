# ---------------------------------------------------------------
# handoff_sdc.tcl : stand-alone constraints of one mode and corner
# ---------------------------------------------------------------

source flow/load.tcl

set mode   $::env(HANDOFF_MODE)
set corner [string tolower $::env(HANDOFF_CORNER)]
set run    $::env(HANDOFF_RUN)
set output $::env(HANDOFF_SDC)
set sdc    constraints/$top.$mode.sdc

if {$corner ni {ss ff}} {
  utl::error FLW 90 "corner $corner is neither ss nor ff"
}
if {![file isfile $sdc]} {
  utl::error FLW 91 "$sdc does not exist"
}

# ---------------------------------------------------------------
# Design and constraints as sign-off reads them
# ---------------------------------------------------------------

# One corner per session, as in sign-off: the register that
# at_mean_arrival picks, and its arrival, belong to the corner
read_corners $corner
read_db $build/6_final.odb
read_spef $build/6_final.spef

# OpenSTA passes no edge through a clock gate of the kit whose SE is held
# at 1, which leaves every gated register out of the mean arrival in
# shift. While the constraints are read, the case on scan_en therefore
# goes to the SE pins of the scan flip-flops, as in flat timing, and the
# gates pass their clocks as they do in sign-off.
proc scan_enable_at_flops {value objects} {
  set others {}
  foreach object $objects {
    if {[sta::is_object $object] && [sta::object_type $object] eq "Port" && [get_full_name $object] eq "scan_en"} {
      set flops [get_cells -hierarchical -filter "ref_name =~ SDF*" *]
      handoff_case_analysis $value [get_pins -of_objects $flops -filter "lib_pin_name == SE"]
      set ::scan_enable_case $value
    } else {
      lappend others $object
    }
  }
  if {[llength $others]} {
    handoff_case_analysis $value $others
  }
}
if {$mode eq "shift"} {
  rename ::set_case_analysis ::handoff_case_analysis
  interp alias {} ::set_case_analysis {} scan_enable_at_flops
}

# Sign-off reads the function mode with scan_en held low, where the flow
# leaves it free for hold repair
set ::clock_tree_built 1
set ::scan_enable_free 0
read_constraints $sdc

# ---------------------------------------------------------------
# Reference pins
# ---------------------------------------------------------------

# A port delay with -reference_pin counts from the clock's arrival at that
# pin. OpenSTA takes the late arrival for the setup side (-max) of both
# input and output delays and the early arrival for the hold side (-min),
# with no reconvergence credit, so each side gets its own number.
set references {}
foreach key [lsort [array names ::clock_arrival::chosen]] {
  set pin $::clock_arrival::chosen($key)
  dict set references [get_full_name $pin] \
    [list [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
}

# The constraint itself stays on the port
if {$mode eq "shift"} {
  rename ::set_case_analysis {}
  rename ::handoff_case_analysis ::set_case_analysis
  if {[info exists ::scan_enable_case]} {
    set flops [get_cells -hierarchical -filter "ref_name =~ SDF*" *]
    unset_case_analysis [get_pins -of_objects $flops -filter "lib_pin_name == SE"]
    set_case_analysis $::scan_enable_case [get_ports scan_en]
  }
}

set_cmd_units -time ps -capacitance fF
set raw [file rootname $output].raw.sdc
write_sdc -no_timestamp -digits 4 $raw

# ---------------------------------------------------------------
# Commands of the written file
# ---------------------------------------------------------------

# Each command with its continuation lines, and its text on one line
set file [open $raw]
set commands {}
set lines {}
foreach line [split [read $file] \n] {
  lappend lines $line
  if {[string index $line end] eq "\\"} {
    continue
  }
  set joined [regsub -all {\\\s*\n\s*} [join $lines \n] " "]
  lappend commands [list $lines $joined]
  set lines {}
}
close $file

# ---------------------------------------------------------------
# Reference pins resolved to numbers
# ---------------------------------------------------------------

set resolved {}
foreach command $commands {
  lassign $command lines text
  if {![regexp {^(set_(input|output)_delay) (\S+) (.*)-reference_pin \[get_pins \{([^\}]*)\}\] ?(.*)$} \
          $text -> name direction delay before pin after]} {
    lappend resolved $command
    continue
  }
  if {![dict exists $references $pin]} {
    utl::error FLW 92 "$pin is a reference pin that at_mean_arrival did not choose"
  }
  lassign [dict get $references $pin] early late
  set options "$before$after"
  set sides [regexp -all -inline -- {-(?:min|max)\M} $options]
  if {[llength $sides] == 0} {
    set sides {-min -max}
  }
  set options [string trim [regsub -all -- {\s*-(min|max)\M} $options ""]]
  foreach side $sides {
    set arrival [expr {$side eq "-max" ? $late : $early}]
    set value [expr {$direction eq "input" ? $delay + $arrival : $delay - $arrival}]
    set line "$name [format %.3f $value] $side $options"
    lappend resolved [list [list $line] $line]
  }
}

# ---------------------------------------------------------------
# Ports grouped by command
# ---------------------------------------------------------------

# write_sdc gives every port its own line. Lines that differ only in the
# port are joined, and a bus whose bits all share a line is named once.
proc bus_width {base} {
  upvar #0 widths widths
  if {![info exists widths($base)]} {
    set widths($base) [llength [get_ports -quiet "$base\[*\]"]]
  }
  return $widths($base)
}

proc port_list {ports} {
  set buses {}
  set names {}
  foreach port $ports {
    if {[regexp {^(.*)\[(\d+)\]$} $port -> base bit]} {
      dict lappend buses $base $bit
    } else {
      lappend names $port
    }
  }
  dict for {base bits} $buses {
    if {[llength [lsort -unique $bits]] == [bus_width $base]} {
      lappend names "$base\[*\]"
    } else {
      foreach bit [lsort -integer -unique $bits] {
        lappend names "$base\[$bit\]"
      }
    }
  }
  return [join [lsort -dictionary $names]]
}

set order {}
set groups {}
foreach command $resolved {
  lassign $command lines text
  if {[llength $lines] == 1 && [regexp {^(set_\S+ .*)\[get_ports \{([^\}]*)\}\]$} $text -> prefix port]} {
    set key [string trimright $prefix]
    if {![dict exists $groups $key]} {
      lappend order [list group $key]
    }
    dict lappend groups $key $port
  } else {
    lappend order [list lines $lines]
  }
}

# ---------------------------------------------------------------
# Output
# ---------------------------------------------------------------

set file [open $output w]
puts $file "# ---------------------------------------------------------------"
puts $file "# [file tail $output] : $top, mode $mode, corner [string toupper $corner]"
puts $file "# ---------------------------------------------------------------"
puts $file "# Run $run. Written by flow/handoff_sdc.tcl from $top/6_final.odb"
puts $file "# and its SPEF, read with $sdc."
puts $file "# Times in ps, capacitances in fF. Clocks are propagated."
puts $file "#"
puts $file "# Port budgets count from the clock's arrival at the register below,"
puts $file "# early on the hold side (-min) and late on the setup side (-max)."
puts $file "# They hold for this corner only."
if {$mode eq "shift"} {
  puts $file "#"
  puts $file "# With the kit's clock gates, OpenSTA passes no clock through a gate"
  puts $file "# whose SE is held at 1. The arrivals were read with the case on"
  puts $file "# scan_en moved to the SE pins of the scan flip-flops."
}
puts $file "#"
dict for {pin arrivals} $references {
  lassign $arrivals early late
  puts $file [format "#   %-48s early %8.3f  late %8.3f" $pin $early $late]
}
puts $file ""

# write_sdc's section names become ruled titles, and an empty section is
# left out
set title ""
foreach item $order {
  lassign $item kind value
  if {$kind eq "group"} {
    set value [list "$value \[get_ports {[port_list [dict get $groups $value]]}\]"]
  }
  foreach line $value {
    if {[string match {#*} $line] || $line eq ""} {
      if {[regexp {^# ([A-Z].*)$} $line -> section] && $section ne "Created by write_sdc"} {
        set title $section
      }
      continue
    }
    if {$title ne ""} {
      puts $file ""
      puts $file "# ---------------------------------------------------------------"
      puts $file "# $title"
      puts $file "# ---------------------------------------------------------------"
      puts $file ""
      set title ""
    }
    puts $file $line
  }
}
close $file
file delete $raw

puts "wrote $output: [dict size $references] reference pins resolved"
dict for {pin arrivals} $references {
  puts [format "  %s early %.3f ps late %.3f ps" $pin {*}$arrivals]
}

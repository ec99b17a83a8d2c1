# ---------------------------------------------------------------
# handoff_check.tcl : hand-off views as integration reads them
# ---------------------------------------------------------------

# Tile views against the flat tiles: every figure at the cluster ports
# must agree to within this (ps). It is the hold margin that the tile
# flow keeps for the gap between its views and flat timing.
set tolerance 8.0

proc fail_to_run {message} {
  puts "FAIL  hand-off check could not run: $message"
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

set failures 0
proc verdict {condition message} {
  if {[uplevel 1 [list expr $condition]]} {
    puts "PASS  $message"
  } else {
    puts "FAIL  $message"
    incr ::failures
  }
}

proc finish {name} {
  if {$::failures > 0} {
    puts "FAIL  $name: $::failures failed"
    exit 1
  }
  puts "PASS  $name"
  exit 0
}

# Names of a set of pins, with the bus entries of a Liberty cell left out
proc bit_names {names} {
  set buses {}
  foreach name $names {
    if {[regexp {^(.*)\[\d+\]$} $name -> base]} {
      dict set buses $base 1
    }
  }
  return [lmap name $names { if {[dict exists $buses $name]} continue; set name }]
}

proc listed {names} {
  set shown [lrange [lsort -dictionary $names] 0 7]
  if {[llength $names] > 8} {
    lappend shown "and [expr {[llength $names] - 8}] more"
  }
  return [join $shown ", "]
}

# Differences of two dictionaries of pin name to direction
proc pin_differences {reference other} {
  set missing {}
  set extra {}
  set turned {}
  dict for {name direction} $reference {
    if {![dict exists $other $name]} {
      lappend missing $name
    } elseif {[dict get $other $name] ne $direction} {
      lappend turned "$name ($direction, [dict get $other $name])"
    }
  }
  dict for {name direction} $other {
    if {![dict exists $reference $name]} {
      lappend extra $name
    }
  }
  return [list $missing $extra $turned]
}

set step [setting HANDOFF_STEP]
set top  [setting TOP]

# ---------------------------------------------------------------
# Abstract, netlist and timing views of one level
# ---------------------------------------------------------------

if {$step eq "views"} {
  if {[info commands read_lef] eq ""} {
    fail_to_run "the views step runs in openroad"
  }
  set abstract [need_file [setting HANDOFF_LEF]]
  set netlist  [need_file [setting HANDOFF_NETLIST]]

  # Kit views first, then the blocks that the netlist places
  read_lef [need_file [setting TECH_LEF]]
  foreach lef [setting CELL_LEFS] {
    read_lef [need_file $lef]
  }
  if {[catch {read_lef $abstract} message]} {
    verdict 0 "$abstract does not load: $message"
    finish "hand-off views of $top"
  }
  set master [[ord::get_db] findMaster $top]
  verdict {$master ne "NULL" && [$master isBlock]} "$abstract holds the block $top"
  if {$master eq "NULL"} {
    finish "hand-off views of $top"
  }
  set width  [ord::dbu_to_microns [$master getWidth]]
  set height [ord::dbu_to_microns [$master getHeight]]

  if {[catch {read_verilog $netlist; link_design $top} message]} {
    verdict 0 "$netlist does not link with the kit views: $message"
    finish "hand-off views of $top"
  }
  set block [ord::get_db_block]
  verdict {[$block getName] eq $top} "$netlist links as $top, [llength [$block getInsts]] instances"

  # Ports of the netlist
  set ports {}
  foreach bterm [$block getBTerms] {
    dict set ports [$bterm getName] [string tolower [$bterm getIoType]]
  }

  # Pins of the abstract, with the supply pins apart
  set pins {}
  set supplies {}
  set bare {}
  foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    if {[$mterm getSigType] in {POWER GROUND}} {
      dict set supplies $name [$mterm getSigType]
      continue
    }
    dict set pins $name [string tolower [$mterm getIoType]]
    if {[llength [$mterm getMPins]] == 0} {
      lappend bare $name
    }
  }

  lassign [pin_differences $ports $pins] missing extra turned
  verdict {[llength $missing] == 0} \
    "every one of [dict size $ports] netlist ports is a pin of the abstract[expr {[llength $missing] ? ", missing: [listed $missing]" : ""}]"
  verdict {[llength $extra] == 0} \
    "every signal pin of the abstract is a netlist port[expr {[llength $extra] ? ", not in the netlist: [listed $extra]" : ""}]"
  verdict {[llength $turned] == 0} \
    "directions agree[expr {[llength $turned] ? ", differ: [listed $turned]" : ""}]"
  verdict {[llength $bare] == 0} \
    "every signal pin of the abstract has a shape[expr {[llength $bare] ? ", none on: [listed $bare]" : ""}]"
  verdict {[lsort [dict keys $supplies]] eq {VDD VSS} && [dict get $supplies VDD] eq "POWER" && [dict get $supplies VSS] eq "GROUND"} \
    "supply pins of the abstract are VDD (power) and VSS (ground): [lsort [dict keys $supplies]]"

  # Timing views, each its own library
  foreach library [split [setting HANDOFF_LIBS]] {
    set before [lmap lib [get_libs -quiet *] { get_name $lib }]
    read_liberty [need_file $library]
    set added [lmap lib [get_libs -quiet *] { if {[get_name $lib] in $before} continue; get_name $lib }]
    set name [file tail $library]
    if {[llength $added] != 1 || [llength [get_lib_cells -quiet [lindex $added 0]/$top]] != 1} {
      verdict 0 "$name holds no cell $top of its own"
      continue
    }
    set found {}
    foreach pin [get_lib_pins [lindex $added 0]/$top/*] {
      dict set found [get_property $pin name] [get_property $pin direction]
    }
    # write_timing_model gives the supply pins as plain inputs
    set lib_pins {}
    set lib_supplies {}
    foreach pin [bit_names [dict keys $found]] {
      if {[dict exists $supplies $pin]} {
        lappend lib_supplies $pin
      } else {
        dict set lib_pins $pin [dict get $found $pin]
      }
    }
    if {[llength $lib_supplies]} {
      puts "note: $name lists [join [lsort $lib_supplies] { and }] as input pins without timing, not as supply pins"
    }
    lassign [pin_differences $ports $lib_pins] missing extra turned
    verdict {[llength $missing] + [llength $extra] + [llength $turned] == 0} \
      "$name ([lindex $added 0]): [dict size $lib_pins] pins[expr {[llength $missing] ? ", missing: [listed $missing]" : ""}][expr {[llength $extra] ? ", not in the netlist: [listed $extra]" : ""}][expr {[llength $turned] ? ", directions differ: [listed $turned]" : ""}]"
  }

  puts [format "abstract %.3f um by %.3f um, %d signal pins, netlist %d ports" $width $height [dict size $pins] [dict size $ports]]
  finish "hand-off views of $top"
}

# ---------------------------------------------------------------
# Port timing of the cluster, tiles as views or flat
# ---------------------------------------------------------------

if {$step eq "time"} {
  set corner  [string toupper [setting HANDOFF_CORNER]]
  set tiles   [setting HANDOFF_TILES]
  set sdc     [need_file [setting HANDOFF_SDC]]
  set figures [setting HANDOFF_FIGURES]

  foreach library [setting LIBS_$corner] {
    read_liberty [need_file $library]
  }
  if {$tiles eq "views"} {
    read_liberty [need_file [setting HANDOFF_TILE_LIB]]
  } else {
    read_verilog [need_file [setting HANDOFF_TILE_NETLIST]]
  }
  read_verilog [need_file [setting HANDOFF_NETLIST]]
  if {![link_design $top]} {
    fail_to_run "$top does not link"
  }
  set instances [get_cells -filter "ref_name == mxu_tile" *]
  if {[llength $instances] != 16} {
    fail_to_run "found [llength $instances] instances of mxu_tile, expected 16"
  }

  read_spef [need_file [setting HANDOFF_SPEF]]
  if {$tiles ne "views"} {
    foreach instance $instances {
      read_spef -path [get_full_name $instance] [need_file [setting HANDOFF_TILE_SPEF]]
    }
  }

  # Both sessions read the same written SDC, so that the port budgets are
  # the same numbers and only the tiles' model differs. The tile views are
  # written with scan_en free, and so is it here, which keeps the scan
  # chains' paths through the tiles in both.
  read_sdc $sdc
  unset_case_analysis [get_ports scan_en]
  # A tile view's delay arcs are its late analysis; its fragment derates
  # them on the early side, as integration reads the views
  if {$tiles eq "views"} {
    source [need_file [setting HANDOFF_TILE_EARLY_SDC]]
  }

  proc number {value} {
    if {abs($value) > 1e20} {
      return none
    }
    return [format %.3f $value]
  }

  # A port held by case analysis starts no path
  set file [open $figures w]
  foreach port [all_inputs -no_clocks] {
    set name [get_full_name $port]
    if {[sta::pin_sim_logic_value [sta::get_port_pin $port]] in {0 1}} {
      continue
    }
    puts $file [join [list $name setup [number [get_property $port slack_max]]] \t]
    puts $file [join [list $name hold [number [get_property $port slack_min]]] \t]
  }
  foreach port [all_outputs] {
    set name [get_full_name $port]
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      set pin [sta::get_port_pin $port]
    }
    set late  [expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
    set early [expr {min([get_property $pin arrival_min_rise], [get_property $pin arrival_min_fall])}]
    puts $file [join [list $name setup [number [get_property $port slack_max]]] \t]
    puts $file [join [list $name hold [number [get_property $port slack_min]]] \t]
    puts $file [join [list $name late [number $late]] \t]
    puts $file [join [list $name early [number $early]] \t]
  }
  close $file
  puts "$top $corner, tiles as $tiles: setup [number [worst_slack -max]] ps, hold [number [worst_slack -min]] ps, figures in $figures"
  exit 0
}

# ---------------------------------------------------------------
# Views against flat tiles
# ---------------------------------------------------------------

if {$step eq "compare"} {
  set directory [setting HANDOFF_FIGURES_DIR]
  set report    [setting HANDOFF_REPORT]

  proc read_figures {path} {
    set file [open [need_file $path]]
    set figures {}
    foreach line [split [string trim [read $file]] \n] {
      lassign [split $line \t] port kind value
      dict set figures [list $port $kind] $value
    }
    close $file
    return $figures
  }

  # Port groups of the table: interface, and whether a scan chain runs
  # through a tile
  proc group_of {port} {
    if {[regexp {^scan_(in|out)\[(\d+)\]$} $port -> direction bit]} {
      return [expr {$bit < 112 ? "scan_${direction} tile chains" : "scan_${direction} top chains"}]
    }
    foreach pattern {s_act*_tready s_wgt*_tready s_act* s_wgt* m_res_tready m_res* ring_in* ring_out*} {
      if {[string match $pattern $port]} {
        return $pattern
      }
    }
    return $port
  }

  set rows {}
  set untimed {}
  set largest 0.0
  set largest_at ""
  foreach corner {SS FF} {
    set views [read_figures $directory/[string tolower $corner]_views.tsv]
    set flat  [read_figures $directory/[string tolower $corner]_netlist.tsv]
    if {[lsort [dict keys $views]] ne [lsort [dict keys $flat]]} {
      fail_to_run "the $corner sessions list different ports"
    }
    dict for {key value} $views {
      lassign $key port kind
      set other [dict get $flat $key]
      if {$value eq "none" && $other eq "none"} {
        continue
      }
      set row [list $corner [group_of $port] $kind]
      if {$value eq "none" || $other eq "none"} {
        lappend untimed "$corner $port $kind (views $value, flat $other)"
        continue
      }
      set difference [expr {$other - $value}]
      if {abs($difference) > $largest} {
        set largest [expr {abs($difference)}]
        set largest_at "$corner $port $kind"
      }
      # Worst of each side, and the largest difference, for each group
      set worst [expr {$kind in {setup hold early} ? "min" : "max"}]
      if {![dict exists $rows $row]} {
        dict set rows $row [list $value $other $difference $port 0]
      }
      lassign [dict get $rows $row] views_worst flat_worst widest widest_port count
      set views_worst [expr "$worst\($views_worst, $value\)"]
      set flat_worst  [expr "$worst\($flat_worst, $other\)"]
      if {abs($difference) > abs($widest)} {
        set widest $difference
        set widest_port $port
      }
      if {abs($widest) < 0.05} {
        set widest_port "-"
      }
      dict set rows $row [list $views_worst $flat_worst $widest $widest_port [incr count]]
    }
  }

  set lines {}
  lappend lines [format "%-6s %-22s %-6s %6s %12s %12s %11s  %s" \
    Corner Ports Figure Count "Views (ps)" "Flat (ps)" "Diff (ps)" "Largest at"]
  foreach row [lsort -dictionary [dict keys $rows]] {
    lassign [dict get $rows $row] views_worst flat_worst widest widest_port count
    lappend lines [format "%-6s %-22s %-6s %6d %12.1f %12.1f %+11.1f  %s" \
      {*}$row $count $views_worst $flat_worst $widest $widest_port]
  }
  set file [open $report w]
  puts $file [join $lines \n]
  close $file
  puts [join $lines \n]
  puts "Setup and hold are slacks of the paths from an input or to an output,"
  puts "late and early the arrival at an output; Diff is flat minus views."

  verdict {[llength $untimed] == 0} \
    "every port is timed in both or in neither[expr {[llength $untimed] ? ", in one only: [listed $untimed]" : ""}]"
  verdict {$largest <= $::tolerance} \
    [format "largest difference %.1f ps (%s), tolerance %.1f ps" $largest $largest_at $::tolerance]
  finish "tile views against flat tiles, $report"
}

fail_to_run "HANDOFF_STEP is $step, neither views, time nor compare"

# ---------------------------------------------------------------
# mxu_cluster.scan.sdc : scan ports, sourced by both modes
# ---------------------------------------------------------------
# Times in ps. Read after the clocks, the case analysis and the loads.

source /opt/signoff/sdc.tcl

# Sign-off reads the tiles by their views and counts only the cluster's
# own registers into the mean. Flat timing reads the tiles as netlists,
# whose flip-flops the helper would count too; it finds the reference
# over the cluster's own registers in the same way and passes it here.
if {[info exists flat_port_reference]} {
  set compute [dict get $flat_port_reference clk]
  set ring    [dict get $flat_port_reference ring_clk]
} else {
  set compute [at_mean_arrival clk]
  set ring    [at_mean_arrival ring_clk]
}

# The scan ports take a quarter of the period of their clock. In the
# functional mode a tile chain also crosses the tile's own budget, which
# leaves its scan_out up to 60% of the period inside the tile.
set compute_scan [expr {0.25 * [get_property [get_clocks clk] period]}]
set ring_scan    [expr {0.25 * [get_property [get_clocks ring_clk] period]}]

# ---------------------------------------------------------------
# Chains
# ---------------------------------------------------------------

# The last chain holds the ring domain, every other one is on clk
set last_chain [expr {[llength [get_ports {scan_in[*]}]] - 1}]

set compute_scan_ports {}
for {set chain 0} {$chain < $last_chain} {incr chain} {
  lappend compute_scan_ports scan_in\[$chain\] scan_out\[$chain\]
}
set compute_scan_inputs  [get_ports -filter "direction == input" $compute_scan_ports]
set compute_scan_outputs [get_ports -filter "direction == output" $compute_scan_ports]
set ring_scan_input      [get_ports scan_in\[$last_chain\]]
set ring_scan_output     [get_ports scan_out\[$last_chain\]]

set_input_delay  {*}$compute -max $compute_scan $compute_scan_inputs
set_input_delay  {*}$compute -min 0             $compute_scan_inputs
set_output_delay {*}$compute -max $compute_scan $compute_scan_outputs
set_output_delay {*}$compute -min 0             $compute_scan_outputs

set_input_delay  {*}$ring -max $ring_scan $ring_scan_input
set_input_delay  {*}$ring -min 0          $ring_scan_input
set_output_delay {*}$ring -max $ring_scan $ring_scan_output
set_output_delay {*}$ring -min 0          $ring_scan_output

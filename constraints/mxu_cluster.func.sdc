# ---------------------------------------------------------------
# mxu_cluster.func.sdc : functional mode of the cluster top
# ---------------------------------------------------------------
# Times in ps, loads in fF.

# ---------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------

create_clock -name clk      -period 943  [get_ports clk]
create_clock -name ring_clk -period 5000 [get_ports ring_clk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ---------------------------------------------------------------
# Mode
# ---------------------------------------------------------------

# Scan shift is off in operation. The flow reads this file with
# scan_enable_free set and leaves the enable free instead, so that the
# shift paths get their hold repair (see Scan below).
if {![info exists scan_enable_free] || !$scan_enable_free} {
  # Operation holds scan_en low
  set_case_analysis 0 [get_ports scan_en]
}
# test_mode is tied low in operation. Its reset bypass is timed in the
# shift mode.
set_case_analysis 0 [get_ports test_mode]

# ---------------------------------------------------------------
# Derates
# ---------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ---------------------------------------------------------------
# Drive and load
# ---------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# ---------------------------------------------------------------
# Port budgets
# ---------------------------------------------------------------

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

# Activation streams, west
set act_inputs  [get_ports {s_act?_tdata[*] s_act?_tvalid s_act?_tlast}]
set act_outputs [get_ports s_act?_tready]

set_input_delay  {*}$compute -max 424 $act_inputs
set_input_delay  {*}$compute -min 0   $act_inputs
set_output_delay {*}$compute -max 424 $act_outputs
set_output_delay {*}$compute -min 0   $act_outputs

# Weight streams, north
set wgt_inputs  [get_ports {s_wgt?_tdata[*] s_wgt?_tvalid s_wgt?_tlast}]
set wgt_outputs [get_ports s_wgt?_tready]

set_input_delay  {*}$compute -max 377 $wgt_inputs
set_input_delay  {*}$compute -min 0   $wgt_inputs
set_output_delay {*}$compute -max 377 $wgt_outputs
set_output_delay {*}$compute -min 0   $wgt_outputs

# Result stream, south
set res_inputs  [get_ports m_res_tready]
set res_outputs [get_ports {m_res_tdata[*] m_res_tvalid m_res_tlast}]

set_input_delay  {*}$compute -max 472 $res_inputs
set_input_delay  {*}$compute -min 0   $res_inputs
set_output_delay {*}$compute -max 472 $res_outputs
set_output_delay {*}$compute -min 0   $res_outputs

# Register ring
set ring_inputs  [get_ports {ring_in_data[*] ring_in_valid}]
set ring_outputs [get_ports {ring_out_data[*] ring_out_valid}]

set_input_delay  {*}$ring -max 2500 $ring_inputs
set_input_delay  {*}$ring -min 0    $ring_inputs
set_output_delay {*}$ring -max 2500 $ring_outputs
set_output_delay {*}$ring -min 0    $ring_outputs

# Scan
source [file join [file dirname [info script]] mxu_cluster.scan.sdc]

# With the enable left free, scan_en arrives like the other scan inputs
if {[info exists scan_enable_free] && $scan_enable_free} {
  set_input_delay {*}$compute -max $compute_scan [get_ports scan_en]
  set_input_delay {*}$compute -min 0             [get_ports scan_en]
  # The enable never switches at speed, so it has no setup check
  set_false_path -setup -from [get_ports scan_en]
}

# ---------------------------------------------------------------
# Resets
# ---------------------------------------------------------------

# rst_n and ring_rst_n are asynchronous and reach only the first stage of
# their own synchronizer while test_mode is low. Each gets an arrival at
# its own clock's edge, so that the bound below applies to it.
set_input_delay 0 -clock clk      [get_ports rst_n]
set_input_delay 0 -clock ring_clk [get_ports ring_rst_n]

# An asynchronous reset is bounded to one compute cycle up to its
# synchronizer
set_max_delay 943 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
# An asynchronous reset has no hold relation to either clock
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# ---------------------------------------------------------------
# Crossings between clk and ring_clk
# ---------------------------------------------------------------

# The configuration and status images cross as held data behind a
# four-phase handshake, whose request and acknowledge pass two-flop
# synchronizers. A held image is loaded only on a new request and never in
# reset, and an acknowledge falls only after its request has fallen, so
# the image is stable whenever the far side can see the acknowledge. Each
# crossing is bounded to one compute cycle, so that held data has settled
# before the synchronized handshake that qualifies it can be seen.

# Ring-side images and handshakes into the compute domain
set_max_delay 943 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# Compute-side images, handshakes and the reset flag into the ring domain
set_max_delay 943 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# The clocks are asynchronous, so no hold relation holds from ring_clk
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
# The clocks are asynchronous, so no hold relation holds from clk
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]

# ---------------------------------------------------------------
# mxu_cluster.shift.sdc : scan shift mode of the cluster top
# ---------------------------------------------------------------
# Times in ps, loads in fF.

# ---------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------

create_clock -name clk      -period 10000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ---------------------------------------------------------------
# Mode
# ---------------------------------------------------------------

# Every scan flip-flop takes SI and every clock gate is open
set_case_analysis 1 [get_ports scan_en]
# The resets come straight from their ports, as in capture
set_case_analysis 1 [get_ports test_mode]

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

# The tester takes half of the shift period at every port
set tester 5000

# Streams and results on clk
set compute_inputs  [get_ports {s_act?_tdata[*] s_act?_tvalid s_act?_tlast
                                s_wgt?_tdata[*] s_wgt?_tvalid s_wgt?_tlast
                                m_res_tready}]
set compute_outputs [get_ports {s_act?_tready s_wgt?_tready
                                m_res_tdata[*] m_res_tvalid m_res_tlast}]

set_input_delay  {*}$compute -max $tester $compute_inputs
set_input_delay  {*}$compute -min 0       $compute_inputs
set_output_delay {*}$compute -max $tester $compute_outputs
set_output_delay {*}$compute -min 0       $compute_outputs

# Register ring on ring_clk
set ring_inputs  [get_ports {ring_in_data[*] ring_in_valid}]
set ring_outputs [get_ports {ring_out_data[*] ring_out_valid}]

set_input_delay  {*}$ring -max $tester $ring_inputs
set_input_delay  {*}$ring -min 0       $ring_inputs
set_output_delay {*}$ring -max $tester $ring_outputs
set_output_delay {*}$ring -min 0       $ring_outputs

# With test_mode high each reset port drives its domain's resets
# directly, so the tester applies it like any other input.
set_input_delay {*}$compute -max $tester [get_ports rst_n]
set_input_delay {*}$compute -min 0       [get_ports rst_n]
set_input_delay {*}$ring    -max $tester [get_ports ring_rst_n]
set_input_delay {*}$ring    -min 0       [get_ports ring_rst_n]

# Scan
source [file join [file dirname [info script]] mxu_cluster.scan.sdc]

# ---------------------------------------------------------------
# Crossings between clk and ring_clk
# ---------------------------------------------------------------

# The two shift clocks come from separate ports and no chain crosses
# between them. The functional crossings keep the bounds that they have
# in the functional mode.

# Ring-side images and handshakes into the compute domain
set_max_delay 943 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# Compute-side images, handshakes and the reset flag into the ring domain
set_max_delay 943 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# The clocks are asynchronous, so no hold relation holds from ring_clk
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
# The clocks are asynchronous, so no hold relation holds from clk
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]

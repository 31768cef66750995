# ------------------------------------------------------------------
# top_shift.sdc: rebalancer top, scan shift mode
# ------------------------------------------------------------------

# Times in ps, capacitances in fF.

# ------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------

# Shift holds test_mode and scan_en high, so every scan mux selects its
# chain input, the reset synchronizers are bypassed, the clamps pass and
# the clock gates pass every edge
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# The tester holds both resets inactive while the chains shift. With the
# synchronizers bypassed, a reset edge would reach every register's reset
# logic, so one that moved in shift would corrupt the chains.
set_case_analysis 1 [get_ports rst_n]
set_case_analysis 1 [get_ports ring_rst_n]

# ------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------

# The tester drives both clocks at 100 MHz. Even chains shift on clk as
# scan_clk and odd chains on ring_clk.
create_clock -name scan_clk -period 10000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

set_clock_uncertainty -setup 33 [get_clocks {scan_clk ring_clk}]
set_clock_uncertainty -hold  8  [get_clocks {scan_clk ring_clk}]

# ------------------------------------------------------------------
# Variation
# ------------------------------------------------------------------

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# ------------------------------------------------------------------
# Drivers and loads
# ------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports {clk ring_clk}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports {
    pwr_good scan_in
    host_req_valid host_req_data
    chan_req_ready chan_cpl_valid chan_cpl_data
    copy_rd_valid copy_rd_data copy_wr_ready
    ring_in_valid ring_in_data
}]

set_load 3 [all_outputs]

# The outputs get the library's own slew limit, so that repair drives
# the long wires to the edge pins and no port sees a slower edge than a
# cell pin may
set_max_transition 320 [all_outputs]

source /opt/signoff/sdc.tcl

# ------------------------------------------------------------------
# scan_clk: even chains and the core ports
# ------------------------------------------------------------------

set scan [at_mean_arrival scan_clk]

set core_in {
    scan_in[0] scan_in[2] scan_in[4] scan_in[6] scan_in[8]
    scan_in[10] scan_in[12] scan_in[14] scan_in[16]
    host_req_valid host_req_data
    chan_req_ready chan_cpl_valid chan_cpl_data
    copy_rd_valid copy_rd_data copy_wr_ready
}
set core_out {
    scan_out[0] scan_out[2] scan_out[4] scan_out[6] scan_out[8]
    scan_out[10] scan_out[12] scan_out[14] scan_out[16]
    host_req_ready chan_req_valid chan_req_data chan_req_side
    copy_wr_valid copy_wr_data
}

set_input_delay  {*}$scan -max 5000 [get_ports $core_in]
set_input_delay  {*}$scan -min 0    [get_ports $core_in]
set_output_delay {*}$scan -max 5000 [get_ports $core_out]
set_output_delay {*}$scan -min 0    [get_ports $core_out]

# ------------------------------------------------------------------
# ring_clk: odd chains and the register ring
# ------------------------------------------------------------------

set ring [at_mean_arrival ring_clk]

set ring_scan_in {
    scan_in[1] scan_in[3] scan_in[5] scan_in[7] scan_in[9]
    scan_in[11] scan_in[13] scan_in[15] scan_in[17]
}
set ring_scan_out {
    scan_out[1] scan_out[3] scan_out[5] scan_out[7] scan_out[9]
    scan_out[11] scan_out[13] scan_out[15] scan_out[17]
}

set_input_delay  {*}$ring -max 5000 [get_ports $ring_scan_in]
set_input_delay  {*}$ring -min 0    [get_ports $ring_scan_in]
set_output_delay {*}$ring -max 5000 [get_ports $ring_scan_out]
set_output_delay {*}$ring -min 0    [get_ports $ring_scan_out]

set_input_delay  {*}$ring -max 4000 [get_ports {ring_in_valid ring_in_data}]
set_input_delay  {*}$ring -min 0    [get_ports {ring_in_valid ring_in_data}]
set_output_delay {*}$ring -max 4000 [get_ports {ring_out_valid ring_out_data}]
set_output_delay {*}$ring -min 0    [get_ports {ring_out_valid ring_out_data}]

# ------------------------------------------------------------------
# Asynchronous inputs
# ------------------------------------------------------------------

# pwr_good still enters through its synchronizer and stays asynchronous
# to the shift clocks, so it gets a bound of one core period and no hold
# check
set_max_delay 1111 -ignore_clock_latency -from [get_ports pwr_good]
set_false_path -hold -from [get_ports pwr_good]

# ------------------------------------------------------------------
# Clock crossings
# ------------------------------------------------------------------

# scan_clk and ring_clk are asynchronous and meet only in the two-flop
# handshakes, as in the functional modes. Each direction is bounded by
# one core period without clock latency, and the hold check is dropped.
set_max_delay 1111 -ignore_clock_latency -from [get_clocks scan_clk] -to [get_clocks ring_clk]
set_max_delay 1111 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks scan_clk]
set_false_path -hold -from [get_clocks scan_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks scan_clk]

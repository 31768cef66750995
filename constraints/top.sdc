# ------------------------------------------------------------------
# top.sdc: rebalancer top, functional clocks and budgets
# ------------------------------------------------------------------

# Times in ps, capacitances in fF. scan_en and test_mode stay free here
# for the flow. Each functional mode reads its case analysis ahead of this
# file, so that the port budgets are measured on the mode's clock tree.

# ------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------

create_clock -name clk      -period 1111  [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

set_clock_uncertainty -setup 33 [get_clocks {clk ring_clk}]
set_clock_uncertainty -hold  8  [get_clocks {clk ring_clk}]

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
    rst_n ring_rst_n pwr_good test_mode scan_en scan_in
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
# clk: host ingress (north edge)
# ------------------------------------------------------------------

set core [at_mean_arrival clk]

set_input_delay  {*}$core -max 445 [get_ports {host_req_valid host_req_data}]
set_input_delay  {*}$core -min 0   [get_ports {host_req_valid host_req_data}]
set_output_delay {*}$core -max 555 [get_ports host_req_ready]
set_output_delay {*}$core -min 0   [get_ports host_req_ready]

# ------------------------------------------------------------------
# clk: channel and copy data (south edge)
# ------------------------------------------------------------------

set channel_in {
    chan_req_ready chan_cpl_valid chan_cpl_data
    copy_rd_valid copy_rd_data copy_wr_ready
}
set channel_out {
    chan_req_valid chan_req_data chan_req_side
    copy_wr_valid copy_wr_data
}

set_input_delay  {*}$core -max 500 [get_ports $channel_in]
set_input_delay  {*}$core -min 0   [get_ports $channel_in]
set_output_delay {*}$core -max 555 [get_ports $channel_out]
set_output_delay {*}$core -min 0   [get_ports $channel_out]

# ------------------------------------------------------------------
# clk and ring_clk: test ports (west edge)
# ------------------------------------------------------------------

# Even chains are on clk and odd chains on ring_clk
set ring [at_mean_arrival ring_clk]
set core_scan_in {
    scan_in[0] scan_in[2] scan_in[4] scan_in[6] scan_in[8]
    scan_in[10] scan_in[12] scan_in[14] scan_in[16]
}
set core_scan_out {
    scan_out[0] scan_out[2] scan_out[4] scan_out[6] scan_out[8]
    scan_out[10] scan_out[12] scan_out[14] scan_out[16]
}
set ring_scan_in {
    scan_in[1] scan_in[3] scan_in[5] scan_in[7] scan_in[9]
    scan_in[11] scan_in[13] scan_in[15] scan_in[17]
}
set ring_scan_out {
    scan_out[1] scan_out[3] scan_out[5] scan_out[7] scan_out[9]
    scan_out[11] scan_out[13] scan_out[15] scan_out[17]
}

# test_mode and scan_en are static while clk runs at speed. They get no
# outside delay, so that the flow builds their trees without letting
# them limit the core clock.
set_input_delay  {*}$core -max 0   [get_ports {test_mode scan_en}]
set_input_delay  {*}$core -min 0   [get_ports {test_mode scan_en}]

set_input_delay  {*}$core -max 500 [get_ports $core_scan_in]
set_input_delay  {*}$core -min 0   [get_ports $core_scan_in]
set_output_delay {*}$core -max 555 [get_ports $core_scan_out]
set_output_delay {*}$core -min 0   [get_ports $core_scan_out]
set_input_delay  {*}$ring -max 500 [get_ports $ring_scan_in]
set_input_delay  {*}$ring -min 0   [get_ports $ring_scan_in]
set_output_delay {*}$ring -max 555 [get_ports $ring_scan_out]
set_output_delay {*}$ring -min 0   [get_ports $ring_scan_out]

# ------------------------------------------------------------------
# ring_clk: register ring (west edge)
# ------------------------------------------------------------------

set_input_delay  {*}$ring -max 4000 [get_ports {ring_in_valid ring_in_data}]
set_input_delay  {*}$ring -min 0    [get_ports {ring_in_valid ring_in_data}]
set_output_delay {*}$ring -max 4000 [get_ports {ring_out_valid ring_out_data}]
set_output_delay {*}$ring -min 0    [get_ports {ring_out_valid ring_out_data}]

# ------------------------------------------------------------------
# Asynchronous inputs
# ------------------------------------------------------------------

# The resets and pwr_good reach only two-flop synchronizers, in the top
# and in every slice. Each gets a bound of one core period in place of an
# input delay, and no hold check.
set_max_delay 1111 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n pwr_good}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n pwr_good}]

# ------------------------------------------------------------------
# Clock crossings
# ------------------------------------------------------------------

# clk and ring_clk are asynchronous and meet only in two-flop handshakes.
# Each direction is bounded by one core period, without clock latency,
# so that the handshake data settles before the synchronized request, and
# the hold check is dropped.
set_max_delay 1111 -ignore_clock_latency -from [get_clocks clk]      -to [get_clocks ring_clk]
set_max_delay 1111 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk]      -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# ------------------------------------------------------------------
# slice.sdc: channel slice, functional clocks and budgets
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

# The SRAMs have a typical view only, so they take 10% in every corner
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeram_256x128]
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_128x64]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeram7_128x64]

# ------------------------------------------------------------------
# Drivers and loads
# ------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports {clk ring_clk}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports {
    rst_n ring_rst_n test_mode scan_en scan_in slice_id
    host_req_valid host_req_data
    chan_req_ready chan_cpl_valid chan_cpl_data
    copy_rd_valid copy_rd_data copy_wr_ready
    cbus_in_valid cbus_in_data
    move_desc_valid move_desc_data move_ptr_valid move_ptr
    move_cmd_valid move_cmd_code move_cmd_stripe rb_ready
    ring_in_valid ring_in_data
}]

# Each output group carries the largest wire and pin load that the top
# puts on it over the eight slices (run 12), so that the slice sizes its
# drivers and counts the wire in its output budgets
set_load 3  [all_outputs]
set_load 61 [get_ports {cbus_out_valid cbus_out_data}]
set_load 56 [get_ports {evt_valid evt_code evt_stripe}]
set_load 49 [get_ports {stat_total stat_hot_extent stat_hot_count stat_spare_extent stat_spare_valid}]
set_load 43 [get_ports {slice_ready ring_out_valid ring_out_data}]
set_load 39 [get_ports {copy_wr_valid copy_wr_data}]
set_load 32 [get_ports {scan_out}]
set_load 9  [get_ports {chan_req_valid chan_req_data chan_req_side}]
set_load 6  [get_ports {host_req_ready}]

source /opt/signoff/sdc.tcl

# ------------------------------------------------------------------
# clk: host ingress (north edge)
# ------------------------------------------------------------------

# Edge ports take the top's budget plus 115 ps of route to the far row
# and 30 ps for the clock arrival of the slice against the top
set core [at_mean_arrival clk]

set_input_delay  {*}$core -max 590 [get_ports {host_req_valid host_req_data}]
set_input_delay  {*}$core -min 0   [get_ports {host_req_valid host_req_data}]
set_output_delay {*}$core -max 700 [get_ports host_req_ready]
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

set_input_delay  {*}$core -max 645 [get_ports $channel_in]
set_input_delay  {*}$core -min 0   [get_ports $channel_in]
set_output_delay {*}$core -max 700 [get_ports $channel_out]
set_output_delay {*}$core -min 0   [get_ports $channel_out]

# ------------------------------------------------------------------
# clk: spine interface (south edge)
# ------------------------------------------------------------------

# Registered at both ends. The move and copy bus inputs are set by the
# clamp enable, which runs from rb_ready at the west end to the clamps at
# the centre, then 405 um on to the far slice.
set spine_in {
    cbus_in_valid cbus_in_data
    move_desc_valid move_desc_data move_ptr_valid move_ptr
    move_cmd_valid move_cmd_code move_cmd_stripe slice_id
}
set spine_out {
    evt_valid evt_code evt_stripe
    stat_total stat_hot_extent stat_hot_count
    stat_spare_extent stat_spare_valid slice_ready
}

set_input_delay  {*}$core -max 570 [get_ports $spine_in]
set_input_delay  {*}$core -min 0   [get_ports $spine_in]
set_input_delay  {*}$core -max 405 [get_ports rb_ready]
set_input_delay  {*}$core -min 0   [get_ports rb_ready]
set_output_delay {*}$core -max 245 [get_ports $spine_out]
set_output_delay {*}$core -min 0   [get_ports $spine_out]

# The copy bus select in the region adds an AND-OR level before its register
set_output_delay {*}$core -max 365 [get_ports {cbus_out_valid cbus_out_data}]
set_output_delay {*}$core -min 0   [get_ports {cbus_out_valid cbus_out_data}]

# ------------------------------------------------------------------
# clk and ring_clk: test ports
# ------------------------------------------------------------------

# test_mode and scan_en are static while clk runs at speed. They get no
# outside delay, so that the flow builds their trees without letting
# them limit the core clock.
set_input_delay  {*}$core -max 0   [get_ports {test_mode scan_en}]
set_input_delay  {*}$core -min 0   [get_ports {test_mode scan_en}]

# Chain 0 is on clk and chain 1 on ring_clk
set ring [at_mean_arrival ring_clk]

set_input_delay  {*}$core -max 840 [get_ports {scan_in[0]}]
set_input_delay  {*}$core -min 0   [get_ports {scan_in[0]}]
set_output_delay {*}$core -max 895 [get_ports {scan_out[0]}]
set_output_delay {*}$core -min 0   [get_ports {scan_out[0]}]
set_input_delay  {*}$ring -max 840 [get_ports {scan_in[1]}]
set_input_delay  {*}$ring -min 0   [get_ports {scan_in[1]}]
set_output_delay {*}$ring -max 895 [get_ports {scan_out[1]}]
set_output_delay {*}$ring -min 0   [get_ports {scan_out[1]}]

# ------------------------------------------------------------------
# ring_clk: register ring
# ------------------------------------------------------------------

set_input_delay  {*}$ring -max 4340 [get_ports {ring_in_valid ring_in_data}]
set_input_delay  {*}$ring -min 0    [get_ports {ring_in_valid ring_in_data}]
set_output_delay {*}$ring -max 4340 [get_ports {ring_out_valid ring_out_data}]
set_output_delay {*}$ring -min 0    [get_ports {ring_out_valid ring_out_data}]

# ------------------------------------------------------------------
# Asynchronous inputs
# ------------------------------------------------------------------

# Each reset reaches only its own two-flop synchronizer, so it gets a
# bound of one core period in place of an input delay, and no hold check.
set_max_delay 1111 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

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

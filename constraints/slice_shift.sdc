# ------------------------------------------------------------------
# slice_shift.sdc: channel slice, scan shift mode
# ------------------------------------------------------------------

# Times in ps, capacitances in fF.

# ------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------

# Shift holds test_mode and scan_en high, so every scan mux selects its
# chain input, the reset synchronizers are bypassed and the clock gates
# pass every edge
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# slice_id is tied to the channel number at the top and never changes.
# Its shift budget of 5.34 ns on scan_clk would break the one-period
# bound into the ring_clk registers that read it, so it is held here as
# a constant. Any value gives the same arcs, since it only feeds
# registers, and the functional modes time it.
set_case_analysis 0 [get_ports slice_id]

# ------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------

# The tester drives both clocks at 100 MHz. Chain 0 shifts on clk as
# scan_clk and chain 1 on ring_clk.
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
    rst_n ring_rst_n scan_in slice_id
    host_req_valid host_req_data
    chan_req_ready chan_cpl_valid chan_cpl_data
    copy_rd_valid copy_rd_data copy_wr_ready
    cbus_in_valid cbus_in_data
    move_desc_valid move_desc_data move_ptr_valid move_ptr
    move_cmd_valid move_cmd_code move_cmd_stripe rb_ready
    ring_in_valid ring_in_data
}]

# The top's loads, as in the functional modes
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
# scan_clk: chain 0 and the core ports
# ------------------------------------------------------------------

# The top's 5 ns shift budget plus 340 ps of route from its west edge
set scan [at_mean_arrival scan_clk]

set core_in {
    scan_in[0] slice_id
    host_req_valid host_req_data
    chan_req_ready chan_cpl_valid chan_cpl_data
    copy_rd_valid copy_rd_data copy_wr_ready
    cbus_in_valid cbus_in_data
    move_desc_valid move_desc_data move_ptr_valid move_ptr
    move_cmd_valid move_cmd_code move_cmd_stripe rb_ready
}
set core_out {
    scan_out[0] host_req_ready
    chan_req_valid chan_req_data chan_req_side
    copy_wr_valid copy_wr_data cbus_out_valid cbus_out_data
    evt_valid evt_code evt_stripe
    stat_total stat_hot_extent stat_hot_count
    stat_spare_extent stat_spare_valid slice_ready
}

set_input_delay  {*}$scan -max 5340 [get_ports $core_in]
set_input_delay  {*}$scan -min 0    [get_ports $core_in]
set_output_delay {*}$scan -max 5340 [get_ports $core_out]
set_output_delay {*}$scan -min 0    [get_ports $core_out]

# ------------------------------------------------------------------
# ring_clk: chain 1 and the register ring
# ------------------------------------------------------------------

set ring [at_mean_arrival ring_clk]

set_input_delay  {*}$ring -max 5340 [get_ports {scan_in[1]}]
set_input_delay  {*}$ring -min 0    [get_ports {scan_in[1]}]
set_output_delay {*}$ring -max 5340 [get_ports {scan_out[1]}]
set_output_delay {*}$ring -min 0    [get_ports {scan_out[1]}]

set_input_delay  {*}$ring -max 4340 [get_ports {ring_in_valid ring_in_data}]
set_input_delay  {*}$ring -min 0    [get_ports {ring_in_valid ring_in_data}]
set_output_delay {*}$ring -max 4340 [get_ports {ring_out_valid ring_out_data}]
set_output_delay {*}$ring -min 0    [get_ports {ring_out_valid ring_out_data}]

# ------------------------------------------------------------------
# Asynchronous inputs
# ------------------------------------------------------------------

# In test mode the tester drives both resets straight to the registers'
# reset logic. They stay asynchronous to the shift clocks, so each gets a
# bound of one core period and no hold check.
set_max_delay 1111 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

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

# ------------------------------------------------------------------
# settings.tcl: top layout settings by stage
# ------------------------------------------------------------------

set design_name  tisza_rbl
set layout_threads [expr {[info exists ::env(TOP_THREADS)] ? $::env(TOP_THREADS) : 8}]
set slice_master rbl_slice

# ------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------

# Fixed outline: four slices and three channels across, two slice rows
# and the spine up the middle. The floorplan stops when the slice's LEF
# is not the size these figures were planned for.
set die_width     764.0
set die_height    307.0
set core_margin   1.08
set side_margin   10.0
set channel_max   12.0

set planned_slice_width  177.12
set planned_slice_height 118.8

# Slice corners stand on 0.432 um in x (sites and M5 tracks, so the
# slice's M5 pins meet the top's tracks) and on row pairs in y.
set macro_grid_x  0.432
set macro_grid_y  0.54
set macro_halo    1.08

# Lower left corners of the west column and of both rows
set column_pitch  188.784
set west_x        10.368
set south_y       9.72
set north_y       178.74

# Ring order runs east along the north row and back west along the
# south row, so the ring closes at the controllers at the west end.
set north_row     {u_slice0 u_slice1 u_slice2 u_slice3}
set south_row     {u_slice7 u_slice6 u_slice5 u_slice4}

# Switched region at the centre of the spine. Its y edges lie on VSS
# rails, so no VDD rail is shared with an always-on row.
set region_name   PD_RB
set region_module u_region
set region_width  140.4
set region_height 28.08
set region_gap    1.08

# Always-on cells with a place of their own: the clamps and the
# region's clock gate in a band around the region, the ring and power
# controllers at the west end. The top registers float, since held at
# the west end their shadow outputs to the region crowded its east edge.
set band_patterns {u_clamp* u_region_clock_gate*}
set clamp_band    4.32
set west_patterns {u_ring_ctrl* u_power_ctrl* u_core_reset_sync*
                   u_ring_reset_sync*}
set west_length   86.4
set spine_edge_rows 8.1

# Channel rows stop short of the spine, where the buffers at the spine's
# edge would otherwise spill over and block the wires into the channel
set channel_clearance 35.0

# Rows along the north and south edges for the port buffers alone
set row_height    0.27
set port_rows     16

set tap_distance  25

# ------------------------------------------------------------------
# Layers and the chip's M7 tracks
# ------------------------------------------------------------------

set signal_layers  M2-M7
set clock_layers   M4-M7

# A third of M7 is kept for the chip: 41 of every 123 tracks, over the
# whole outline, from the west edge. The column pitch is 24 periods less
# 0.144 um, so every slice centre line falls 1.4 to 1.8 um into the
# free part of its period and the centre straps stand on it.
set m7_period      7.872
set m7_reserved    2.624
set m7_reserved_at 0.0

# ------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------

set pin_layer_horizontal M4
set pin_layer_vertical   M5

set north_ports {host_req_valid host_req_ready host_req_data}
set south_ports {chan_req_valid chan_req_ready chan_req_data chan_req_side
                 chan_cpl_valid chan_cpl_data copy_rd_valid copy_rd_data
                 copy_wr_valid copy_wr_ready copy_wr_data}
set west_ports  {clk ring_clk rst_n ring_rst_n pwr_good test_mode scan_en
                 scan_in scan_out ring_in_valid ring_in_data
                 ring_out_valid ring_out_data}

# ------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------

set rail_width        0.018
set rail_pitch        0.54
set m5_strap_width    0.12
set m5_strap_spacing  0.072
set m5_strap_pitch    2.16
set m5_strap_offset   1.5
set m6_strap_width    0.288
set m6_strap_spacing  0.096
set m6_strap_pitch    8.64
set m6_strap_offset   1.5

# One M7 strap in the free part of every period, VDD and VSS in turn,
# east of the place that the slice centre straps take
set m7_strap_width    0.544
set m7_strap_offset   6.512

# M8 and M9 carry power alone. A pair of 1.6 um straps every 5.2 um
# keeps the 1.0 um spacing of wide metal and stays under the 1.805 um
# width from which both layers ask for two cuts.
set m8_strap_width    1.6
set m8_strap_pitch    5.2
set m8_strap_offset   2.2
set m9_strap_width    1.6
set m9_strap_pitch    5.2
set m9_strap_offset   2.2

# Sign-off draws each slice's current from the middle of each of its M6
# supply pins, so a pair of VDD and VSS straps stands on every slice's
# centre line, which must keep the pair's half width and 0.1 um clear of
# the chip's bands
set centre_strap_reach 0.7
set centre_strap_width 0.544
set centre_strap_pairs 1
set m7_pair_spacing    0.072
set centre_clearance   [expr {(2 * $centre_strap_pairs * ($centre_strap_width + $m7_pair_spacing) - $m7_pair_spacing) / 2.0 + 0.1}]

set slice_strap_keepout 1.08

# Cut pitches that keep the stacked vias to the deck's spacing
set m6_m7_cut_pitch   {0.08 0.08}
set m8_m9_cut_pitch   {0.114 0.114}

# M8 and M9 take the extraction rules' values, which the platform lacks
set m8_resistance     8.4e-3
set m9_resistance     8.9e-3

# Bumps at 50 um pitch, centred in x, with the middle row on the
# region's centre line
set bump_pitch        50.0
set bump_pad          16.0
set feed_step         1.6
set bump_columns      15
set bump_rows         5

# ------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------

set place_density    0.30

# Spare cells: islands of 18 cells, one percent of each side's cells at
# least, every register within 40 um (Manhattan) of an island of its own
# supply, and islands 1.08 um clear of the slices (doc/plan.rst, spare
# cells). Islands are placed for 37 um, because legalization and repair
# move registers after global placement.
set spare_share        0.01
set spare_reach_um     37.0
set spare_macro_margin 1.08
set max_wire_length  600
set slew_margin      0
set feedthrough_slew 288

# Buffers at the spine's edge for slice outputs, inside its outer rows
set spine_buffer_cell  BUFx12f_ASAP7_75t_R
set port_buffer_cell   BUFx4f_ASAP7_75t_R
set crossing_port_cell BUFx6f_ASAP7_75t_R
set spine_edge_gap    0.54
set route_adjustment 0.25
set wns_target       -0.056

# ------------------------------------------------------------------
# Clock trees and repair
# ------------------------------------------------------------------

# Repairs take no thin cells, flops, clock gates or latches
set top_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFF* SDF* ICG* DHL* DLL*}

# The tree takes LVT buffers of x12 and x16 only. Its mean latency fell
# from 796 to 649 ps, and with it the spread that the 5% derates put
# between the launch and capture of port paths into the slices.
set clock_root_cell        BUFx24_ASAP7_75t_L
set clock_buffer_cells     {BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_cluster_size     24
set clock_cluster_diameter 60
# Skew limit at the registers, for the router's own tree option
set clock_max_skew         30
# Hold is repaired at the clock tree stage to the routed aim. The port
# paths into the slices (copy_rd_data into u_slice5 worst) take their
# hold buffers beside the port buffers, in the south edge rows, which
# are full there once routed. In release 2.0, with 10 ps here, the
# routed repair's hold rounds there were undone, a buffer put on such a
# path of the routed layout was legalized 83 um away, and those ports
# kept 13.9 ps at sign-off (run 17).
set hold_margin            20
set route_hold_margin      20
# Sign-off read routed setup 16 ps below the flow's extraction
set route_setup_margin     20

# ------------------------------------------------------------------
# Finish
# ------------------------------------------------------------------

# Each threshold flavor needs fillers of its own implant
set fill_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
                FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

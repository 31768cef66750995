# ------------------------------------------------------------------
# settings.tcl: slice layout settings by stage
# ------------------------------------------------------------------

set design_name rbl_slice

# ------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------

# Outline from the first synthesis at 53% utilization and 1.5:1, on
# whole sites (0.054 um) and rows (0.27 um)
set die_area  {0.0 0.0 174.096 116.1}
set core_area {1.08 1.08 173.016 115.02}

# Macros stand on a 2.16 um grid in y so that their M4 pins sit on M4
# tracks, and on 0.432 um in x (sites and M5 tracks).
set macro_halo 1.08

set counter_master fakeram_256x128
set counter_x      {10.368 38.016 65.664 93.312}
set counter_y      30.24

set stripe_master  fakeram7_128x64
set stripe_x       {78.624 104.112 129.6 155.088}
set stripe_y       2.16

set tap_distance   25

# ------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------

set pin_layer_horizontal M4
set pin_layer_vertical   M5

set pin_groups {
    top:112-172    {host_req_*}
    bottom:1-10    {ring_in_*}
    bottom:10-66   {clk ring_clk rst_n ring_rst_n test_mode scan_en scan_in* scan_out*
                    slice_id* rb_ready slice_ready chan_* move_* evt_* stat_*}
    bottom:66-163  {copy_* cbus_*}
    bottom:163-173 {ring_out_*}
}

# ------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------

# The M5 offset keeps every strap clear of the ends of the SRAM supply
# bars, where no via fits and pdngen leaves the crossing open.
set rail_width       0.018
set rail_pitch       0.54
set m5_strap_width   0.12
set m5_strap_spacing 0.072
set m5_strap_pitch   2.7
set m5_strap_offset  1.116
set m6_strap_width   0.288
set m6_strap_spacing 0.096
set m6_strap_pitch   5.4
set m6_strap_offset  0.513

# ------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------

set place_density   0.55
set signal_layers   M2-M6
set clock_layers    M4-M6
set scan_band       10.8
set max_fanout      32

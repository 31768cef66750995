# ------------------------------------------------------------------
# settings.tcl: slice layout settings by stage
# ------------------------------------------------------------------

set design_name rbl_slice

# ------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------

# The outline is fixed at 177.12 x 118.8 um, the size that the top is
# laid out for, with the core 1.08 um inside for the end caps and edge
# pins. It holds the netlist of the plan at 53% utilization (standard
# cells after the scan swap, taps and SRAMs over the core). The
# floorplan stops where a netlist would put it more than 3 points off.
set die_width          177.120
set die_height         118.800
set edge_margin        1.08
set target_utilization 0.53
set utilization_band   0.03

set die_area    [format "0.0 0.0 %.3f %.3f" $die_width $die_height]
set core_area   [format "%.3f %.3f %.3f %.3f" $edge_margin $edge_margin \
                    [expr {$die_width - $edge_margin}] [expr {$die_height - $edge_margin}]]

# Macros stand on a 2.16 um grid in y so that their M4 pins sit on M4
# tracks, and on 0.432 um in x (sites and M5 tracks). The counter SRAMs
# keep their places from the west edge and sit flush with the north
# edge of the core. The stripe SRAMs sit flush with the south edge and
# keep their places from the east edge.
set macro_halo 1.08

set counter_master fakeram_256x128
set counter_pitch  27.648
set counter_x      [lmap index {0 1 2 3} {format %.3f [expr {10.368 + $index * $counter_pitch}]}]
set counter_y      [format %.3f [expr {2.16 * floor(([lindex $core_area 3] - 84.0) / 2.16)}]]

set stripe_master  fakeram7_128x64
set stripe_pitch   25.488
set stripe_east    [expr {0.432 * floor(([lindex $core_area 2] - 16.72 - $edge_margin) / 0.432)}]
set stripe_x       [lmap index {3 2 1 0} {format %.3f [expr {$stripe_east - $index * $stripe_pitch}]}]
set stripe_y       2.16

set tap_distance   25

# ------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------

set pin_layer_horizontal M4
set pin_layer_vertical   M5

# Spans in um. The east groups follow the die's east edge.
set east [expr {round($die_width)}]
set pin_groups [list \
    top:[expr {$east - 62}]-[expr {$east - 2}]   {host_req_*} \
    bottom:1-10                                  {ring_in_*} \
    bottom:10-66                                 {clk ring_clk rst_n ring_rst_n test_mode scan_en scan_in* scan_out*
                                                  slice_id* rb_ready slice_ready chan_* move_* evt_* stat_*} \
    bottom:66-[expr {$east - 11}]                {copy_* cbus_*} \
    bottom:[expr {$east - 11}]-[expr {$east - 1}] {ring_out_*}]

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

# Spare cells: islands of 18 cells, one percent of the slice's cells at
# least, and every register within 40 um (Manhattan) of an island
# (doc/plan.rst, spare cells). Islands are placed for 37 um, because
# legalization and repair move registers after global placement.
set spare_share     0.01
set spare_reach_um  37.0

set input_port_buffer  BUFx2_ASAP7_75t_L
set output_port_buffer BUFx8_ASAP7_75t_L

# ------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------

# Skew and slew in ps. The slew aim at SS keeps the clock pins under
# the specification's 60 ps at TT.
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_buffers     {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_max_skew    25
set clock_max_slew    60
set sram_clock_buffer BUFx12f_ASAP7_75t_L
set repair_corners    {SS FF}

# Hold keeps 6 ps beyond the SDC's 8 ps uncertainty, because flat timing
# reads hold inside the slice 4 to 6 ps worse than the slice alone.
set setup_margin      10
set hold_margin       6

# The routed repair of the ECO stage keeps the setup margin that release
# 1.1 signed off (+50 ps at SS): a path below it is sized or swapped to
# a faster flavor on the routed database. With the spare islands in, the
# tree's leaves put the halving carry chain of the counter banks 39 ps
# later at launch than at capture, and the chain's 16 RVT majority gates
# fell to +41 ps, above the earlier stages' 10 ps aim (run 16).
set eco_setup_margin  50

# ------------------------------------------------------------------
# Routing and fill
# ------------------------------------------------------------------

set route_bottom_layer M2
set route_top_layer    M6

# A gap takes the fill of its neighbours' threshold flavor
set filler_cells {}
foreach flavor {L R SL} {
    foreach kind {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend filler_cells ${kind}_ASAP7_75t_$flavor
    }
}

# ------------------------------------------------------------------
# floorplan_targets.tcl: floorplan and scan targets of each level
# ------------------------------------------------------------------

# Utilization counts cells, taps and macros over the core area. The
# target is met at the floorplan; the tolerance leaves room for the scan
# flops, which are larger than plain ones, and for the repair buffers.
#
# Pin sides are matched in order, and the first pattern that names a
# port gives its edge. Chain clocks list the clock port of each chain;
# a hardened block's chain j runs on its own pin of that clock.

dict set targets slice {
    utilization        53.0
    tolerance          8.0
    aspect             1.5
    aspect_tolerance   0.02
    macros             {fakeram_256x128 4 fakeram7_128x64 4}
    orientation        R0
    pin_sides          {host_req_* north * south}
    chain_clocks       {clk ring_clk}
    scan_master        SDFH*
    flop_master        {^(DFF|SDF)}
    sync_first_stage   {(^|\.)stage1(\[[0-9]+\])?$}
    top_layer          M6
    m7_reserved        0.0
    channel_max        {}
}

dict set targets top {
    utilization        {}
    tolerance          {}
    aspect             {}
    aspect_tolerance   {}
    macros             {rbl_slice 8}
    orientation        R0
    pin_sides          {host_req_* north chan_* south copy_* south * west}
    chain_clocks       {clk ring_clk clk ring_clk clk ring_clk clk ring_clk clk ring_clk
                        clk ring_clk clk ring_clk clk ring_clk clk ring_clk}
    block_chain_clocks {clk ring_clk}
    scan_master        SDFH*
    flop_master        {^(DFF|SDF)}
    sync_first_stage   {(^|\.)stage1(\[[0-9]+\])?$}
    top_layer          M7
    m7_reserved        0.3333
    channel_max        12.0
}

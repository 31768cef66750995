==================================
Run 02: first placement of the top
==================================

The top was placed first with a provisional slice view (the slice's
placed LEF and a Liberty view with plain register timing), then with the
placed slice's own abstract (SS view). The top netlist was synthesized
with u_region kept as a module (6,447 cells, 1,301 registers). Floorplan, grid and placement took about 24 s on 4 threads.
Timing is at SS with 5% OCV and the specification's uncertainty, with
ideal clocks.

Cause and fix
-------------

Global routing first overflowed in the south margin (69,140). Each
column's south edge was split in halves between its two channels, so the
south-row slice's channel wires jogged along the margin, and repair had
filled the margin with repeaters next to the slices' pin edges. Both
channels of a column now share its span, and the margins above and below
the slice rows have no rows, which also holds repeaters to the spine and
the channels.

The region's VSS grid was cut off from the core's::

    [WARNING PSM-9098] Cut off from the main part of net VSS: 1 part(s) with
    657 cell and 0 block pins. The largest: (305.802, 131.201) -
    (446.202, 171.199) um

pdngen trims the core grid at the region's edge and joins neither grid to
the other. The region's straps now stand on the core's tracks and the
facing VSS strap ends on M8 and M9 are joined (26 joins). A region box
that ended on its outer VSS rails left them to neither grid, and the
region's top row read a 26% VSS drop; the box now reaches past them.

Paths from the region to the south-row slices missed by 129 ps. Repair
gave each new buffer its driver's group, so the clamps' repeaters were
held in the clamp band and drove 360 um of wire to the slice pin::

    72.7   49.9  226.7  840.1 v load_slew11132/Y (BUFx12f_ASAP7_75t_SL)
          660.2  218.4 1058.5 v u_slice7/move_cmd_stripe[13] (rbl_slice)

Such buffers are now let go of the always-on groups before each
legalization.

The table gives the figures before and after these fixes.

=====================================  =========  ========
Figure                                 Before     After
=====================================  =========  ========
Global route overflow (first view)     69,140     257
Top registers to slices, worst slack   -129 ps    +21 ps
Slices to top registers, worst slack   -5 ps      +34 ps
VSS parts                              2          1
Setup WNS                              -0.266 ns  -0.288 ns
Cells after repair                     26,369     27,364
SLVT share                             16.1%      15.4%
=====================================  =========  ========

Open
----

Placed timing misses the target of -0.056 ns. Every failing path starts or
ends at a port: test_mode (-283 ps), scan_en (-224 ps) and rst_n (-208 ps)
into the far slice, where the slice's view asks 900, 796 and 916 ps of
setup; chan_req_ready into a north-row slice (-156 ps, 380 ps of setup);
and a slice's scan output to the west edge in the functional budget
(-139 ps).

With the slice's placed view in place of the first one, repair adds
about 21,000 buffers (27,364 cells against 6,447 synthesized), 6,100 of
them in the channels, and global routing overflows again (92,738, of which
40,213 vertical in the channels). Channel density limits and fewer
long-wire repairs are the next work.

The IR figure is not settled. With the top's cells alone the drop is 1.18%
on VDD, 1.05% on VSS and 0.34% on VDD_RB, at a pre-tree hot spot. With the
slices loaded, analyze_power_grid puts each slice's current on one node
and reads 2.9% on VDD, which the sign-off check is to replace. The top has
not been routed, and no DRC has been run on its grid.

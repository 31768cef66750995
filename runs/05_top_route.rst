==================================
Run 05: top clock tree and routing
==================================

These runs took the top from its placement to a routed layout, with the
slice's routed abstract. The slice view changed three times during the
runs (174.096 x 116.1, 174.528 x 117.18 and 177.12 x 118.8 um), so the
flow now lays the top out on its own copy of the slice's LEF and
Liberty, taken again only when their content changes, and derives the
outline from that LEF. The figures of the last run are for the slice of
177.12 x 118.8 um (die 764 x 307 um) with an insertion delay of 286 ps
in its slow view. Each stage ran on 6 threads.

Port buffers and placement overflow
-----------------------------------

Sign-off's electrical check asks for a buffer at every port that
switches. The first try kept four rows along the north and south edges
as fences for the port buffers and inserted them right after global
placement. Overflow rose from 102 to 9,512, almost all of it vertical in
the channel below the region::

    channel        Vertical   edges   3364 overflow    8222

Two causes were found. The empty fence rows changed global placement,
which spread cells into them and had to move them out again, so the rows
are now blocked until the port buffers come, and the buffers come after
the placement's repairs. The larger cause was older. Legal placement
keeps every other cell out of a group's box, inclusive ones too, and the
region with its clamp band reached within 1.08 um of the spine's south
edge. The buffers at the spine's edge of the two middle columns, and
those of the first column under the west end's box, were pushed along
the edge, up to the box at x 96.8 um, and repair strung buffers after
them through the channels::

    spine_edge259 BUFx10_ASAP7_75t_L at 96.768,167.94
    spine_edge5693/Y (BUFx3_ASAP7_75t_R) 191,10 -> load_slew9553/A 191,136

The region holds a fifth of its box in cells, so it was cut from 39.96
to 28.08 um in height, and the west end's box now stops 8.1 um short of
both spine edges. Three seeds then all routed globally without
overflow.

After the clock tree
--------------------

Hold repair at the fast corner adds about 1,800 buffers, most of them on
the ports into the slices (about 21 ps each). They joined no group, and
legal placement put them in the nearest channel, from where their wires
ran back along the south margin::

    net15116: input15136/Y 133,1 -> hold17723/A 186,17
    south_margin   Horizontal edges   1517 overflow    5015

A buffer that hangs on a port or a port buffer, with its other pins
near the same edge, now joins that edge's fence next to what it hangs
on. With 8 edge rows the fences were full to 87% over 20 um where the
pins crowd at a column's east end, and the margin still overflowed by
2,600. With 16 rows it came to 3 or 4 tracks, on edges of no capacity
over a slice.

A first version of the region's tree adoption took every buffer whose
loads lay in the region, the data repeaters into it too (3,862 cells),
and setup fell to -0.295 ns. It now takes only buffers on clock nets.

Routing
-------

The first detailed route left 1,078 markers, 761 of them at y 175.9 um,
the north-row slices' south edge, where the core's M5 and M6 straps
ended at the slice and the wires into the slice pins turned::

    violation type: Corner Spacing
        srcs: net:VSS net:spine_edge942
        bbox = (35.2320, 175.9080) - (35.2320, 175.9090) on Layer M5

The core's straps below M7 now stop 1.08 um short of the slices' north
and south edges. The next route left 8 markers, all end-of-line
keep-outs of VSS alone on M2 at the region's four corners, where the
rails on its edges ended at the side gaps. Those rails are now carried
across the gaps. The route after that closed with no marker.

Timing after routing was first read without parasitics, because the
extraction's result reaches the timer only through SPEF, and showed a
false hold miss of 49 ps. Read through SPEF, hold into the slices failed
by 0.9 ps at 15 endpoints, and 169 pins broke a slew or load limit. The
router's own repair on extracted parasitics now runs after detailed
routing, and its three rounds took the pins at a limit from 170 to 17,
setup from -122.6 ps to -24.0 ps and hold from +6.3 ps to +4.0 ps
(the router's lines are in tools/log_excerpts.rst, section 6).

OpenROAD's placement check, which sign-off runs, stopped with an index
out of range on the fence of the north port rows::

    RESULT 1 vector::_M_range_check: __n (which is 1128) >= this->size() (which is 845)

The north edge keeps its rows but no fence. The same check also reports
every member of PD_RB, CLAMP_BAND and WEST_END as outside its region
(4,891 cells, 3,887 on the committed placement), although the cells lie
inside the boxes, for example rebuffer11316 at (351.0, 139.32) in PD_RB
(311.8 to 452.2, 139.19 to 167.54).

Figures
-------

The figures of each step are given in this table. Timing is at SS for
setup and FF for hold, in func_on, with 5% OCV and the specification's
uncertainty.

==================================  ========  ========  =======  =======  =======
Run                                 Cells     Overflow  Setup    Hold     Markers
                                                        WNS ns   WNS ns
==================================  ========  ========  =======  =======  =======
Committed placement, no port bufs   15,259    102       -0.051   n/k      n/k
Port fences of 4 rows, early        19,650    9,512     -0.140   n/k      n/k
Port buffers after repair           19,142    7,430     -0.031   n/k      n/k
Region 28.08 um, west end inset     18,271    0         -0.019   n/k      n/k
Placement, 16 rows, final slice     15,951    0         +0.074   +0.038   n/k
Clock tree, hold buffers in chans   18,445    7,180     -0.150   +0.004   n/k
Clock tree, buffers in fences       18,056    4         -0.018   +0.001   n/k
Route, straps to the slice edges    n/k       3         n/k      n/k      1,078
Route, strap keep-out               n/k       4         n/k      n/k      8
Route, VSS rails across the gaps    n/k       4         n/k      n/k      0
Final placement, north rows free    15,839    0         +0.064   +0.037   n/k
Final clock tree                    17,045    n/k       -0.029   +0.001   n/k
Final route, repaired, extracted    n/k       4         -0.025   +0.005   0
==================================  ========  ========  =======  =======  =======

Placement hold is with ideal clocks. Overflow above the placement rows
is that of global routing after the clock tree, and n/k marks a figure
that was not kept.

The final run took 44 s for placement, 27 s for the clock tree, 7.3
minutes for routing and its repair, and 15 s for fill and the final
views, on 6 threads. At the slow corner the routed setup TNS is
-0.105 ns over 16 endpoints, all of them ports into the slices
(copy_wr_ready into u_slice3 is the worst). The clk tree has a skew of
7 ps at its sinks by the tree builder, and its registers lie 131 ps
apart by the timer with the region's clock gate included.

Sign-off on the routed layout
-----------------------------

The checks that ran on the final layout gave these results.

===========  ==========================================================
Check        Result
===========  ==========================================================
ir           VDD 0.218%, VDD_RB 0.316%, VSS 0.372% (limit 1.8%), with
             the top's own cells only; the slices then counted 0 mW
grid         every supply net passes
macros       passes
clocks       passes (24 items)
sdc          passes (33 items)
constrained  passes (26 items)
exceptions   passes (3 items)
antenna      passes (the kit has no antenna rules)
placement    check_placement fails its region check on 5,253 group
             members that lie inside their boxes (see above)
slack        setup -34 ps at SS (scan_in[8] to u_slice4 in the
             functional modes, 11 endpoints, -0.165 ns in all); hold
             -1.2 ps at FF (copy_wr_ready[7] to u_slice7, 1 endpoint)
electrical   a buffer at every switching port passes; slew over
             320 ps at 45 pins at SS, 10 at TT, 3 at FF (worst
             load_slew18469/A 0.692 ns, u_ring_reset_sync.u_test_mode_inv/Y
             0.596 ns)
===========  ==========================================================

grid, macros, antenna, ir, clocks, sdc, constrained and exceptions fail
only on their rows in the pending list, under which nothing fails.
routing had not ended when these notes were written, and its tiles
had reported 5 to 28 markers each before the removal of false markers
at tile edges. The router's own final check reported none.

Open
----

Global routing after the clock tree keeps 3 to 4 tracks of overflow on
two gcell edges just below the south-row slices, where clock leaves and
crossings turn into the slice pins, which detailed routing clears.
The route stage still fails its own verdict on that. The merged GDS
(build/top/final.gds) takes the slice's GDS as it stood when the top
was merged, checked only by its LEF being the one the top was laid out
with.

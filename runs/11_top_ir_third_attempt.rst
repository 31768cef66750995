=====================================================
Run 11: the top's static drop, third attempt
=====================================================

The top of Run 09 was open on static drop: 2.35% on VDD (16.4 mV at
u_slice4) and 2.21% on VSS (15.4 mV at u_slice7), against the top's
1.8% of 0.7 V (12.6 mV). These runs changed the chip's M7 bands, the
top's outline settings and the bump array, and took the top from its
floorplan to GDS again with the netlist, slice views and settings of
Run 09 otherwise unchanged, on 8 threads. Sign-off ran its ir check
alone on each layout, and its slack and electrical checks on the last.

1 Cause
=======

Sign-off draws each slice's current (52.56 mW from the slice's own run)
from the middle of each of its M6 supply pins, so every column has a
VDD and VSS strap pair on M7 next to its centre line. The chip's bands
were 3.2 um wide every 9.6 um from the west edge. The column pitch of
188.784 um is 19 periods and 6.384 um, so the centre lines of the four
columns stood about 3.2 um apart in phase, and a band of 3.2 um in every
9.6 um had to cover one of them. The first and last columns' lines lay
2.93 and 2.88 um into a band, their pairs stood 0.6 to 1.3 um east of
it, and those columns read 14.4 to 16.4 mV against 5.7 to 9.8 mV where
the pair stood on the line.

2 Band pattern
==============

A band period that nearly divides the column pitch gives all four
columns one phase. The pitch is 2,949.75 M7 tracks (0.064 um), which no
period of whole tracks divides, and 983.25 units of three tracks, where
983 is prime and 984 is 24 x 41. A period of 41 such units (123 tracks)
therefore leaves the columns 0.144 um apart in phase::

    period      123 tracks = 7.872 um, band 41 tracks = 2.624 um
    pitch       188.784 um = 24 x 7.872 um - 0.144 um
    first band  at the die's west edge (x 0), on the track grid
    centres     98.928, 287.712, 476.496, 665.280 um
    in period   4.464, 4.320, 4.176, 4.032 um (free part 2.624 to 7.872 um)

The bands keep 3,984 of the 11,938 tracks (33.4%), and every 7.872 um
of the outline holds 41 kept tracks. The column pitch and the die stay as
they were. A column pitch of whole tracks (188.352 um, 27 x 109 tracks)
would have allowed periods of 81 or 327 tracks only, and cost 0.432 um
of every channel. Each pair now stands with its middle on its centre
line (the straps 0.308 um to each side), 1.41 to 1.84 um east of the
nearest band, and the regular straps moved to 6.512 um in each period,
east of the pairs. Over a slice about 1,620 of the 2,767 M7 tracks stay
free for signals, against 1,629 to 1,667 before.

The floorplan stage stops when the bands are not whole tracks, are not
a third of each period, or come within the pair's half width and
0.1 um of a centre line. The floorplan check reads the bands back from
the DEF and fails on bands off the track grid or irregular, and on a
centre line within that distance of a band. It failed as it should on
the DEF of Run 09 (six centre lines within 0.68 um of a band) and on a
DEF with one band moved by 0.028 um (off the tracks, irregular).

The outline itself is now fixed in the top's settings: the die of
764 x 307 um, the column pitch of 188.784 um and the lower left corners
of the west column (x 10.368 um) and of both rows (y 9.72 and
178.74 um), the same figures that the derivation from the slice's LEF
gave. The floorplan stage stops when the slice's LEF is not
177.12 x 118.8 um, and stopped as it should on a LEF of
177.984 x 118.8 um. It also stops on a channel over 12 um or a corner
off its grid.

3 Drop after the new bands
==========================

With the new bands alone (bump array of Run 09), sign-off's ir check
read::

    fail drop/VSS: 1.8321 % (at most 1.8), 12.8 mV at u_slice4 (665.28, 68.013)

VDD passed at 1.75% (12.24 mV at u_slice4) and VDD_RB at 0.20%.

3.1 Breakdown
-------------

The drop at the slices' centre nodes was split by analysing the same
layout and inputs (sign-off's instance power, the slices' 52.56 mW, the
kit's resistances and the bump list) with one group of layers at 1% of
its resistance at a time. The base case gave sign-off's figures to the
0.01 mV. The table gives VSS at the worse slice of each column.

=========================  ========  ========  ========  ========
Layers at 1%               u_slice7  u_slice6  u_slice5  u_slice4
=========================  ========  ========  ========  ========
none (as built)            11.72     7.99      9.16      12.82
M9                         6.36      3.12      4.03      7.32
V7 and V8                  9.93      6.71      7.67      10.77
M8                         3.50      3.48      3.49      3.50
M7                         7.75      3.22      5.10      9.05
V6                         10.79     6.59      8.01      11.88
M6                         3.35      2.99      3.08      3.41
M1 to M5 and their vias    11.17     7.76      8.88      12.19
=========================  ========  ========  ========  ========

The parts do not add up, since the grid is a mesh, but they show where
the drop lies. With either horizontal layer ideal, M8 or the slices' own
M6 pins, every slice falls to 2.3 to 3.5 mV, so about 9 mV of the worst
column lies in carrying the current sideways to the centre line. M9
comes next (5.5 mV at u_slice4), then the M7 straps (3.8 mV), the M7 to
M9 vias (2.1 mV) and V6 (0.9 mV). Only the sideways part depends on the
column: the slice centre lines stood 14.8, 3.5, 7.7 and 18.9 um from the
nearest bump column (the array centred at x 384.18 um), and the drop
followed that order.

3.2 Bump array
--------------

The bump pitch of 50 um is the package's, so the array was moved in x
instead. The centre lines fall at 48.928, 37.712, 26.496 and 15.280 um
modulo 50 um; a bump column at 32.104 um modulo 50 um leaves every line
within 16.824 um of one (5.6 um for the middle columns), against
18.9 um before. The array now stands at x 382.104 um (bump columns from
32.104 to 732.104 um), 2.076 um west of its former place. The power grid
stage derives that place from the slice positions. Every pad still
covers two or three M9 straps of its own net, which gives 990 feed
points on VDD, 1,040 on VSS and 50 on VDD_RB. The analysis above gave
11.75 mV at u_slice4 on VSS with the moved array, and 12.51 mV at
u_slice7 with it moved 4.0 um.

4 Result
========

The last layout, with the new bands and the moved bump array, was
judged by sign-off's ir check alone::

    FAIL  ir           3 of 4 items passed, 1099 s
            fail pending/*: nothing fails under the pending row top:ir: remove the row
            note: static, with ideal supplies: VDD at the 990 points of power.sources; VDD_RB at the 50 points of power.sources; VSS at the 1040 points of power.sources

Every rail passed, and the pending row has been removed. The table gives
the worst drop of each rail, at u_slice4 on VDD and VSS in the last two
columns and at u_slice7 on VSS in Run 09.

========  ==================  ==================  ==================
Rail      Run 09              New bands           New bands, array
                                                  moved
========  ==================  ==================  ==================
VDD       2.35% (16.4 mV)     1.75% (12.24 mV)    1.75% (12.25 mV)
VSS       2.21% (15.4 mV)     1.83% (12.83 mV)    1.68% (11.75 mV)
VDD_RB    0.23% (1.64 mV)     0.20% (1.40 mV)     0.21% (1.48 mV)
========  ==================  ==================  ==================

The slices of the first and last columns now read 11.0 to 12.25 mV and
those of the middle columns 5.6 to 9.4 mV. VDD gained nothing from the
moved array at the outer columns (u_slice4 12.24 to 12.25 mV) and
keeps 0.35 mV to the limit; VSS keeps 0.85 mV. runs/top_ir_vdd.png is
the VDD map of the last layout (scripts/ir_drop_map.py, make
top-ir-picture, from sign-off's voltage file), with the slices in the
colour of their centre nodes, the cells as points and VDD's feed points
in black. The colour scale runs from no drop to the 12.6 mV limit.

The own region-off check (make ir-region-off) on the last layout, with
VDD_RB cut and the power of the flat netlists at TT, passed::

    VDD, region off (estimate)         mV        %  limit %
    at peak power                    7.69    1.221     1.80
    PASS region-off IR: 1.221% of 0.63 V within the top's 1.80%

against 1.691% in Run 09.

5 Global route overflow
=======================

The global route stays open. The table gives the overflow that the
route stage reports, on the first global route and after the incremental
route of the hold repair, which is the stage's figure.

==========================  ==========  ==========
Layout                      First       Stage
==========================  ==========  ==========
Run 09                      7           7
New bands (both layouts)    1           3
==========================  ==========  ==========

In Run 09 the overflow lay on M5 (4 tracks), M7 (2) and M6 (1), at the
south mouths of the channels and on M7 over the south-row slices just
north of their south edges::

    [INFO GRT-9011] Tightest area (404.7, 10.3) (407.0, 12.5) um: 125% of what detailed routing can fill

The south-row slices' spine wires and the north-row channel wires rise
on M7 at the slices' south pins, and a third of those pins lie under a
band (1,303 to 1,332 of the 3,872 pins of four columns, whatever the
band's phase), so their wires step aside on M5 and M6 below the slice
edge. With the new bands the first route leaves one track on one M7
edge over u_slice7, next to a band::

    [INFO GRT-9010] 1 gcell edges exceed the adjusted capacity by 1 tracks; all have free tracks.
    [INFO GRT-9011] Tightest area (87.8, 10.3) (90.1, 12.5) um: 117% of what detailed routing can fill

Every edge still has free tracks, and detailed routing ends with no
marker. Global routes of the clock-tree database with M7's derate at
0.15 or 0.10 in place of 0.25 drew more wires onto M7 over the slices
and left 5 and 1 tracks over, at the centre line of column 1, so the
derate was kept. The route stage is unchanged.

6 Timing
========

Sign-off's slack and electrical checks on the last layout read::

    fail setup/func_on/SS: -0.020423 ns (at least 0), chan_req_ready[0] to u_slice0/chan_req_ready; 1 of 6501 endpoints miss, by 0.02042 ns in all
    fail setup/func_off/SS: -0.020423 ns (at least 0), chan_req_ready[0] to u_slice0/chan_req_ready; 1 of 4821 endpoints miss, by 0.02042 ns in all
    fail slew/func_on/SS: 24 pins over; worst u_slice4/cbus_in_data[87] 0.3886 ns (at most 0.3198)

========================  ==================  ==================
Figure                    Run 09              Run 11
========================  ==================  ==================
Setup slack (SS)          +0.003 ns           -0.020 ns (1 path)
Hold slack (FF)           +0.007 ns           +0.008 ns
Pins over the slew limit  55 / 16 / 14        24 / 11 / 8
(SS / TT / FF)
========================  ==================  ==================

The bands changed the placement (the placed setup went from +0.063 to
+0.077 ns, with one placed overflow track), and the clock tree built on
it reached the top's registers later. The input delay of
chan_req_ready[0] counts from their mean arrival, which rose from 646.3
to 672.1 ps at SS by the router's timing, while u_slice0's clock pin
rose from 341.6 to 348.2 ps, so the one port path into u_slice0 lost
about 20 ps with its own delay unchanged (83 ps of buffer and wire).
The grid itself adds no cell. Balancing the slices' clock pins against
the top registers' mean in the tree stage is the fix, which lies outside
these runs. Setup is therefore worse than in Run 09 and the layout is
not ready for sign-off on timing.

7 Not run
=========

The layout was built with the flow of Run 09, without the routed ECO
stage and the fitted wire values that the flow has since taken. Sign-off
ran only its ir check on both layouts and its slack and electrical
checks on the last; placement, routing, grid, drc, lvs and the rest were
not run. The drop breakdown is an analysis of its own with sign-off's
inputs, not a sign-off figure. The global route overflow stays open,
and runs/README.rst has no row for this run yet.

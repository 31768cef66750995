===================================================
Run 07: the top's placement, grid and timing misses
===================================================

These runs took the top of Run 06 from its floorplan to a routed layout
again, with the slice's views unchanged (177.12 x 118.8 um, insertion
delay 281 ps in its slow view), and closed what its sign-off had left
open on the layout. The netlist is the committed one, with one clamp
enable register in the power controller. Each stage ran on 8 threads.
Sign-off ran only the checks named below, each on its own.

1 Legal placement
=================

OpenROAD's check_placement, which sign-off runs on the DEF, reported
every member of PD_RB, CLAMP_BAND and WEST_END outside its region,
although each lay inside its box::

    [WARNING DPL-0008] Region placement check failed (5054).
     clkbuf_0__02768_
     rebuffer11163

Only the south port fence passed. The check numbers the rows by the
row positions that exist and maps a group's box onto rows by row height.
The top has no rows under the slices, in the north and south margins or
at the channel ends, 289 positions in all, of which 145 lie below the
spine, so the boxes in the spine were read about 39 um off, more than
the height of any of them. Boxes whose edges were moved onto row edges, or
groups made exclusive, failed alike. With a one-site row added at each
empty position on the same DEF, the check passed with no other change,
and the early tap rule still passed.

The finish stage now adds these rows after fill, under a slice where
one covers the position and otherwise at the west end of the margin, so
that nothing is placed in them. The same check also explains the index
error of Run 05 on a fence in the north rows.

2 IR drop
=========

2.1 Cause
---------

Sign-off draws each slice's current (52.5 mW) from the middle of each
of its 22 M6 supply pins of a net. The voltage file shows one node per
slice at its centre line, and the current reached it along the pin from
the M7 straps on either side::

    M6,476.4960,202.3170,M6,486.1280,202.3170,2.803e-03

With one M7 strap of a net every 19.2 um, the nearest one was up to
9.6 um away on 0.288 um of M6, which alone gave most of the 43.8 mV on
VDD at u_slice2. The rest came from the bumps. Each bump fed its M9
straps at one point each (1.6 um square), so that 8 mA a point entered a
strap of 0.25 ohm/um, and the M8 and M9 mesh (1.6 um every 10 um) is
thin in sign-off's resistance (0.4 ohm a square). The M6 to M7 via had
6 cuts (cut pitch 0.34 um across), 1.4 ohm for up to 3.4 mA.

2.2 Changes
-----------

The table gives the changes to the grid, each measured on the routed
layout of Run 06 with its grid replaced and the bump list that goes
with it (sign-off's resistances, its slice and cell power).

============================================  ========  ========
Grid                                          VDD %     VSS %
============================================  ========  ========
Run 06 (sign-off)                             6.26      7.31
Feed points along the straps under pads       n/k       5.19
Centre straps, M8/M9 at 5.2 um, cuts 80 nm    2.35      2.20
Centre straps of 0.288 um in place of 0.544   2.34      2.32
============================================  ========  ========

A bump now feeds every M9 strap of its net that lies wholly under its
16 um pad, at points 1.6 um apart along the pad's length (980 points on
VDD, 1,010 on VSS, 60 on VDD_RB). M8 and M9 carry a pair of 1.6 um
straps every 5.2 um instead of 10 um, which keeps the 1.0 um spacing of
wide metal and stays below the 1.805 um width from which both layers
ask for two cuts. With 2.0 um straps OpenROAD's grid builder left
2,521 M8 to M9 vias out. The M6 to M7 vias use a cut pitch of 80 nm both
ways (21 cuts), which keeps V6's 45 nm spacing.

Each slice column gets a VDD and a VSS strap next to its centre line.
The centre lines of the first and last columns fall inside the chip's
M7 bands (2.93 and 2.88 um into a 3.2 um band), so their pairs stand
east of the band, 0.64 and 1.26 um (first column) and 0.70 and 1.32 um
(last column) from the centre. pdngen drops without a word a strap that
stands within 0.1 um of another stripe's strap, so a pair is one stripe
at the deck's spacing, a single strap keeps 0.2 um from the regular
straps, and the stage fails when a centre strap is missing.

2.3 Result
----------

Both rails still miss the 1.8%. The drop is now worst where the centre
strap had to stand more than 1 um off the centre line::

    u_slice0 14.4  u_slice1 11.3  u_slice2 13.4  u_slice3 16.1  (VDD, mV)
    u_slice4 16.4  u_slice5 13.8  u_slice6 11.6  u_slice7 14.9

Columns whose strap stands within 0.1 um of the centre read 5.7 to
9.8 mV, so the grid can meet the limit only where the chip's bands leave
the slice's centre line free. The figures above are from the layout's
own grid and bump list with the activity of Run 06, and sign-off's ir
check has not run on this layout.

3 Copy bus broadcast and port crossings
=======================================

The slowest path of Run 06 left the clamp enable tree, passed a clamp
and three repair buffers along the spine and crossed u_slice4 from a
BUFx2 at the spine's edge::

    u_clamp_cbus.g_bit[113].u_and/Y (AND2x2)  1.2410
    spine_edge6007/Y (BUFx2_ASAP7_75t_L)      1.6530
    u_slice4/cbus_in_data[113] (rbl_slice)    1.8297   slew 0.6245

Repair had sized 2,900 of the 4,052 buffers at the spine's edge down to
BUFx2 and BUFx3 by the final layout (7 kept their BUFx12f), and the crossings they drive
are kept from repair, so the routed crossing kept a slew of 625 ps.
Hold repair at routing sized port buffers down to BUFx2 as well, and it
used thin delay cells (HB3xp67, 78 ps at the slow corner), because the
routing stage set no dont_use.

The placement now gives every clamp output that reaches slices in
several columns a BUFx12f over each column and one on each side of the
band (210 nets, 1,260 buffers). The buffers that drive crossings into
far slice pins and those of the broadcast keep their size, as do the
port buffers on crossings, which take a BUFx6f (820). The buffers on
slice outputs stay free, since their long wires along the spine still
need repair. The clamp enable register and the region's clock enable
register move from the west end into the clamp band, found by tracing
back from the band's gate inputs, and buffers that repair gives a group
are released as before, registers not.

A first run kept every buffer at the spine's edge. Repair then could not
drive the slice outputs along the spine, and four scan outputs at the
west edge, left without a port buffer, reached slews of 0.77 to 2.2 ns.

4 Clock arrival at the slices
=============================

The clock tree stage now measures, for each slice, the arrival at its
clk pin plus its own tree (midway between the view's minimum and
maximum clock tree paths at the pin's slew) against the top registers'
mean, and adds delay buffers to a slice that is more than 30 ps early.
None was needed; the slices lie 7 to 18 ps before the mean::

    cts: slice flops against the top mean of 814.9 ps: u_slice0 -13.8,
    u_slice1 -17.8, u_slice2 -10.7, u_slice3 -10.9, u_slice4 -13.1,
    u_slice5 -12.7, u_slice6 -10.0, u_slice7 -7.2

Flat timing of Run 06, read again, shows the same: the slices' flops
arrive at 766 to 782 ps against a mean of 778 ps, midway between early
and late. The 106 ps of the flat miss lie between the late arrival of
the reference register (833.5 ps) and the early arrival of the slice's
flop (727.5 ps), which the 5% derate spreads over about 800 ps of tree
with no reconvergence credit on a path from a port, and in the 133 ps
of hold buffers on copy_wr_ready at the top. The tree is 16 levels
deep, so that a shallower tree would shrink that spread.

5 Hold at the fast corner
=========================

Hold into the slices at the fast corner is met within a picosecond on
the south-row copy_wr_ready inputs, whose ports stand next to the slice
pins. Repair after routing reads them as met, and sign-off's extraction
leaves them 0.6 to 1 ps short. A clock tree hold margin of 15 ps in
place of 10, and one of 25 ps in place of 20 after routing, each changed
the miss by less than the run-to-run spread of the router (0.6 to
3 ps), and the second left more slew misses, so both stay as they were.

6 Figures
=========

The figures before and after are given in the table. Timing and slew
are sign-off's on the routed layout (5% OCV and the specification's
uncertainty), flat timing is the own check, and the drop is sign-off's
IR script run on the routed DEF (section 2.3).

=====================================  ==================  ==================
Figure                                 Run 06              Run 07
=====================================  ==================  ==================
Setup WNS, SS func_on                  -0.184 ns, 104 ep   -0.039 ns, 10 ep
Setup WNS, SS func_off                 -0.084 ns, 22 ep    -0.039 ns, 10 ep
Output setup, SS                       -0.016 ns           met
Hold WNS, FF (every mode)              -0.0004 ns, 1 ep    -0.0010 ns, 2 ep
Pins over the slew limit, SS           123 (625 ps)        31 (464 ps)
Pins over the slew limit, FF           14 (497 ps)         6 (438 ps)
Legal placement                        5,054 faults        met
IR drop VDD, VSS                       6.26%, 7.31%        2.35%, 2.20%
Flat setup, SS func_on and func_off    -72.5 ps            +8.7 ps
Flat hold, FF func_on                  n/k                 +1.4 ps
=====================================  ==================  ==================

The Run 07 figures are those of the committed settings, and n/k marks
a figure that was not kept. Every other flat session passed
too (shift at SS +593.7 ps). The layout of the run with a 15 ps tree
hold margin read -0.043 ns, -0.0006 ns and 63 slew misses at SS, and
flat timing there passed at +4.8 ps.

Floorplan to GDS took about 5 minutes on 8 threads, and 11 minutes in a
run where detailed routing needed 11 iterations. Sign-off's slack and electrical checks took
15 to 18 minutes, placement 2, each flat timing session 6 to 8.

7 Open
======

Setup into the north-row slices on copy_wr_ready, chan_cpl and
copy_rd misses by up to 39 ps at the slow corner. The route from the
south edge takes 55 ps against a budget of 72, and the miss lies in the
clock: the input delay counts from the late arrival of the reference
register and the slice pin is captured early, which the 5% derate
spreads by about 80 ps over the 16-level tree with no reconvergence
credit, against the 30 ps allowance of the slice budgets. A shallower
tree, or a budget with that spread, is needed.

31 pins still break the slew limit at SS, worst 464 ps. Most are
crossings that the router took round a detour, for example
spine_edge7027 to u_slice6/cbus_in_data[101], which left its buffer
at x 299.6 um, ran west to x 205.6 um in the spine and down M7 there,
about 450 um for a 130 um crossing. The buffer had been legalized 30 um
east of its pin.

The IR drop misses 1.8% on both rails (section 2.3). Sign-off's own ir
check, which needs the power check's workload, was not run on these
layouts. Nor were drc, lvs, routing, grid and antenna, nor the region-off
IR check (scripts/ir_region_off.tcl now feeds each point over its feed
step, and was not run).

The slice delay buffers of the tree stage were never needed, so that
branch has not run. The late-slice stop was seen to fail once, on an
allowance of 15 ps (u_slice1 at +19.4 ps), and the missing centre strap
check on a spacing of 0.1 um.

The hand-off views were written by ``make top-views`` from the layout
of the hold-margin run (build/top/views: tisza_rbl.lef, 764 x 307 um,
and tisza_rbl.lib, _tt.lib and _ff.lib with 3,472 pins each), one
session a corner, in under a minute each. They were not read back into
a timer.


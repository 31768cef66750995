==========================================
Tisza-RBL Specification and Plan
==========================================

1 Design
========

Tisza-RBL is the cross-host interleave rebalancer of an eight-host pooled
memory expander. Each of the eight media channels has one slice. A slice
steers the channel's host requests, counts accesses per host and extent,
tracks host writes in flight and copies stripes for a move. The top finds
the hottest and coldest channels, runs one move at a time, carries copy
data from the source slice to the destination slice and masters the
register ring.

A move takes one extent from the hot channel to a spare extent on the
cold channel, one 2 KB stripe at a time, while host traffic goes on.
Requests to stripes below the progress pointer go to the new location and
all others to the old one. A stripe is read from the old location only
after every host write to it has completed, and no host write to it is
accepted from then until the pointer passes it, so nothing is written and
then undone (reference document "Access Control Check Implemented After
Asset is Accessed", Solution).

The design is built in ASAP7 for 900 MHz (1.111 ns) at the SS corner
(0.63 V, 100 C). Ports, records, registers and the move protocol are
specified in doc/interface.rst. The protocol models are described in
doc/model_check.rst.

2 Levels
========

The design is signed off at two levels. The slice is one hardened
partition placed eight times, and the top holds the eight slice
instances and its own logic in the central spine. The table gives the
levels.

=======  ==========  =========  =================  =========================  =================
Level    Module      Instances  Cells (estimate)   Macros                     Supplies
=======  ==========  =========  =================  =========================  =================
slice    rbl_slice   8          23,000             4 fakeram_256x128,         VDD, VSS
                                                   4 fakeram7_128x64
top      tisza_rbl   1          12,000 (6,500 in   the 8 slices               VDD, VDD_RB, VSS
                                u_region)
=======  ==========  =========  =================  =========================  =================

The sizing parameter is the tracker depth TRACKER_ENTRIES. At 30% writes
and a 48-cycle write completion an entry lives about 51 cycles, so about
15 entries are in use, and 24 entries accept more than 99% of requests.
The depth is set within 24 to 48 to the value whose slice comes nearest
23,000 cells at the first synthesis (section 7.1).

3 Slice units
=============

The slice contains the units in the table. Every SRAM, clock gate and
synchronizer sits behind a wrapper module in rtl/common.

=====================  ==========================================================
Unit                   Function
=====================  ==========================================================
Ingress and steering   Four registered stages (capture, decode, steer, output
                       register); compares each stripe with the move and
                       rewrites the target; one request a cycle
Hazard tracker         Stripe address of every host write issued and not yet
                       completed; one-cycle match for the copy engine
Counter banks          16-bit saturating counters per host and extent in four
                       256x128 SRAMs, a merge table, halving, total and
                       hottest extent
Copy engine            Source: lock, hazard check, stripe read, stream to the
                       copy bus. Destination: fill, stripe write, completion.
                       Two 2 KB buffers, each two 128x64 SRAMs
Ring node              Node of the register ring on ring_clk, with a
                       handshake crossing to the slice registers on clk
Memory BIST            March test of the eight SRAMs, started and read through
                       the ring
=====================  ==========================================================

The steer stage compares the stripe with the slice's pointer and locked
range and allocates a tracker entry for a write. A request held in the
steer stage is decided again in every cycle. A stripe's lock is set at the
end of cycle c and seen by the steer stage from c+1, and the copy's first
check of that stripe is made in c+1 or later. A write that passed the
steer stage in cycle c or earlier was allocated by the end of c, so the
check always sees it. An entry allocated at the end of cycle t is compared
in t+1 through the match of every entry, the OR reduction and the stall
select, which is the one-cycle path that the architecture fixes.

The counter banks drain one read-modify-write every two cycles each. A
hash of the extent bits selects the bank, so aligned extents spread over
the four banks, and a shared merge table of at least eight extents adds
accesses to an extent already waiting.

A stripe buffer is never read and written in the same cycle. Copy read
data has no backpressure, so a stripe read is issued only into a buffer
that will be empty when its first beat arrives. A buffer that drains to
the copy bus without stalls may take the next read once its remaining
beats are no more than the channel's minimum read latency. The
destination's two buffers and the sequencer's two credits still leave 13
idle cycles in each buffer's loop of two stripes (128 fill and 128 drain
beats), overhead that the specification's 128 cycles a stripe does not
allow. A third buffer in each slice and a third credit would remove it.

4 Top units
===========

The spine holds the switched region u_region on VDD_RB and always-on
logic on VDD. The table gives the units.

=======================  ========  ================================================
Unit                     Domain    Function
=======================  ========  ================================================
Imbalance detector       VDD_RB    Compares the slices' totals at an interval and
                                   proposes a move when the spread is strictly
                                   greater than the threshold (equal gives none)
                                   and the extent's count is below the spread
Move sequencer           VDD_RB    Starts a move only with the region and every
                                   slice ready, hands out stripe commands with
                                   credits, advances and broadcasts the pointer
Copy bus                 VDD_RB    Registered 8:1 AND-OR select, then a registered
                                   broadcast of 128-bit beats
Clamps                   VDD       One AND gate on every region output, passing
                                   when the region is ready or test_mode is 1
Power controller         VDD       Synchronizes pwr_good, sequences region reset,
                                   reload and clamp release, gates the region clock
Ring controller, shadow  VDD       Ring master; always-on copy of the region's
                                   configuration and the last move state
=======================  ========  ================================================

Writes to the detector's thresholds and intervals are refused once the
configuration lock is set, until the next core reset (reference document
"Missing Write Protection for Parametric Data Values", Solution). The
clamps are released only after the region's configuration and move state
are reloaded, and a move starts only when every slice reports ready
(reference document "Cryptographic Operations are run Before Supporting
Units are Ready", Solution).

5 Clocks, resets and modes
==========================

The design has two clocks and three modes. The SDC names the clocks as in
the table.

==========  ========  ========  ===================  =============================
SDC clock   Port      Period    Modes                Relation
==========  ========  ========  ===================  =============================
clk         clk       1.111 ns  func_on, func_off    core clock
scan_clk    clk       10 ns     shift                scan shift on the core flops
ring_clk    ring_clk  10 ns     every mode           asynchronous to clk
==========  ========  ========  ===================  =============================

The modes are func_on (region powered), func_off (region unpowered,
clamps forcing 0) and shift (test_mode and scan_en at 1). Setup
uncertainty is 33 ps and hold uncertainty 8 ps on every clock, with 5%
derates early and late, and 10% on the SRAMs, which have a typical timing
view only. Hold is closed at the fast corner as well as the slow one.

Each clock has its own asynchronous reset input, synchronized by two
flops at every level into a synchronous reset and bypassed in test_mode.
Crossings between clk and ring_clk are four-phase handshakes through
two-flop synchronizers, bounded by a maximum delay of one clk period. The
reset lengths and what each reset does alone are given in doc/interface.rst
section 8.

Full scan covers both levels. Chains never mix clocks, ring_clk flops
form chains of their own shifted by ring_clk, and every clock gate takes
scan_en as its test enable. The region is powered during test.

6 Power intent
==============

VDD_RB feeds only u_region. The UPF (upf/tisza_rbl.upf) declares PD_TOP
on VDD and PD_RB on VDD_RB at the same voltage, with clamp-to-0 isolation
on every PD_RB output. The library has no isolation cells, so the
isolation is implemented by the RTL clamps (rbl_clamp), which are placed
in the always-on spine on the region's boundary.

7 Slice floorplan and flow
==========================

7.1 Outline
-----------

The slice outline was derived from its synthesis at 53% utilization,
counted as standard cells, taps and SRAMs over the core, at a width to
height ratio of 1.5, with the die rounded up to the M5 pitch in x and to
two rows in y. The table gives the areas at the first synthesis (tracker
depth 32) and at the depth that the plan sets (48, section 2).

The outline of the 48-entry column is now fixed at 177.12 x 118.8 um
(21,041.9 um2, within the sign-off limit of 21,042 um2), and the top is
laid out for it. The floorplan settings hold these figures, not a
derivation, and the floorplan stops with an error where a netlist puts
the utilization at floorplan more than 3 points from 53%.

=========================  =====================  =====================
Item                       32 entries             48 entries
=========================  =====================  =====================
Standard cells (um2)       3,281.2                3,603.0
Taps (um2)                 130.2                  131.1
SRAMs (um2)                7,062.5                7,062.5
Die (um)                   174.528 x 117.180      177.120 x 118.800
Utilization at floorplan   52.8%                  52.9%
=========================  =====================  =====================

The core lies 1.08 um inside the die on every side, for the end caps and
the edge pins. The clock tree, the hold buffers and the port buffers
raise the utilization of the routed slice to 55.6% (release 1.0), and
with the spare cells and the ECO stage's setup repair of release 2.0 to
55.7% (run 16). The routed repair leaves hold buffers in place, and an
RVT hold buffer costs about 2.4 times at SS what it gives at FF. From
run 19 the ECO stage therefore swaps the RVT buffers of each path still
below its +50 ps aim, one at a time, to the LVT flavor of the same size
(same outline, no wire change), where hold through the cell stays at or
above the slice's worst hold before the swaps; on the rebuilt slice one
swap took ``scan_in[0]`` to ``u_ring_node.core_state[0]`` from +46.7 ps
to +53.7 ps.

Hold repair on global routes and the ECO stage's routed repair mend the
ends below the 6 ps hold margin and pad no end that already meets it.
In run 21 that padding of ends meeting the margin narrowly added 1,488
buffers (689 at the route stage, 799 at the ECO stage) and took the
slice to 56.4%, above the band of 50 to 56%. Without it the slice of
release 2.2 fills 55.8% with 45 hold buffers from those two stages, and
its worst hold at sign-off is +6.6 ps (run 22).

7.2 SRAM placement
------------------

The SRAMs are placed from the data flow. Host requests enter on the
north edge and are counted in the counter banks, so the four counter
SRAMs (16.72 x 84 um) form a row flush with the north edge in the west
part of the slice. Copy data enters and leaves on the south edge, so the
four stripe SRAMs (16.72 x 21.6 um) stand flush with the south edge in
the east part, under the copy and copy bus pins. The north-east corner
between them holds the ingress pipeline and the tracker, next to the
host pins.

All pins of both SRAMs are on the west edge, on M4. Every SRAM is placed
R0, and a logic channel is left on its west side, 10.93 um wide for a
counter SRAM and 8.77 um for a stripe SRAM. The channel holds the read
and write registers of its SRAM and the hold buffers that its inputs
need. The table gives the lower left corners.

==================  ===============================================  =======
SRAM                x (um)                                           y (um)
==================  ===============================================  =======
fakeram_256x128     10.368, 38.016, 65.664, 93.312                   32.40
fakeram7_128x64     81.648, 107.136, 132.624, 158.112                2.16
==================  ===============================================  =======

The corners lie on a grid of 2.16 um in y, so that the SRAM pins meet
the M4 tracks, and of 0.432 um in x (sites and M5 tracks). The SRAMs are
found by their master name, and the floorplan stops when the count of
either kind differs from the plan, when an SRAM leaves the core or the
site grid, or when two overlap. A halo of 1.08 um keeps the rows away
from every SRAM. The tap cell also serves as the end cap, so every row
piece, also the short ones in the channels, starts and ends on a tap,
and taps stand at most 25 um apart in the rows.

7.3 Pins
--------

Pins are placed by query of the port names, on M5 on the north and south
edges. The table gives the edge and span of each group. A port that
falls in no group, or in two, stops the floorplan.

==================  ================  =============================================
Edge and span (um)  Ports             Reason
==================  ================  =============================================
north 115 to 175    host_req_*        Host ingress, beside the ingress logic
south 1 to 10       ring_in_*         Ring from the western neighbour
south 10 to 66      clk, ring_clk,    Clocks, resets, test and the spine interface
                    resets, test,     under the counter logic
                    scan, slice_id,
                    rb_ready,
                    slice_ready,
                    chan_*, move_*,
                    evt_*, stat_*
south 66 to 166     copy_*, cbus_*    Copy data, under the stripe SRAMs
south 166 to 176    ring_out_*        Ring to the eastern neighbour
==================  ================  =============================================

Every slice is placed R0, so ring_out of one slice faces ring_in of the
next one across a channel of at most 12 um, and the ring runs east along
one row of slices and back along the other.

7.4 Power grid
--------------

The slice grid ends on M6, which is its supply pin layer. The top adds
M7 to M9 and lands its via stacks on the slice's M6 straps, and the
slice's drop is fed at those points. The table gives the grid.

=======  ==========  ===========  ==========  ===========================
Layer    Width (um)  Pitch (um)   Direction   Use
=======  ==========  ===========  ==========  ===========================
M1, M2   0.018       0.54         horizontal  Rails over the cell rows
M5       0.12        2.7          vertical    Straps, VDD and VSS pairs
M6       0.288       5.4          horizontal  Straps and block pins
=======  ==========  ===========  ==========  ===========================

The SRAM supply pins are M4 bars across each macro. The M5 straps pass
over the SRAMs and take a via at every crossing with a bar. The M5
offset keeps every strap clear of the ends of the bars, where no via
fits. The M5 pitch is half that of the platform grid, to carry the SRAM
currents (4 mW and 2.5 mW) to M6 within the slice's share of the drop
(0.6%). The grid passes the power grid check on both nets.

7.5 Scan
--------

After the floorplan every flop (DFFHQNx1 to x3) is replaced by SDFHx1 to
x3 of the same threshold flavor, under its own name, with SE on scan_en.
Both cells give QN as the inverse of D in function, so the logic keeps
its polarity, and each link of a chain inverts. Synthesis bars DFFHQx4,
which has no scan twin, and the swap stops on any flop that it cannot
replace.

The chains are stitched by location after the first global placement.
Each flop's clock is traced back through buffers and clock gates to its
port, and the two clocks are never mixed: chain 0 holds the clk flops
between scan_in[0] and scan_out[0], chain 1 the ring_clk flops between
scan_in[1] and scan_out[1]. A chain sweeps bands of 10.8 um from south to
north, alternately west to east and back. The first stage of a
synchronizer never drives a scan output. The stitch replaces the RTL's
tie on scan_out, traces each chain from port to port, and writes the
order of each chain to scan_chains.txt in the build folder. scan_en gets
a buffer tree in the design repair, with at most 32 loads a net.

7.6 Placement
-------------

Synthesis bars the full adder cell FAx1, which is the only size of its
kind, so that the sums are built from gates that placement can size.
With FAx1 the counter bank sums were ripple chains of weak cells that
missed the clock by 0.197 ns after placement.

Placement runs global placement (timing driven, target density 0.55),
the scan stitch, an incremental global placement, design repair under
a fan-out bound of 32, one setup repair and detailed placement. Timing is read at the slow corner
with the specification's uncertainty, the 5% OCV derates of the SDC,
ideal clocks, and scan flops and clock gates in place. The placement
stops on an endpoint or clock pin without a constraint, and on any
constraint that matches nothing. Signals route on M2 to M6.

The placed slice gives its abstract LEF and a Liberty timing model for
each of the SS, TT and FF corners, each corner in a session of its own
and from the SDC without its driving cells.

8 Top floorplan
===============

The top is a rectangle of fixed size. The eight slices stand in two rows
of four, all in R0, with the spine between the rows. The spine holds the
switched region at its centre and the always-on control at its west end.
Slices route M1 to M6, the top routes signals on M2 to M7, and M8 and M9
carry only power.

8.1 Outline
-----------

The outline is fixed at 764 x 307 um, within the locked die area of
234,550 um2. The top's settings give it as figures: the die, the column
pitch and the lower left corners of the west column and of both rows.
The floorplan stage stops when the slice's LEF is not the 177.12 x
118.8 um slice that the outline was planned for, when a channel would
exceed 12 um, or when a corner leaves its grid. Slice corners stand on a
0.432 um grid in x, which holds both the site (0.054 um) and the M5
track (0.048 um), so that the slice's M5 pins meet the top's tracks. The
widest channel on that grid within the 12 um limit is 11.664 um, which
gives a column pitch of 188.784 um (437 x 0.432 um). In y the corners
stand on row pairs (0.54 um). Each side keeps a margin of about 10 um,
and the north and south edges about 9.5 um, for the port buffers and the
turns into the slice pins.

The sizes are derived in this table.

=====================  ==============================================  ==========
Direction              Parts                                           Size (um)
=====================  ==============================================  ==========
Across                 4 slices of 177.12                              708.480
                       3 channels of 11.664                            34.992
                       west and east margins                           10.368 + 10.160
                       total                                           764.000
Up                     2 slice rows of 118.8                           237.600
                       spine                                           50.220
                       south and north margins                         9.720 + 9.460
                       total                                           307.000
=====================  ==============================================  ==========

The core is the die less 1.08 um all round. Rows stand in the spine, in
the channels, which stop 35 um short of the spine, and in 16 rows
(4.32 um) along the north and south edges that hold only port buffers.
The margins beside the slice rows have no rows. Section 8.8 gives the
reasons.

8.2 Slice placement
-------------------

The ring runs from the controller at the west end of the spine east along
the north row and back west along the south row, so it closes at the
controller. The slices are placed as in this table (lower left corners).

==========  =====  ======  =======  =======
Instance    Row    Column  x (um)   y (um)
==========  =====  ======  =======  =======
u_slice0    north  0       10.368   178.74
u_slice1    north  1       199.152  178.74
u_slice2    north  2       387.936  178.74
u_slice3    north  3       576.720  178.74
u_slice7    south  0       10.368   9.72
u_slice6    south  1       199.152  9.72
u_slice5    south  2       387.936  9.72
u_slice4    south  3       576.720  9.72
==========  =====  ======  =======  =======

Every slice has its host ingress on its north edge and all other ports on
its south edge. The north row's channel wires therefore cross the spine and
the south-row slice below it on M7, the south row's spine wires cross their
own slice on M7, and the south row's host ingress crosses the north-row
slice above it.

8.3 Spine
---------

The spine is 50.22 um high. Its width is set by the wires that run along it
to the region. West of the region they are, for the four slices of that
half, the copy bus output (129), stripe events (28) and status (72) of each
slice, plus the copy bus broadcast of each row (2 x 129), move strobes (81)
and rb_ready, or 1,260 wires. The spine offers about 1,046 M4 tracks, 750
M6 tracks between the straps and about half of its 1,395 M2 tracks, so
these wires take about half of the horizontal tracks there.

The region holds about 4,200 cells in 3,940 um2, about a fifth of its
area. It is 28.08 um high, so that with its clamp band it leaves 7.56 um
of free rows on each side between it and the slice rows. Those rows take
the buffers at the spine's edges, about 4,000 BUFx12f-sized cells for
the crossings of all eight slices. At 39.96 um the region and its band
reached within 1.08 um of the spine's south edge, the buffers of the two
middle columns were pushed along the edge, and the channels overflowed.

The spine holds these areas.

==================  ===========================  ===============================
Area                Place                        Contents
==================  ===========================  ===============================
PD_RB (exclusive)   140.4 x 28.08 um at the      every cell of u_region, the
                    spine centre, x 311.8 to     tree buffers that feed only its
                    452.2, y 139.32 to 167.40    flops, and repair buffers
                                                 driven from it, on VDD_RB
gap                 1.08 um rows cut on the      nothing, so the n-wells of the
                    east and west sides          two supplies never meet
clamp band          4.32 um round the gap        u_clamp*, the region's clock
                                                 gate and the registers that
                                                 drive their enables, on VDD
west end            x to 96.8, the spine less    u_ring_ctrl, u_power_ctrl,
                    8.1 um at each edge          reset synchronizers
spine edges         8.1 um rows above and below  one buffer for each wire that
                                                 crosses a slice
==================  ===========================  ===============================

The legal placement keeps every other cell out of a group's box, the
inclusive ones too. The west end's box therefore stops 8.1 um short of
both spine edges. Across the full spine height it had pushed the edge
buffers of the first column to its east side at x 96.8 um.

The top registers are not held at the west end. Their shadow outputs run
to the region, and held there they lined the west end's east edge and
overflowed the spine's horizontal tracks.

The region's y edges lie on VSS rails, so no VDD rail is shared between an
always-on row and a region row. Its box reaches 0.135 um past those rails,
so the region's grid owns them. Its height of 28.08 um (52 row pairs)
keeps its centre line on y 153.36 um, where the middle bump row stands.

8.4 Pins and port buffers
-------------------------

Pins are placed by query, each channel's pins within the span of its own
slice's column, which both channels of a column share. The edges are given
in this table.

=====  =====================================================  ======
Edge   Ports                                                  Layer
=====  =====================================================  ======
north  host_req_*                                             M5
south  chan_req_*, chan_cpl_*, copy_rd_*, copy_wr_*           M5
west   clk, ring_clk, rst_n, ring_rst_n, pwr_good,            M4
       test_mode, scan_*, ring_in_*, ring_out_*
       (within the spine's height)
=====  =====================================================  ======

Every port that switches has a buffer of its own (BUFx4f). Those of the
north and south edges stand in the 16 edge rows at their pin's x, and
those of the west edge in the spine's rows beside their pins. The south
rows are an exclusive fence, which also takes the hold buffers that
hang on a port or a port buffer, placed beside it. The north rows, with
about 130 ports a column, have no fence, because OpenROAD's placement
check stops with an index out of range on a fence in the top rows of
the core. Hold buffers of the north ports are placed beside their port
buffers all the same. A south column holds about 700 port
buffers and, after the clock tree, about 370 hold buffers. Where the
pins crowd at the east end of a column, 8 rows were full to 87% over
20 um, the buffers spread along the edge, and global routing overflowed
along the margin by 2,600 tracks. 16 rows brought that to 3.

The edge rows are blocked while the design is placed globally, and the
blockages are removed when the port buffers come. Without the blockage
global placement spread cells into the empty fences and then had to
move them out.

The slices' tied inputs (slice_id) sit on the south edge of the south
row. With the edge rows fenced, global placement put their tie cells in
the nearest free rows: the gaps between the columns, about 45 um along
the edge, and for the west column the spine, 120 um round the slice,
where repair gave each run a BUFx8 and the ECO stages could split it
only from the spine (312.9 ps at u_slice7/slice_id[0] in a trial of run
20, the top's worst slew). When the port buffers come, each such pin
gets a tie cell of its own in the fenced rows below it, kept from later
repairs, and the old tie and its buffers go.

8.5 M7 for the chip
-------------------

A third of the M7 tracks over the whole outline is kept for the chip's
own wires. Every 7.872 um (123 tracks of 0.064 um) a band of 2.624 um
(41 tracks) is an M7 routing obstruction. The bands start at the die's
west edge, on the platform's M7 track grid (offset 0.016 um), so that
every band holds 41 whole tracks and the last, partial period ends in a
band. On the 764 um outline that gives 98 bands and 3,984 of the 11,938
tracks (33.4%), which the DEF carries and the floorplan checks.

The period is chosen so that every slice column's centre line stands in
the free part of its period, where the column's supply pair stands
(section 8.6). The column pitch of 188.784 um is 24 periods less
0.144 um, so the centre lines of the four columns (x 98.928, 287.712,
476.496 and 665.280 um) fall 4.464, 4.320, 4.176 and 4.032 um into their
periods, 1.41 to 1.84 um east of the nearest band. The floorplan stops
when a centre line comes within 0.68 um of a band (the pair's half width
and 0.1 um). With a period of 9.6 um the column pitch was 19 periods and
6.384 um, so the four centre lines stood about 3.2 um apart in phase and
any band of 3.2 um covered one of them.

The top's own M7 power straps stand at 6.512 um in each period, east of
the centre pairs. Over a slice this leaves about 1,620 of its 2,767 M7
tracks for signals, as before within 1%. The busiest case is a south-row
slice, which carries the north-row channel's 350 wires and its own spine
wires (about 540), or about 55% of them.

8.6 Power grid
--------------

VDD and VSS cover the core on M1 to M9; VDD_RB and VSS have their own
grid over the region. The layers are given in this table.

=====  ==========  ===========  ========================================
Layer  Width (um)  Pitch (um)   Use
=====  ==========  ===========  ========================================
M1/M2  0.018       0.54         rails along the rows
M5     0.12        2.16         straps, a pair a pitch
M6     0.288       8.64         straps, a pair a pitch
M7     0.544       15.744       one strap each 7.872 um period at
                                6.512 um in the period, VDD and VSS in
                                turn, clear of the chip's bands; joins
                                the slices' M6 pins by via stacks
M8     1.6         5.2          straps, a pair a pitch
M9     1.6         5.2          straps, a pair a pitch; supply pins
=====  ==========  ===========  ========================================

The core's straps below M7 stop 1.08 um short of the slices' north and
south edges. Ending at the edge, their M5 and M6 ends stood within the
spacing of the wires that turn into the slice pins there.

The region's straps stand on the same tracks, with VDD_RB where the core
has VDD. pdngen joins neither grid to the other, so the 28 VSS strap ends
that face each other on M8 and M9 across the region's edge are joined by
the flow. M8 and M9 take the extraction rules' resistance (8.4 and 8.9
mohm a square).

Sign-off draws each slice's current from the middle of each of its M6
supply pins, so every slice column has a VDD and a VSS strap on M7
centred on its centre line (0.308 um to each side), besides the regular
straps. The stage stops when a pair would stand more than 0.7 um off
the centre line. A pair is one stripe at the deck's spacing of
0.072 um, since pdngen drops a strap nearer than 0.1 um to another
stripe's, and it keeps 0.2 um from the regular straps. The M6 to M7 vias
use a cut pitch of 0.08 um both ways and the M8 to M9 vias 0.114 um.
Pairs of 1.6 um straps every 5.2 um keep the 1.0 um spacing of wide
metal on M8 and M9, below the 1.805 um width from which they ask for two
cuts.

Bumps stand at 50 um pitch, 15 across and 5 up, with the middle row on
the region's centre line (y 153.36 um). In x the array is placed so that
the slice centre line farthest from a bump column is as near to one as
the 50 um pitch allows, since a slice's drop grows with the M8 path from
the nearest bump column to its centre line. The centre lines fall at
48.928, 37.712, 26.496 and 15.280 um modulo 50 um, so the bump columns
stand at 32.104 um modulo 50 um (centre x 382.104 um), and every centre
line lies within 16.8 um of a bump column. The power grid stage derives
this place from the slice positions. VDD and VSS alternate. The two VDD
bumps of the middle row next to the centre feed VDD_RB and lie over the
region. This gives 36 VDD, 37 VSS and 2 VDD_RB bumps. A bump feeds every
M9 strap of its net that lies wholly under its 16 um pad, two or three
at the 5.2 um pitch of each net, at points 1.6 um apart along the pad,
which gives 990 feed points on VDD, 1,040 on VSS and 50 on VDD_RB,
listed in flow/top/bumps.toml for the sign-off configuration.

8.7 IR budget
-------------

The rail budget is 3% at 1.25 times peak power. Drop is linear in power,
so the limit at the peak workload is 2.4%, shared as 0.6% inside a slice
and 1.8% in the top. The peak workload has every slice taking one request
a cycle with 30% writes and a move in progress, with 4 mW on each
256x128 and 2.5 mW on each 128x64 macro, which is 26 mW of macros a
slice. With about 45 mW a slice the die draws about 0.37 W, or 1.6 W/mm2.
The drop in the top is fed through the M8 and M9 mesh from the nearest
bumps and through the M7 straps over each slice to its M6 pins.

8.8 Repeaters and crossings
---------------------------

Over a slice the top has M7 alone and no row, so a wire that crosses a
slice cannot be repeated on the way. Every crossing is therefore one
wire, driven from the spine or from a port buffer. Each slice output
whose loads lie across the spine or along it gets a BUFx12f in the
spine's outer rows at the pin's x, and each input on a slice's far edge
that is driven from the spine gets one above its pin. A crossing of 116
to 176 um of M7 with a slew within 288 ps at its end is kept from
repair. Repeaters that repair adds stand in the spine and in the
channels, away from the spine's edges.

The north and south margins keep no row but the fenced port rows. Repair
moved its repeaters there into the channels, or filled the margins so
that the turns into the pins overflowed. The port buffers are added
after the placement's repairs, so that no repair repeater stands in the
edge rows.

The clamp outputs that reach slices in several columns (the copy bus and
move data) get a BUFx12f over each column and one on each side of the
band, so that no bit runs the spine on repair's small buffers. The
buffers that drive crossings into far slice pins, those of the broadcast
and the port buffers on crossings (BUFx6f) keep their size through every
repair, since hold repair had sized them down to BUFx2 and the crossings
they drive are kept from repair. From release 2.0 as rebuilt in run 17,
so does the spine-edge buffer of a slice output once its net is a kept
crossing (712 buffers), which the clock tree stage's repair had sized
from BUFx12f to BUFx2 in run 16 (310.9 ps at the far end). Repair
after routing uses no thin cell or delay cell.

The flow's extraction spreads a wire's resistance and coupling along
it, where sign-off's takes each straight wire as one resistor with its
coupling at one node, and on straight runs of 120 to 175 um sign-off
reads the far-end slew up to 1.5 times higher (run 18). From run 18 a
last ECO stage therefore times the routed top on sign-off's own
extraction of it and puts a BUFx12f half way, off the slices and the
region, on each net with a pin above 260 ps; on a net that crosses a
whole slice that point is the spine's edge.

The same lumping reads setup on a port path into a slice up to 50 ps
worse than the flow's extraction where the port's input buffer drives a
long run into hold buffers (run 19: ``copy_rd_data[558]`` into
u_slice4, +27.9 ps in the flow, -22.0 ps at sign-off), and those hold
buffers, put in by the route stage's hold repair on global routes, are
not needed on the routed layout (that endpoint keeps 208 ps of hold at
FF). From run 19 the last ECO stage therefore also takes each endpoint
below the route stage's setup aim of 20 ps in func_on on sign-off's
extraction: the buffers and inverters on its path go one flavor faster
(RVT to LVT, LVT to SLVT) where hold through them stays at or above
22 ps, and hold buffers that keep 20 ps over that beyond their own
delay are taken out. Port buffers, buffers in the region and those on
nets that the stage splits stay.

8.9 Clock trees
---------------

clk is balanced to the slices' clock pins with the insertion delay that
the slice's slow view gives (271 ps), so the top's registers, the
region's clock gate and its flops arrive with the slices' own flops.
The tree is held to a skew of 30 ps at the registers and is built of
LVT x12 and x16 buffers, whose lower latency (a mean of 649 ps at the
registers against 796 ps with RVT x4 to x12) leaves less to the 5%
derates on the port paths into the slices. ring_clk has a
tree of its own, and scan_en the buffer tree that the placement's design
repair builds. After the tree, each slice's arrival at its clk pin plus
its own tree, midway between the view's minimum and maximum clock tree
paths at the pin's slew, must lie within the 30 ps allowance of the top
registers' mean at the slow corner, and one that comes later stops the
flow. The tree aims closer: a slice more than 8 ps before the mean gets
delay buffers on its own leaf, one at a time (about 15 ps each). Run 19
held the slices only within the allowance, and they came 15 to 29 ps
early. That cost the port paths into them setup at the top, whose port
budgets count from a top register near the mean (u_slice1 set the top's
worst setup, +8.2 ps). It also hid hold from the top's repair that flat
timing sees, since flat timing's budgets count from a register near the
mean of all registers, the slices' included: that reference was 20.4 ps
earlier at FF, and flat hold came to +1.6 ps at u_slice1 (run 20). The tree buffers under the region's clock gate that feed
only region flops join the region on VDD_RB. Hold is repaired at the
fast corner with test_mode and scan_en free, so that the shift paths are
held as well, and setup at the slow corner under the case analysis of
func_on. Hold is repaired there to 20 ps, the aim of the routed repair,
since the port paths into the slices take their hold buffers beside the
port buffers, in edge rows that are full once routed (run 17). The
routed repairs still stop short of that aim, so the last ECO stage puts
a BUFx2 before each endpoint that reads below 22 ps at FF on sign-off's
extraction in any mode and has 60 ps of setup in every mode, save the
endpoints of region cells (run 18).

9 Timing constraints
====================

Each level has one functional SDC and one SDC of case analysis for each
functional mode, read ahead of it. The shift mode has an SDC of its own.
Times in the SDC are in ps and capacitances in fF, as the ASAP7 libraries
give them. The files are listed in the table.

==============================  =========================================
File                            Read by
==============================  =========================================
constraints/slice.sdc           slice flow; slice func_on and func_off
constraints/slice_func_on.sdc   slice func_on, ahead of slice.sdc
constraints/slice_func_off.sdc  slice func_off, ahead of slice.sdc
constraints/slice_shift.sdc     slice shift
constraints/top.sdc             top flow; top func_on and func_off
constraints/top_func_on.sdc     top func_on, ahead of top.sdc
constraints/top_func_off.sdc    top func_off, ahead of top.sdc
constraints/top_shift.sdc       top shift
==============================  =========================================

9.1 Modes
---------

The modes differ in their clocks and in the values held by case
analysis, as the table shows.

========  ============================  ===================================
Mode      Clocks                        Held by case analysis
========  ============================  ===================================
func_on   clk 1111 ps, ring_clk 10 ns   test_mode 0, scan_en 0
func_off  clk 1111 ps, ring_clk 10 ns   test_mode 0, scan_en 0; top: clamp
                                        enables 0; slice: clamped spine
                                        inputs and rb_ready 0
shift     scan_clk 10 ns on port clk,   test_mode 1, scan_en 1
          ring_clk 10 ns
========  ============================  ===================================

In func_off the region is unpowered and rb_ready is low, so every clamp
holds its output at 0. The top holds the B input of every clamp gate at 0,
which removes all paths out of the region and leaves the region's own
registers timed. The slice holds the inputs that the clamps drive, and
rb_ready, at 0.

The flow reads the functional SDC alone, with scan_en and test_mode free.
Both are static while clk runs at speed, so they are given no outside
delay. The flow then buffers their nets and repairs hold on the shift
paths, and no path through them limits the core clock.

9.2 Exceptions
--------------

clk and ring_clk are asynchronous. Every crossing between them is a
two-flop handshake, so each direction is bounded by a set_max_delay of
1111 ps with -ignore_clock_latency, and the hold check is removed. No clock
group is declared, so the bound stays in force. The shift mode bounds
scan_clk and ring_clk in the same way.

rst_n, ring_rst_n and pwr_good reach only two-flop synchronizers. They
have no input delay and are bounded by a set_max_delay of 1111 ps from the
port, with no hold check. In shift, test_mode bypasses the reset
synchronizers, and the same bound applies.

9.3 Delays at the slow corner
-----------------------------

The budgets use figures measured in OpenSTA on the ASAP7 RVT libraries
at SS (0.63 V, 100 C), given in the table. A repeated M7 line is taken as
one BUFx12f stage every 150 um of default-width M7 (12.5 ohm/um and
0.147 fF/um). Its cell delay is 44 ps and its wire delay 21 ps (Elmore),
so the line costs 0.43 ps/um. This is about three times the figure of a
nominal corner, because at 0.63 V the repeater dominates.

================================================  ========
Element                                           Delay
================================================  ========
repeated M7 line                                  0.43 ps/um
DFFHQNx1 clock to output                          64 ps
clamp gate, AND2x2                                40 ps
8:1 AND-OR select, AO22x1 and OR4x1               121 ps
DFFHQNx1 setup                                    38 ps
clock arrival allowance                           30 ps
================================================  ========

The clock arrival allowance covers the difference between the slice's
mean clock arrival and the top's. It is the band within which sign-off
holds the registers at ports on ASAP7.

9.4 Top routes of the worst row
-------------------------------

The slice is placed eight times with the same pins, so each budget is set
by the copy with the longest top route. The table gives these routes. The
channel interface's delay is the worst measured on the routed top,
copy_wr_ready[0] into u_slice0 (run 21: the port buffer and one repeater
over 178 um). The host ingress route is its mirror and takes the same
figure, and the others follow section 9.3.

=====================  ===========================================  ======  ======
Interface              Route                                        Length  Delay
=====================  ===========================================  ======  ======
host ingress           north edge, over a north-row slice and the   178 um  115 ps
                       spine, to a south-row slice
channel and copy data  north-row slice, over the spine and a        178 um  115 ps
                       south-row slice, to the south edge
spine                  clamps at the centre, along the spine to     405 um  174 ps
                       the end column, over a south-row slice to
                       its south pins
clamp enable           group register in the clamp band to its       30 um   40 ps
                       clamps (at most 33)
west edge              west edge to the south pins of the far       720 um  310 ps
                       south-row slice
ring hop               longest hop of the ring                      720 um  310 ps
=====================  ===========================================  ======  ======

9.5 Slice port budgets
----------------------

A slice input budget is the top's budget, or the launch part of a
register-to-register path in the top, plus the top route and the clock
arrival allowance. Outputs take the route, the capture logic and setup in
the top, and the same allowance. The table gives the result, rounded up
to 5 ps, for func_on and func_off. The budgets are the slice's
[[timing.port]] entries in signoff/slice.toml.

=====================================  =====  ==============================  ========
Ports                                  Dir    Top part                        Budget
=====================================  =====  ==============================  ========
host_req_valid, host_req_data          in     445 + 115 + 30                  590 ps
host_req_ready                         out    555 + 115 + 30                  700 ps
chan_req_ready, chan_cpl_*,            in     500 + 115 + 30                  645 ps
copy_rd_*, copy_wr_ready
chan_req_valid, chan_req_data,         out    555 + 115 + 30                  700 ps
chan_req_side, copy_wr_valid,
copy_wr_data
move_*, cbus_in_*, slice_id            in     64 + 30 + 110 + 120 + 40 +      570 ps
                                              174 + 30 (see below)
rb_ready                               in     64 + 310 + 30                   405 ps
evt_*, stat_*, slice_ready             out    174 + 38 + 30                   245 ps
cbus_out_valid, cbus_out_data          out    174 + 121 + 38 + 30             365 ps
scan_in                                in     500 + 310 + 30                  840 ps
scan_out                               out    555 + 310 + 30                  895 ps
ring_in_*, ring_out_*                  both   4000 + 310 + 30                 4340 ps
every port in shift, ring aside        both   5000 + 310 + 30                 5340 ps
=====================================  =====  ==============================  ========

The spine inputs are set by the clamp enable. Each clamp group (the copy
bus broadcast of each row in four groups, the descriptor, the pointer, the
commands and the status) holds its own copy of the ready register in the
clamp band, loaded from the power controller's next state, so the enable
passes an OR gate with test_mode and reaches at most 33 clamp gates. The
570 ps budget was derived when one register at the west end drove all
212 clamps (110 ps to the band and a 120 ps tree). It is kept, so the
top's part of the path is now about 380 ps and the slice keeps the same
margin. The copy bus and move data leave the region's registers through
the clamps alone, which takes 308 ps.

The spine interface is registered at both ends. With the 570 ps budget the
slice keeps 1111 - 570 - 33 - 38 ps, less 5% derate, about 440 ps, for
the wiring from its pin to the first register, which needs under 150 ps.

The ring ports carry the top's 4 ns budget although a hop joins two
slices, or a slice and the ring controller. The hop has 10 ns, and the
slice's own part of each end is a register and a pin buffer.

10 Budgets
==========

The table gives the budgets of both levels and where each is derived or
measured.

.. list-table::
   :header-rows: 1
   :widths: 28 44 28

   * - Budget
     - Value
     - Derived or measured in
   * - Static IR drop, each rail
     - 3% at 1.25 times peak, so 2.4% at peak: slice 0.6%, top 1.8%
     - section 8.7; sign-off ir
   * - Slice utilization
     - 53% (cells, taps and SRAMs over the core)
     - section 7.1; floorplan check
   * - Channels between slices
     - at most 12 um
     - section 8.1; floorplan check
   * - SLVT share
     - at most 25% of cells at each level
     - layout targets script
   * - Placed timing (trial netlist)
     - WNS at least -0.056 ns (5% of the period) at SS with scan, clock gates, OCV and uncertainty
     - placement reports
   * - Setup and hold
     - slack of at least 0 at SS and FF in every mode, with 33 ps setup and 8 ps hold uncertainty
     - sign-off slack
   * - Port budgets
     - top: limits file; slice: section 9.5
     - section 9.5

The fakeram SRAMs have a typical timing view only. Every timing figure
that includes an SRAM path therefore rests on that view with a 10% derate
and is an estimate.

11 Verification and sign-off
============================

The reference model (model/rbl_ref_pkg.sv) is written from doc/interface.rst
and predicts the channel request of every accepted host request and the
data of every stripe copy. The self-checking testbench (tb/tisza_rbl_tb.sv)
drives the top through its ports only. Its runs are listed in
tb/README.rst, and the sustained workload run prints the throughput
figures that the limits hold to their goals (accept_pct at least 95,
stripe_cycles at most 160, stripe cycles less stall cycles at most 136).
The slice is signed off with the top's testbench at u_slice0.

Sign-off is the installed command ``signoff`` with the configurations
signoff/slice.toml and signoff/top.toml, which include the locked limits.
Own scripts cover what it does not measure: the protocol models
(``make model``), the equivalence of the placed netlist
(``make slice-equiv``), the floorplan and scan targets
(scripts/check_floorplan.tcl), and the own checks that ``make signoff``
runs after sign-off (``make own-checks``): the four-state region-off
runs on the RTL and on the routed top netlist, the scan shift through
every chain of both levels, the floorplan checks, flat timing across
both levels, the drop with the region off, the layout targets
(utilization, channels, SLVT share, clock-pin slew where an SDC limits
it, and the spare cells of section 12), and the memory BIST on the final
netlists with its fault part, and once more with a planted fault that
must fail it.

12 Spare cells
==============

From release 2.0 both levels hold spare cells, so that a later fix of a
few gates can be made in the metal layers alone. The released layouts of
1.0 and 1.1 held none, and the fix of release 1.1 needed a new gate in
the base layers.

12.1 What a fix touches
-----------------------

A fix of a few gates changes the next state, enable or output of
registers: it lands in a register's input cone or beside the register
itself. The fix of release 1.1 is the example: one OR gate at two loads
of ``count_open``, next to the counter banks' registers. So spare cells
are wanted where registers and the gates that feed them are dense, and
every register needs spare cells within a short wire.

12.2 Island mix
---------------

Spare cells stand in islands of one fixed mix of 18 RVT cells. The
library has no 2:1 multiplexer cell, so the island's multiplexer is an
AO22x1 with an inverter of its own for the select.

==============  =========================  =====  ==========================
Role            Cell                       Count  Inputs tied to
==============  =========================  =====  ==========================
inverter        INVx1_ASAP7_75t_R          2      TIELO
buffer          BUFx2_ASAP7_75t_R          2      TIELO
NAND2           NAND2x1_ASAP7_75t_R        2      TIEHI
NOR2            NOR2x1_ASAP7_75t_R         2      TIELO
AOI21, OAI21    AOI21x1, OAI21x1           1 + 1  TIELO, TIEHI
AOI22, OAI22    AOI22x1, OAI22x1           1 + 1  TIELO, TIEHI
XOR2            XOR2x1_ASAP7_75t_R         1      TIELO
multiplexer     AO22x1 and INVx1 (select)  1 + 1  TIELO
flip-flop       DFFHQNx1_ASAP7_75t_R       1      TIELO (D and CLK)
tie cells       TIELOx1, TIEHIx1           1 + 1  (drive the island's inputs)
==============  =========================  =====  ==========================

Every input is tied through the island's own tie cells and every output
is left open. The gates and tie cells are dont_touch, so that no repair
sizes, buffers or removes them, and the tie nets are dont_touch, so that
no repair buffers them. The flip-flop is not dont_touch, since the clock
tree builder stops on a dont_touch flop. Its clock pin is tied low, which
keeps it off the clock tree, and it is a plain DFFHQNx1 that the scan
swap never sees (the swap runs at the floorplan, before the islands
exist), so it is on no scan chain.

12.3 Count and reach
--------------------

The stage (flow/common/spares.tcl) runs after global placement, in
flow/slice/place.tcl and flow/top/place.tcl. It weighs the globally
placed registers and gates (buffers, inverters, ties and clock cells
left out) and finds centres by Lloyd steps from a farthest-register
start:

* Count: enough islands for one percent of the side's cells at global
  placement, and more, one at the farthest register each time, until
  every register lies within the reach of a centre.
* Reach: 40 um, Manhattan, from a register's centre to the centre of an
  island on its own supply. 40 um on M2 to M4 adds about 7 fF and a few
  ps at SS, well inside the slice's setup margin, and a slice of
  177 x 119 um with eight SRAMs is covered by 15 islands. The stage
  places for 37 um, since legal placement and repair still move
  registers and island cells by up to 0.9 um (run 21).
* Place: each centre moves, by a query of the rows, the macros with
  their halos and the exclusive fences, to the nearest free two-row
  place for its 18 cells, clear of the islands already placed. A
  register that the move leaves beyond the reach gets an island of its
  own. Detailed placement then legalizes the islands with the rest.

At the top the region and the always-on logic are two sides. The
region's islands stand inside PD_RB (they join its group and take
VDD_RB, as the flow's supply count checks) and serve the registers of
u_region; the always-on islands stand on VDD, outside PD_RB, the south
port fence, the clamp band and the west end, and serve every other
register of the top. Legal placement keeps other cells out of the clamp
band and the west end, and an island placed across the west end's edge
was pushed 5 um east of its place, which left a register of the ring
controller 41.7 um from it. A fix on
either side of the clamps then needs no cell from the other side. The
region-off runs count the region's spare cells among the cells on
VDD_RB, since they read that set from the layout.

The layout targets script (scripts/layout_targets.tcl, ``make
layout-targets``) checks each level's final database: the mix of every
island, every input tied by its own island's tie cells and every output
open, dont_touch on the gates and not on the flip-flops, the supply of
every island, and every register within 40 um of an island of its own
side. On the layout of release 1.0, which has no islands, it fails.

Spare cells are not part of the planned size. The README gives each
level's cells with and without them, and none are added to come nearer
the estimate. Their figures are in section 12.4.

12.4 Figures of release 2.2
---------------------------

The table gives the islands of run 22, the build of release 2.2. Cells
are counted in the final layouts, fill and taps aside.

=======  ==========  =======  ============  ======================  ===========
Level    Side        Islands  Spare cells   Cells without spares    Worst reach
=======  ==========  =======  ============  ======================  ===========
slice    slice       17       306 (1.15%)   26,399                  36.2 um
top      u_region    3        54            \-                      34.4 um
top      always-on   8        144           \-                      37.7 um
top      both        11       198 (0.84%)   23,279                  \-
=======  ==========  =======  ============  ======================  ===========

One percent of the cells at global placement asked for 14 slice
islands, 3 region islands and 2 always-on islands; the reach of 37 um
added three at the slice and six on the always-on side, whose registers
lie along the spine and the clamp band. At global placement the worst
reach was 36.5 um at the slice, 34.5 um in the region and 36.2 um on
the always-on side.

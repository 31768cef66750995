==========================================
Tisza-RBL Integration Notes
==========================================

The rebalancer is handed to chip integration as a routed top
``tisza_rbl`` with its eight slice instances ``rbl_slice``, its UPF and
timing constraints, and the IR results of both rails. These notes give
what the expander around it must provide and what the views contain.
Ports, registers and protocols are defined in the Tisza-RBL Interface
Specification, which these notes do not repeat.

Unless a figure names another run, figures come from the whole sign-off
of acad837 (``make signoff`` on a clean checkout of commit acad837) and
from ``make handoff`` on its outputs. Figures that include the SRAMs rest
on their typical-only timing and power models, so they are estimates.

1 Block outline and pins
========================

The block is 764 x 307 um, with its origin at the south-west corner. It
holds eight slices of 177.12 x 118.8 um, four in a
north row and four in a south row, with the spine and the switched
region ``u_region`` between the rows. The slice instances are placed R0
and are identical in timing and pins, so ``slice_id`` is tied at the top.

Signal pins stand on the block edges. The table gives each port group
with its edge, layer and the range of its pin centres along the edge,
read from the routed top of the whole sign-off of acad837. Positions
are in um from the south-west corner, x along the north and south edges
and y along the west edge.

=====================  =====  =====  ======  ==================
Port group             Edge   Layer  Pins    Position (um)
=====================  =====  =====  ======  ==================
host_req_valid         north  M5     8       x 134.7 to 701.1
host_req_ready         north  M5     8       x 134.5 to 700.9
host_req_data          north  M5     512     x 122.2 to 700.7
chan_req_valid         south  M5     8       x 64.0 to 630.6
chan_req_ready         south  M5     8       x 68.7 to 635.1
chan_req_data          south  M5     512     x 65.8 to 646.8
chan_req_side          south  M5     128     x 61.0 to 635.2
chan_cpl_valid         south  M5     8       x 71.2 to 637.8
chan_cpl_data          south  M5     64      x 71.3 to 643.2
copy_rd_valid          south  M5     8       x 83.1 to 649.6
copy_rd_data           south  M5     1024    x 84.1 to 740.7
copy_wr_valid          south  M5     8       x 106.6 to 673.0
copy_wr_ready          south  M5     8       x 106.8 to 673.2
copy_wr_data           south  M5     1024    x 112.8 to 742.8
clk                    west   M4     1       y 155.5
ring_clk               west   M4     1       y 155.9
rst_n                  west   M4     1       y 130.2
ring_rst_n             west   M4     1       y 130.1
pwr_good               west   M4     1       y 167.9
test_mode              west   M4     1       y 130.3
scan_en                west   M4     1       y 153.5
scan_in                west   M4     18      y 128.6 to 178.7
scan_out               west   M4     18      y 129.3 to 177.9
ring_in_valid          west   M4     1       y 169.8
ring_in_data           west   M4     48      y 155.8 to 170.1
ring_out_valid         west   M4     1       y 151.2
ring_out_data          west   M4     48      y 143.8 to 150.2
=====================  =====  =====  ======  ==================

The pins of channel c lie within the x range of slice c's column, which
slices c and 7-c share (slices 0 to 3 in the north row from west to
east, 4 to 7 in the south row from east to west). The supply pins VDD,
VSS and VDD_RB are M9 straps. VDD and VSS run over the full height at a 5.2 um
pitch, and VDD_RB covers the region only (x 314.5 to 451.3 um, y 139.2
to 167.5 um).

2 Clocks and port budgets
=========================

The block has two clocks, which are asynchronous to each other. The
table gives them by mode.

========  ==========  ==============  ===========================================
Mode      Clock       Period          Use
========  ==========  ==============  ===========================================
func_on   clk         1.111 ns        core, 900 MHz at SS
func_on   ring_clk    10 ns           register ring, 100 MHz
func_off  clk         1.111 ns        as func_on, with ``u_region`` unpowered
func_off  ring_clk    10 ns           as func_on
shift     scan_clk    10 ns           on the ``clk`` port, even chains and
                                      the core ports
shift     ring_clk    10 ns           odd chains and the ring
========  ==========  ==============  ===========================================

In every mode the clocks carry 33 ps of setup and 8 ps of hold
uncertainty, and cell and net delays are derated by 5% either way. The
block's inputs are driven by a BUFx2_ASAP7_75t_R, each output sees a
load of 3 fF, and every output has a slew limit of 320 ps.

The port budgets are the external share of each clock period. They
count from the mean arrival of the block's own clock tree at its
registers, not from the clock port, and the Liberty views carry that
tree's delay as their clock tree path (about 544 ps on ``clk`` at SS). The
table gives the budgets of the functional modes, where the block's
internal path has the rest of the period.

============================================  =========  ==========  ========
Ports                                         Clock      In (ps)     Out (ps)
============================================  =========  ==========  ========
host_req_valid, host_req_data                 clk        445
host_req_ready                                clk                    555
chan_req_ready, chan_cpl_valid,               clk        500
chan_cpl_data, copy_rd_valid, copy_rd_data,
copy_wr_ready
chan_req_valid, chan_req_data,                clk                    555
chan_req_side, copy_wr_valid, copy_wr_data
scan_in, scan_out (even chains)               clk        500         555
scan_in, scan_out (odd chains)                ring_clk   500         555
ring_in_valid, ring_in_data, ring_out_valid,  ring_clk   4000        4000
ring_out_data
test_mode, scan_en                            clk        0 (static)
============================================  =========  ==========  ========

The resets and ``pwr_good`` are asynchronous. Each enters two-flop
synchronizers only, and is bounded by 1,111 ps without clock latency and
has no hold check. The same bound stands between ``clk`` and
``ring_clk`` in both directions, where they meet only in two-flop
handshakes. In ``func_off`` the enables of the region's clamps are held
at 0.

In the shift mode ``test_mode``, ``scan_en``, ``rst_n`` and ``ring_rst_n``
are held at 1, every core and scan port has 5,000 ps in and out on
``scan_clk`` or ``ring_clk``, and the ring keeps 4,000 ps. The
constraint sources give the reason for every exception.

3 Channel fabric
================

Every ``chan_req_`` port feeds the expander's channel fabric, not only its
own channel controller. The fabric must meet the rules in the table.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Rule
     - Reason
   * - Deliver each request to the controller named by its sideband
       channel field
     - Host requests to moved stripes leave the source slice for the
       destination channel
   * - Return each write completion to the issuing slice's ``chan_cpl_``
       port, with the request's entry field
     - The source slice's tracker holds every host write it issued,
       wherever it went
   * - Return stripe read data on the issuing slice's ``copy_rd_``, in
       order, no earlier than RD_LAT_MIN cycles after the request
     - The stripe buffers belong to the slice that issued the read
   * - Accept a stripe write's 128 beats on ``copy_wr_`` after the command
     - The beats follow their command
   * - Return each completion within CPL_LAT_MAX (1024 ``clk`` cycles) of
       its request
     - After a core reset the slice discards completions for that long, so
       no completion from before the reset frees a new tracker entry

4 Management software
=====================

The ring carries one request at a time: the next request may be sent only
after the response to the last one has come out of ``ring_out_``. A core reset
ends any move and loses its state, and a freeze stops a move halfway, so
a freeze must not be used before a core reset. Management follows these
steps instead:

1. Clear the detector enable (CONTROL bit 0 of the top), which the
   configuration lock does not guard, and send no MOVE_REQUEST.
2. If a move is active, wait for STATUS bit 3 (move complete) and update
   the host map. Write MOVE_ACK only after every host request sent under
   the old host map has been accepted by the source slice, since a
   request accepted after END leaves unchanged. MOVE_ACK answers status
   0 once the slices have dropped the move.
3. Wait until STATUS bits 2 (move active) and 13 (move request waiting)
   read 0, then reset the core.

With the detector disabled no new move can start, and a move that is
acknowledged has every stripe at the new location.

MOVE_ACK may be written as soon as the move is complete, and the next
MOVE_REQUEST as soon as MOVE_ACK is answered. Requests that the source
accepted up to END keep the ended move's new location. The source holds
``slice_ready`` low from its last stripe's READ until END, and after END
until those requests have been steered and every write that it sent to
the new location has completed, so the next move, requested or proposed
by the detector, starts only once those writes have landed. A channel
port that holds such a write therefore holds back the next move.

The configuration lock should be set once the detector's interval and
threshold are programmed. EXTENT_LOG2 must hold the same
value in the top and in every slice.

5 Board power and bumps
=======================

VDD and VSS supply the always-on logic and the slices, and VDD_RB the
region ``u_region`` alone. Both supplies run at the same voltage (0.70 V
typical), so no level shifter is needed. The board must drop pwr_good at
least 10 clk cycles (11.1 ns) before VDD_RB leaves regulation, and may
cut VDD_RB only after STATUS bit 1 (may cut rail) of the top is set or
pwr_good is low.

VDD, VDD_RB and VSS come from package bumps at a 50 um pitch, 15 across
and 5 up, with the middle row on the region's centre line. Each 16 um pad
covers two M9 straps of its own net. The bump map below is taken from
the feed points of the power grid (flow/top/bumps.toml), north at the
top, with the bump centres in um.

=======  =====  =====  =====  =====  =====  =====  ======  =====  ======  =====  =====  =====  =====  =====  =====
y \\ x   32.1   82.1   132.1  182.1  232.1  282.1  332.1   382.1  432.1   482.1  532.1  582.1  632.1  682.1  732.1
=======  =====  =====  =====  =====  =====  =====  ======  =====  ======  =====  =====  =====  =====  =====  =====
253.36   VDD    VSS    VDD    VSS    VDD    VSS    VDD     VSS    VDD     VSS    VDD    VSS    VDD    VSS    VDD
203.36   VSS    VDD    VSS    VDD    VSS    VDD    VSS     VDD    VSS     VDD    VSS    VDD    VSS    VDD    VSS
153.36   VDD    VSS    VDD    VSS    VDD    VSS    VDD_RB  VSS    VDD_RB  VSS    VDD    VSS    VDD    VSS    VDD
103.36   VSS    VDD    VSS    VDD    VSS    VDD    VSS     VDD    VSS     VDD    VSS    VDD    VSS    VDD    VSS
53.36    VDD    VSS    VDD    VSS    VDD    VSS    VDD     VSS    VDD     VSS    VDD    VSS    VDD    VSS    VDD
=======  =====  =====  =====  =====  =====  =====  ======  =====  ======  =====  =====  =====  =====  =====  =====

This gives 36 VDD, 37 VSS and 2 VDD_RB bumps, with 990, 1,040 and 50
feed points on M9. The IR results of section 9 assume exactly this map.

6 Power sequence
================

The power controller in the always-on part sequences the region on
``clk``. It takes ``pwr_good`` through a two-flop synchronizer and
reports its state in STATUS bits 6:4 of the top. The table gives the
power-up sequence, with times counted in ``clk`` edges after
``pwr_good`` rises.

====  ==================================================  ===============
Step  Action                                              Time
====  ==================================================  ===============
1     VDD is up and the core reset ``rst_n`` has been     before step 2
      released; the controller stays off while the core
      is in reset
2     VDD_RB reaches regulation, then the board raises    edge 0
      ``pwr_good``
3     The synchronizer passes ``pwr_good``, and the       edges 1 to 2
      controller leaves the off state (0)
4     Region reset (state 1), with the region's clock     edges 2 to 17
      running, 16 cycles
5     Reload (state 2): configuration and move state      edges 18 to 19
      are copied from the always-on shadow registers
6     Ready (state 3): ``rb_ready`` rises and the clamps  edge 20
      on every region output are released
====  ==================================================  ===============

The region is therefore usable about 21 ``clk`` cycles (23 ns) after
``pwr_good`` rises, give or take one cycle of synchronizer uncertainty.
A move that was active when power was lost resumes only when the region
is ready and every slice reports ``slice_ready``.

A planned power-down uses a freeze. Management sets CONTROL bit 1 of the
top, the stripes in flight finish, the region is reset and clamped, and
the controller passes through shutdown (state 5, 4 cycles) to off, where
STATUS bit 1 (may cut rail) is set. The board may then cut VDD_RB. The
freeze bit must be cleared before the next power-up, since the
controller leaves the off state only with ``pwr_good`` high and no
freeze.

An unplanned loss starts when ``pwr_good`` falls. The clamps are set
three ``clk`` cycles after the fall (two synchronizer stages and the
clamp register), the region is held in reset through shutdown, and the
slices finish or drop their stripes as the Interface Specification
(section 9) describes. The 10-cycle lead of ``pwr_good`` over the rail
covers the three cycles to the clamps with margin.

7 Power intent
==============

The UPF (upf/tisza_rbl.upf) defines the domains in this table.

=========  ==================  =========  =============================
Domain     Elements            Supplies   States
=========  ==================  =========  =============================
PD_TOP     the top and slices  VDD, VSS   always on (0.70 V)
PD_RB      ``u_region``        VDD_RB,    on (0.70 V) or off
                               VSS
=========  ==================  =========  =============================

The power state table has FUNC_ON (both on) and FUNC_OFF (VDD_RB off).
The library has no isolation cells, so every PD_RB output is clamped to
0 by an AND gate written in the RTL (``rbl_clamp``), placed in the
parent on VDD. Each clamp group has its own enable, a copy of
``rb_ready`` or ``test_mode``. The UPF's isolation strategy records this
intent with ``-location parent`` and clamp value 0, so that no isolation
cell is to be inserted by a tool reading it. Inputs of PD_RB need no
isolation, since they are driven from the powered side.

The source UPF names objects of the synthesized netlist, in which
``u_region`` is an instance and the clamp enables are the flat nets
``u_clamp_desc.pass`` to ``u_clamp_cbus_south3.pass``. The routed
netlist is flat, so the hand-off's UPF lists as PD_RB's elements every
cell that the routed database powers from VDD_RB (the region's own
cells, the buffers that the layout added on that rail and the region's
spare cells). ``make handoff-readback`` fails when any instance, signal
or supply port that the delivered UPF names is not an object of the
delivered netlist.

8 Layout
========

The top uses metal up to M7 for signals and M8 and M9 for power. One
third of the M7 tracks across the outline is left free for the chip's own
wires to far channels. The bands are fixed by the floorplan settings
(flow/top/settings.tcl) and stand on the platform's M7 track grid (pitch
0.064 um, offset 0.016 um). The table gives the pattern.

=============================  ================================
Setting                        Value
=============================  ================================
Period, from the west edge     7.872 um (123 M7 tracks)
Band at the start of a period  2.624 um wide (41 tracks)
First band                     x 0 to 2.624 um
Bands over the outline         98, the last cut at 764 um
Share of the tracks kept       33.4% (3,984 of 11,938)
Extent in y                    the full height, 0 to 307 um
=============================  ================================

Band k spans x 7.872k to 7.872k + 2.624 um. The column pitch of the
slices (188.784 um) is 24 periods less 0.144 um, so every slice's
centre line falls 1.4 to 1.8 um clear of a band, and the top's VDD and
VSS strap pair over each slice stands on it. The hand-off LEF carries
no M7 obstruction in any band, and the merged GDS has no M7 shape in
one; ``make handoff-readback`` checks both. The top's own M7 straps and
wires lie in the other two thirds of each period.

Spare cells
-----------

From release 2.0 both levels hold islands of spare cells for a later fix
in the metal layers alone. Each island is the same mix of 18 RVT cells:
two INVx1, two BUFx2, two NAND2x1, two NOR2x1, AOI21x1, OAI21x1, AOI22x1,
OAI22x1, XOR2x1, a 2:1 multiplexer made of AO22x1 and an INVx1 for its
select (the library has no multiplexer cell), one DFFHQNx1 and the
island's TIELOx1 and TIEHIx1. Every input is tied by the island's own tie
cells, every output is open, the gates and ties are dont_touch, and the
flip-flop has its clock tied low and is on no scan chain. Cell names are
``spare_<n>_<role>`` in the slice, ``u_region/spare_rb<n>_<role>`` and
``spare_aon<n>_<role>`` at the top (role as in doc/plan.rst, section
12.2). The table gives the islands of release 2.3 (build 24b of run
24).

=======  ===========  =======  =====  ========  ===========================
Level    Side         Islands  Cells  Supply    Serves
=======  ===========  =======  =====  ========  ===========================
slice    whole slice  16       288    VDD       every register of the slice
top      u_region     4        72     VDD_RB    the registers of u_region
top      always-on    10       180    VDD       the other registers of the
                                                top
=======  ===========  =======  =====  ========  ===========================

The eight slices hold 2,304 spare cells and the top 252, 2,556 in all.
Every register lies within 40 um (Manhattan) of an island on its own
supply (36.4 um at worst in the slice, 37.3 um at the top); ``make
layout-targets`` checks that and the rest of the table on the final
databases.

A metal-only change uses them in this way:

1. A patch script reads the released database (the level's final.odb)
   and rewires the chosen spare cells: it disconnects their inputs from
   the tie nets, connects them and their outputs to the nets of the fix,
   and places no cell and moves none. scripts/eco_locate.py finds, by
   simulation against the resynthesized patched RTL, which loads must
   take the new function; flow/eco/slice.tcl is the stage that release
   1.1 used, with its routed repair hook.
2. The touched nets are routed again incrementally and the layout is
   written out as a new final database, DEF, netlist and GDS.
3. A sign-off configuration of the patch names the resynthesized RTL as
   ``files.synth`` and holds a ``[frozen]`` table against the released
   DEF with ``keep = ["base_layers", "placement", "ports", "pins",
   "outline"]``: the same cells in the same places, fill too, so only
   metal and vias may differ. The clock tree is not kept, since a fix
   that takes a spare flip-flop joins it to a clock net.

9 IR drop
=========

The rail budget is 3% at 1.25 times peak power, shared as 0.6% inside a
slice and 1.8% in the top at the peak workload. A static drop is linear
in current, so the figures at 1.25 times peak are those at the peak
workload scaled by 1.25; no analysis was rerun at 1.25 times peak. The
slice's drop is measured from its M6 pins and the top's drop reaches
those pins, so the drops of a rail add.

The table gives the worst drop of each rail at 1.25 times peak, from the
sign-off of release 2.3 in build 24b of run 24 (the region-on cases) and
the own region-off analysis of the same build. All are estimates, since
the SRAM power comes from typical-only models.

==================  ==========  ==========  ==========  =========
Rail and case       Slice       Top         Total       Budget
==================  ==========  ==========  ==========  =========
VDD, region on      0.428%      2.189%      2.616%      within
VSS, region on      0.428%      2.101%      2.529%      within
VDD_RB, region on   none        0.288%      0.288%      within
VDD, region off     0.428%      1.217%      1.644%      within
==================  ==========  ==========  ==========  =========

At the peak workload the same cases read 0.342% (slice, worst rail),
1.751% (top VDD, 12.26 mV), 1.681% (top VSS), 0.230% (top VDD_RB) and
0.974% (top VDD with the region off, 6.81 mV); release 2.2 read 0.383%,
1.744%, 1.674%, 0.228% and 0.989%. Every case is a share of the nominal
0.70 V, at which both sign-off's ir check and the own region-off
analysis run. The region-on cases take the typical power of the
workload (426.0 mW on the top's VDD), the region-off case the power of
the func_off mode (267.0 mW). The region-off total takes the slice's
region-on drop, which no region-off analysis of the slice replaces.
Release 1.0's figure for the region-off case, 1.210%, was a share of
0.63 V at currents drawn at 0.63 V, and is not comparable.

``make handoff`` writes these figures with the report excerpts to
ir/ir_summary.txt, and a drop map of each case at the peak and at 1.25
times peak.

10 Memory BIST
==============

Each slice has a March C- controller for its eight SRAMs, reached
through register BIST (0x07) of the slice on the ring. The ring packet
names the slice by its ``slice_id`` in the node field. The counter SRAMs
(256 words) are tested first and then the stripe SRAMs (128 words), four
at a time, in about 3,900 ``clk`` cycles after the guard. Management runs
it as follows:

1. Make sure no move is active (STATUS bit 2 of the top reads 0).
2. At each slice, write CONTROL (0x01) bit 0 to hold ingress, and wait
   until STATUS (0x02) reads ``slice_ready`` 1, move active 0 and tracker
   empty 1.
3. Write BIST with any value. Status 0 means the request was taken and
   the busy bit is set; ``slice_ready`` then falls for the test.
4. Read BIST until bit 1 (done) is set. A pass reads done 1, pass 1 and
   no failing macro (bits 3:0 = 1010, bits 15:8 = 0). Bits 8 to 11 name
   failing counter SRAMs and bits 12 to 15 failing stripe SRAMs. A
   request refused at the end of the 16-cycle guard shows only bit 2.
5. Clear CONTROL bit 0. The test clears the counter banks, so TOTAL and
   HOT read 0 afterwards.

A start is refused (status 1 and the refused bit) during a move, with
ingress not held, with writes in the tracker, or with requests in the
ingress pipeline or the copy engine busy.

The march writes and reads whole words of one value (all 0 or all 1).
The table gives the fault classes of an SRAM that it detects.

==========================================  ========  ===========================================
Fault class                                 Detected  Reason
==========================================  ========  ===========================================
Stuck-at 0 or 1                             yes       every bit is read as 0 and as 1
Transition fault (no rise, no fall)         yes       every bit is written up and down, and read
                                                      after each write
Address decoder fault                       yes       an address that reaches no word, the wrong
                                                      word or two words is found by the ascending
                                                      and descending elements together
Coupling between words (inversion,          yes       each pair of words is walked in both orders
idempotent, state)                                    with both values, for every bit position
Coupling between bits of one word           no        the bits of a word always hold the same
                                                      value, so a victim is never tested against
                                                      an aggressor of the other value
Data-dependent faults                       no        these need checkerboard or other data
                                                      backgrounds
Data retention                              no        the march has no pause
==========================================  ========  ===========================================

Some coupling and decoder faults show only in the descending elements,
for example a bit of the top word whose rise sets the same bit of word 0.
A march whose descending elements started low or stopped early would still
pass a healthy SRAM, so faults of this sort are planted in the testbench
to check the controller.

The bench's SRAM models take a planted fault for simulation only. It
came with the test patch of release 1.1 and is part of the models from
release 2.0, is off unless a plusarg names it, and is set by the plusargs in this
table. An instance holds the fault when the names of the given path stand
in a row in its own path. Both are compared without escapes, spaces and
the ``u_`` prefixes of instance names, so the same path works on the RTL
and on a netlist.

==========================  ================================================
Plusarg                     Meaning
==========================  ================================================
+sram_fault=KIND            Kind of fault, from the table below
+sram_fault_at=PATH         Part of the SRAM's instance path, for example
                            ``u_slice3.u_counter_banks.g_bank[2]`` or
                            ``u_slice5.u_copy_engine.u_buffer1.u_low``
+sram_fault_word=N          Word of the fault, default 0
+sram_fault_bit=N           Bit of the fault, default 0
+sram_fault_other=N         Second word of a decoder or coupling fault
+sram_fault_list=FILE       Several faults, one a line: kind, path, word,
                            bit and second word
+bist_faults                Holds the faults of the list until the bench
                            arms them, after a clean BIST and a core reset
==========================  ================================================

The kinds are given in this table.

==============  ============================================================
Kind            Behaviour
==============  ============================================================
stuck0, stuck1  The bit reads 0 (1) whatever was written
no_rise         A write leaves the bit at 0 where it held 0
no_fall         A write leaves the bit at 1 where it held 1
decoder_alias   The word's address reaches the second word instead
decoder_multi   A write to the word writes the second word too
couple_flip     A write that changes the bit inverts that bit of the
                second word
couple_force    A write that changes the bit sets that bit of the second
                word to the new value
==============  ============================================================

In the release 1.1 bench the fault cases run inside the bist entry
(``+test=bist +bist_faults +sram_fault_list=tb/sram_faults.txt``), since
sign-off takes at most twelve runs. The clean BIST runs first with the
faults held, then a core reset, then the faults are armed and the checks
below run. Run ``bist_faults`` of the testbench holds ingress at every
slice, starts the BIST at all eight at once and requires each slice to
end done, with pass only where nothing is planted and with exactly the
failing-macro bits of its planted SRAMs. With ``+sram_fault_list=tb/sram_faults.txt``
it plants one fault in each slice. The table gives the faults and what
each slice read, on the RTL of acad837 with the test patch applied, in
sign-off's bench check (Verilator, seed 1, 11,366 ``clk`` cycles).

=====  ===============  ==============================  =================  ==========
Slice  Kind             SRAM (BIST bit)                 Word, bit, second  BIST reads
=====  ===============  ==============================  =================  ==========
0      couple_force     counter bank 2 (bit 10)         255, 100, 0        0x00000402
1      decoder_multi    buffer 1 high (bit 15)          127, 0, 0          0x00008002
2      stuck0           counter bank 1 (bit 9)          200, 77            0x00000202
3      stuck1           buffer 0 high (bit 13)          5, 63              0x00002002
4      no_rise          counter bank 3 (bit 11)         255, 0             0x00000802
5      no_fall          buffer 1 low (bit 14)           0, 31              0x00004002
6      decoder_alias    counter bank 0 (bit 8)          0, 0, 64           0x00000102
7      couple_flip      buffer 0 low (bit 12)           17, 9, 100         0x00001002
=====  ===============  ==============================  =================  ==========

The decoder faults sit at the first address (slice 6) and at the last
(slice 1). Slices 0 and 1 hold faults that only the descending elements
find, with the aggressor or written address at the top word and the
victim at word 0. The mutant check of release 1.0 drew one BIST mutant
that no run caught, bits 6:0 of the descending start address stuck at 0
in ``u_slice1``, so that the counter SRAMs were walked down from word 128
and the stripe SRAMs from word 0 alone. Sign-off's mutant check of the
top, with the test patch and this run added to the bench, drew the same
mutants and caught this one with bist_faults, and all 30 of the main
draw. On a copy of the RTL with that change in ``u_slice1`` alone the clean
BIST still passed and bist_faults failed at slice 1 (BIST read
0x0000000A, done and pass). With the change in every slice, the clean
BIST of the combined entry failed too.
With the descending start one word low, or the descending elements
stopping at word 1, in every slice, bist passed and bist_faults failed
at slices 0 and 1 only.

The BIST case of the testbench passed on all 64 SRAMs with the routed
top netlist and the routed slice netlist in all eight instances
(``make bist-netlist`` on the netlists of the whole sign-off of acad837,
seeds 1, 2 and 3, four-state from X, about 25,770 ``clk`` cycles each).
``BIST_FAULT`` plants one fault through the plusargs above, with the
patched models taken from ``BIST_SOURCES``. On the same netlists, with
``couple_force`` in the low SRAM of buffer 0 of slice 5 (word 127, bit 9,
second word 0), the run failed with the line ``slice 5: bist reads
00001002, expected done and pass with no failing macro``, and it passed
with the patched models and no fault planted.

11 Scan
=======

The block has 18 scan chains. Chains 2c and 2c+1 run through slice c,
chain 16 holds the top's ``clk`` flops, the region's included, and chain
17 its ``ring_clk`` flops. The table gives the lengths of the whole
sign-off of acad837, read from the chain order files that the layout
writes.

=======  ===========  ==========  =======
Chains   Clock        Flops       Links
=======  ===========  ==========  =======
2c       clk          5,421       inverting
2c+1     ring_clk     137         inverting
16       clk          1,121       inverting
17       ring_clk     252         inverting
=======  ===========  ==========  =======

Every scan flop is an SDFH cell with only QN, so each link inverts and a
chain of odd length (all but chain 17) delivers the complement of what
was shifted in. The shift protocol is as follows:

1. Hold ``test_mode``, ``scan_en``, ``rst_n`` and ``ring_rst_n`` at 1.
   ``test_mode`` bypasses the reset synchronizers, passes the clamps and
   opens the clock gates, so a reset edge during shift would corrupt
   the chains.
2. Drive ``clk`` and ``ring_clk`` at up to 100 MHz. Even chains shift on
   ``clk`` and odd chains on ``ring_clk``.
3. Drive ``scan_in`` within the shift budget of section 2 and sample
   ``scan_out`` before each rising edge. The longest chain needs 5,421
   shifts.

Every chain shifted its exact length with the expected polarity on the
routed netlists of the whole sign-off of acad837 (own check
scan-shift-top, 5,677 cycles). The chain order files are part of the
hand-off.

12 Hand-off views
=================

``make handoff`` builds the folder build/handoff/ from the signed-off
databases and sign-off's outputs, and writes a MANIFEST with the source,
size and SHA-256 of every file. It first checks that each layout equals
the one that each level's sign-off read. The table gives each view with
the corner and parasitics that it was made at.

========================  ===================  =====================================
View                      Corner               Made from
========================  ===================  =====================================
gds/tisza_rbl.gds         none                 routed top, slices merged in
lef/tisza_rbl.lef         none                 routed top database, chip bands open
lib/tisza_rbl.lib         SS, 0.63 V, 100 C    routed top, layout extraction,
                                               func_on
lib/tisza_rbl_tt.lib      TT, 0.70 V, 25 C     as above
lib/tisza_rbl_ff.lib      FF, 0.77 V, 0 C      as above
``lib/rbl_slice*.lib``,   SS, TT, FF           the slice views the top was laid
lef/rbl_slice.lef                              out and signed off with
``netlist/*.v``           none                 finish stage, after scan stitching
``spef/*.spef``           SS, TT, FF           sign-off extraction of each level
sdc/tisza_rbl_MODE.sdc    SS                   each mode's SDC resolved by the
                                               timer on the routed top
``sdc/source/*.sdc``      none                 the constraint sources
ir/                       TT power             section 9
scan/                     none                 chain order files
upf/tisza_rbl.upf         none                 power intent in the routed netlist's
                                               names (section 7)
========================  ===================  =====================================

The resolved SDC files name the register clock pin that each budget
counts from and need nothing else. The source files read a procedure
file of the sign-off command and are given for their reasons.

``make handoff-readback`` reads each view once as the chip team would.
On the hand-off of release 2.3 (build 24b of run 24) the top netlist
linked with the slice views, the SS SPEF and each mode's resolved SDC,
with a worst setup slack of +24.1 ps and hold of +53.5 ps in func_on and
func_off at SS. The 224 drivers without parasitics are the open outputs
of the top's spare cells, and the read-back fails on any other. Each top
Liberty view linked into a chip around the block, with all 3,469 netlist
pins found in the view. KLayout read the LEF (764 x 307 um, 3,469 signal
pins, VDD, VSS and VDD_RB, no M7 obstruction in a band) and the GDS (one
top cell, 8 slice instances of 8 SRAMs each, no M7 shape in a band). The
read-back timed one corner with the netlist; the TT and FF SPEF and the
slices' own netlist were not read back.

13 Known limitations
====================

- The SRAMs have a typical timing and power view only, so every timing,
  power and IR figure that includes them is an estimate.
- The SRAM macros are abstract: their cells in the GDS are empty, and
  the chip must merge the macros' own layout.
- The three SPEF files of each level are one extraction (the same wire
  capacitance at every corner).
- The top's Liberty views model the func_on mode only, and were written
  without the SDC's driving cells. Timing of func_off and shift at the
  chip must use the netlist with its SPEF and the resolved SDC.
- The IR figures at 1.25 times peak are scaled from the peak workload
  (section 9). The top's VDD drop at the workload (1.751% in release
  2.3) leaves 0.05 points to its 1.8% share.
- A stripe takes 134.2 cycles in the workload run with no hazard stall
  (run 24), against the specification's 128 (a listed miss in
  signoff/pending). Each
  destination buffer's loop of two stripes holds 13 idle cycles of credit
  and command registers, so a move of 2^L stripes takes about 5% longer
  than 128 cycles a stripe.
- Only scan shift is constrained and simulated. No capture mode is
  timed, and no test pattern has been run.
- Release 2.3's smallest margins (build 24b of run 24): the slice's
  hold at FF is +5.3 ps, just below the 6 ps that its hold repair aims
  at, and
  flat timing reads the same +5.3 ps on a scan input inside a slice; the
  top's setup at SS is +21.8 ps at ``scan_in[8]`` into u_slice4, a scan
  input whose setup check the slice's timing view keeps in the
  functional modes too; the top's hold at FF is +18.9 ps; flat setup is
  +24.7 ps; the top's worst slew is 267.1 ps against 320 ps. A chip
  whose port signals arrive later than their budgets, or change earlier
  than their minimums, has these few ps in hand and no more.

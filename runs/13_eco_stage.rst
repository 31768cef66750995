=================================================
Run 13: ECO stage at both levels
=================================================

Both levels now have an ECO stage between routing and finish
(``make slice-eco``, ``make top-eco``). It reads the routed database,
extracts it, repairs the slew, capacitance, setup and hold misses that
the extraction shows by sizing and buffering, routes the changes
incrementally and writes ``7_eco.odb``, from which the finish stage
writes the views and the GDS. Its figures before and after go to
``reports/7_eco_figures.txt`` (top) and ``reports/7_eco_summary.txt``
(slice).

The tree was rebuilt from synthesis with three changes made together:
the wire values fitted to sign-off's extraction (run 12), the slice's
output loads taken from the top (section 1), and the ECO stage. The
slice outline is now fixed at 177.12 x 118.8 um.

1 Cause
=======

Run 09 left 55 pins over the 320 ps slew limit at SS. Run 12 found three
reasons why the flow's repairs had not seen them:

- the router's extraction reads the slew at the far end of long
  crossings down to 0.80 of sign-off's, although it agrees with it on
  every net's total resistance and capacitance,
- the routed repair ran in the main mode, where the scan enable tree is
  constant and the timer gives it no slew,
- placement keeps crossings over the slices from repair (3,686 in this
  run), and those that came out long could not be buffered later (131
  of them within 80% of the limit in run 09's layout).

The slice's output ports were sized for 3 fF, while the top loads them
with 2 to 61 fF of wire and pins. The slices' driver slews stayed under
100 ps, so the misses at the far ends are set by the wires, but the
output budgets of the slice did not count that load.

2 Fix
=====

The ECO stage works on the router's exact extraction. At the top it
first releases every kept crossing whose load pin is over 240 ps or
within 40 ps of missing setup, with its driving buffer. A first round
repairs the limits with test_mode and scan_en free (their paths are not
timed in that round), and a second round repairs limits, setup and hold
in the main mode. Both rounds aim at 240 ps of slew (75% of the limit,
below the 0.80 ratio of run 12), 90% of the capacitance limit, 40 ps of
setup (20 ps over the route stage's margin, for the port paths of
section 4) and, in the second round, the route stage's 20 ps of hold. The router's own routed
repair places the buffers where the wires turn, routes them and keeps
only rounds that gain. The slice's stage keeps 20% of the slew limit and
10% of the capacitance limit in hand, with the route stage's setup and
hold margins (10 and 6 ps).

The slice's output ports now carry the top's largest load for their
group, in the slice SDC (every mode) and in the slice's port entries of
the sign-off configuration. These loads are given in the next table.

======================================================  ========
Slice outputs                                           Load (fF)
======================================================  ========
cbus_out_*                                              61
evt_*                                                   56
stat_*                                                  49
slice_ready, ring_out_*                                 43
copy_wr_*                                               39
scan_out                                                32
chan_req_*                                              9
host_req_ready                                          6
======================================================  ========

3 What the ECO changed
======================

The slice met every limit and both margins on its extraction, so its ECO
stage changed nothing. Its figures are given in this table (the router's
extraction, ps).

===========================  ==============  ==============
Slice, flow's figures        Before          After
===========================  ==============  ==============
Cells                        26,340          26,340
Slew misses, worst slew      0, 198.4 ps     0, 198.4 ps
Setup SS, hold SS            +33.7, +25.4    +33.7, +25.4
Setup FF, hold FF            +97.8, +6.6     +97.8, +6.6
Cells added, resized         --              0, 0
===========================  ==============  ==============

At the top the ECO released 178 of the 3,686 kept crossings (92
buffers), added 321 cells, resized 163 and rerouted 855 nets. The
router left no marker and no antenna fault. Its figures, on the router's
extraction with the test controls free for the limits, are given in the
next table.

===========================  ======================  ======================
Top, flow's figures          Before                  After
===========================  ======================  ======================
Cells                        21,954                  22,273
Slew misses (over 320 ps)    18                      0
Worst slew                   681.6 ps (_06015_/A3)   254.4 ps
                                                     (spine_edge4859/A)
Setup SS                     +1.2 ps                 +22.8 ps
Hold FF                      +14.5 ps                +14.5 ps
===========================  ======================  ======================

Before the ECO the 18 misses were 8 spine-edge buffer inputs, 5
crossings into slices, 2 output port buffers and 3 pins of the test_mode
tree (u_ring_reset_sync.u_test_mode_inv drives a long wire). The route
stage's repair had not seen the last ones, since the main mode holds
test_mode at 0.

4 Sign-off
==========

Sign-off's ``--only slack,electrical`` ran on the top after finish, with
the views and the GDS written from the ECO's database. The misses by
class before (run 09) and after this run are given in this table (SS,
TT and FF; func_on, func_off and shift read the same).

=====================================  ==============  ==============
Class                                  Run 09          Run 13
=====================================  ==============  ==============
Spine-edge buffer inputs               11 / 9 / 9      0 / 0 / 0
Output port buffers                    10 / 1 / 1      0 / 0 / 0
Crossings into slices (copy_rd_data,   12 / 5 / 4      0 / 0 / 0
chan_cpl_data)
scan_en tree in and near the region    22 / 1 / 0      0 / 0 / 0
Total                                  55 / 16 / 14    0 / 0 / 0
=====================================  ==============  ==============

Sign-off printed::

   PASS  slack        54 of 54 items passed
   slew/func_on/SS pass 0 pins over; worst u_slice2/copy_rd_data[37] 0.2957 ns (at most 0.3192)
   slew/func_on/TT pass 0 pins over; worst spine_edge5059/A 0.2816 ns (at most 0.32)
   slew/func_on/FF pass 0 pins over; worst spine_edge5059/A 0.2758 ns (at most 0.32)
   fail pending/*: nothing fails under the pending row top:electrical: remove the row

The row has been removed. The figures before and after are given in
this table.

===========================  ==================  ==================
Top sign-off figure          Run 09              Run 13
===========================  ==================  ==================
Slew misses SS / TT / FF     55 / 16 / 14        0 / 0 / 0
Worst slew SS                420.4 ps            295.7 ps
Capacitance misses           0                   0 (worst 14.6 fF)
Setup slack (SS)             +3 ps               +3.0 ps
Hold slack (FF)              +7 ps               +14.0 ps
Global route overflow        7                   3
===========================  ==================  ==================

The worst setup path is chan_req_ready[2] into u_slice2 (+3.0 ps). The
flow read it 20 ps better, because the slew at the slice pin (115 ps in
the flow, 171 ps at sign-off) sets the slice's setup time. A first try
with the route stage's 20 ps setup margin and a 20% slew margin left 5
pins over at SS (worst output17255/A, 346.5 ps) and setup at +0.3 ps,
which led to the 240 ps and 40 ps aims above. The repair did not reach
40 ps (it stopped at +22.8 ps, on the same port paths), so the top's
setup margin at sign-off is the 3 ps target exactly.

The slice, with its new output loads, passed sign-off's slack,
electrical and sdc checks (the sdc check holds the loads against the
port entries at every corner)::

   PASS  slack        54 of 54 items passed
   PASS  electrical   19 of 19 items passed
   PASS  sdc          33 of 33 items passed
   figures: period_ns=1.111 setup_slack_ns=0.050523 hold_slack_ns=0.005759

===========================  ==================  ==================
Slice sign-off figure        Run 09              Run 13
===========================  ==================  ==================
Setup slack (SS)             +60 ps              +50.5 ps
Hold slack (FF)              +6 ps               +5.8 ps
Worst slew (SS)              --                  196.6 ps
Cells after routing          26,421 (flow)       26,340
SLVT share                   2.9%                4.2%
Utilization                  55.6%               55.6%
===========================  ==================  ==================

The output loads and the new wire values cost the slice 9.5 ps of setup
and moved more of its cells to SLVT. Its hold slack is set by paths inside the slice, as before.

5 Long runs into slice inputs
=============================

After the ECO, sign-off's worst setup path was chan_req_ready[2] into
u_slice2 at +3.0 ps, which the flow read at +26.0 ps. The 20 worst setup
endpoints at SS fall into the classes of this table (func_on; func_off
reads the same).

=========================================  =====  ==============
Class                                      Paths  Slack (ps)
=========================================  =====  ==============
Ports into slices (chan_req_ready,         13     +3.0 to +59.0
copy_wr_ready, scan_in, copy_rd_data)
Inside u_region (detector, sequencer)      7      +41.0 to +61.7
Crossings between slices                   0      --
=========================================  =====  ==============

The port buffers of chan_req_ready and copy_wr_ready stand at the south
edge, and for slices 0 to 3 their nets run about 174 um on M7 over the
lower slice and the channel to pins on the slice's south edge. Sign-off's
extraction keeps such a straight run as one resistor and lumps its
couplings at one end. For chan_req_ready[2] it gives 2,171 ohm with
5.8 fF to ground at each end and 21 fF of coupling at the slice's end,
where the router's extraction cuts the run into pieces of 50 ohm with
the capacitance spread along it. The totals agree (2,298 against
2,293 ohm, 32.6 against 31.6 fF), but sign-off reads 51.1 ps of wire
delay against 31.9 ps and a slew of 156 ps at the pin against 100 ps,
which raises the slice's setup time from 176.3 to 182.7 ps. The clock
arrivals at launch and capture differ by 8.1 and 9.1 ps and nearly
cancel. On
the router's extraction a buffer on the run gains nothing, so the
repair, which ran only sizing rounds on the crowded wires, left it.

The ECO now splits such runs before its repair. A net into a slice
input that is within twice the setup aim (80 ps) on the router's
extraction, and whose driver stands more than 120 um from the pin, gets
a BUFx12f buffer at the midpoint, moved 2 um past the nearest edge of
any block or region it falls in. The buffers are legalized, routed
incrementally and kept from the repair. The rule names no nets, so it
applies to the rebuilt top as well. In this layout it split 9 nets
(chan_req_ready and copy_wr_ready of slices 0 to 3, and scan_in[0] of
slice 4). Eight buffers stand on the north edge of the lower slices
(y = 130.4 um) and one in the gap between slices 4 and 5. The run over
the lower slice stays about 125 um long, because no rows lie under it.

The setup slack of the port paths at sign-off (SS, func_on) before and
after the split is given in this table (ps).

==========================  ==========  ==========
Endpoint                    Before      After
==========================  ==========  ==========
u_slice2/chan_req_ready     +3.0        +9.7
u_slice3/chan_req_ready     +21.3       +19.9
u_slice1/chan_req_ready     +22.0       +21.4
u_slice0/chan_req_ready     +26.5       +20.8
u_slice4/scan_in[0]         +27.5       +26.1
u_slice0/copy_wr_ready      +28.4       +24.5
u_slice2/copy_wr_ready      +30.1       +32.0
u_slice1/copy_wr_ready      +33.4       +35.1
u_slice3/copy_wr_ready      +39.9       +35.5
==========================  ==========  ==========

The split moved the slice pin's slew on chan_req_ready[2] from 156 to
22 ps and its setup time from 182.7 to 163.0 ps, for 13 ps more delay
on the path. On the other runs the gap was smaller, and the buffer
costs up to 5.7 ps. Sign-off's ``--only slack,electrical`` on
the top after finish printed::

   PASS  slack        54 of 54 items passed
   PASS  electrical   19 of 19 items passed
   figures: period_ns=1.111 setup_slack_ns=0.009697 hold_slack_ns=0.013937

The top's figures before and after are given in this table.

=============================  ==================  ==================
Top figure                     Section 4           After the split
=============================  ==================  ==================
Setup slack (SS), sign-off     +3.0 ps             +9.7 ps
Hold slack (FF), sign-off      +14.0 ps            +13.9 ps
Slew misses SS / TT / FF       0 / 0 / 0           0 / 0 / 0
Worst slew (SS)                295.7 ps            295.7 ps
Capacitance misses             0 (worst 14.1 fF)   0 (worst 14.1 fF)
Setup slack (SS), flow         +22.8 ps            +21.2 ps
Cells added by the ECO         321                 330
=============================  ==================  ==================

Setup now clears the 3 ps run-to-run spread, but stays 0.3 ps under the
10 ps aim. Two rebuilds of the same sources gave the same database and
the same sign-off figures. A try that routed the driver's side of each
split net at twice the spacing was dropped, because the router wrote the
run over the slice as taper at the default rule, and the repair then
left 302.8 ps of slew at u_slice5/rb_ready on its own extraction.
Further gain on these ports must come from the floorplan, since the run
over the lower slice cannot be broken.

6 Not run
=========

Only the slack and electrical checks ran at the top, also after the
split of section 5, and slack, electrical and sdc at the slice. DRC,
LVS, IR, power, the equivalence checks and the own checks (flat timing
among them) were not run on this tree. The top's placement and global
route left 2 and 3 overflowing edges (the placement target is none),
which detailed routing cleared with no marker.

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

5 Not run
=========

Only the slack and electrical checks ran at the top, and slack,
electrical and sdc at the slice. DRC, LVS, IR, power, the equivalence
checks and the own checks (flat timing among them) were not run on this
tree. The top's placement and global route left 2 and 3 overflowing
edges (the placement target is none), which detailed routing cleared
with no marker.

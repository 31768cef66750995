==========================================
Tisza-RBL Release 1.0
==========================================

Release 1.0 hands the rebalancer top ``tisza_rbl``, with its eight
channel slices, to chip integration. It is built from the frozen RTL of
commit 1e20254 in ASAP7 for 900 MHz at SS. The Tisza-RBL Integration
Notes describe how the views are used.

1 Contents
==========

The release is the folder build/handoff/ that ``make handoff`` writes.
Its MANIFEST lists every file with its size, SHA-256 and source, and the
sign-off verdict of each level. The table gives the views.

=========================  ================================================
Folder                     Views
=========================  ================================================
gds/                       routed top with the slices merged in, and the
                           slice on its own
lef/                       top abstract with supply pins and the chip's M7
                           bands open, and the slice abstract
lib/                       top and slice timing views at SS, TT and FF
netlist/                   gate-level netlists of the top and the slice
                           after scan stitching, from the finish stage
spef/                      parasitics of both levels at SS, TT and FF, from
                           sign-off's extraction
sdc/                       the top's SDC of func_on, func_off and shift,
                           resolved for the chip, and their sources
upf/                       power intent
ir/                        IR summary with report excerpts, and drop maps
                           at the peak workload and at 1.25 times peak
scan/                      scan chain order files of both levels
=========================  ================================================

None of it is committed. The folder is rebuilt from the signed-off
layouts and sign-off's outputs whenever it is needed.

2 Building
==========

From a clean checkout of the release commit, with the tools named in
tools/README.rst, the release is built and checked by these targets, in
this order.

==========================  ================================================
Target                      Result
==========================  ================================================
``make signoff``            both levels from the sources to GDS, the
                            sign-off command on the slice and then the top,
                            the top's views and the own checks
``make handoff``            build/handoff/ and its MANIFEST; fails when a
                            layout differs from the one that sign-off read
                            or an input is missing
``make handoff-readback``   each view read once in the timer and in KLayout
``make bist-netlist``       the testbench's BIST case on the final top and
                            slice netlists, all 64 SRAMs
==========================  ================================================

On the outputs of the whole sign-off of de541d3, ``make handoff`` took
1.5 minutes, ``make handoff-readback`` 1.5 minutes and
``make bist-netlist`` 20 seconds.

3 Closed and open
=================

The open sign-off items are listed with their figures in
signoff/pending, and the release is signed off only when that file holds
none. At the whole sign-off of de541d3 the slice gave SIGNOFF PASS in
all three modes and the top gave SIGNOFF OPEN. The table gives what was
closed and what was open at that run.

=========================================  ========================================
Closed                                     Open
=========================================  ========================================
Slice: SIGNOFF PASS in all three modes     Top slew: 55 pins over 320 ps at SS
                                           (worst 420 ps)
Top: setup, hold, clocks, placement,       Top IR drop: VDD 2.35% and VSS 2.21%
routing, DRC, LVS, equivalence and         at the peak workload, against 1.8%
crossings at sign-off
Testbench, coverage and mutant bars at     Flat timing: hold at FF misses by
both levels                                12.2 ps on the copy read data into
                                           three slices
Scan chains flushed on the final           IR at 1.25 times peak, slice and top
netlists, region-off four-state run        together: VDD 3.51% and VSS 3.28%
                                           against 3%
VDD drop with the region off (1.69%
against 1.8%), VDD_RB drop (0.23%)
Memory BIST on all 64 SRAMs with the
final netlists of both levels
(``make bist-netlist``)
=========================================  ========================================

The figures rest on the SRAMs' typical-only models, so every timing,
power and IR figure that includes them is an estimate.

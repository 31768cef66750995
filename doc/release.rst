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

On the outputs of the whole sign-off of acad837, ``make handoff`` took
1.5 minutes, ``make handoff-readback`` 1.3 minutes and
``make bist-netlist`` 19 seconds.

3 Closed and open
=================

The release was built from one ``make signoff`` on a clean checkout of
commit acad837. The sign-off command gave SIGNOFF PASS at the slice (28
checks) and at the top (29 checks) in func_on, func_off and shift, and
signoff/pending holds no row. The table gives the release's state.

=========================================  ========================================
Closed                                     Not done or not run
=========================================  ========================================
Slice and top: SIGNOFF PASS in all three   Capture mode, which no SDC times and
modes, and with ``signoff run --release``  no testbench run simulates
(29 and 30 checks)
Every own check (four-state region-off,
scan shift, floorplan, flat timing,
region-off drop, layout targets)
Memory BIST on all 64 SRAMs with the       IR drop, timing and power with SRAM
final netlists of both levels              models of more than the typical
(``make bist-netlist``)                    corner
IR at 1.25 times peak, slice and top
together, within 3% on every rail
(VDD 2.61%, VSS 2.53%, VDD_RB 0.27%,
VDD with the region off 1.94%)
=========================================  ========================================

The figures rest on the SRAMs' typical-only models, so every timing,
power and IR figure that includes them is an estimate.

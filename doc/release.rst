==========================================
Tisza-RBL Releases
==========================================

A release hands the rebalancer top ``tisza_rbl``, with its eight channel
slices, to chip integration, in ASAP7 for 900 MHz at SS. Release 1.0 is
built from the frozen RTL of commit 1e20254. Release 1.1 is release 1.0
with one functional fix, made as an ECO on release 1.0's databases.
Release 2.0 is a base-layer respin with that fix in the RTL and spare
cells at both levels. Release 2.1 is a base-layer respin of release 2.0
with five repairs, four in the RTL and one in the UPF. Release 2.2 is a
base-layer respin of release 2.1 with one repair in the RTL, and
releases 2.3 and 2.4 each one of the release before with another. The Tisza-RBL Integration
Notes describe how the views are used.

=======  ==========  =====================================================
Release  Commit      Rebuilt from a clean checkout by
=======  ==========  =====================================================
1.0      acad837     ``make signoff``, then ``make handoff``
1.1      8922966     ``make signoff`` (release 1.0), then ``make eco``,
                     ``make eco-signoff`` and ``make eco-handoff``
2.0      e975b3b     ``make signoff``, then ``make handoff``
2.1      e3d7ec9     ``make signoff``, then ``make handoff``
2.2      1d053e1     ``make signoff``, then ``make handoff``
2.3      e2c6031     ``make signoff``, then ``make handoff``
2.4      a727cb5     ``make signoff``, then ``make handoff``
=======  ==========  =====================================================

1 Release 2.4
=============

Release 2.4 keeps the boundary of release 2.3: ports, pin plan,
outlines, channels, spine, M7 band pattern, clocks, modes, UPF,
constraints and the locked limits. Its views are those of release 1.0
(section 7.1), built from the new layouts.

1.1 Changes
-----------

* RTL, slice (RL-14): a slice marks the tracker entry of every host
  write that it sends to a move's new location until the write's
  completion, and holds ``slice_ready`` low while one is marked and it
  is not the source of a move under way. The source holds
  ``slice_ready`` low from the READ of its last stripe until END
  (doc/interface.rst 5.1). The next move, requested or proposed by the
  detector, therefore starts only once such writes have landed. To pay
  for the 48 marks, the request tags keep the ended move's destination
  extent in place of its base, and the steer stage registers the chosen
  location alone.
* Integration notes (section 4): a channel port that holds a write sent
  to a new location holds back the next move.
* Bench: review cases ``onward_held_writes``, ``onward_short_hold`` and
  ``ready_after_landing``, and a model in which the onward cases' writes
  land at their completion. ``retire_next_lock``,
  ``retire_second_end``, ``retire_second_end_ready`` and
  ``held_two_ends`` force the sequencer's view of ``slice_ready`` and
  run in the new own check ``make review-slice-inputs``, outside the
  sign-off's review run, which may not reach inside the design.

1.2 Building
------------

As release 2.0 (section 5.2). ``make own-checks`` also runs
``review-slice-inputs``.

1.3 Closed and open
-------------------

Release 2.4 was built by one ``make signoff`` on a clean checkout of
a727cb5 (run 25). It gave SIGNOFF PASS at the slice (28 checks) and SIGNOFF OPEN at the top (28 checks pass, the goals check open on the stripe rate alone) in func_on, func_off and shift, the lock compared. Two own checks, region-off and region-off-netlist, failed on their move strobe rule, which demanded every ``slice_ready`` for the commands of a running move; with that rule set to section 9 of the interface (944d3d5, no stage redone) both passed on the same build, and every other own check passed in it, the layout targets among them. ``make handoff`` and its read-back passed. ``signoff run --release`` was not run. signoff/pending holds a row for each miss.

=========================================  ========================================
Closed                                     Missed, not done or not run
=========================================  ========================================
A host write sent to a move's new          Stripe rate: 134.2 cycles a stripe
location is no longer lost when the next   against 128; needs a third stripe
move copies from there (RL-14)             buffer and credit in locked files
Slice utilization 55.82% (release 2.3:     ``signoff run --release`` was not run
55.98%), spare reach 37.4 um               on release 2.4
Slice setup +59.3 ps, hold +6.6 ps; top    The descriptor-while-waiting cases run
setup +29.7 ps, hold +19.4 ps, worst       only in an own check, with a force;
slew 259.2 ps, VDD 1.746% (run 25)         two top control mutants survive
Memory BIST with its fault part on all     Capture mode, which no SDC times and
64 SRAMs of the final netlists             no testbench run simulates
Steering latency 4 cycles and stripe       IR drop, timing and power with SRAM
rate 134.2 as in release 2.3               models of more than the typical corner
\-                                         No metal-only change has yet been made
                                           with the spare cells
=========================================  ========================================

The figures rest on the SRAMs' typical-only models, so every timing,
power and IR figure that includes them is an estimate.

2 Release 2.3
=============

Release 2.3 keeps the boundary of release 2.2: ports, pin plan,
outlines, channels, spine, M7 band pattern, clocks, modes, UPF,
constraints and the locked limits. Its views are those of release 1.0
(section 7.1), built from the new layouts.

2.1 Changes
-----------

* RTL, slice (RL-13): in the cycle after each END the source tags every
  request in capture and decode as ended and gives each one in the
  ended move's extent that move's new location, which the request keeps
  until it is steered. A second END at the same source no longer
  changes where an earlier request goes (doc/interface.rst 5.1). The
  single copy of the ended move's fields and the count of retiring
  requests are gone.
* Integration notes: MOVE_ACK may be written as soon as a move is
  complete; management no longer waits for the source's ``slice_ready``.
* Bench: review cases ``retire_second_end`` and
  ``retire_second_end_ready`` run in every review run, and the new case
  ``held_two_ends`` holds requests of both moves' extents over the
  second END at every slice as source.
* The region-off netlist check reads the synchronized resets at the
  reset synchronizers' bypass select, which the layout keeps.

2.2 Building
------------

As release 2.0 (section 5.2).

2.3 Closed and open
-------------------

Release 2.3 was built by one ``make signoff`` on a clean checkout of
e2c6031 (run 24, build 24b). It gave SIGNOFF PASS at the slice (28
checks) and SIGNOFF OPEN at the top (28 checks pass, the goals check
open on the stripe rate alone) in func_on, func_off and shift, the lock
compared. Every own check passed, the layout targets among them. ``signoff run --release`` gave SIGNOFF PASS at the
slice (29 checks, record equal, mutants 90% and 80%) and SIGNOFF FAIL
at the top on the goals check alone (29 checks pass, record equal,
mutants 100% and 95%), since the release bar admits no open item.
``make handoff`` and its read-back passed. signoff/pending holds a row for each miss.

=========================================  ========================================
Closed                                     Missed, not done or not run
=========================================  ========================================
A second END at the same source while      Stripe rate: 134.2 cycles a stripe
requests of the first wait (RL-13); no     against 128; needs a third stripe
rule for MOVE_ACK remains                  buffer and credit in locked files
Slice utilization 55.98% and spare reach   Slice utilization within its band by
36.4 um within the layout targets          0.02 points; slice hold +5.3 ps
Slice setup +50.2 ps, hold +5.3 ps; top    Top mutant ``pointer_held`` in u_slice1
setup +21.8 ps, hold +18.9 ps, worst       survives; no better test yet
slew 267.1 ps, VDD 1.751% (build 24b)
Memory BIST with its fault part on all     Capture mode, which no SDC times and
64 SRAMs of the final netlists, and a      no testbench run simulates
planted fault caught
Steering latency 4 cycles and stripe       IR drop, timing and power with SRAM
rate 134.2 as in release 2.2               models of more than the typical corner
\-                                         No metal-only change has yet been made
                                           with the spare cells
=========================================  ========================================

The figures rest on the SRAMs' typical-only models, so every timing,
power and IR figure that includes them is an estimate.

3 Release 2.2
=============

Release 2.2 keeps the boundary of release 2.1: ports, pin plan,
outlines, channels, spine, M7 band pattern, clocks, modes, UPF,
constraints and the locked limits. Its views are those of release 1.0
(section 7.1), built from the new layouts, with the hand-off UPF of
release 2.1.

3.1 Changes
-----------

* RTL, slice (RL-12): the steer stage follows the live move's pointer
  and lock also while requests of an ended move retire, and takes the
  ended move's copy only for a counted request in that move's extent
  (doc/interface.rst 5.1).
* Layout: the slice's hold repair on global routes and in the ECO stage
  pads no end that meets the 6 ps margin, and the spare islands are
  placed for 37 um at both levels, at the top clear of the clamp band
  and the west end (doc/plan.rst, sections 7.1 and 12.3).
* Bench: review case ``retire_next_lock`` and ``stalled_ack`` with four
  requests held at every slice as source.
* eco/release_1_1 holds the patch set of release 1.1 again, for a
  checkout of 8922966.

3.2 Building
------------

As release 2.0 (section 5.2).

3.3 Closed and open
-------------------

Release 2.2 was built by one ``make signoff`` on a clean checkout of
1d053e1 (run 22). It gave SIGNOFF PASS at the slice (28 checks) and
SIGNOFF OPEN at the top (28 checks pass, the goals check open on the
stripe rate alone) in func_on, func_off and shift, the lock compared.
Every own check passed, the slice's layout targets among them.
``signoff run --release`` gave SIGNOFF PASS at the slice (29 checks)
and, on the rebuild of run 23, SIGNOFF FAIL at the top on the goals
check alone (29 checks pass), since the release bar admits no open
item. ``make handoff`` and its
read-back passed.
signoff/pending holds a row for each miss.

=========================================  ========================================
Closed                                     Missed, not done or not run
=========================================  ========================================
Requests taken before END follow the       A second END at the same source while
next move's lock and pointer (RL-12)       requests of the first retire (RL-13),
                                           mended in release 2.3
Slice utilization 55.8% and spare reach    Stripe rate: 134.2 cycles a stripe
36.2 um within the layout targets          against 128; needs a third stripe
                                           buffer and credit in locked files
Slice setup +53.8 ps, hold +6.6 ps; top    Top setup +5.2 ps at a scan input into
hold +19.8 ps, worst slew 279.6 ps, VDD    u_slice4, below release 2.1's +10.5 ps
1.744% (run 22)
Memory BIST with its fault part on all     Capture mode, which no SDC times and
64 SRAMs of the final netlists, and a      no testbench run simulates
planted fault caught
Release 2.1's repairs (RL-07 to RL-11)     IR drop, timing and power with SRAM
                                           models of more than the typical corner
\-                                         No metal-only change has yet been made
                                           with the spare cells
=========================================  ========================================

The figures rest on the SRAMs' typical-only models, so every timing,
power and IR figure that includes them is an estimate.


4 Release 2.1
=============

Release 2.1 keeps the boundary of release 2.0: ports, pin plan,
outlines, channels, spine, M7 band pattern, clocks, modes and the locked
limits. Its views are those of release 1.0 (section 7.1), built from the
new layouts, and the hand-off's UPF is now written for the routed
netlist.

4.1 Changes
-----------

* RTL, slice (RL-07, RL-08): the steer stage registers the destination
  channel with the relocated address, and at END the source steers the
  requests that it accepted up to the next edge by a copy of the move's
  fields, holding ``slice_ready`` low until they have passed the steer
  stage (doc/interface.rst 5.1).
* RTL, top (RL-09, RL-10): a detector proposal needs a hottest count
  above 0, and the top registers' results keep no reset, so an access
  over a core reset is answered status 3 or with the register's value.
* UPF (RL-11): the isolation enables are the netlist's flat nets, and
  ``make handoff`` writes the hand-off's UPF with the cells that the
  routed database powers from VDD_RB as PD_RB's elements;
  ``make handoff-readback`` resolves every object of it in the netlist.
* The slice's host ingress and channel budgets take the measured 115 ps
  of top route to the far row (inputs 590 and 645 ps, outputs 700 ps;
  doc/plan.rst, section 9.5).
* The bench has the five new cases, and the limit of
  stripe_cycles_less_stalls is the specification's 128 cycles, which the
  workload run misses (134.2).

4.2 Building
------------

As release 2.0 (section 5.2).

4.3 Closed and open
-------------------

Release 2.1 was built by one ``make signoff`` on a clean checkout of
e3d7ec9 (run 21). It gave SIGNOFF PASS at the slice (28 checks) and
SIGNOFF OPEN at the top (28 checks pass, the goals check open on the
stripe rate alone) in func_on, func_off and shift, the lock compared.
Every own check passed but the layout targets, which the slice misses.
``signoff run --release`` gave SIGNOFF PASS at the slice (29 checks)
and SIGNOFF FAIL at the top on the goals check alone (29 checks pass),
since the release bar admits no open item. ``make handoff`` and its
read-back passed.
signoff/pending holds a row for each miss.

=========================================  ========================================
Closed                                     Missed, not done or not run
=========================================  ========================================
Requests of an ended move keep the new     Stripe rate: 134.2 cycles a stripe
location and their own channel (RL-07,     against 128; needs a third stripe
RL-08)                                     buffer and credit in locked files
No proposal of an emptied extent (RL-09)   Slice utilization 56.4% against the
                                           band of 50 to 56%, and 2 registers
                                           40.5 um from a spare island against
                                           40 um, from the edge budgets of
                                           e3d7ec9
Top register answers over a core reset     Capture mode, which no SDC times and
(RL-10)                                    no testbench run simulates
UPF objects found in the delivered         IR drop, timing and power with SRAM
netlist (RL-11)                            models of more than the typical corner
Slice setup +51.5 ps, hold +10.8 ps; top   Top setup +10.5 ps and flat setup
hold +19.7 ps, worst slew 293.5 ps, VDD    +4.4 ps, below release 2.0's +26.9 ps
1.747% (run 21)                            and +28.6 ps
Memory BIST with its fault part on all     No metal-only change has yet been made
64 SRAMs of the final netlists, and a      with the spare cells
planted fault caught
=========================================  ========================================

The figures rest on the SRAMs' typical-only models, so every timing,
power and IR figure that includes them is an estimate.


5 Release 2.0
=============

Release 2.0 keeps the boundary of release 1.1: ports, pin plan,
outlines, channels, spine, M7 band pattern, clocks, modes, UPF,
constraints and the locked limits. Its views are those of release 1.0
(section 7.1), built from the new layouts.

5.1 Changes
-----------

* RTL: ``count_open`` closed while ``restart_clear`` is high (RL-01),
  the fix that release 1.1 made by a patch. The bench runs the counting
  cases and the SRAM fault cases of release 1.1 with no patch step.
* Spare cells: islands of 18 cells (doc/plan.rst, section 12;
  doc/integration.rst, spare cells), 15 in each slice and 13 at the top
  (3 on VDD_RB inside the region, 10 always-on), every register within
  40 um of an island on its own supply.
* The slice's ECO stage repairs setup to +50 ps on the routed database,
  and swaps the RVT hold buffers of a path still below that to LVT
  (run 19).
* The top's placement keeps the size of the spine-edge buffers that
  drive kept crossings, and its clock tree stage repairs hold to the
  routed aim of 20 ps (run 17), recovering the top's setup, hold and
  slew margins that the first build of release 2.0 (run 16) lost.
* A last ECO stage of the top times the layout on sign-off's own
  extraction of it and buffers the nets whose slew it reads above 260 ps
  and the endpoints whose hold it reads below 22 ps (run 18: 36 nets
  split, 231 hold buffers), which the flow's extraction had not shown.
  From run 19 it also takes the endpoints below 20 ps of setup on that
  extraction: faster flavors on their paths, and hold buffers that hold
  can spare taken out.
* Every stage of the top's layout redoes when the slice's views change
  (run 19).
* The top's clock tree aims the slices' flops within 8 ps of the top
  registers' mean, by delay buffers on each slice's own leaf, where the
  30 ps allowance of the slices' budgets had left them 15 to 29 ps
  early; the tied inputs on the south edge of the south slices get their
  tie cells in the edge rows below their pins (run 20).
* The bench changes ``rst_n`` away from the rising ``clk`` edge (RL-05),
  and ``make bist-netlist`` runs the bist entry with its fault part;
  ``make bist-netlist-fault`` must fail at the slice of a planted fault.

5.2 Building
------------

From a clean checkout of the release commit, ``make signoff`` builds and
signs off both levels and runs the own checks, ``make handoff`` writes
build/handoff/ with its MANIFEST, and ``make handoff-readback`` reads
each view once. ``signoff run --release`` at each level gives the
release bar.

5.3 Closed and open
-------------------

Release 2.0 was first built on a clean checkout of af0a325 (run 16,
brought to c5cf644 for two own checks' scripts), built again with two
changes to the top's layout flow on a clean checkout of d45208b (run
17), a third time with the top's last ECO stage on e133a3b (run 18),
a fourth time on one clean checkout of 3c161a3 (run 19), and a fifth
time with the top's clock tree aim on one clean checkout of e975b3b
(run 20), whose figures stand. There ``make signoff`` gave SIGNOFF PASS at the slice
(28 checks) and at the top (29 checks) in func_on, func_off and shift,
the lock compared, and every own check passed; ``signoff run
--release`` then gave SIGNOFF PASS at the slice (29 checks) and at the
top (30 checks), and ``make handoff`` and its read-back passed.
signoff/pending holds no row.

=========================================  ========================================
Closed                                     Not done or not run
=========================================  ========================================
Count fix in the RTL (RL-01)               Capture mode, which no SDC times and
                                           no testbench run simulates
Spare cells at both levels, checked by     No metal-only change has yet been made
the layout targets (RL-06)                 with the spare cells
Cause of the late core reset on the        IR drop, timing and power with SRAM
netlists stated and fixed in the bench     models of more than the typical corner
(RL-05)
Slice setup +55.0 ps, hold +11.4 ps; top   The top's global route leaves 5
setup +26.9 ps, hold +19.6 ps, worst slew  overflowing edges, which detailed
289.6 ps; flat setup +28.6 ps, hold        routing clears
+13.6 ps, all at or above release 1.1's
(run 20)
Every own check on the clean rebuild       The last ECO stage leaves the region's
                                           endpoints; the flow pads output ports
                                           that sign-off reads with 100 ps of
                                           hold to spare (run 20, section 6)
Memory BIST with its fault part on all
64 SRAMs of the final netlists, and a
planted fault caught
=========================================  ========================================

The figures rest on the SRAMs' typical-only models, so every timing,
power and IR figure that includes them is an estimate.


6 Release 1.1
=============

Release 1.1 closes counting in the BIST's release cycle, so that a host
request accepted while a BIST marches counts once (RL-01 in
doc/design_review.rst). The patch adds one OR gate to the released
slice layout and moves no cell; the top keeps its released netlist and
layout. eco/README.rst at commit 8922966 describes the patch and its
steps; the patch files left main with release 2.0.

6.1 Contents
------------

The release is the folder build/handoff-1.1/ that ``make eco-handoff``
writes. It holds the same views as release 1.0 (section 7.1), taken from
the patched slice and from the top with the patched slice's views: the
slice's GDS, netlist, SPEF and Liberty views are new, the top's GDS holds
the patched slices, and the top's Liberty views are written again with
them. The slice's LEF and the top's LEF, netlist, SPEF and SDC equal
those of release 1.0. Its MANIFEST lists every file and the sign-off verdict of
slice_eco.toml and top_eco.toml.

6.2 Building
------------

From a clean checkout of the release commit, 8922966, release 1.1 is
built and checked by these targets, in this order.

=============================  ================================================
Target                         Result
=============================  ================================================
``make signoff``               release 1.0 from the sources, signed off, with
                               the own checks
``make eco``                   the patched sources, the reference netlist of
                               the patched RTL, the patched slice and its
                               views, and the top's views with them
``make eco-signoff``           the sign-off command on slice_eco.toml, then
                               top_eco.toml
``make eco-own-checks``        region-off on the RTL and on the routed top
                               netlist, scan shift, flat timing, region-off
                               drop and layout targets on the patched design
``make eco-bist-netlist``      the BIST case with the patched slice in all
                               eight instances of the released top
``make eco-handoff``           build/handoff-1.1/ and its MANIFEST
``make eco-handoff-readback``  each view read once in the timer and in
                               KLayout
=============================  ================================================

6.3 Closed and open
-------------------

Release 1.1 was built on one clean checkout, which first rebuilt and
signed off release 1.0 at commit 1b8b7b3 with its record unchanged, and
was then brought to commit c0e3dca for the patch (run 15). The sign-off command gave SIGNOFF PASS for slice_eco.toml (29
checks) and top_eco.toml (30 checks) in func_on, func_off and shift,
and ``signoff run --release`` on the same checkout gave SIGNOFF PASS at
both (30 and 31 checks). signoff/pending holds no row. The table gives the release's state.

=========================================  ========================================
Closed                                     Not done or not run
=========================================  ========================================
Count lost at the end of a BIST (RL-01):   Capture mode, which no SDC times and
fixed, one cell added, no cell moved       no testbench run simulates
BIST seen to fail on planted SRAM faults   Coupling between bits of one word and
of five classes, at RTL and on the final   data-dependent SRAM faults, which March
netlist (RL-02)                            C- with solid data cannot find
Region-off run on the routed top netlist   IR drop, timing and power with SRAM
(RL-03), for release 1.0 and 1.1           models of more than the typical corner
Threshold rule stated as the RTL has it,   The top's placement and wiring are held
and its boundary tested (RL-04)            by a byte comparison of its DEF, since
                                           sign-off cannot freeze a layout against
                                           itself
Every own check on the patched design
Memory BIST on all 64 SRAMs with the
patched slice (``make eco-bist-netlist``)
=========================================  ========================================

The figures rest on the SRAMs' typical-only models, so every timing,
power and IR figure that includes them is an estimate.

7 Release 1.0
=============

7.1 Contents
------------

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

7.2 Building
------------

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

7.3 Closed and open
-------------------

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

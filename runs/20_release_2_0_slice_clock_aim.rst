=====================================================================
Run 20: release 2.0, slices clocked at the top's mean and edge ties
=====================================================================

Run 19 left two margins of release 2.0 short of release 1.1's: the
top's setup (+8.2 ps against +8.8 ps) and flat hold (+1.6 ps against
+6.4 ps). This run read both paths against the clock arrivals of the
top's tree, found one cause for both, and changed the top's clock tree
stage (commit e975b3b). A trial of that change moved the top's worst
slew onto a tied slice input, whose tie cell stood 120 um round the
slice from its pin; the same commit places those tie cells at their
pins. Release 2.0 was then built again from the sources on a clean
checkout of e975b3b.

1 Runs
======

1. Reading run 19's build (the clean clone of 3c161a3 kept under
   /var/cache): the top's clock tree log, sign-off's timing of the top
   at FF in func_on with the layout tool's timer on sign-off's own
   database, SPEF and SDC (every port path below 40 ps of hold listed),
   and the flat check's hold report.
2. Trials on a copy of run 19's slice and top stages (a clone of
   e644a22 under /var/cache, 8 threads), judged by ``signoff run
   signoff/top.toml --only slack,electrical`` (6 jobs) on its own
   ``--out`` and by ``make flat-timing`` on that run's extraction:

   a. the clock tree stage's new aim, restarting at the clock tree;
   b. a and the tie cells at the pins, restarting at placement. Its
      first attempt stopped at the last ECO stage's extraction (section
      4); the second ran through.
3. ``make signoff`` on a clean checkout of e975b3b (build/ empty, a
   clone under /var/cache with build/ a link beside it and the lock
   beside the clone, 8 threads).
4. ``signoff run --release`` at the slice and then at the top, each with
   its own ``--out``; ``make handoff``, ``make handoff-readback`` and
   ``make top-picture`` on the same build.

2 Cause: slices clocked before the top's registers
==================================================

The top's clock tree stage balances the slices' clock pins with the
insertion delay of the slice's view, and then checks each slice's flops
(the arrival at its clk pin plus its own tree, midway between the
view's minimum and maximum clock tree paths) against the mean arrival
of the top's registers at SS. A slice more than 30 ps early, the
allowance of the slice's port budgets (doc/plan.rst, section 9.3), got
one delay buffer on its own leaf a round. In run 19 every slice came
26 to 35 ps early from the tree, and after one buffer on six of them
all eight stood 15 to 29 ps early::

    cts: slice flops against the top mean of 685.3 ps: u_slice0 -19.5,
         u_slice1 -26.5, u_slice2 -15.0, u_slice3 -20.4, u_slice4 -19.0,
         u_slice5 -19.1, u_slice6 -18.6, u_slice7 -28.9

Both short margins follow from that:

* The top's port budgets count from a top register near that mean. A
  port path into a slice is captured by a flop that the clock reaches
  earlier, so it loses setup by the same amount: run 19's worst path,
  ``chan_req_ready[1]`` into u_slice1, had u_slice1's clock 41 ps before
  the budget's register at SS (run 19, section 4).
* Flat timing reads the same SDC, but its registers include the
  slices', so its budgets count from a slice register near the mean of
  all registers. At FF that register sees the clock 20.4 ps before the
  top's (381.1 ps against 401.5 ps), and every port path into a slice
  has 20.4 ps less hold in the flat check than at the top's sign-off:
  ``host_req_data[102]`` into u_slice1 reads +22.2 ps at the top's
  sign-off (its view, FF, func_on) and +1.6 ps flat. The top's repairs
  hold such paths to 20 ps in the top's terms; 128 of them stood below
  27 ps, the level at which the flat check reads below +6.4 ps.

Run 17 had read the flat check's stricter reference as 10.9 ps at FF
(run 17, section 2); with the slices further ahead of the top's
registers in run 19 it grew to 20.4 ps.

3 Fix 1: the tree aims the slices at the top's mean
===================================================

The clock tree stage (``flow/top/cts.tcl``) keeps the 30 ps allowance as
the limit at which a late slice stops the flow, and aims closer: a slice
more than 8 ps before the mean gets a delay buffer on its leaf, and the
check repeats (up to four rounds). Each buffer adds about 15 ps.

Trial a (restart at the clock tree on run 19's placement) put 16 delay
buffers on the slices' leaves, which then stood -4.5 to +5.6 ps from the
mean. The clock tree stage read setup +7 ps at SS (run 19: -8 ps), and
the last ECO stage read setup +23.2 ps on sign-off's extraction before
its edits (run 19: -24.7 ps), so it made no swap and took out no pad.
Sign-off's slack and electrical checks on that layout:

=================================  ==============  ==============
Figure                             Run 19          Trial a
=================================  ==============  ==============
Top setup (SS)                     +8.2 ps         +26.1 ps
Top hold (FF)                      +19.3 ps        +19.7 ps
Top worst slew (SS)                289.6 ps        312.9 ps
Flat setup (SS) / hold (FF)        +27.2 / +1.6    +26.0 / +13.6
                                   ps              ps
=================================  ==============  ==============

The flat check's worst hold is now a scan input inside a slice
(``u_slice2/u_ingress.chan_req_data[45]/SI``), no longer a port path.

4 Fix 2: tie cells of the south edge at their pins
==================================================

Trial a's worst slew, 312.9 ps, was at ``u_slice7/slice_id[0]``, a tied
input on the south edge of the west column's south slice. Its tie cell
stood on the spine at (52.0, 130.4) um, 120 um north of its pin at
(53.7, 9.8) um, with a BUFx8 that placement's repair had put beside it.
The ECO stage and the last ECO stage each split the run: the point half
way lies inside the slice, the nearest clear point west of it, and
legal placement moved both buffers to the spine at x = 6 to 8 um, so
that the last of them drove 173 um to the pin. The same tie cells
stood there in run 19, where that pin's slew stayed below its worst.
The south edge rows are an exclusive fence for the port buffers, so
global placement put the tie cells of the slices' south-edge inputs in
the nearest free rows: the gaps between the columns, 45 to 55 um along
the edge, and for u_slice7 the spine.

``flow/top/place.tcl`` now gives each tied input on the south edge of a
south-row slice a tie cell of its own in the fenced rows below its pin,
once the port buffers stand, and takes out the old tie cell and the
buffers behind it that are left without loads (12 pins, 15 cells in the
trial). The new cells and their nets are dont_touch: in the first
attempt the clock tree stage's repair had replaced four of them with
tie cells in the column gaps again. In that attempt net and cell also
had one name (``tie_south_N``), and sign-off's parasitics check of the
last ECO stage's extraction stopped the build: eight of those nets read
as having no parasitics, although each was routed (4.4 to 4.7 um) and
had its entry in the SPEF. With the nets named ``tie_south_net_N`` the
check passed.

Trial b (both fixes, restart at placement) gave a new placement draw:

=================================  ==============  ==============
Figure                             Trial a         Trial b
=================================  ==============  ==============
Delay buffers on slice leaves      16              14
Slices against the top mean (SS)   -4.5 to +5.6    -3.9 to +5.3
                                   ps              ps
Global route overflow              5               5
Last ECO stage, setup before       +23.2 ps        +25.2 ps
(sign-off's extraction)
Top setup (SS)                     +26.1 ps        +26.9 ps
Top hold (FF)                      +19.7 ps        +19.6 ps
Top worst slew (SS)                312.9 ps        289.6 ps
Flat setup (SS) / hold (FF)        +26.0 / +13.6   +28.6 / +13.6
                                   ps              ps
=================================  ==============  ==============

The worst slew of trial b is at ``u_slice6/move_cmd_code[1]``, and only
two other pins read above 270 ps, both inputs of the last ECO stage's
split buffers.

5 Sign-off and margins
======================

``make signoff`` on the clean checkout of e975b3b took 148 minutes and
ended with every step passing, with CI and the slice's ``--release`` run
beside its own checks. Both levels gave SIGNOFF PASS, the lock
compared::

    SIGNOFF PASS slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Its slice is run 19's (the same figures, runs/signoff.csv unchanged at
the slice), and its top came out as trial b, stage by stage (the same
placement, tree, global route and ECO figures). With ``--release``, each
record equal to runs/signoff.csv as ``make signoff`` wrote it::

    SIGNOFF PASS slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The slice's ``--release`` run took 44 minutes beside the own checks and
CI, and the top's 42.

The table compares run 20 with release 1.1 (run 15) and run 19. Timing
is sign-off's worst slack over func_on, func_off and shift; IR is of
the nominal 0.70 V at the workload. Figures that include the SRAMs rest
on their typical-only models and are estimates.

======================================  ==============  ==============  ==============
Figure                                  Release 1.1     Run 19          Run 20
======================================  ==============  ==============  ==============
Slice setup (SS) / hold (FF)            +50.5 / +5.8    +55.0 / +11.4   +55.0 / +11.4
                                        ps              ps              ps
Slice IR drop (VDD)                     0.342%          0.342%          0.342%
Top cells final (spares)                22,585 (0)      23,242 (234)    23,869 (234)
Top SLVT share                          6.3%            4.8%            6.6%
Top setup (SS)                          +8.8 ps         +8.2 ps         +26.9 ps
Top hold (FF)                           +18.9 ps        +19.3 ps        +19.6 ps
Top worst slew (SS, limit 320 ps)       297.4 ps        289.6 ps        289.6 ps
Top IR drop, VDD / VSS / VDD_RB         1.748% /        1.741% /        1.741% /
                                        1.678% /        1.671% /        1.671% /
                                        0.219%          0.226%          0.217%
Top global route overflow               0               6               5
Flat setup (SS) / hold (FF)             +22.6 / +6.4    +27.2 / +1.6    +28.6 / +13.6
                                        ps              ps              ps
Region-off drop (own check)             0.978%          0.968%          0.966%
Power at the workload, top (TT)         426.6 mW        424.9 mW        425.0 mW
Mutants caught, top (all / control)     100% / 95%      100% / 95%      100% / 95%
======================================  ==============  ==============  ==============

Every figure of the comparison now stands at or above release 1.1's:
the top's setup by 18.1 ps, flat setup by 6.0 ps and flat hold by
7.2 ps, the top's hold by 0.7 ps, and its worst slew 7.8 ps lower. The
worst slew of run 20, 289.6 ps at ``u_slice6/move_cmd_code[1]``, equals
run 19's to 0.1 ps on another pin. The top grew by 627 cells (cell area
3,277 to 3,361 um2, +2.6%): the slices' later clock puts more of the
port paths into them below the hold aim, and the stages before the last
ECO stage pad them (the clock tree stage ends at 20,607 cells, against
19,438 in run 19). Its SLVT share rose from 4.8% to 6.6% of the top's
cells, against the limit of 25%.

6 What failed or went unchecked
===============================

* Trial b's first attempt stopped at the last ECO stage's extraction
  (sign-off's parasitics check, section 4); the build was restarted
  at placement with the nets renamed and the tie cells kept.
* The slices' views were written one corner to a session and without
  the SDC's driving cells, as before (``flow/slice/abstract.tcl``); the
  trap of several corners loaded while a view is written does not apply.
* The route stage's hold buffers (run 19, section 6): their cause was
  read on run 19's layout. Of its 3,530 hold buffers, 2,395 stand on
  paths that end at output ports, and 2,393 of those keep 100 ps or
  more of hold at FF at sign-off; of the 884 on paths from input ports,
  594 keep less than 50 ps, as the port paths into the slices need.
  The output ports' budgets count from a reference pin. Sign-off's
  timer takes that pin's early arrival for a hold check there (401.5 ps
  at FF in func_on), and the layout tool's timer its late arrival with
  a credit for the common clock path (457.8 ps less 22.2 ps with the
  fast corner alone; that pin's arrival midway between early and late
  is 428.4 ps, and the mean of the top's registers 431.3 ps in both
  tools). On the same layout
  and sign-off's SPEF, ``u_slice6/chan_req_side[5]`` to
  ``chan_req_side[101]`` reads +121.4 ps at sign-off, and +87.4 ps in
  the layout tool with the fast corner alone or +82.8 ps with both
  corners loaded. The flow's repairs on
  their estimates before routing then pad those outputs. The pads cost
  area and no margin; they stay, and no fix was made in this run.
* The last ECO stage leaves 109 endpoints of the switched region below
  its hold aim of 22 ps (19.6 to 22.0 ps on its timer), as it leaves
  every region cell; sign-off reads the top's worst hold at +19.6 ps.
* The top's global route overflows 7 edges before the route stage's
  hold repair and 5 after; detailed routing cleared them with 0
  markers.
* The own checks all passed in the one ``make signoff``: region-off on
  the RTL and on the routed netlist (4,993 cells on VDD_RB forced, 54 of
  them spare cells), scan shift through 2 and 18 chains, the floorplan
  checks, flat timing (setup +28.6 ps at SS, hold +13.6 ps at FF in
  func_on and func_off; shift +508.4 ps and +13.6 ps), the region-off
  drop (0.966%), the layout targets with the spare cells (SLVT 1.9% at
  the slice and 6.6% at the top; 270 and 234 spare cells, worst reach
  36.0 um at the slice, 33.4 um on VDD and 34.0 um on VDD_RB at the
  top), ``make bist-netlist`` with the fault part (seeds 1, 2 and 3) and
  ``make bist-netlist-fault`` failing at slice 2 as it must. The clock
  slew item of the layout targets is skipped, as before, since no SDC
  limits clock-path slew.
* ``make handoff`` wrote build/handoff (41 files) and ``make
  handoff-readback`` passed: 208 drivers without parasitics in each
  mode, every one the open output of a spare cell. Slice and top
  together at 1.25 times peak read 2.603% on VDD, 2.517% on VSS, 0.272%
  on VDD_RB and 1.635% on VDD with the region off, against 3%. ``make
  top-picture`` drew runs/top_route.png from the final DEF; the slice's
  picture, drawn again by the clean build, came out byte for byte as
  committed.
* CI (``.ci/run`` in another clean clone of e975b3b with an empty HOME)
  passed, 8 checks in 14 min 35 s, beside the own checks of ``make
  signoff`` and the slice's ``--release`` run.

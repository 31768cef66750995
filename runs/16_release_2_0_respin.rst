=======================================================
Run 16: release 2.0, base-layer respin with spare cells
=======================================================

Release 2.0 takes the count fix of release 1.1 into the RTL and lays
both levels out again with islands of spare cells, so that a later fix
of a few gates can be made in the metal layers alone (RL-06 in
doc/design_review.rst). Nothing at the boundary changes: ports, pin
plan, outlines, channels, spine, M7 band pattern, clocks, modes, UPF,
constraints and the locked limits are release 1.1's. The run also states
the cause of RL-05, the late core reset seen on the netlists.

1 Runs
======

All figures come from one clean checkout of commit af0a325 with build/
empty (clone under /var/cache, build/ a link beside it, 8 threads):

1. ``make signoff`` built both levels from the sources to GDS, ran the
   sign-off command on the slice and then on the top (each with
   ``--record``), wrote the top's views and ran the own checks, in 79
   minutes. Both levels gave SIGNOFF PASS::

       SIGNOFF PASS slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
       SIGNOFF PASS top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

   Two own checks failed: flat timing and the region-off drop, each with
   "2128 drivers without parasitics". All 2,128 are the open outputs of
   spare cells, which have no net and so nothing to annotate (section 4).
2. The checkout was brought to c5cf644, whose two commits change only
   scripts/spef_join.tcl, scripts/flat_timing.tcl and
   scripts/ir_power.tcl, so make redid no stage. ``make flat-timing
   ir-region-off`` then passed.
3. ``signoff run --release`` ran at the slice and then at the top on the
   same checkout (section 3).
4. ``make handoff``, ``make handoff-readback`` and ``make top-picture``
   ran on the same checkout.

2 Spare cells
=============

The stage (flow/common/spares.tcl) ran after global placement at both
levels. The table gives the islands of the final layouts (``make
layout-targets``).

=======  ==========  =======  =====  ========  ========================
Level    Side        Islands  Cells  Supply    Worst register reach
=======  ==========  =======  =====  ========  ========================
slice    slice       15       270    VDD       36.0 um (40 um allowed)
top      u_region    3        54     VDD_RB    33.7 um
top      always-on   10       180    VDD       34.3 um
=======  ==========  =======  =====  ========  ========================

At the slice one percent of the 23,548 cells at global placement asked
for 14 islands, and the reach added one. At the top one percent asked
for 3 region islands and 2 always-on islands; the always-on registers
lie along 363 um of the spine and the clamp band, so the reach raised
those to 10. Spare cells are 1.02% of the slice's 26,512 final cells
and 1.03% of the top's 22,808. Every island has the full mix, every
input tied by its own tie cells, every output open, the gates and ties
dont_touch and the flip-flop not; the region's 54 spare cells are on
VDD_RB (the region-off netlist run counts them among its 4,976 cells
on VDD_RB) and the rest on VDD.

The checks were each seen to fail once: the layout targets on release
1.0's slice ("no spare island in the layout"), the floorplan check's
scan item with the clock pin of ``spare_0_dff`` cut from its tie net,
and ``make bist-netlist-fault`` with no fault planted or with the wrong
slice expected.

3 Sign-off and margins
======================

The table compares release 2.0 with release 1.1 (run 15). Timing is
sign-off's worst slack over func_on, func_off and shift; IR is of the
nominal 0.70 V at the workload. Figures that include the SRAMs rest on
their typical-only models and are estimates.

======================================  ==============  ==============
Figure                                  Release 1.1     Release 2.0
======================================  ==============  ==============
Slice cells synthesized                 21,107          21,107
Slice cells placed, final (spares)      26,341 (0)      26,512 (270)
Slice utilization (cells, taps, SRAMs)  55.6%           55.7%
Slice SLVT share                        4.2%            1.9%
Slice setup (SS) / hold (FF)            +50.5 / +5.8    +48.0 / +11.4
                                        ps              ps
Slice worst slew (SS)                   197 ps          199 ps
Slice IR drop (VDD)                     0.342%          0.342%
Top cells synthesized                   6,672           6,712
Top cells final (spares)                22,585 (0)      22,808 (234)
Top SLVT share                          6.3%            5.6%
Top setup (SS) / hold (FF)              +8.8 / +18.9    +18.3 / +13.9
                                        ps              ps
Top worst slew (SS, limit 320 ps)       297.4 ps        310.9 ps
Top IR drop, VDD / VSS / VDD_RB         1.748% /        1.740% /
                                        1.678% /        1.670% /
                                        0.219%          0.215%
Flat setup (SS) / hold (FF)             +22.6 / +6.4    +33.2 / +3.4
                                        ps              ps
Region-off drop (own check)             0.978%          0.965%
Power at the workload, slice / top      52.5 / 426.6    52.3 / 424.9
(TT)                                    mW              mW
Mutants caught, slice (all / control)   90% / 80%       90% / 80%
Mutants caught, top (all / control)     100% / 95%      100% / 95%
======================================  ==============  ==============

Top setup gained 9.5 ps and the VDD drop did not move. Four figures lost
margin; the causes were read from the paths.

* **Slice setup.** The first build of the respin read +41.5 ps. With
  the islands in, the clock tree's leaves put the counter banks' halving
  carry chain (``words_new`` to ``halves_new_low``, 16 RVT majority
  gates) 39 ps later at launch than at capture (20 ps after pessimism
  removal), and the earlier stages repair setup only to 10 ps. Fix at
  that path: the slice's ECO stage now repairs setup to +50 ps, release
  1.1's figure, on the routed database (363 cells added, 32 resized,
  835 nets rerouted, 0 markers). Sign-off then read +48.0 ps; the worst
  path is now a ``scan_in`` port path into ``u_ring_node``, the same
  kind as release 1.1's worst, whose capture leaf is 12 ps earlier in
  the rebuilt tree. The remaining 2.5 ps is not recovered.
* **Top hold.** Only five paths are below release 1.1's +18.9 ps: the
  input ports ``copy_rd_data`` into ``u_slice5`` (+13.9 to +14.4 ps),
  each one input buffer from port to slice pin. In release 1.1 the same
  port carried two hold buffers, because the slice's FF view asked 95 ps
  of hold at that pin; the respin's view asks 80 to 91 ps, so the
  route stage's hold repair added none, and it stopped short of its
  20 ps aim where more delay would cost the setup aim ("at some ends
  more of -hold_margin would cost the setup margin"). Not fixed in this
  run.
* **Flat hold.** The same ports set the flat figure: from
  ``copy_rd_data[715]`` to ``u_slice5/rd_data[75]`` through three hold
  buffers inside the slice, +3.4 ps. The slice's FF view, written from
  the flow's extraction, reads this pin's hold about 8 to 10 ps better
  than flat timing with sign-off's extraction (+13.9 against +3.4 ps),
  above the 6 ps that the slice's hold margin keeps for that gap
  (flow/slice/settings.tcl). Not fixed in this run; the fix goes at the
  slice's input hold margin or at the parasitics the views are written
  from.
* **Top worst slew.** 310.9 ps at ``output17446/A``, the end of a
  175 um crossing over the south row to the ``chan_req_data[221]``
  port buffer. The crossing's driver at the spine's edge was placed as
  a BUFx12f; the clock tree stage's repair downsized it to a BUFx2, and
  the ECO stage, which reads this net's slew below its 240 ps aim, kept
  it. 619 of the 1,674 crossings kept whole have such a downsized
  driver. Not fixed in this run; the fix goes at the crossing's
  repeater (keep the spine-edge driver's size on a kept crossing).

Coverage is as in release 1.1: slice 100% of lines and 99.4% of
branches, top 98.7% and 98.2%. The top's mutant check caught 30 of 30
in the main draw, the shortened-march BIST mutant (#2, the descending
march started at word 0 in ``u_slice1``) among them, caught by the bist
entry's fault part; the slice's caught 27 of 30 and, in control, 16 of
20.

``signoff run --release`` at the slice gave SIGNOFF PASS with 29 checks
and its record equal to runs/signoff.csv (18 minutes, beside the CI
run), and at the top with 30 checks and its record equal (48 minutes)::

    SIGNOFF PASS slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

``make handoff`` then wrote build/handoff (41 files, each level's inputs
equal to those that its sign-off read) in 1.6 minutes, and ``make
handoff-readback`` passed in 1.7 minutes: 8 slices linked in the SDC of
each mode, each top Liberty view linked in a chip wrapper, the LEF with
3,469 signal pins and no M7 obstruction in the chip's bands, and no M7
shape of the GDS in them. The netlist read-back counts 208 drivers
without parasitics (release 1.0: none), as many as the top's spare cells
have open outputs (13 islands of 16); the list was not printed. Slice
and top together at 1.25 times peak read 2.603% on VDD, 2.516% on VSS,
0.269% on VDD_RB and 1.633% on VDD with the region off, against 3%
(ir/ir_summary.txt of the hand-off).

4 What failed or went unchecked
===============================

* The first ``make signoff`` failed two own checks on the spare cells'
  open outputs (section 1). The first fix took the timer's answer for a
  pin without a net for an empty list, while it gives NULL, and still
  failed; c5cf644 reads NULL. Both checks still fail on any driver with
  a net that lacks parasitics.
* The top's global route left 4 overflowing edges at the route stage
  (release 1.1: 0), all on M7 in the vertical direction; the tightest
  area is (125.4, 10.3) to (127.7, 12.5) um, at the south edge of
  ``u_slice7``, where the crossings to the south port pins come down.
  Detailed routing cleared them with 0 markers, and the router's markers
  after the ECO stage were 0 at both levels. Why the respin's crossings
  crowd there and release 1.1's did not was not read in this run.
* An earlier ``signoff run --release`` at the slice was started while
  the own checks ran and was stopped at once, since it empties the
  folder that they read; it ran again after them.
* The slice picture is drawn from the final DEF; no placed-stage
  picture was drawn in this run.

5 RL-05
=======

``make bist-netlist`` runs the bist entry with ``+bist_faults`` and the
fault list. With the bench of release 1.1 it failed on the release 1.1
netlists and on the release 2.0 netlists, seeds 1 to 3 (``ERROR cycle
25767: host_req_ready 11111111 during core reset``). The cause is the
bench: ``fresh_counters`` reaches ``core_reset_pulse`` straight from
``@(posedge clk)``, so ``rst_n`` fell in the time step of a rising
edge; the bench counted that edge as a reset cycle, and whether the
design's first reset stage took the new level there depended on the
simulator's process order. The bench now changes ``rst_n`` on a falling
edge, and the same netlists pass, seeds 1 to 3. The netlist's reset path
is the RTL's, and no port takes a transfer while its logic is in reset.

6 Correction (run 17)
=====================

Run 17 (17_release_2_0_margins.rst, section 2) found the cause given
above for the top's hold wrong: the slice's FF view gives the same
required time at ``u_slice5/copy_rd_data[75]`` as flat timing within
0.1 ps. The top's hold there was left at the clock tree stage's 10 ps
margin, and routed repair could not add to it; flat timing reads
10.9 ps less than the top's sign-off on these ports because its port
budgets count from a slice register. The cause given for the slew held,
and both were fixed in run 17.

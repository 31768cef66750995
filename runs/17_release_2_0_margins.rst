=====================================================
Run 17: release 2.0, the margins lost in the respin
=====================================================

Run 16 built release 2.0 and named a cause for each margin that the
respin lost against release 1.1. This run followed those causes to
their paths, found one of them wrong, made two changes to the top's
layout flow (commit d45208b) and built release 2.0 again. The slice's
sources and flow did not change, and it came out identical to run 16's
(the same final DEF and timing views, byte for byte).

1 Runs
======

1. Trials on copies of run 16's build folder, the top's stages from
   placement on, at 7 or 8 threads (section 3); the last was judged by
   ``signoff run signoff/top.toml --only slack,electrical`` on its own
   ``--out``.
2. ``make signoff`` on a clean checkout of d45208b (build/ empty, a
   clone under /var/cache with build/ a link beside it, 8 threads):
   both levels from the sources to GDS, the sign-off command on the
   slice and then on the top (each with ``--record``), the top's views
   and every own check, in 122 minutes.
   A CI run (``make ci`` in another clean clone, 13 min 43 s) went
   beside its top layout and the top's sign-off.
3. ``signoff run --release`` at the slice (15 minutes) and then at the
   top (48 minutes) on the same checkout, each with its own ``--out``,
   started once ``make signoff`` had reached its own checks, so that
   build/signoff/ stayed as the sign-off runs of ``make signoff`` left
   it. Then ``make handoff``, ``make handoff-readback`` and ``make
   top-picture``.

2 Causes, read from the paths
=============================

Top hold (+13.9 ps in run 16)
-----------------------------

Run 16 put this on the slice's FF view, written from the layout tool's
own extraction. That was wrong. For ``copy_rd_data[715]`` into
``u_slice5/rd_data[75]`` the top's sign-off and flat timing give the
same required time at the slice pin:

===============================  ==================  ==================
Figure (FF, func_on)             Top sign-off        Flat timing
                                 (slice FF view)     (both netlists)
===============================  ==================  ==================
Launch (port's reference clock)  383.3 ps            372.4 ps
Data at the slice pin            398.3 ps            387.5 ps
Required at the slice pin        384.2 ps            384.1 ps
                                                     (440.9 less 56.8
                                                     inside the slice)
Slack                            +14.1 ps            +3.4 ps
===============================  ==================  ==================

A slice view written from sign-off's own extraction asks hold within
2.9 ps of the view written from the layout tool's extraction at every
input pin (0.2 ps at ``copy_rd_data[75]``), although the two extractions
differ by 14% in capacitance at the median net: the view is not what
lost the margin.

The top's clock tree stage repairs hold to its margin of 10 ps on
placement estimates, and left these ports at 10.5 ps with no hold
buffer. Once routed they read 13.5 to 15 ps, below the route stage's aim
of 20 ps. The route stage's routed repair put hold buffers on them in a
later round, which read 19.9 ps once routed and extracted, and undid
that round, its rule weighing the gain as less than the round's cost
(the router's lines are in tools/log_excerpts.rst, section 6); the ECO
stage's hold repair left those ends where they were (14.7 ps before and
after). A hold buffer put by hand on such a path of the ECO stage's
layout, beside its port buffer, was legalized 82.9 um away: the south
edge rows beside the ``copy_rd_data`` port buffers of u_slice5 are full
by then. In release 1.1 the clock tree stage had put two hold buffers on
the same port, since the slice view then asked 95 ps there (92 ps now).

**Fix**: the clock tree stage repairs hold to the routed aim, 20 ps
(flow/top/settings.tcl, ``hold_margin``), while the rows still have
room.

Flat hold (+3.4 ps in run 16)
-----------------------------

The same ports set the flat figure, and the table shows that the
difference of 10.7 ps to the top's sign-off lies in the launch, not in
the slice: the port budgets count from the register nearest the mean
clock arrival (at_mean_arrival, which the SDC sources), which at the top's
sign-off, where the slices are views, is a top register
(``u_region/u_sequencer.move_ptr[9]``, early arrival 383.3 ps), and in
the flat session, where the slices' registers count too, a slice
register (``u_slice4/rd_data[66]``, 372.4 ps). Flat timing is therefore
10.9 ps stricter than sign-off on every input port path at FF. The check
is kept as it is; its figure rises with the top's hold on these ports.

Top worst slew (310.9 ps in run 16)
-----------------------------------

The cause named in run 16 holds: the crossing from ``spine_edge2987``
(a slice output's buffer at the spine's edge) to the port buffer
``output17446`` was kept whole with its driver at BUFx12f, and the clock
tree stage's repair then sized that driver to BUFx2. Placement leaves
the spine-edge buffers of slice outputs free for repair, and
``keep_crossings``, which runs after the port buffers are placed, kept
their nets without keeping them.

**Fix**: once the crossings are kept, the spine-edge buffer that drives
each kept crossing keeps its size (flow/top/place.tcl; 712 buffers in
the trial). The ECO stage still releases a crossing and its driver
together where the crossing misses the ECO's aims.

Top global route overflow (4 edges in run 16)
---------------------------------------------

The route stage's congestion report places the overflowing edges on M7,
vertical, at the south edges of the south row of slices (y = 9 to 13 um),
where three kinds of wire come down together: the clock leaves of
``clk`` and ``ring_clk`` to the slices' clock pins, the kept crossings
from the spine's edge to the south port buffers, and the crossings from
the slices' south-edge outputs up to the spine. M7 is the only layer
over the slices and keeps two thirds of its tracks there (the chip's
bands take the rest). Detailed routing clears these edges with 0
markers. No change was made for them (section 5).

3 Trials
========

All on run 16's slice and top synthesis, from the top's placement.

=========================================  ======  ======  ======  ======
Trial (sign-off, slack and electrical)     Setup   Hold    Worst   Over-
                                           (ps)    (ps)    slew    flow
                                                           (ps)
=========================================  ======  ======  ======  ======
Run 16 (release 2.0 as first built)        +18.3   +13.9   310.9   4
Spine-edge drivers keep their size, and    --      --      --      9
the route stage's repair keeps rounds of
any gain
Spine-edge drivers keep their size         --      --      --      9
As above, hold repaired to 20 ps at the    +21.9   +17.6   302.3   4
clock tree stage (commit d45208b)
=========================================  ======  ======  ======  ======

The first two trials were judged at the ECO stage, where both read the
same figures (hold 13.8 ps at FF, worst flow slew 240 ps), so the
router's option to keep rounds of any gain was not taken. The hold
rounds were undone in both, as in run 16.

4 Sign-off and margins
======================

Both levels gave SIGNOFF PASS in ``make signoff``::

    SIGNOFF PASS slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

and with ``--release``, each record equal to runs/signoff.csv as
``make signoff`` wrote it::

    SIGNOFF PASS slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The table compares run 17 with release 1.1 (run 15) and with release
2.0 as first built (run 16). Timing is sign-off's worst slack over
func_on, func_off and shift; IR is of the nominal 0.70 V at the
workload. Figures that include the SRAMs rest on their typical-only
models and are estimates. The slice is the same layout in runs 16 and
17.

======================================  ==============  ==============  ==============
Figure                                  Release 1.1     Run 16          Run 17
======================================  ==============  ==============  ==============
Slice setup (SS) / hold (FF)            +50.5 / +5.8    +48.0 / +11.4   +48.0 / +11.4
                                        ps              ps              ps
Slice IR drop (VDD)                     0.342%          0.342%          0.342%
Top cells final (spares)                22,585 (0)      22,808 (234)    22,670 (234)
Top SLVT share                          6.3%            5.6%            3.6%
Top setup (SS)                          +8.8 ps         +18.3 ps        +21.9 ps
Top hold (FF)                           +18.9 ps        +13.9 ps        +17.6 ps
Top worst slew (SS, limit 320 ps)       297.4 ps        310.9 ps        302.3 ps
Top IR drop, VDD / VSS / VDD_RB         1.748% /        1.740% /        1.740% /
                                        1.678% /        1.670% /        1.670% /
                                        0.219%          0.215%          0.214%
Top global route overflow               0               4               4
Flat setup (SS) / hold (FF)             +22.6 / +6.4    +33.2 / +3.4    +34.6 / +5.5
                                        ps              ps              ps
Region-off drop (own check)             0.978%          0.965%          0.964%
Power at the workload, top (TT)         426.6 mW        424.9 mW        424.9 mW
Mutants caught, top (all / control)     100% / 95%      100% / 95%      100% / 95%
======================================  ==============  ==============  ==============

Against run 16, top setup gained 3.6 ps, top hold 3.7 ps and the worst
slew 8.6 ps; the pin of run 16's worst slew, ``output17446/A``, reads
278.5 ps. Against release 1.1 three figures still fall short: flat
hold (+5.5 ps against +6.4 ps), which follows the top's hold on the same
port (12.1 ps below it, 10.9 ps of them from the port budgets of section
2), and these two:

* **Top hold**, +17.6 ps against +18.9 ps, now at ``chan_cpl_valid[5]``
  into u_slice5, then ports of ``chan_req_ready`` and ``copy_rd_data``
  at +18.9 to +19.0 ps. The layout tool's own timing reads +18.0 ps at
  the fast corner after the ECO stage, against the route stage's aim of
  20 ps; its rounds that went for the rest were undone as in run 16.
* **Top worst slew**, 302.3 ps against 297.4 ps, on a different crossing:
  ``u_slice6/cbus_out_data[10]`` to the spine-edge buffer
  ``spine_edge4815``, a kept crossing driven by the slice's own output
  buffer (BUFx8, the same cell as in release 1.1). The router took it
  113 um along the channel between the columns on M3 (x = 377 um), where
  run 16 took it on M5 (228 um); both extractions give it 4.9 kohm and
  35 fF, and the layout tool's timer reads its far-end slew at 218 ps,
  below the ECO stage's aim of 240 ps, where sign-off reads 302.3 ps
  (1.38 times; the aim allows for 1.33). The top can neither size its
  driver, which is inside the slice, nor buffer it over the slice, and
  the slew is set by the wire (4.9 kohm times 35 fF), so a stronger
  output buffer in the slice would gain little. Not fixed in this run;
  the fix would go at the crossing's routing, keeping kept crossings off
  M2 to M4 in the channels. The router takes no layer range for one net,
  so the nearest means is a cut of M2 to M4 capacity in the channels'
  regions at global routing, which was not tried.


5 What failed or went unchecked
===============================

* The own checks all passed in the one ``make signoff``: region-off on
  the RTL and on the routed netlist (4,984 cells on VDD_RB forced, 54 of
  them spare cells), scan shift through 2 and 18 chains, the floorplan
  checks, flat timing (setup +34.6 ps at SS, hold +5.5 ps at FF, in
  func_on and func_off; shift +525.5 ps and +5.5 ps), the region-off
  drop (0.964%), the layout targets with the spare cells (the same 15 and
  13 islands as run 16), ``make bist-netlist`` with the fault part, and
  ``make bist-netlist-fault`` failing at slice 2 as it must. The clock
  slew item of the layout targets is skipped, as before, since no SDC
  limits clock-path slew.
* ``make handoff`` wrote build/handoff (41 files in its MANIFEST) and
  ``make handoff-readback`` passed; the netlist read-back again counts
  208 drivers without parasitics, as many as the top's spare cells have
  open outputs, and does not list them. Slice and top together at 1.25
  times peak read 2.603% on VDD, 2.516% on VSS, 0.268% on VDD_RB and
  1.633% on VDD with the region off, against 3%.
* Flat hold, +5.5 ps at ``u_slice5/cpl_valid`` from ``chan_cpl_valid[5]``,
  stays 0.9 ps below release 1.1's +6.4 ps; section 2 gives the 10.9 ps
  by which flat timing's port budgets are stricter than the top's.
* Top hold and worst slew stay below release 1.1's margins (section 4).
  The slew's fix (the routing of kept crossings in the channels) was
  not tried in this run.
* The global route overflow of 4 edges was read but not changed; why
  run 16's route of ``u_slice6/cbus_out_data[10]`` went on M5 and this
  run's on M3 was not read further than the congestion report.
* The trials of section 3 were judged by sign-off's slack and
  electrical checks only; the first two were not signed off.
* The slice picture (runs/slice_route.png) is run 16's, whose DEF equals
  this run's.

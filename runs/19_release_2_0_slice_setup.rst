=================================================================
Run 19: release 2.0, hold padding on the slice's and top's setup
=================================================================

Run 18 left one margin of release 2.0 short of release 1.1's: the
slice's setup, +48.0 ps against +50.5 ps. This run read the path to its
end and added one step to the slice's ECO stage (commit 558f50f). The
top, laid out again on the new slice's views, then failed setup at
sign-off on its first clean build, which led to two more changes: the
top's stamps (4b6ec99) and a setup pass in the top's last ECO stage on
sign-off's extraction (3c161a3). Release 2.0 was then built again from
the sources on a clean checkout of 3c161a3.

1 Runs
======

1. Trials on a copy of run 18's build (a clone of ce95d71 under
   /var/cache, 8 threads), restarting at the slice's ECO stage: the
   routed repair with its option to keep rounds of any gain, then the
   new step, judged by ``signoff run signoff/slice.toml --only slack``
   on its own ``--out``. The top was laid out again on that slice and
   judged by ``signoff run signoff/top.toml --only slack,electrical``
   (6 jobs) on its own ``--out``; that trial kept run 18's top
   placement, since the placement's stamp did not hold the slice's
   views (section 4).
2. ``make signoff`` on a clean checkout of 558f50f (build/ empty, a
   clone under /var/cache with build/ a link beside it and the lock
   beside the clone, 8 threads): SIGNOFF PASS at the slice, SIGNOFF
   FAIL at the top on setup (section 4). The run was stopped during the
   top's sign-off, before its own checks.
3. Trials on that build's top, restarting at the last ECO stage, judged
   by the layout tool's timer on sign-off's SPEF of the failed layout
   and then by ``signoff run signoff/top.toml --only
   slack,electrical`` (6 jobs) on its own ``--out``.
4. ``make signoff`` on a clean checkout of 3c161a3, as in item 2.
5. ``signoff run --release`` at the slice and then at the top, each with
   its own ``--out``; ``make handoff``, ``make handoff-readback`` and
   ``make top-picture`` on the same build.

2 Cause
=======

Sign-off's setup report of run 18 (func_on, SS) has one path below
+50.5 ps, and the next is +56.3 ps (``move_cmd_stripe[0]`` to
``u_move_state.cmd_head[23]``)::

    scan_in[0] (in)                          0.84 ns external delay
    input2310/Y (BUFx2_ASAP7_75t_L)          26.5 ps
    hold5635/Y  (BUFx4_ASAP7_75t_R)          42.5 ps
    hold5636/Y  (BUFx4_ASAP7_75t_R)          40.8 ps
    hold6536/Y  (BUFx2_ASAP7_75t_R)          30.0 ps
    u_ring_node.core_state[0]/SI             slack +48.0 ps

The port's budget counts from a register at the mean clock arrival; at
SS that is ``u_counter_banks.u_table.g_entry[0].increment[32]`` behind a
clock gate (249.5 ps), while the capture flop sits on an ungated leaf
(``clkbuf_leaf_52_clk``, 207.7 ps), so the path has 42 ps less than a
register at the mean would. At FF the same path needs its padding:
sign-off reads its hold at +21.5 ps at FF in all three modes. The three pads are RVT buffers,
which take 113 ps at SS for 46 ps at FF. The slice's routed repair
left them as they were and the endpoint at +46.7 ps in the flow's
timing; its option to make rounds for any gain changed nothing (the
same repair table, the same figures).

Moving the capture flop to a later leaf would give setup at SS and take
hold at FF in about the same measure, so the fix goes at the pads: an
LVT buffer of the same size gives more delay at FF for each ps it costs
at SS. On the routed slice, with the flow's own extraction:

==========================================  ===========  ===========
Pads                                        Setup at SS  Hold at FF
==========================================  ===========  ===========
As routed (three RVT)                       +46.7 ps     +22.7 ps
hold6536 LVT                                +53.7 ps     +20.7 ps
hold6536 and hold5636 LVT                   +64.1 ps     +18.0 ps
all three LVT                               +73.1 ps     +15.3 ps
all three SLVT                              +84.2 ps     +11.8 ps
==========================================  ===========  ===========

3 Fix: hold padding swapped to LVT on late paths
================================================

``flow/common/vt_swap.tcl``, called by the slice's ECO stage after its
routed repair: every endpoint still below the stage's setup aim
(+50 ps at SS) has the buffers and inverters of its path swapped one
at a time, from the endpoint back, to the next faster flavor of the
same size (RVT to LVT; from 3c161a3 also LVT to SLVT, in further passes
along the path). The flavors have the same outline and pins, so no cell
moves and no wire changes. A swap
stands only where the endpoint gains setup and hold through the cell at
FF stays at or above the larger of the stage's hold margin (6 ps) and
the level's worst hold before the swaps, so the swaps never set a new
worst hold; the step stops at an endpoint once it reaches the aim.
Each standing swap is written to reports/7_eco_vt_swaps.txt, and the
stage's summary counts them (``cells_vt_swapped``).

On the slice one swap stood::

    # setup aim 50.0 at ss, hold floor 11.4 at ff
    hold6536 BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_L u_ring_node.core_state[0]$_SDFFE_PP0P_/SI 46.7 53.7 20.7
    # swaps 1

The stage then reads setup +51.2 ps and hold +11.4 ps over the whole
slice (was +46.7 ps and +11.4 ps), with 0 router markers.

``signoff run signoff/slice.toml --only slack`` on that layout read
setup +55.0 ps and hold +11.4 ps; the whole sign-off of the clean
builds gave the same (section 5).

4 The top on the new slice
==========================

The slice's views changed in one port's arcs (``scan_in[0]``). The
first trial kept run 18's top placement, since the stamps of the top's
power grid, placement and routing stages did not hold the slice's
views although each stage reads them; it read setup +21.6 ps, hold
+19.4 ps. The clean build of 558f50f placed the top anew and gave a
different layout: the placement stage reads setup +58 ps (run 18:
+63 ps) with 3 overflowing edges (0), the routed top +8 ps on the
flow's extraction (+22 ps), and sign-off::

    FAIL  slack  52 of 54 items passed
      fail setup/func_on/SS: -0.021951 ns (at least 0), copy_rd_data[558] to
      u_slice4/copy_rd_data[46]; 6 of 6501 endpoints miss, by 0.04237 ns in all

Commit 4b6ec99 puts the slice's LEF and its SS and FF views into the
stamp of every top stage, so that a slice change redoes the top from
its floorplan; the trial of item 1 was the only build that it misled.

Cause
-----

The failing path runs from the port through its input buffer
(``input16210``, BUFx10 SLVT), two RVT hold pads (``hold20761``,
``hold20762``) and the split buffer of the ECO stage to the slice pin.
The input buffer drives 37.6 fF of wire into the first pad, which
sign-off's extraction takes as one resistor, so the pad's stage reads
122 ps at SS. The flow's extraction reads the same endpoint at
+27.9 ps; the layout tool's timer on sign-off's SPEF reads -26.0 ps,
within 4 ps of sign-off. The pads came from the route stage's hold
repair on global routes (3,176 hold buffers for 483 endpoints; run 18:
2,640), yet on the routed layout the endpoint keeps 208 ps of hold at
FF and 330 ps at SS: of the top's 3,530 hold pads, 2,835 stand on paths
with more than 50 ps of hold at FF on sign-off's extraction, and 125 on
paths with more than 100 ps. The routed repairs of the route and ECO
stages took none of these pads out and changed none of their flavors
(the ECO stage ended at +9.6 ps on the flow's extraction, against its
aim of 40 ps), and the last ECO stage repaired only slew and hold.

Fix
---

The last ECO stage (``flow/top/eco_rc.tcl``) now also takes the
endpoints below the route stage's setup aim (20 ps) in func_on on
sign-off's extraction. Buffers and inverters on their paths go one
flavor faster (RVT to LVT, LVT to SLVT) with the procedure of section 3,
timed on sign-off's SPEF, since no wire changes; where that is not
enough, hold pads whose hold keeps 20 ps over the floor beyond their own
delay are taken out (their loads go to the driving net) with the
stage's other edits, and the router takes the joined nets again. Port
buffers, pads on nets that the stage splits and pads in the region
stay.

On the failed layout (item 3) the stage made 62 swaps, which took
sign-off's extraction from -24.7 ps to +3.8 ps, and took out 5 pads;
the flow's extraction read setup +20.2 ps after (was +9.6 ps), hold
+19.1 ps and worst slew 242.5 ps, with 0 router markers. Sign-off's
slack and electrical checks on it read setup +8.2 ps and hold
+19.3 ps, worst slew 289.6 ps, all passing. The new worst path,
``chan_req_ready[1]`` into u_slice1, has no pad and only SLVT cells
left: port to pin takes 99 ps, and the slice's setup at that pin
(159 ps in its view) and its clock arrival, 41 ps before the register
that the port's budget counts from, bound it.

5 Sign-off and margins
======================

``make signoff`` on the clean checkout of 3c161a3 took 142 minutes and
ended with every step passing. Both levels gave SIGNOFF PASS, the lock
compared (the lock stood beside the clone from the start)::

    SIGNOFF PASS slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Its slice and its top up to the last ECO stage are those of item 2's
build, and the last ECO stage wrote the same figures as the trial of
item 3. With ``--release``, each record equal to runs/signoff.csv as
``make signoff`` wrote it::

    SIGNOFF PASS slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The slice's ``--release`` run took 28 minutes and the top's 63.

The table compares run 19 with release 1.1 (run 15) and run 18. Timing
is sign-off's worst slack over func_on, func_off and shift; IR is of
the nominal 0.70 V at the workload. Figures that include the SRAMs rest
on their typical-only models and are estimates.

======================================  ==============  ==============  ==============
Figure                                  Release 1.1     Run 18          Run 19
======================================  ==============  ==============  ==============
Slice setup (SS) / hold (FF)            +50.5 / +5.8    +48.0 / +11.4   +55.0 / +11.4
                                        ps              ps              ps
Slice IR drop (VDD)                     0.342%          0.342%          0.342%
Top cells final (spares)                22,585 (0)      22,937 (234)    23,242 (234)
Top SLVT share                          6.3%            3.7%            4.8%
Top setup (SS)                          +8.8 ps         +21.9 ps        +8.2 ps
Top hold (FF)                           +18.9 ps        +19.8 ps        +19.3 ps
Top worst slew (SS, limit 320 ps)       297.4 ps        259.6 ps        289.6 ps
Top IR drop, VDD / VSS / VDD_RB         1.748% /        1.740% /        1.741% /
                                        1.678% /        1.670% /        1.671% /
                                        0.219%          0.214%          0.226%
Top global route overflow               0               4               6
Flat setup (SS) / hold (FF)             +22.6 / +6.4    +33.4 / +9.3    +27.2 / +1.6
                                        ps              ps              ps
Region-off drop (own check)             0.978%          0.965%          0.968%
Power at the workload, top (TT)         426.6 mW        424.9 mW        424.9 mW
Mutants caught, top (all / control)     100% / 95%      100% / 95%      100% / 95%
======================================  ==============  ==============  ==============

Against release 1.1 the slice's setup is now 4.5 ps higher and its hold
5.6 ps higher; the top's hold (+0.4 ps), worst slew (7.8 ps lower), VDD
drop and flat setup (+4.6 ps) stand at or above release 1.1's. Two
margins fall short:

* Top setup, +8.2 ps against +8.8 ps, at ``chan_req_ready[1]`` into
  u_slice1 (section 4): 99 ps from port to pin on SLVT cells with no
  pad, bound by the slice's setup at that pin and by u_slice1's clock
  arriving 41 ps before the register that the port's budget counts
  from. A fix would go at u_slice1's clock leaf (``clkbuf_leaf_3_clk``,
  which drives that slice's clk pin alone) in the top's clock tree
  stage; it moves every path into and out of u_slice1 and needs a new
  top layout.
* Flat hold, +1.6 ps against +6.4 ps, at ``host_req_data[102]`` into
  ``u_slice1/u_ingress.slot1[38]``: the port's budget in the flat check
  counts from a slice register, 61 ps before the capture flop's clock at
  FF, while the top's sign-off reads the same port through the slice's
  view against a top register (run 17, section 2: 10.9 ps stricter at
  FF); the top's repairs hold that port path to their 20 ps aim in the
  view's terms. No change of this run touched that path (its cells are
  the port's RVT input buffer and the slice's own hold buffers). A fix
  would hold the port paths into the slices to an aim that covers the
  flat check's reference, at the top's clock tree and route stages, and
  needs a new top layout.

6 What failed or went unchecked
===============================

* The first clean build (item 2) failed the top's setup at sign-off and
  was stopped; its own checks did not run.
* The trial of item 1 kept run 18's top placement through a stamp that
  missed the slice's views, so its top figures (+21.6 ps setup) were not
  those of a clean build; fixed in 4b6ec99.
* The top's last ECO stage first called the layout tool's own buffer
  removal, which refused the pads (a buffer on a path from a port to a
  slice pin); the stage's check that each pad is gone stopped it there.
  It now moves the loads and removes the pad itself.
* The route stage's hold repair on global routes puts in pads that the
  routed layout does not need (2,835 of the top's 3,530 pads stand on
  paths with more than 50 ps of hold at FF on sign-off's extraction).
  Their cause was not read; the last ECO stage takes out only those on
  paths that miss its setup aim.
* The top's placement draw moved with the slice's views (one port's
  arcs): the top's setup on the flow's extraction went from +22 ps to
  +8 ps before the last ECO stage. No trial of placement seeds or
  settings was made.
* The own checks all passed in the one ``make signoff``: region-off on
  the RTL and on the routed netlist (5,005 cells on VDD_RB forced, 54 of
  them spare cells), scan shift through 2 and 18 chains, the floorplan
  checks, flat timing (setup +27.2 ps at SS, hold +1.6 ps at FF in
  func_on and func_off; shift +537.7 ps and +1.6 ps), the region-off
  drop (0.968%), the layout targets with the spare cells (SLVT 1.9% at
  the slice and 4.8% at the top; 270 and 234 spare cells), ``make
  bist-netlist`` with the fault part (seeds 1, 2 and 3) and ``make
  bist-netlist-fault`` failing at slice 2 as it must. The clock slew
  item of the layout targets is skipped, as before, since no SDC limits
  clock-path slew.
* ``make handoff`` wrote build/handoff (41 files) and ``make
  handoff-readback`` passed: 208 drivers without parasitics in each
  mode, every one the open output of a spare cell. Slice and top
  together at 1.25 times peak read 2.603% on VDD, 2.516% on VSS, 0.282%
  on VDD_RB and 1.637% on VDD with the region off, against 3%. ``make
  top-picture`` drew runs/top_route.png from the final DEF; the slice's
  picture, drawn again by the clean build, came out byte for byte as
  committed.
* CI (``.ci/run`` in another clean clone of 3c161a3 with an empty HOME)
  passed, 8 checks in 12 min 5 s, beside the own checks of ``make
  signoff`` and the slice's ``--release`` run.

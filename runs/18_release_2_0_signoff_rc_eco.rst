==========================================================
Run 18: release 2.0, a last ECO on sign-off's extraction
==========================================================

Run 17 left three of release 2.0's margins short of release 1.1's: top
hold (+17.6 ps against +18.9 ps), flat hold (+5.5 ps against +6.4 ps)
and the top's worst slew (302.3 ps against 297.4 ps). This run read
both causes to the end, added one stage to the top's layout flow
(commit e133a3b), and built release 2.0 again. The slice's sources and
flow did not change, and its sign-off figures came out as in runs 16
and 17. The commit before (a2194ab) moved an extraction option of the
layout tool's out of the ECO scripts into tools/; the slice's ECO stage
ran again on it and wrote the same database (its content stamp did not
change).

1 Runs
======

1. A rebuild of run 17's flow (commit 7978a56) from the sources, in a
   clean clone under /var/cache at 8 threads, then the new stage on it
   (trial A), judged by ``signoff run signoff/top.toml --only
   slack,electrical`` on its own ``--out``.
2. Trial B: trial A with the clock tree stage's hold margin at 25 ps in
   place of 20 ps, judged by the new stage's own figures.
3. ``make signoff`` on a clean checkout of e133a3b (build/ empty, a
   clone under /var/cache with build/ a link beside it, 8 threads):
   both levels from the sources to GDS, the sign-off command on the
   slice and then on the top (each with ``--record``), the top's views
   and every own check, in 133 minutes. Its top final DEF is byte for
   byte trial A's, and its slice's figures are run 17's. A CI run
   (``.ci/run`` in another clean clone of e133a3b with an empty HOME)
   went beside it: 8 checks passed in 15 min 35 s.
4. ``signoff run --release`` at the slice, started once ``make
   signoff`` had reached its own checks, and then at the top, each with
   its own ``--out``, so that build/signoff/ stayed as ``make signoff``
   left it. ``make handoff``, ``make handoff-readback`` and ``make
   top-picture`` ran between the two, on the same build with the
   checkout brought to c4dc96a (documents and the read-back script
   only).

2 Causes
========

Top worst slew
--------------

The layout tool's timer, given sign-off's SPEF of run 17's top, reads
302.33 ps at ``spine_edge4815/A``, sign-off's figure to the hundredth;
on the layout tool's own extraction of the same layout it reads
218.4 ps. The difference is in the extraction, not in the delay
calculation. Both extractions give the net the same resistance and
capacitance (4.9 kohm, 35 fF), but sign-off's takes each straight wire
as one resistor with its coupling capacitance lumped at one node,
where the layout tool's spreads both along the wire. On nets whose far
load lies more than 120 um from the driver, sign-off's far-end slew is
at the median 1.1 times the layout tool's and at most 1.52 times; the
high ratios all come with one long straight run (120 to 175 um) on one
layer, M3 in the channels or M7 over the slices. All 36 pins at which
sign-off reads more than 260 ps have such a run.

No aim on the layout tool's own figures finds these nets: 7 of the 20
pins that sign-off reads above 270 ps read below 200 ps in the layout
tool, and a rule that took every net with a straight run over 100 um and
a layout tool slew over 180 ps would buffer 286 nets and still leave
262.7 ps. The fix therefore reads sign-off's extraction itself.

Top hold
--------

On sign-off's SPEF the layout tool's timer reads the worst hold of run
17's top at +17.5 ps, on the same port path as sign-off
(``chan_cpl_valid[5]`` into u_slice5, +17.6 ps), with about 275 ps of
setup left on that path. Setup does not bind it: the repairs stop short
of their aim. The clock tree stage leaves 20.0 ps on placement
estimates, the route stage's repair on global routes ends at 17 ps, the
routed repair at 18.7 ps, the ECO stage at 19.0 ps and the finish stage
reads 18.0 ps on the layout tool's extraction, while the routed repairs
undo the hold rounds that would go further (run 17, section 2).

Flat hold follows the top's hold on the same ports, 10.9 ps below it
from the port budgets (run 17, section 2).

3 Fix: a last ECO stage on sign-off's extraction
================================================

``flow/top/eco_rc.tcl`` (``make top-eco-rc``) runs after the ECO
stage. Sign-off's parasitics check, run alone with ``-D layout=7_eco``
on its own folder, extracts the ECO stage's DEF (signoff/top.toml takes
the DEF's name from ``[vars]``), and the stage times the ECO stage's
database on that SPEF in func_on, func_off and shift:

* a net with a pin above 260 ps at SS gets a BUFx12f half way between its
  driver and those pins, moved off the slices and the region, driving
  those pins;
* an endpoint below 22 ps of hold at FF in any mode, with at least 60 ps
  of setup in every mode, gets a BUFx2 in front of it;
* nets with a pin on a region cell, endpoints on region cells, and
  ports are left and listed in reports/7_rc_figures.txt.

Dont_touch is lifted from a net and its cells while the buffer goes in
and given back after. The new cells are legalized with the domains'
rules (``settle_domains``), only their nets are routed again, and the
finish stage reads the stage's database.

4 Trials
========

==========================================  ======  ======  ======  ==========
Trial                                       Setup   Hold    Worst   Judged by
                                            (ps)    (ps)    slew
                                                            (ps)
==========================================  ======  ======  ======  ==========
Run 17's flow rebuilt (before the stage)    +21.9   +17.6   302.3   run 17's
                                                                    sign-off
A: the last ECO stage (e133a3b)             +21.9   +19.8   259.6   sign-off,
                                                                    slack and
                                                                    electrical
B: A with hold repaired to 25 ps at the     --      --      --      the stage's
clock tree stage                                                    figures
==========================================  ======  ======  ======  ==========

The first row's layout gives, in the new stage's timing on sign-off's
SPEF, the same worst slew (302.3 ps at ``spine_edge4815/A``) and a hold
0.1 ps from run 17's sign-off, so it was taken as run 17's layout and
not signed off again. Trial A split 36 nets and put 231 hold buffers in
(142 before ``copy_rd_data`` pins of u_slice4 and u_slice5, the rest
before other slice inputs and top registers), each legalized within
12 um of its load; 108 endpoints below 22 ps were left, all scan inputs
of registers in the region (worst +19.8 ps, which is now the top's
hold). 0 router markers and no antenna fault.

In trial B the clock tree stage ended at 24 ps of hold, yet on sign-off's
SPEF the ECO stage's layout read less hold than trial A's before the
stage (+16.9 ps against +17.5 ps; worst slew 299.4 ps), so the routed
stages gave back more than the 5 ps added. The stage then put in 295
hold buffers and split 48 nets, after which the layout tool's own
timing read setup -8.0 ps and a slew of 308.4 ps. It was not taken and
not signed off.

5 Sign-off and margins
======================

Both levels gave SIGNOFF PASS in ``make signoff``::

    SIGNOFF PASS slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

The lock check was not applicable in these two runs: the clean clone
had no copy of the specification's lock beside it when they started.
``signoff lock`` in the same checkout, once the lock was beside it,
gave ``LOCK PASS`` (0 of 27 locked files missing or changed), and the
``--release`` runs below compared it again. With ``--release``, each
record equal to runs/signoff.csv as ``make signoff`` wrote it::

    SIGNOFF PASS slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The slice's ``--release`` run took 30 minutes and the top's 60.

The table compares run 18 with release 1.1 (run 15) and with run 17.
Timing is sign-off's worst slack over func_on, func_off and shift; IR
is of the nominal 0.70 V at the workload. Figures that include the
SRAMs rest on their typical-only models and are estimates. The slice is
the same layout in runs 16, 17 and 18.

======================================  ==============  ==============  ==============
Figure                                  Release 1.1     Run 17          Run 18
======================================  ==============  ==============  ==============
Slice setup (SS) / hold (FF)            +50.5 / +5.8    +48.0 / +11.4   +48.0 / +11.4
                                        ps              ps              ps
Slice IR drop (VDD)                     0.342%          0.342%          0.342%
Top cells final (spares)                22,585 (0)      22,670 (234)    22,937 (234)
Top SLVT share                          6.3%            3.6%            3.7%
Top setup (SS)                          +8.8 ps         +21.9 ps        +21.9 ps
Top hold (FF)                           +18.9 ps        +17.6 ps        +19.8 ps
Top worst slew (SS, limit 320 ps)       297.4 ps        302.3 ps        259.6 ps
Top IR drop, VDD / VSS / VDD_RB         1.748% /        1.740% /        1.740% /
                                        1.678% /        1.670% /        1.670% /
                                        0.219%          0.214%          0.214%
Top global route overflow               0               4               4
Flat setup (SS) / hold (FF)             +22.6 / +6.4    +34.6 / +5.5    +33.4 / +9.3
                                        ps              ps              ps
Region-off drop (own check)             0.978%          0.964%          0.965%
Power at the workload, top (TT)         426.6 mW        424.9 mW        424.9 mW
Mutants caught, top (all / control)     100% / 95%      100% / 95%      100% / 95%
======================================  ==============  ==============  ==============

Against release 1.1 every timing margin of the table now stands at or
above its figure: top setup +13.1 ps, top hold +0.9 ps, worst slew
37.8 ps lower, flat setup +10.8 ps and flat hold +2.9 ps; the slice's
hold is 5.6 ps higher and its setup 2.5 ps lower (run 16 gave the cause:
a ``scan_in`` port path whose capture leaf is earlier in the rebuilt
tree). The top's worst slew is now at ``u_slice3/copy_rd_data[19]``
(259.6 ps). The top's worst hold is a scan path inside the region
(``u_region/u_detector.proposal_desc[21]`` to the scan input of
``u_region/detect_enable``), which the stage leaves (section 6); every
other path, the port paths into the slices among them, reads more. Flat hold moved to a
register behind a ``copy_rd_data`` port of u_slice4
(``u_slice4/rd_data[35]``, +9.3 ps), and flat setup to a region
register (+33.4 ps). Top VDD drop stays 1.740% against 1.8%.

6 What failed or went unchecked
===============================

* The stage leaves the scan inputs of region registers (108 endpoints
  below 22 ps, worst +19.8 ps), since a buffer for them must be placed
  inside the region on VDD_RB; they set the top's hold now.
* A net that crosses a whole slice, from the south port rows to a north
  slice's south edge, gets its buffer at the spine's edge rather than
  half way, since no cell can stand over a slice; the run over the
  slice (up to 125 um) stays whole.
* On sign-off's SPEF the layout tool's timer reads setup at +8.8 ps where
  sign-off reads +21.9 ps on the same layout; the difference was not
  followed, and the stage uses that timer's setup only to keep hold
  buffers off paths with less than 60 ps.
* Sign-off's parasitics check is part of ``make top-finish`` now; on the
  clean checkout it took about 2 minutes, in an earlier trial 12.
* The global route overflow of 4 M7 edges (route stage) is unchanged.
* The slice's setup stays +48.0 ps, 2.5 ps below release 1.1's +50.5 ps.
  Its cause is run 16's (a ``scan_in`` port path into ``u_ring_node``
  whose capture leaf is 12 ps earlier in the rebuilt tree); this run
  kept the slice's flow unchanged, so that the top's new stage was
  judged on the same slice, and made no attempt at that path. Its
  sign-off report (func_on, SS) reads the capture clock at the flop
  (``u_ring_node.core_state[0]``, leaf ``clkbuf_leaf_52_clk``) 207.7 ps
  after the edge, against 249.5 ps for the register that the port's
  budget counts from, and the path carries three hold buffers (113 ps)
  that the slice's hold repair put on the same port. A fix would go at
  the capture flop's leaf or at those hold buffers, and needs a new
  slice and with it a new top.
* The own checks all passed in the one ``make signoff``: region-off on
  the RTL and on the routed netlist (4,988 cells on VDD_RB forced, 54 of
  them spare cells; run 17 forced 4,984, and 3 of the 4 more are hold
  buffers of the last stage that joined the region, see below), scan
  shift through 2 and 18 chains, the floorplan checks, flat timing
  (setup +33.4 ps at SS, hold +9.3 ps at FF in func_on and func_off;
  shift +525.5 ps and +9.3 ps), the region-off drop (0.965%), the layout
  targets with the spare cells (SLVT 1.9% at the slice and 3.7% at the
  top; 270 and 234 spare cells, 1.02% of each level's cells), ``make
  bist-netlist`` with the fault part (seeds 1, 2 and 3) and ``make
  bist-netlist-fault`` failing at slice 2 as it must. The clock slew
  item of the layout targets is skipped, as before, since no SDC limits
  clock-path slew.
* The stage leaves endpoints of region cells, but not nets that a
  region cell drives: three of its hold buffers stand on scan paths
  from region registers into the scan inputs of ``u_top_regs``, after
  hold buffers that the clock tree stage had already put in the region,
  and the domains' rule (a new buffer driven from the region joins it)
  put them in the region too. These paths only shift with the region
  on, and the region-off runs pass with them forced.
* ``make handoff`` wrote build/handoff (41 files in its MANIFEST, each
  level's inputs equal to those that its sign-off read) and ``make
  handoff-readback`` passed, at c4dc96a, whose read-back now lists each
  driver without parasitics: 208 in each mode, every one the open output
  of a spare cell (it fails on any other; seen failing on a SPEF with one
  register's net taken out). Slice and top together at 1.25 times peak
  read 2.603% on VDD, 2.516% on VSS, 0.268% on VDD_RB and 1.634% on VDD
  with the region off, against 3%. ``make top-picture`` drew
  runs/top_route.png from the final DEF. The slice picture is run 16's:
  this run's slice gives the same sign-off figures as runs 16 and 17,
  but its DEF was not compared with theirs, which were not kept.
* Trial B and the first row of section 4 were not signed off; trial A
  was judged by sign-off's slack and electrical checks only, and its
  layout is the one that ``make signoff`` then signed off whole.

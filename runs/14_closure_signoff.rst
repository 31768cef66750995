================================================
Run 14: the closed layout and its whole sign-off
================================================

Runs 10 to 13 each changed one part of the flow on the layouts of Run
09: flat timing's crossing nets (Run 10), the chip's M7 bands and the
bump array (Run 11), the flow's wire values and the slice's output loads
(Run 12) and the ECO stage after routing (Run 13). This run put them
together, first in two trial builds of the top, then in one
``make signoff`` on a clean checkout.

1 Trial builds
==============

The top was built from its floorplan with every change of Runs 10 to
13, on the slice of Run 13, and sign-off ran its slack, electrical and
ir checks on it. Setup and hold passed, and one pin broke the slew
limit::

    fail slew/func_on/SS: 1 pins over; worst u_slice1/copy_rd_data[29] 0.3256 ns (at most 0.3195)

The ECO's own extraction read that pin at 297.7 ps, above its slew aim
of 240 ps, and the repair had left it: the pin ends a run of copy read
data from the south edge over u_slice6 and the spine, where no buffer
can stand. The ECO's midpoint split, which Run 13 applied to runs near
their setup aim, now also takes every run into a slice input that is
longer than 120 um and above the slew aim. In the second trial it split
214 runs in place of 68, and sign-off's slack and electrical checks
passed.

The ir figures of these trials are not results. Without sign-off's
power and activity checks in the same run, its ir check drew 4.7 mW on
VDD in place of the workload's power.

The table gives the figures of both trials.

==============================  ================  ================
Figure (sign-off, --only)       First trial       Second trial
==============================  ================  ================
Setup slack (SS)                +0.010 ns         +0.009 ns
Hold slack (FF)                 +0.019 ns         +0.019 ns
Pins over the slew limit        1 / 0 / 0         0 / 0 / 0
(SS / TT / FF)
Runs split by the ECO           68                214
Worst slew by the ECO's         297.7 ps          268.7 ps
extraction
Global route overflow           0                 0
==============================  ================  ================

2 A stopped run
===============

The first ``make signoff`` on the closed sources was stopped while it
built the top, to take the slew fix. The sign-off process of the top
outlived the stop and wrote into the next run's output folder, and the
sign-off command then refused that folder ("holds files that signoff
did not write; give another --out"). That run was abandoned, and the
whole sign-off below ran again on a new clean checkout.

3 Whole sign-off
================

``make signoff`` ran on a clean checkout of acad837, with build/ empty,
and rebuilt both levels from the RTL to GDS through the ECO stage on 8
threads. It took 124 minutes. The slice's and the top's routed
databases came out byte-identical to those of the trial builds. The
sign-off command gave::

    SIGNOFF PASS slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The table gives the main figures against Run 09, the last whole
sign-off.

==============================  ==================  ==================
Figure                          Run 09              Run 14
==============================  ==================  ==================
Slice verdict                   PASS                PASS
Slice setup (SS) / hold (FF)    +0.060 / +0.006 ns  +0.051 / +0.006 ns
Slice IR drop (VDD)             0.454%              0.342%
Top verdict                     OPEN                PASS
Top setup (SS) / hold (FF)      +0.003 / +0.007 ns  +0.009 / +0.019 ns
Top pins over the slew limit    55 / 16 / 14        0 / 0 / 0
(SS / TT / FF)
Top IR drop, VDD / VSS          2.35% / 2.21%       1.75% / 1.68%
Top IR drop, VDD_RB             0.23%               0.22%
Top global route overflow       7                   0
Top placed cells                19,208 after tree   22,585 after ECO
Cells over both levels          175,538             175,380
Top power at the workload       427 mW              426.6 mW
Flat timing, setup / hold       +0.022 / -0.012 ns  +0.024 / +0.006 ns
Region-off VDD drop (own)       1.691%              1.210%
==============================  ==================  ==================

The top's worst setup path is the port path chan_req_ready into
u_slice0 (+8.8 ps), and the worst VDD drop lies at the slices of the
first and last columns (12.2 mV against 12.6 mV). Every own check passed: the region-off four-state runs, scan shift through 2 and 18 chains, both floorplan checks, flat timing, the region-off drop (1.21% against 1.8%) and the layout targets (clock slew skipped, since no SDC limits clock-path slew). Run 09's flat figures came from the check before the fix of Run 10.

After the run, ``make bist-netlist``, ``make handoff`` and
``make handoff-readback`` passed on the same checkout. Slice and top
together at 1.25 times peak read 2.613% on VDD, 2.526% on VSS, 0.273%
on VDD_RB and 1.939% on VDD with the region off, against 3%.

4 Release bars
==============

``signoff run --release`` ran at the slice on the same checkout after
the whole sign-off and gave SIGNOFF PASS (29 checks, its record of 19
figures equal to runs/signoff.csv), and then at the top, which gave
SIGNOFF PASS (30 checks, its record of 20 figures equal).

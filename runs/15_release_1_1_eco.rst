======================================================
Run 15: release 1.1, a functional ECO and its sign-off
======================================================

A reading of release 1.0 found one functional defect (RL-01 in
doc/design_review.rst). A host request accepted while a BIST marches
waits in decode, and in the BIST's release cycle ``count_open`` is high
for one cycle, so the request's increment enters the merge table just
before the flush of ``restart_clear`` drops it. This run fixed it as an
ECO on the released databases and signed off the result at both
levels, on one clean checkout that first rebuilt release 1.0.

1 Failing case
==============

The counting case of the release 1.1 bench (eco/test_counting.patch,
``+counting`` after the counters run) releases ingress at a different
moment of the BIST in each slice. On the release 1.0 RTL, sign-off's
bench check failed it::

    fail run/test=counting: BENCH FAIL, after: ERROR cycle 11831: counting across a BIST:
      TOTAL: node 0 register 00000009 reads 00000e0b, expected 00000e0c under mask ffffffff

Slices 0 to 4, released during the march, each ended one count low
(slice 0: 3595 against 3596); slices 5 to 7, released during or after
the bank clear, lost nothing. The same kind of case across a core reset
and across a halving sweep, and the detector's threshold boundary, pass
on release 1.0; each was seen to fail once on a scratch mutant.

2 Patch
=======

eco/rtl.patch closes ``count_open`` while ``restart_clear`` is high. The
patched RTL was synthesized anew as the reference (21,107 cells).
scripts/eco_locate.py then simulated the released slice netlist against
it on 2,048 random register states::

    eco_locate: count_open on 13 nets, roots _06414_ (negative), net602 (positive); 165 loads; ...
    eco_locate: 2 of 165 loads take the patched count_open; every point equals the reference

The 13 nets form two buffer trees, one for each polarity. Only two of
their loads lead to the merge table and the decode stage; the others
select the counter SRAMs' inputs, whose function the patch keeps. A
first try that patched both trees at their roots was refused by
sign-off's equivalence check (552 of 852 macro inputs differ). The patch
then gave the two loads (``_24078_/B2`` and ``remap3733/B``) one
OR2x2 of ``_06414_`` and ``restart_clear``, placed at (9.83, 6.28) um in
sites that the fill gave up, with every other cell locked, and routed
the three changed nets incrementally. The released layout holds no
spare cells, so the fix could not be metal-only.

The table gives the figures before and after the patch.

======================================  ==============  ==============
Figure                                  Release 1.0     Release 1.1
======================================  ==============  ==============
Slice cells placed                      26,340          26,341
Cells added, removed, resized, moved    --              1, 0, 0, 0
Nets rerouted                           --              3
Router markers                          0               0
Flow WNS at SS / FF (setup)             +33.7 / +97.8   +33.7 / +97.8
                                        ps              ps
Worst path through the patched pin      +272.4 ps       +215.9 ps
(SS, func_on, no OCV)
Slice setup (SS) / hold (FF), sign-off  +0.051 /        +0.051 /
                                        +0.006 ns       +0.006 ns
Slice IR drop (VDD)                     0.342%          0.342%
Top setup (SS) / hold (FF), sign-off    +0.009 /        +0.009 /
                                        +0.019 ns       +0.019 ns
Top worst slew (SS)                     0.2974 ns       0.2974 ns
Top IR drop, VDD / VSS / VDD_RB         1.748% /        1.748% /
                                        1.678% /        1.678% /
                                        0.219%          0.219%
======================================  ==============  ==============

The path through the patched pin runs from the BIST state register to
an enable of the merge table's clock gates; the timer read it with
sign-off's SS extraction of each level. The patched slice's abstract is
the released one, so the top kept its database, DEF and netlist; its
timing views moved by at most 0.01 ps.

3 Sign-off
==========

On a clean checkout of 1b8b7b3, with build/ empty, ``make signoff``
rebuilt release 1.0 in 114 minutes, gave SIGNOFF PASS at the slice (28
checks) and at the top (29 checks), left runs/signoff.csv unchanged, and
passed every own check. The same checkout was then brought to c0e3dca,
whose commits add the patch and its checks and change no input of
release 1.0's build, so make redid no stage. ``make own-checks`` passed
again, with the new region-off run on the routed top netlist (4,848
cells on VDD_RB, 6 runs) and the region-off drop on the 0.70 V basis
(0.980%). Then ``make eco`` built the patch in 3 minutes, and the sign-off command
ran on both patch configurations (23 and 41 minutes)::

    SIGNOFF PASS slice_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

``signoff run --release`` then ran on the same checkout, each level in
a folder of its own, and gave SIGNOFF PASS for slice_eco (30 checks)
and top_eco (31 checks), each with its record equal to runs/signoff.csv.

The top's mutant check caught all 30 mutants of the main draw, against
29 in release 1.0: the BIST mutant that starts the descending march at
word 0 in ``u_slice1`` now fails the bist entry, whose planted decoder
fault in slice 1 only the descending elements find. In control 19 of 20
were caught, as before. The slice's figures (90% and 80%) and the
coverage of both levels equal release 1.0's.

[frozen] kept ports, pins, pin order, outline, placement and the clock
tree of the slice against its released DEF, and ports, the netlist and
the clock tree of the top against its released netlist. The top's DEF is
the released one byte for byte, and sign-off refuses a start equal to
the final layout ("frozen.start is the final layout itself"), so the
top's placement and wiring are held by that identity, not by sign-off.

``make eco-own-checks`` then ran the own checks that the patch can
change on the patched design, and all passed: the region-off runs on
the patched RTL and on the routed top netlist (4,848 cells on VDD_RB,
6 runs each), scan shift through 2 and 18 chains, flat timing (setup
+22.6 ps at SS, hold +6.4 ps at FF in every mode, against +23.6 ps and
+6.4 ps for release 1.0), the region-off drop (0.978%, 6.85 mV) and the
layout targets.


``make eco-bist-netlist`` passed with the patched slice in all eight
instances (seeds 1, 2 and 3, about 25,770 cycles each), and with a
coupling fault planted in one SRAM of slice 5 it failed every seed
(``ERROR cycle 19578: slice 5: bist reads 00001002, expected done and
pass with no failing macro``). ``make eco-handoff`` wrote
build/handoff-1.1 in 2 minutes, with both levels' inputs equal to those
that their sign-off read, and ``make eco-handoff-readback`` passed. Slice
and top together at 1.25 times peak read 2.613% on VDD, 2.526% on VSS,
0.273% on VDD_RB and 1.650% on VDD with the region off, against 3%.

4 What failed or went unchecked
===============================

Commit 468c7ce, after c0e3dca, fixed the order in which the patch search
draws its random values, so that its report repeats exactly (the count
of differing points had moved between 449 and 507 from run to run; the
two loads never did). ``make eco`` on the same checkout at 1f98de0
wrote a byte-identical patch list and redid no layout stage.

A trial sign-off of the patch on another build stopped at the record
(no row for the new configurations, which the release run writes) and,
at the top, at the levels check, which requires the slice's own run to
pass. The trial top ran the bench before the fault cases joined the bist
entry, and the BIST mutant of release 1.0 (the descending march started
at word 0 in ``u_slice1``) survived there; in the release run the bist
entry catches it.

The region-off drop of release 1.0, 1.210%, was a share of 0.63 V with
currents drawn at 0.63 V. The own check now runs at the nominal 0.70 V,
as sign-off does, and reads 0.980% (6.86 mV) on the same layout.

Under the project's four-state simulator on the released netlists, a
core reset inside the bist entry's fault part saw ``host_req_ready``
fall one cycle later than the bench allows; sign-off's gate simulation
does not show it, and it is listed in tb/README.rst.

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

On a clean checkout of c0e3dca, ``make signoff`` rebuilt release 1.0 in
114 minutes, gave SIGNOFF PASS at the slice (28 checks) and at the top
(29 checks), and left runs/signoff.csv unchanged. Every own check
passed, the new region-off run on the routed top netlist among them.
Then ``make eco`` built the patch in 3 minutes, and the sign-off command
ran on both patch configurations::

    SLICE_VERDICT
    TOP_VERDICT

[frozen] kept ports, pins, pin order, outline, placement and the clock
tree of the slice against its released DEF, and ports, the netlist and
the clock tree of the top against its released netlist. The top's DEF is
the released one byte for byte, and sign-off refuses a start equal to
the final layout ("frozen.start is the final layout itself"), so the
top's placement and wiring are held by that identity, not by sign-off.

OWN_CHECKS_LINE

4 What failed or went unchecked
===============================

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

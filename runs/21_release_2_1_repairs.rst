=====================================================================
Run 21: release 2.1, repairs of release 2.0 laid out once
=====================================================================

Release 2.1 takes five repairs of release 2.0 into one change of the
design: four in the RTL (RL-07 to RL-10 in doc/design_review.rst) and
one in the UPF (RL-11). Both levels were laid out again from the
sources. A trial of the repaired RTL showed the top's setup at +1.3 ps,
with its cause in the slice's port budgets, which the same release
mends. The stripe-rate goal, now the specification's 128 cycles, is
missed and listed.

1 Runs
======

1. The five repairs and their cases: each case run on the RTL of
   release 2.0 (commit c3f8df4) and on the repaired RTL in the
   simulator, and the whole bench in sign-off's bench check (Verilator,
   12 entries) on the repaired RTL; sign-off's mutant and coverage
   checks of both levels on the repaired RTL and bench.
2. An analysis of the stripe rate: a 64-stripe move with no host
   traffic traced cycle by cycle through the sequencer, the copy bus and
   both slices, and four changes inside the five files that the RTL
   lock opened, tried on a scratch copy (section 3).
3. Trial a: the repaired RTL laid out at both levels (a clone of
   7a8f4ef under /var/cache, 8 threads), judged by ``signoff run
   --only slack,electrical`` at each level on its own ``--out`` and by
   ``make flat-timing`` on that run's extraction.
4. Trial b: trial a with the slice's edge budgets raised (section 4),
   judged in the same way.
5. ``make signoff`` on a clean checkout of e3d7ec9 (build/ empty, a
   clone under /var/cache with build/ a link beside it and the lock
   beside the clone, 8 threads).
6. ``signoff run --release`` at the slice and then at the top, each with
   its own ``--out``; ``make handoff``, ``make handoff-readback`` and
   ``make top-picture`` on the same build; ``make layout-targets`` on
   trial a's build.

2 Repairs
=========

The table gives each repair with the case that fails on release 2.0
and passes on release 2.1 (tb/README.rst, section 3).

=====  ================================================  ========================
Item   Repair                                            Case
=====  ================================================  ========================
RL-07  The steer stage registers the destination         review ``stalled_next_move``
       channel with the relocated address
RL-08  At END the source steers the requests it          review ``stalled_ack``
       accepted up to the next edge by a copy of the
       move's fields, and holds ``slice_ready`` low
       until they have passed the steer stage
RL-09  A detector proposal needs a hottest count         review ``empty_source``
       above 0
RL-10  The top's register results keep no reset          resets, top reset sweep
RL-11  The UPF names the clamp enables' flat nets; the   ``make handoff-readback``
       hand-off's UPF lists the cells on VDD_RB as
       PD_RB's elements
=====  ================================================  ========================

On release 2.0 the cases fail with these lines (seed 1)::

    review requests held over the next move: FAIL, 10 errors
    ERROR cycle 6033: slice 6: request to 0000000cadf0 of the ended move to channel 3 left with its new address 0000002bedf0 for channel 7
    review requests held over MOVE_ACK: FAIL, 6 errors
    ERROR cycle 7074: slice 2: read of stripe 0 accepted at cycle 6900, after the copy and before MOVE_ACK, left for the old location after the move ended (stale read)
    review emptied source extent never proposed: FAIL, 4 errors
    ERROR cycle 30933: detector move of channel 5 extent 903, which COMPLETE emptied and no request has named since
    ERROR cycle 49407: top reset sweep: read of register 00000000 with rst_n falling 17.221 ns after it answered status 0 data 00000000, expected status 3 or data 52420008

and the UPF's read-back on the routed netlist of trial a with::

    unresolved: create_power_domain -elements u_region (no instance of that name)

The copy of RL-08 holds one move. The sequencer can still send a new
descriptor in the two edges before the lowered ``slice_ready`` reaches
it, and if that move had the same source and ended while requests of
the first still waited, those would be judged by the second copy. That
move cannot end so soon: its stripe reads leave by the same stalled
channel port, and once the port moves, the few requests ahead of the
steer stage pass it within cycles. No run reaches the case.

Correction (run 22): this reasoning was wrong. The requests ahead of the
steer stage can wait behind a full output queue and steer stage once the
second move's last stripe read has left, so that move can end first. The
probe ``retire_second_end`` reaches it through the ports (doc/design_review.rst,
RL-13). The live move's lock was also not followed while requests
retired (RL-12), which run 22 mends.

On release 2.1 every case passes, and sign-off's bench check passes its
12 entries (16 items). The review run grew from 74,883 to 109,390
cycles and the resets run from 59 to 94 us; sign-off's bench check took
89 s at the top. Mutants: slice 90.0% and 80.0% in control, top 100%
and 95.0%, with the survivors of release 2.0 (tb/README.rst, section
7); coverage of lines and branches: slice 100% and 99.4%, top 99.0% and
98.4%.

3 Stripe rate
=============

The limit of stripe_cycles_less_stalls is now the specification's 128
cycles (128 beats besides hazard stalls), where the top's limits had
allowed 136. The workload run reads 134.2 cycles with no stall, so the
goal is missed and listed in signoff/pending.

The destination slice has two stripe buffers, and the sequencer gives
it two credits. One buffer fills stripe n from the copy bus while the
other drains stripe n-1 to ``copy_wr_``, and STREAM n+2 waits for the
DRAINED of stripe n. One buffer's loop thus covers two stripes: 128
fill beats, 128 drain beats and 13 idle cycles, 269 cycles or 134.5 a
stripe. The idle cycles are register stages of the event and command
path (the copy engine's DRAINED and event registers, the sequencer's
command register, the slice's command port register, the source's SRAM
read and bus registers, the copy bus's two stages, the destination's
port register) and of the write start (full state, command, output
register, queued state, SRAM read, ``copy_wr`` register). The
workload's 15 intervals alternate 130 and 139 cycles, (8 x 130 + 7 x
139) / 15 = 134.2. The source buffer's own loop is 265 cycles.

Four changes inside the five open files removed one stage each (STREAM
taken at the port, the copy bus data without its port register, a write
counted as sent once queued, DRAINED from the slice one cycle after the
128th beat): 134.2, 133.7, 133.3, 132.8 and 132.3 cycles on the scratch
copy, with hazards, copystress, power and review passing, but with new
setup misses in synthesis (-161 ps into the buffer SRAMs' address) and
DRAINED without its stripe. None was taken. 128 needs a third stripe
buffer in each slice with a third credit and read ahead in the
sequencer, and back-to-back streams and drains in the copy engine:
rtl/slice/rbl_copy_engine.v and rtl/top/rbl_sequencer.v, which are
locked, two more 128x64 macros a slice, and their BIST. At one beat a
cycle on ``copy_wr_`` even that design would meet 128 with no margin.

4 Trial a: the top's setup at a far-row channel input
=====================================================

Trial a laid out the repaired RTL with the flow of release 2.0. The
slice met its sign-off (+56.9 / +9.1 ps), the top its hold (+19.6 ps)
and slew (288.3 ps), and flat timing passed (+9.0 / +9.1 ps). The top's
setup came out at +1.3 ps, 25.6 ps below release 2.0's, at one
endpoint; the next stood at +20.8 ps::

    0.0013 copy_wr_ready[0] u_slice0
    0.0208 copy_wr_ready[3] u_slice3
    0.0212 copy_rd_data[524] u_slice4

The path runs from the die's south edge to the south pins of u_slice0
in the north row, 178 um through the port buffer (21 ps) and one
repeater of the ECO stage (90 ps with its wire). The slice's budget for
these inputs allowed 72 ps for that route (doc/plan.rst, section 9.4).
The new slice layout's path from copy_wr_ready reaches
``u_copy_engine.state1[1]`` through ten gates (331 ps), and that flop's
clock arrives 62 ps before the slice's mean, so the slice's setup at the
pin rose from 123.5 ps (release 2.0's slice view) to 152.1 ps. The slice
kept 75 ps on its own 605 ps budget, which left the top 1.3 ps.

The change (e3d7ec9) gives the slice's host ingress and channel groups the
measured 115 ps of route: inputs 590 and 645 ps, outputs 700 ps. Trial b
with it:

=================================  ==============  ==============
Figure                             Trial a         Trial b
=================================  ==============  ==============
Slice setup (SS) / hold (FF)       +56.9 / +9.1    +51.5 / +10.8
                                   ps              ps
Slice cells final                  26,808          27,949
Slice hold buffers                 1,942           2,961
Slice setup at copy_wr_ready       152.1 ps        83.3 ps
(Liberty view, smallest slew)
Top setup (SS)                     +1.3 ps         +10.5 ps
Top hold (FF)                      +19.6 ps        +19.7 ps
Top worst slew (SS)                288.3 ps        293.5 ps
Flat setup (SS) / hold (FF)        +9.0 / +9.1     +4.4 / +12.2
                                   ps              ps
Slice utilization (layout          55.9%           56.4% (band 50
targets)                                           to 56%)
Slice spare reach                  32.4 um         40.5 um (at most
                                                   40 um)
=================================  ==============  ==============

Trial b's worst top setup is copy_rd_data[598] into u_slice4, in the
south row, whose path holds a hold pad (BUFx2, 119 ps) that the route
stage put in for the SRAM data inputs' hold. The slice's extra cells are
mostly hold buffers (2,961 against 1,942); why the tighter setup budgets
drew that much more hold repair was not read.

Trial b was taken for the build on its sign-off figures, before its own
checks had run: its flat setup is 4.6 ps below trial a's, and the slice's
layout targets, which run only in ``make signoff``, fail on it (section
5). The slice's spare islands are placed until every register is within
40 um at global placement, where trial b's slice read 40.0 um; two
registers ended 40.5 um away.

5 Sign-off and margins
======================

``make signoff`` on the clean checkout of e3d7ec9 took 146 minutes and
built trial b again, stage by stage (the same slice, top, clock tree and
ECO figures). The slice gave SIGNOFF PASS and the top SIGNOFF OPEN, the
lock compared::

    SIGNOFF PASS slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    OPEN  goals        3 of 4 items passed, 0 s
    SIGNOFF OPEN top (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, faults, record

Every own check passed but the layout targets, so ``make signoff``
ended with an error::

    FAIL utilization: 56.4% (cells 4312, taps 131, SRAMs 7063 um2 over a core of 20407 um2), target 53% within 50 to 56%
    FAIL spare_reach: 2 of 5635 registers beyond 40 um of an island on their supply; worst: slice 40.5 um (u_counter_banks.u_table.g_entry\[7\].increment\[39\]$_DFF_P_)

The passing own checks: region-off on the RTL and on the routed top
netlist (6 runs each, 5,042 cells on VDD_RB forced, 54 of them spare),
scan shift through 2 and 18 chains, both floorplan checks, flat timing,
the region-off drop (0.968%), the top's layout targets, bist-netlist
with its fault part (seeds 1 to 3) and bist-netlist-fault failing at
slice 2. ``signoff run --release`` gave SIGNOFF PASS at the slice (29
checks, 16 minutes beside the own checks), with its record equal to
runs/signoff.csv. At the top it gave SIGNOFF FAIL on the goals check
alone, since the release bar admits no open item (51 minutes)::

    FAIL  goals        3 of 4 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF FAIL top (not signed off): 29 passed; failed: goals; not applicable: frozen, antenna, rebuilt, faults

``make handoff`` (41 files),
``make handoff-readback`` (the UPF's 5,042 instances and 12 signals
found in the delivered netlist) and ``make top-picture`` passed.

The table compares run 21 with release 2.0 (run 20). Timing is
sign-off's worst slack over func_on, func_off and shift; IR is of the
nominal 0.70 V at the workload. Figures that include the SRAMs rest on
their typical-only models and are estimates.

======================================  ==============  ==============
Figure                                  Release 2.0     Run 21
======================================  ==============  ==============
Slice setup (SS) / hold (FF)            +55.0 / +11.4   +51.5 / +10.8
                                        ps              ps
Slice cells final (spares)              26,512 (270)    27,949 (288)
Slice utilization                       55.7%           56.4%
Slice IR drop (VDD)                     0.342%          0.342%
Top cells final (spares)                23,869 (234)    23,354 (198)
Top SLVT share                          6.6%            3.6%
Top setup (SS)                          +26.9 ps        +10.5 ps
Top hold (FF)                           +19.6 ps        +19.7 ps
Top worst slew (SS, limit 320 ps)       289.6 ps        293.5 ps
Top IR drop, VDD / VSS / VDD_RB         1.741% /        1.747% /
                                        1.671% /        1.677% /
                                        0.217%          0.232%
Top global route overflow               5               4
Flat setup (SS) / hold (FF)             +28.6 / +13.6   +4.4 / +12.2
                                        ps              ps
Stripe cycles less stalls (limit 128)   134.2           134.2
Power at the workload, slice / top      52.3 / 425.0    52.5 / 426.7
(TT)                                    mW              mW
======================================  ==============  ==============

The route stage put in 2,920 hold buffers; the last ECO stage split 49
nets, added 206 hold buffers, made 1 swap and left 96 region endpoints
below its 22 ps hold aim. The top's worst setup, at sign-off and flat,
is a copy read input into u_slice4 whose top route holds a BUFx2 hold
pad (119 ps) of the route stage.

6 Not done
==========

* The stripe rate stays missed; its repair is in locked files.
* The layout targets' misses were found after the build. Going back to
  the slice budgets before e3d7ec9 rebuilds trial a, which passed them
  and read flat setup +9.0 ps, with the top's setup at +1.3 ps; that
  takes another ``make signoff`` and was not run. A margin between the
  spare reach at placement and the 40 um target was not tried.
* The top's hold pads on the copy read inputs of the south slices were
  not reworked.
* The top has no release PASS while the stripe rate is missed.

=================================================================
Run 24: release 2.3, requests held over a second END
=================================================================

Release 2.3 mends one fault of release 2.2 in the RTL (RL-13 in
doc/design_review.rst) and lays both levels out again from the sources.
The first build (24a) missed the slice's utilization band by 0.04
points; a second form of the same mend, with 68 fewer flops, gave the
release build (24b).

1 Runs
======

1. The mend (e457fdd) and the review cases ``retire_second_end`` and
   ``retire_second_end_ready``, now in every review run (2c55fcb), on
   the release 2.2 RTL (8274326) and on the mended RTL in the
   simulator; then ``signoff run --only lock,design,bench,coverage,mutants``
   at both levels, each with its own ``--out``.
2. Build 24a: ``make signoff`` on a clean checkout of 2c55fcb (build/
   empty, a clone under /var/cache with build/ a link beside it and the
   lock beside the clone, 8 threads, 110 min 34 s).
3. ``make region-off-netlist`` on the build of 24a with the shell of
   2b72ef6 (section 4).
4. The review case ``held_two_ends`` (8bf5971), written for the top
   mutant that survived 24a (section 3), run with seeds 1, 2 and 3 on
   the mended RTL, on the release 2.2 ingress and on a scratch copy
   with that mutant in every slice.
5. The second form of the mend (e2c6031): the review run with seeds 1,
   2 and 3, the slice flow to GDS in a scratch build judged by the
   layout targets script, and the bench-level sign-off at both levels.
6. Build 24b: ``make signoff`` on a clean checkout of e2c6031, in the
   same way as 24a (134 min 28 s). Its slice layout equals the scratch
   build's, byte for byte (final DEF compared).
7. ``signoff run --release`` at the slice and then at the top, each
   with its own ``--out``; ``make handoff``, ``make handoff-readback``,
   ``make slice-picture``, ``make top-picture`` and ``make
   top-ir-picture`` on the same build.

2 Mend
======

Release 2.2 kept one copy of an ended move's fields and one count of
the requests waiting at END, and froze the copy while the count was
above zero. A second END at the same source in that time reloaded the
count but not the copy, so a request to the second move's extent, taken
before its END, left unchanged. The review case ``retire_second_end``
(formerly a probe run by name) now writes the second MOVE_ACK as soon
as the move is complete. On the release 2.2 RTL the review run fails
with::

    ERROR cycle 151256: slice 5: host write accepted at cycle 150474 reached the old location of stripe 0 of the ended move after its stripe read (lost write)
    review second END while requests of the first retire: FAIL, 1 errors

In the cycle after each END the source now marks every request in
capture (two slots) and decode as ended, and gives each one in the
ended move's extent that move's new location, which it keeps until it
is steered. The decode stage uses its registered extent bit, so the
steer decision keeps its depth, and the steering latency stays at 4
cycles. The stripe rate of the workload run is unchanged at 134.2
cycles a stripe. Both cases pass on the mended RTL, and the review run
passes at seeds 1, 2 and 3.

3 Mutant that survived build 24a
================================

The top's mutant check of 24a let one ingress mutant survive: the clock
gate of the decode stage's new location enabled on ``~pop`` in
u_slice7. It changes only a request of an earlier move's extent that
still waits when a later END arrives, which no case made, and the
second-END case ran at slice 5 alone. ``held_two_ends`` holds a write
and a read of the first move's extent and a write of the second move's
extent over the second END, at every slice as source; with the mutant
in every slice it fails (``slice 0: request to 0000000fa1c0 of an
ended move steered to channel 1 address 0000001fe1c0``, 24 errors at
each seed), and the release 2.2 ingress fails it with a lost write at
every slice. The sign-off's mutant check at e2c6031 catches the mutant;
the one control survivor left at the top is ``pointer_held`` in
u_slice1 (tb/README.rst, section 7). The review run grew to 185,734
cycles at seed 1.

4 Region-off netlist shell
==========================

In 24a the region-off netlist check stopped at elaboration in all six
runs::

    tests/region_off_netlist/netlist_shell.sv:83: error: u_core_reset_sync.u_reset_inv is not declared in the scope that the path reaches

The top's placement-stage timing repair had merged the core reset
synchronizer's output inverter into the buffering after it, so the
shell's reference to that cell no longer resolved. The shell now reads
each synchronized reset as the inverse of the bypass select's output
(2b72ef6), and the six runs pass on 24a's layout and in 24b.

5 Slice utilization
===================

24a's slice filled 56.04% of its core against the layout targets' band
of 50 to 56% (``FAIL utilization: 56.0% (cells 4242, taps 131, SRAMs
7063 um2 over a core of 20407 um2)``); release 2.2 read 55.8%. The tags
added 115 flops, and the clock tree stage's hold repair put in 1,557
buffers for 675 endpoints against 1,396 for 577 in run 23. The copy of
the ended move's source and destination bases accounted for 68 of the
flops, each loaded from the move state's registers over a path with no
logic into a gated clock, where hold repair needs buffers. The move
state registers its bases from the descriptor one cycle late and takes
no descriptor before END, so in the cycle after END its bases still hold
the ended move's values; the copy was dropped and only the 3-bit
destination channel is kept (e2c6031).

The table gives the slice figures of run 23 (release 2.2) and both
builds.

==============================  ==========  ==========  ==========
Figure                          Run 23      24a         24b
==============================  ==========  ==========  ==========
Registers                       5,635       5,750       5,682
Synthesized cells               22,413      22,041      21,475
Clock tree hold buffers         1,396       1,557       1,528
Cells, final                    26,705      26,889      26,452
Cell area, um2                  4,200.1     4,241.7     4,229.5
Utilization                     55.8%       56.04%      55.98%
Setup, ps                       +53.8       +50.4       +50.2
Hold, ps                        +6.6        +5.5        +5.3
==============================  ==========  ==========  ==========

24b meets the band by 0.02 points, the smallest margin of any layout
target; the cells that the routing stages' repairs add vary by tens of
um2 from one netlist to the next.

6 Sign-off
==========

Build 24a gave SIGNOFF PASS at the slice (28 checks; setup +50.4 ps,
hold +5.5 ps) and SIGNOFF OPEN at the top on the stripe rate alone
(setup +22.2 ps, hold +19.8 ps, worst slew 267.8 ps, VDD 1.749%, 4
global-route overflows). Its own checks passed except two:
region-off-netlist (section 4) and the layout targets, on the slice's
utilization (section 5). Its mutant check left the ingress mutant of
section 3 alive at the top.

``make signoff`` on the clean checkout of e2c6031 (build 24b) gave
these lines::

    SIGNOFF PASS slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    OPEN  goals        3 of 4 items passed, 0 s
            fail stripe_cycles_less_stalls: 134.2 (at most 128) [open: ...]
    SIGNOFF OPEN top (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, faults, record

Every own check passed: region-off on the RTL and on the routed netlist
(4,745 cells on VDD_RB forced, 72 spare), scan shift through 2 and 18
chains, the floorplan checks, flat timing, the region-off drop, the
layout targets (``PASS utilization: 56.0% (cells 4229, taps 131, SRAMs
7063 um2 over a core of 20407 um2)``, ``PASS spare_reach: 0 of 5682
registers beyond 40 um``, and at the top ``0 of 1373``), and
bist-netlist with its fault part, with bist-netlist-fault failing at
slice 2 as it must.

The table gives the figures of release 2.2 (run 22) and of both builds.
Slacks are in ps from sign-off and the own flat check.

==============================  ==============  ==============  ==============
Figure                          Run 22          24a             24b
==============================  ==============  ==============  ==============
Slice setup / hold              +53.8 / +6.6    +50.4 / +5.5    +50.2 / +5.3
Top setup / hold                +5.2 / +19.8    +22.2 / +19.8   +21.8 / +18.9
Flat setup / hold               +14.0 / +6.6    +29.2 / +5.5    +24.7 / +5.3
Top worst slew, ps              279.6           267.8           267.1
Top VDD drop                    1.744%          1.749%          1.751%
Region-off VDD drop             0.989%          0.970%          0.974%
Top global-route overflow       8               4               1
Top cells, final                23,477          24,788          23,650
Slice cells, final              26,705          26,889          26,452
==============================  ==============  ==============  ==============

The top's worst setup is ``scan_in[8]`` into u_slice4 in func_on and
func_off, as in release 2.2, now with 16.6 ps more; the cause was not
traced. The slice's worst hold at FF is a scan input
(``u_tracker.valid[37]``), and flat timing reads the same path in
u_slice7 at +5.3 ps.

``signoff run --release`` at the slice on build 24b (17 min) gave
``SIGNOFF PASS slice: 29 passed; not applicable: frozen, antenna,
rebuilt, levels, faults``, with the record check equal (19 of 19) and
mutants 90% of all (27 of 30) and 80% in control (16 of 20). At the
top (58 min 47 s) it gave ``SIGNOFF FAIL top (not signed off): 29
passed; failed: goals; not applicable: frozen, antenna, rebuilt,
faults``: the goals check fails on the stripe rate alone, since the
release bar admits no open item, the record check passed (20 of 20),
and the mutants were 100% of all (30 of 30) and 95% in control (19 of
20), the one survivor ``pointer_held`` in u_slice1. Its bench runs took
45 s in all, over the 40 s that the sign-off configuration states, which
the command notes as slowing gate simulation and mutants. ``make
handoff`` wrote 41 files, and ``make handoff-readback`` passed (worst
setup +24.1 ps and hold +53.5 ps in func_on at SS, 224 unannotated
drivers, all open outputs of spare cells; 4,745 instances and 12
signals of the UPF found). The drop at 1.25 times peak, slice plus top,
is 2.616% on VDD, 2.529% on VSS, 0.288% on VDD_RB and 1.644% on VDD with
the region off, all estimates.

7 Open
======

* The stripe rate, 134.2 cycles against 128 (signoff/pending; run 21,
  section 3).
* The slice's utilization meets its band by 0.02 points, and its hold
  by 5.3 ps.
* The top mutant ``pointer_held`` in u_slice1, with no better test yet.
* CI passed on dc56849 (19 min 12 s, clean clone, empty HOME).
* Capture mode unconstrained; SRAM models typical-only, so every figure
  with them is an estimate; no metal-only change has been made with the
  spare cells.

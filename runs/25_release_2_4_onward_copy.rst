=================================================================
Run 25: release 2.4, writes sent to a new location
=================================================================

Release 2.4 mends one fault of release 2.3, which release 2.2 already
had (RL-14 in doc/design_review.rst), and lays both levels out again
from the sources in one build.

1 Runs
======

1. The mend (11029cd) in the simulator: the workload, aligned,
   copystress, power, hazards, detector and resets runs and the review
   run, and the slice synthesized beside release 2.3 (7cc7ee5) to
   compare area.
2. The slice and top flows to GDS in a scratch build of 11029cd, judged
   by the layout targets script and by ``signoff run --only
   slack,electrical`` at both levels, each with its own ``--out``, then
   a whole sign-off of that slice with its own ``--out``.
3. The review cases ``onward_held_writes``, ``onward_short_hold`` and
   ``ready_after_landing`` with seeds 1, 2 and 3 on release 2.3 (with
   the new testbench) and on the mended RTL.
4. ``make signoff`` on a clean checkout of 8d0434e, stopped after a few
   minutes: the clone's lock link was broken, so the lock was not
   compared. A second start was stopped when the top's design check
   failed on the bench's force of the sequencer's ``slice_ready`` input
   (section 3).
5. Release build: ``make signoff`` on a clean checkout of a727cb5
   (build/ empty, a clone under /var/cache with build/ a link beside it
   and the lock beside the clone, 8 threads, 113 min 31 s).
6. CI (``.ci/run``) on a727cb5 in a clean clone with an empty HOME,
   beside the release build (16 min 11 s, 9 steps passed).
7. The region-off checks with the move strobe rule of section 9
   (944d3d5) on the release build, with no stage redone; ``make
   handoff``, ``make handoff-readback``, ``make slice-picture``, ``make
   top-picture`` and ``make top-ir-picture`` on the same build.

2 Mend
======

A write that the source steers to a move's new location takes its
tracker entry at the source and frees it on its completion. The next
move that copies from that location checks only its own source's
tracker, and release 2.3 started it on ``slice_ready`` alone, which the
source raised once its requests were steered. With the source's port
held, two writes of a completed move waited in its output register over
MOVE_ACK and the next MOVE_REQUEST; on release 2.3 the review run
fails with::

    ERROR cycle 5846: slice 6: host write to 0000001306c8 landed at channel 5 address 00000018f6c8, the old location of stripe 0, 662 cycles after its stripe read (lost write)
    review writes held over the onward move: FAIL, 6 errors
    ERROR cycle 5089: slice 3: host write to 0000001d7250 landed at channel 0 address 00000017e250, the old location of stripe 0, 39 cycles after its stripe read (lost write)
    review writes in the fabric at the onward move: FAIL, 6 errors

A slice now marks the tracker entry of every write that it sends to a
new location (48 flops in rtl/slice/rbl_slice.v) and clears the mark on
the entry's completion. It holds ``slice_ready`` low while a mark is set
and it is not the source of a move under way, so that a resume under
write traffic still starts. The source holds ``slice_ready`` low from
the READ of its last stripe until END, so that no move starts on a
``slice_ready`` sampled before END reached the slices; a power loss
clears that hold with the locks, and COMPLETE sets it again.

The marks alone added 50 registers, 460 cells and 50.9 um2 at
synthesis, with the decode of both entry numbers. To keep the
slice inside its utilization band, whose margin was 4 um2 in release
2.3, the request tags keep the ended move's destination extent (10
bits) in place of its 34-bit base, shifted when the request is steered,
and the steer stage registers the chosen location instead of both.
Synthesis gave these figures:

=====================  ============  ============  ============
Figure                 Release 2.3   Marks only    Release 2.4
=====================  ============  ============  ============
Registers              5,682         5,732         5,635
Synthesized cells      21,483        21,943        21,837
Area with SRAMs, um2   10,161.5      10,212.4      10,178.3
=====================  ============  ============  ============

The workload's stripe rate stays at 134.2 cycles and the steering
latency at 4 cycles (aligned run).

3 Bench
=======

The mend stops the top from starting a move while requests of an ended
move wait, so four review cases of releases 2.2 and 2.3
(``retire_next_lock``, ``retire_second_end``,
``retire_second_end_ready`` and ``held_two_ends``) no longer reached
their race (``in none of 12 rounds did the next move's stripe read pass
the held writes``). They now force the sequencer's view of
``slice_ready`` to all ones from MOVE_ACK until the next stripe read, so
the slices' move inputs see the next descriptor while requests wait.
The sign-off's design check refuses a bench that reaches inside the
design::

    FAIL  design       13 of 14 items passed, 74 s
            fail bench/inside: 2 places where the bench reaches inside the design: tb/tisza_rbl_tb.sv:2858 dut.u_region, ...

The force therefore moved to tb/slice_inputs.sv, which only the new own
check ``make review-slice-inputs`` compiles, and the sign-off's review
run reports the four as not run. The check passes at seeds 1, 2 and 3
and fails with the decode stage's new-location gate enabled on ``~pop``
(``held_two_ends``, 24 errors). ``retire_second_end_ready`` now checks
the new rule: ``slice_ready`` reads 0 after COMPLETE, 0 after the
response while requests wait and while their writes are in flight, and
1 within 8 cycles of the last write landing. ``ready_after_landing``
checks the same at the top with no force, and fails on release 2.3 with
``source STATUS 00000201, slice_ready 1 with 0 requests inside and 2
writes in flight``.

4 Slice
=======

The scratch build of 11029cd and the release build give the same slice
(setup +59.3 ps, hold +6.6 ps at FF). Its utilization fell to 55.82%
(``PASS utilization: 55.8% (cells 4197, taps 131, SRAMs 7063 um2 over a
core of 20407 um2)``), with 5,635 registers against 5,682. The spare
placement made 15 islands of 18 cells (270) against 16 (288), and the
worst register lies 37.4 um from an island against 36.4.

5 Sign-off
==========

``make signoff`` on the clean checkout of a727cb5 gave these lines::

    SIGNOFF PASS slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    OPEN  goals        3 of 4 items passed, 0 s
            fail stripe_cycles_less_stalls: 134.2 (at most 128) [open: ...]
    SIGNOFF OPEN top (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, faults, record
    REGION-OFF FAIL: 6 of 6 runs failed
    REGION-OFF-NETLIST FAIL: 6 of 6 runs failed

The two region-off checks demanded every ``slice_ready`` for every move
strobe (``move strobe 001 at slice 0 with rb_ready 1 and slice_ready
11111101``: a command of the running move while source slice 1 holds
its ``slice_ready`` low after its last READ). Section 9 of the
interface asks that a move start or resume only with every slice ready
and that no strobe reach a slice before that. The checks now take that
rule (944d3d5): a descriptor only with the region and every slice ready
in the cycle before, and other strobes only once a descriptor has come
since the region became ready, or as an END alone for a move complete
before the loss. On the same build both pass (``REGION-OFF PASS: 6
runs``, ``REGION-OFF-NETLIST PASS: 6 runs``, 4,738 cells on VDD_RB, 54
spare). A sequencer that starts without every ``slice_ready`` fails at
cycle 7,843, as before, and one that sends commands in the resume
state fails there too. Every other own check passed in the build:
review-slice-inputs, scan shift through 2 and 18 chains, the floorplan
checks, flat timing, the region-off drop (1.072% at peak), the layout
targets and bist-netlist with its fault part.

The top's mutant check passed with two control survivors, 90% in
control (release 2.3, release run: 95%): ``pointer_held`` in u_slice1 as
before, and the decode stage's new-location gate inverted in u_slice7,
which only ``held_two_ends`` caught and which the own check
review-slice-inputs now catches instead. The slice's mutants were 86.7%
of all and 80% in control.

The table gives the figures of release 2.3 (build 24b) and run 25.
Slacks are in ps from sign-off and the own flat check.

==============================  ==============  ==============
Figure                          24b             Run 25
==============================  ==============  ==============
Slice setup / hold              +50.2 / +5.3    +59.3 / +6.6
Top setup / hold                +21.8 / +18.9   +29.7 / +19.4
Flat setup / hold               +24.7 / +5.3    +25.9 / +6.6
Top worst slew, ps              267.1           259.2
Top VDD drop                    1.751%          1.746%
Region-off VDD drop             0.974%          1.072%
Top global-route overflow       1               0
Slice utilization               55.98%          55.82%
Top cells, final                23,650          24,789
Slice cells, final              26,452          26,571
Top spare cells                 252             216
==============================  ==============  ==============

The top's worst setup is still ``scan_in[8]`` into u_slice4. ``make
handoff`` wrote 41 files and ``make handoff-readback`` passed (worst
setup +31.8 ps and hold +56.8 ps in func_on at SS, 192 unannotated
drivers, all open outputs of spare cells; 4,738 instances and 12
signals of the UPF found). The drop at 1.25 times peak, slice plus top,
is 2.610% on VDD, 2.522% on VSS, 0.273% on VDD_RB and 1.765% on VDD
with the region off, all estimates. The cause of the top's larger cell
count and fewer spare islands was not traced.

6 Open
======

* The stripe rate, 134.2 cycles against 128 (signoff/pending; run 21,
  section 3).
* ``signoff run --release`` was not run on release 2.4.
* The four cases of a descriptor while requests wait run only in the
  own check review-slice-inputs, with a force, because the sign-off's
  bench may not reach inside the design; the top's mutant check no
  longer sees the gate fault that one of them catches.
* The top mutant ``pointer_held`` in u_slice1, with no better test yet.
* Capture mode unconstrained; SRAM models typical-only, so every figure
  with them is an estimate; no metal-only change has been made with the
  spare cells.

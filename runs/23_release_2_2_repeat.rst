========================================
Run 23: release 2.2 rebuilt from b043341
========================================

Purpose
=======

Release 2.2 was first built in run 22 at 1d053e1. The commits up to
b043341 add a bench case, the patch set of release 1.1 in
eco/release_1_1 and documents, and change no file that the layout
reads. Run 23 builds the release once more from a clean checkout of
b043341, to show that the figures of run 22 repeat, and then gives the
top the release bar with the mutant check.

Command
=======

``make signoff`` in a fresh clone of b043341 with build/ linked to an
empty folder, the flow at its pinned thread counts.

Result
======

The run took 143 min 39 s and ended with no error.

* Slice: ``SIGNOFF PASS slice: 28 passed; not applicable: frozen,
  antenna, rebuilt, levels, faults, record``.
* Top: ``SIGNOFF OPEN top (not signed off): 28 passed; open: goals;
  not applicable: frozen, antenna, rebuilt, faults, record``, with the
  one open item ``fail stripe_cycles_less_stalls: 134.2 (at most
  128)``, listed in signoff/pending.
* Both runs wrote runs/signoff.csv with ``--record``; the file came
  out equal to the committed one, which run 22 wrote, so every recorded
  figure of both levels repeats (setup, hold, slew, IR, power, cells,
  overflow, stripe rate).
* Own checks, all passed: flat timing (worst setup +14.0 ps at SS in
  func_on and func_off, +538.1 ps in shift; worst hold +6.6 ps at FF in
  every mode), region-off IR 0.989% of 0.70 V against the top's 1.80%,
  layout targets (slice utilization 55.8% within 50 to 56%, worst spare
  reach 36.2 um at the slice, 37.7 um on VDD and 34.4 um on VDD_RB at
  the top, against 40 um), scan chains (5,635 slice and 1,373 top scan
  flops on a chain), ``make bist-netlist`` at seeds 1, 2 and 3 and
  ``make bist-netlist-fault`` (the planted fault fails the run at
  slice 2).

Release bar
===========

``signoff run signoff/top.toml --release`` on this build, with its own
output folder, took 52 min 48 s: ``SIGNOFF FAIL top (not signed off):
29 passed; failed: goals; not applicable: frozen, antenna, rebuilt,
faults``. The goals check fails on the stripe rate alone (134.2 against
128), since the release bar admits no open item; the record check
passed (20 of 20). Mutants: ``all`` 100% (30 of 30 caught, 1 proved
equivalent, 1 set aside), ``control`` 90% (18 of 20 caught). The two
survivors are in control:

* 96, rtl/slice/rbl_ingress.v:188, the match of a held request to the
  ended move's extent stuck at 0, in u_slice6.u_ingress.held_in_retired;
* 98, rtl/slice/rbl_counter_banks.v:254, ``entry_ready[pointer]`` stuck
  at 0, in u_slice1.u_counter_banks.pointer_held.

Survivor 96 stands although the ``stalled_ack`` rounds that hold
requests at slice 6 as source failed with that fault forced by hand
(run 22); why the mutant run still passes was not traced. Neither
survivor has a better test yet (tb/README.rst, section 7).

Not run
=======

``make handoff`` and ``make handoff-readback`` were not repeated on
this build; their figures are those of run 22. The pictures in runs/
are those of run 22.

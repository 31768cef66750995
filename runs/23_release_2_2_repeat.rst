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

``signoff run signoff/top.toml --release`` was started on this build;
no result of it is recorded here.

Not run
=======

``make handoff`` and ``make handoff-readback`` were not repeated on
this build; their figures are those of run 22. The pictures in runs/
are those of run 22.

=======================================================================
Run 22: release 2.2, requests of an ended move and the next move's lock
=======================================================================

Release 2.2 mends one fault of release 2.1 in the RTL (RL-12 in
doc/design_review.rst) and lays both levels out again from the sources.
The same layout meets again the two layout targets that release 2.1
missed at the slice, by two changes to the flow. A probe of the mended
steering found a second fault (RL-13), which stays open with a rule for
management that avoids it.

1 Runs
======

1. The mend (54538fd) and its case: review ``retire_next_lock`` run on
   the RTL of release 2.1 (commit ac686e2) and on the mended RTL in the
   simulator at seed 1, the default review run and the workload,
   hazards, copystress, tracker, power, detector and registers runs on
   the mended RTL, and the probes ``retire_second_end`` and
   ``retire_second_end_ready`` on both.
2. Trial 1: the mended RTL with the two slice flow changes of section 4,
   laid out at both levels in a worktree under /var/cache (8 threads),
   judged by ``signoff run --only slack,electrical`` at each level on
   its own ``--out`` and by the layout targets script on both final
   databases.
3. Trial 2: trial 1 with the top's always-on islands kept clear of the
   clamp band and the west end, judged in the same way and by ``make
   flat-timing`` on the trial's sign-off extraction.
4. ``make signoff`` on a clean checkout of 1d053e1 (build/ empty, a
   clone under /var/cache with build/ a link beside it and the lock
   beside the clone, 8 threads, 143 min). Its layouts are
   those of trial 2, byte for byte (final DEF of each level compared).
5. ``signoff run --release`` at the slice and then at the top, each with
   its own ``--out``; ``make handoff``, ``make handoff-readback`` and
   ``make top-picture`` on the same build.

2 Mend
======

At END the source counts the requests still in capture and decode, and
steers exactly that many by a copy of the ended move's fields
(release 2.1, RL-08). While that count was not zero the steer stage
ignored the live move: its pointer and lock were not applied to any
request, and the new location came from the copy for every request. A
detector move that started at the same source at E+2 or E+3 could
therefore read a stripe while a write to it waited in decode, and the
write then left for the old location. The steer stage now takes the
copy only for a counted request in the ended move's extent; every other
request follows the move then active (rtl/slice/rbl_ingress.v,
doc/interface.rst 5.1). The review case ``retire_next_lock`` holds six
requests to the next hottest extent in the source over MOVE_ACK, in
twelve rounds with MOVE_ACK stepped by 5 cycles; at seed 1 four rounds
bring the next descriptor in at E+2 or E+3. On release 2.1 it fails::

    ERROR cycle 10631: slice 5: host write reached the old location of stripe 0 after its stripe read (lost write)
    review requests of the next move taken before END: FAIL, 12 errors

and on the mended RTL it passes. The review run grew from about 108,000
to 131,087 cycles; sign-off's bench check ran its 12 entries in the
time before (16 items).

3 Second END while requests retire
==================================

The copy of the ended move's fields is frozen while counted requests
wait. If the next move at the same source ends in that time, the count
is taken again but the copy stays that of the first move, so a request
to the second move's extent taken before its END leaves for the old
location. The requests wait that long when the fabric holds the port
low once the second move's last stripe read has left, since the output
queue and the steer stage then fill. The probe ``retire_second_end``
(run only by name) reaches this at seed 1 and fails on both RTLs; on the
mended one::

    ERROR cycle 10744: slice 5: host write accepted at cycle 9962 reached the old location of stripe 0 of the ended move after its stripe read (lost write)

A mend tags each request in capture and decode at END with its move,
in place of one count and one copy. It is a change of the ingress
beyond this release and is not made. Management avoids the fault by
writing MOVE_ACK only once the source slice's STATUS bit 0
(``slice_ready``) reads 1 (doc/integration.rst, section 4): the probe
``retire_second_end_ready`` does so, reads the bit low twice, and
passes. Its fabric opens the port 300 cycles after COMPLETE, so it shows
the order that the rule gives, not a case that only the rule saves.

4 Layout targets of the slice
=============================

Release 2.1's slice filled 56.4% of its core and left two registers
40.5 um from a spare island. Two causes were read from run 21's logs:

* Hold padding. The hold repair on global routes found 7 endpoints
  below the 6 ps margin and put in 689 buffers, and the ECO stage's
  routed repair, with no end below the margin, put in 799 (``984
  endpoints meet hold too narrowly for coupling and variation``). The
  router's repair now mends only ends below the margin at both stages
  (tools/slice_route_hook.tcl, tools/slice_eco_hook.tcl). The clock tree
  stage's repair, which meets 630 real misses, is unchanged.
* Reach. The islands were placed for exactly 40 um at global placement,
  and legal placement moved cells by up to 0.5 um. They are now placed
  for 37 um at both levels.

Trial 1 then read a top register 41.7 um from an island
(``u_ring_ctrl.request_history[0]``), 36.2 um at global placement. Its
island had been placed across the west end's edge, and legal placement,
which keeps other cells out of a group's box, pushed the island's cells
5 um east. The always-on islands now keep clear of CLAMP_BAND and
WEST_END as of PD_RB and PORT_SOUTH. Trial 1's top also missed the slew
limit at one pin of the last ECO stage's new buffers (``rc_split23815/A``
320.7 ps against 320 ps); trial 2's layout, which differs only by the
islands, has none.

The table gives the slice and top figures of run 21 and run 22.

==============================  ==============  ==============
Figure                          Run 21          Run 22
==============================  ==============  ==============
Slice hold buffers, route       694             45
Slice hold buffers, ECO         799             0
Slice cells (final)             27,949          26,705
Slice utilization               56.4%           55.8%
Slice spare islands             16              17
Slice worst reach               40.5 um         36.2 um
Top worst reach, always-on      38.0 um         37.7 um
Top worst reach, region         32.7 um         34.4 um
Slice setup / hold              +51.5 / +10.8   +53.8 / +6.6
Top setup / hold                +10.5 / +19.7   +5.2 / +19.8
Flat setup / hold               +4.4 / +12.2    +14.0 / +6.6
==============================  ==============  ==============

Slacks are in ps, from sign-off and the own flat check. The slice's
hold is now set by the 6 ps margin of its repairs, which the padding had
exceeded; release 1.1 signed off +5.8 ps. The top's worst setup,
+5.2 ps in func_on and func_off, is ``scan_in[8]`` into
``u_slice4/scan_in[0]``: the slice's timing view keeps the scan input's
setup check in every mode, and the input crosses the spine from the west
end through nine repeaters. Flat timing reads that path at +14.0 ps.

5 Sign-off
==========

``make signoff`` on the clean checkout of 1d053e1 gave these lines::

    SIGNOFF PASS slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    OPEN  goals        3 of 4 items passed, 0 s
            fail stripe_cycles_less_stalls: 134.2 (at most 128) [open: ...]
    SIGNOFF OPEN top (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, faults, record

Every own check passed: region-off on the RTL and on the routed netlist
(4,980 cells on VDD_RB forced, 54 spare), scan shift through 2 and 18
chains, the floorplan checks, flat timing (+14.0 ps setup, +6.6 ps hold
in func_on and func_off), the region-off drop (0.989% of 0.70 V), the
layout targets (``PASS utilization: 55.8% ... target 53% within 50 to
56%``, ``PASS spare_reach: 0 of 5635 registers beyond 40 um``, and at
the top ``0 of 1373``), and bist-netlist with its fault part, with
bist-netlist-fault failing at slice 2 as it must.

The bench of 1d053e1 let one top mutant survive, ``held_in_retired``
of the mended ingress stuck at 0, drawn in u_slice6 (top mutants 100%
and 90% in control). The held request's recomputed match mattered only
where a counted request waited in decode over END, which the bench did
at slice 5 alone. Review ``stalled_ack`` now also holds four requests
over MOVE_ACK at every slice as source (ff5fa33); with the mutant forced
in u_slice6 alone the new round fails (``slice 6: read of stripe 1
accepted at cycle 19607, after the copy and before MOVE_ACK, left for
the old location after the move ended (stale read)``). The review run
grew to 141,631 cycles.

``signoff run --release`` ran at af2aba6, which adds that case, the
patch set of release 1.1 in eco/release_1_1 and documents to 1d053e1,
on the same build: SIGNOFF PASS at the slice (29 checks, record equal,
mutants 90% and 80%). The top's release run there did not reach its
end, since the machine stopped during it; run 23 gives its result. ``make handoff`` (41 files), ``make
handoff-readback`` (worst setup +6.5 ps and hold +49.7 ps in func_on at
SS, 176 unannotated drivers, all spare outputs; 4,980 instances and 12
signals of the UPF found) and the pictures were made on the build of
1d053e1.

The table gives the drop at 1.25 times peak, slice plus top, from
``make handoff``; all are estimates.

=================  ========  ========  ========
Rail and case      Slice     Top       Total
=================  ========  ========  ========
VDD, region on     0.478%    2.180%    2.659%
VSS, region on     0.431%    2.093%    2.524%
VDD_RB, region on  none      0.284%    0.284%
VDD, region off    0.478%    1.236%    1.715%
=================  ========  ========  ========


6 Open
======

* The stripe rate, 134.2 cycles against 128 (signoff/pending; run 21,
  section 3).
* RL-13, the second END while requests retire: the probe fails, and the
  MOVE_ACK rule of the integration notes avoids it (section 3).
* The top's setup of +5.2 ps at a scan input into u_slice4, the
  smallest of any release; no fix was tried.
* 8 global-route overflows at the top, cleared by detailed routing.
* Capture mode unconstrained; SRAM models typical-only, so every figure
  with them is an estimate; no metal-only change has been made with the
  spare cells.

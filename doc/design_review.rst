=====================================
Tisza-RBL Design Review Record
=====================================

The plan was reviewed before design work by reviewers who had no part in
it and were given only the requirements and the plan. Each finding below
was shown with a failing case. The plan was then fixed, and the fix is in
doc/plan.rst and doc/interface.rst.

1 Findings
==========

Each finding has a failing case, a severity, the fix and the test or run
that covers it. Test names are runs of the testbench (``+test=NAME``) or
targets of the Makefile.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Cover
   * - DR-01
     - The copy set the lock of stripe S and made its first tracker check
       in the same cycle c. A host write to S in the steer stage in cycle c
       missed the lock, was allocated at the end of c and was lost when the
       pointer passed S.
     - serious
     - The lock is seen by the steer stage from cycle c+1 and the first
       check is made in c+1 or later.
     - ``+test=hazard``; pipeline model in ``make model``
   * - DR-02
     - A write to a locked stripe was steered in one stage and held in the
       next. The pointer passed and the write left on its old decision
       after the stripe had been copied.
     - serious
     - Pointer compare and lock check form one steer stage that decides
       again in every cycle a request is held.
     - ``+test=hazard``; pipeline model in ``make model``
   * - DR-03
     - A read of a copied stripe reached the source slice, whose only
       request port led to its own channel. Writes to the new location
       completed on another slice and the source tracker filled for good.
     - serious
     - Every channel request port feeds the channel fabric, which routes
       by the target channel and returns completions to the issuer.
     - The testbench's channel model routes by target; every run with a
       move; doc/integration.rst
   * - DR-04
     - At 16 tracker entries acceptance was 86 to 91% at 30% writes.
     - moderate
     - The depth is chosen within 24 to 48, nearest 23,000 slice cells.
     - ``+test=workload`` (accept_pct); ``+test=tracker``
   * - DR-05
     - The source kept counting a moved extent, and an extent hotter than
       the spread recreated the imbalance on the destination.
     - moderate
     - The source clears the moved extent's counters and total at
       COMPLETE, and the detector proposes a move only when the extent's
       count is below the spread.
     - ``+test=detector`` (one dominant extent gives one move)
   * - DR-06
     - pwr_good fell with 60 of 128 beats of a stripe written. The slice
       dropped the stripe and the channel's write path hung.
     - serious
     - Stripes whose channel command was issued run to their end from the
       always-on buffers, unissued stripes are dropped, and the slice is
       not ready until its buffers are free.
     - ``+test=power`` (loss while a read is outstanding, while streaming
       and in a write burst); ``make region-off``
   * - DR-07
     - BIST started on the destination slice during a move and overwrote a
       buffer that was being written to the channel.
     - serious
     - BIST starts only with no move, ingress held and the tracker empty,
       and is refused with an error status otherwise.
     - ``+test=bist``
   * - DR-08
     - Eight hosts in extents 128h, or four in extents 0, 4, 8 and 12, all
       hit one bank, and ingress accepted 50 to 63%.
     - moderate
     - A merge table of at least 8 extents with an increment per host, and
       a hashed bank select.
     - ``+test=counters`` (aligned streams with no stall)
   * - DR-09
     - In shift the clamp enable was a scan flop, so region outputs in a
       chain were forced to 0.
     - moderate
     - Clamps pass when the region is ready or test_mode is 1, and the
       region is powered in test.
     - Scan shift simulation through every chain of the slice and the
       top netlists (``make scan-shift-slice``, ``make scan-shift-top``);
       region-off run (``make region-off``)
   * - DR-10
     - A read issued only into an empty buffer gave 144 cycles a stripe
       before any stall.
     - moderate
     - A buffer draining without stalls takes the next read once its
       remaining beats are no more than the minimum read latency.
     - ``+test=workload`` prints stripe_cycles less stall cycles, which
       sign-off's goal holds to the specification's 128; missed at 134.2
       and listed in signoff/pending

2 Second review of the plan
===========================

A second reading of the plan raised six cases. Each has a case of the
testbench's review run (``+test=review +case=NAME``, all six in one run
by default). The table gives each case, its outcome on the RTL before the
fix and the fix. All six pass on the RTL from commit 1e20254 on.

.. list-table::
   :header-rows: 1
   :widths: 6 30 22 26 16

   * - Item
     - Case
     - Before the fix
     - Fix
     - Cover
   * - RV-01
     - pwr_good falls without a freeze after a stripe's write was issued.
       The pointer stays, and a lock left on that stripe would hold every
       host of the channel while the rail is off.
     - Held already: the source drops every lock and keeps the pointer,
       and the stripe is copied again on resume
     - None; the rule is now stated in doc/interface.rst section 9
     - ``unfrozen_loss``
   * - RV-02
     - A used spare stays valid, so the detector can propose it again and
       overwrite moved data.
     - Failed: SPARE read valid after each of 6 moves
     - The spare's valid bit is cleared when a move into it starts, and
       only a ring write sets it
     - ``spare_reuse``; detector run
   * - RV-03
     - A BIST start and a move start in the same few cycles both obey
       their rules, and the March test writes a live stripe buffer.
     - Failed: 256 corrupted beats
     - A BIST request drops slice_ready and waits 16 cycles, longer than
       the loop through the sequencer, then checks again
     - ``bist_race`` (request swept over 20 cycles)
   * - RV-04
     - A freeze before a core reset stops the move halfway, and the reset
       then loses the pointer.
     - The freeze stopped a move at stripe 24 of 64
     - The integration notes replace the freeze with disabling the
       detector, completing and acknowledging the move; STATUS bit 13
       shows a waiting request
     - ``reset_procedure``
   * - RV-05
     - A completion of a write from before a core reset frees a new
       write's tracker entry.
     - Failed: 10 entries reused before their completion
     - Completion latency is bounded by CPL_LAT_MAX (1024 cycles), and for
       that long after a core reset completions are discarded and ready
       stays low
     - ``old_completions``
   * - RV-06
     - MOVE_ACK written while the region is off succeeds, but the source
       slice still steers by the move.
     - Failed: answered status 0, 4 stripes lost after power-up
     - MOVE_ACK is refused while the region is not ready, and answered
       only after END has reached the slices
     - ``ack_off``; every run's move end

3 Reading of release 1.0
========================

A reading of the released RTL against doc/interface.rst found one
functional defect, and a reading of the verification found three gaps.
The defect is fixed in release 1.1 as an ECO on the released databases
(eco/README.rst at commit 8922966), and in the RTL from release 2.0. The table gives each item, its outcome on release 1.0,
the fix and the test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 30 22 26 16

   * - Item
     - Case
     - Release 1.0
     - Fix
     - Cover
   * - RL-01
     - Ingress is released while a BIST marches. A request accepted then
       waits in decode, and in the BIST's release cycle ``count_open`` is
       high for one cycle, so its increment enters the merge table just
       before the flush drops it.
     - Failed: slices 0 to 4 each one count low in TOTAL and
       COUNTER_VALUE (slice 0: 3595 against 3596). The other moments at
       which counting reopens (end of a bank clear, end of a core reset,
       halving) lose no count.
     - ``count_open`` closed while ``restart_clear`` is high: in release
       1.1 a patch with one OR gate added to the released slice layout;
       from release 2.0 in rtl/slice/rbl_counter_banks.v
     - ``+counting`` (cases bist, reset, halve) after the counters run,
       in the bench of both levels' sign-off
   * - RL-02
     - The SRAM models never fail, so no run showed the BIST flagging a
       faulty macro, and the mutant that shortens the descending march
       survived.
     - Not tested
     - A simulation-only fault option in the bench's SRAM models, and a
       BIST case for each fault kind
     - ``+test=bist +bist_faults`` (one planted fault in each slice, each
       read as exactly its macro's bit); ``make bist-netlist`` with
       ``BIST_FAULT``; the mutant check catches the shortened march
   * - RL-03
     - The region-off run forces the outputs of ``u_region`` in the RTL, so
       a cell that the layout powers from VDD_RB between a clamp and a
       slice, or a restructured clamp, is not seen.
     - Not tested
     - A run of the unpowered case on the routed top netlist, with every
       cell on VDD_RB read from the layout and its outputs forced to X
     - ``make region-off-netlist``; fails on a bypassed clamp and on a
       buffer moved onto VDD_RB
   * - RL-04
     - The detector proposes a move only when the spread is strictly
       greater than DETECT_THRESHOLD, while the plan said "exceeds" and
       the register table "least spread for a move".
     - The RTL was right, and no run tested the boundary
     - doc/plan.rst and doc/interface.rst say what the RTL does
     - ``+counting`` (case threshold: 40 gives no move, 41 gives one)

4 Reading of release 1.1
========================

Two findings came from release 1.1: one from the four-state netlist run
of the BIST case, and one from the way the release 1.1 fix had to be
made. Both are closed in release 2.0.

.. list-table::
   :header-rows: 1
   :widths: 6 30 22 26 16

   * - Item
     - Case
     - Release 1.1
     - Fix
     - Cover
   * - RL-05
     - Under the four-state simulator with the netlists, ``host_req_ready``
       was still high at the fourth ``clk`` edge after ``rst_n`` fell, at
       the core reset before the fault part of the BIST case, while RTL
       and sign-off's gate simulation passed.
     - Failed once a run: "host_req_ready 11111111 during core reset"
       (released top netlist, patched slice netlist, seed 1)
     - Cause: a race in the bench. ``fresh_counters`` comes to the reset
       straight from ``@(posedge clk)``, so ``rst_n`` fell in the same
       time step as a rising edge. The bench counted that edge as a reset
       cycle, and whether the design's first reset stage took the new
       level at that edge depended on the simulator's process order; with
       the netlists it took it one edge later. The netlist's reset path is
       the RTL's (two synchronizer stages, then the synchronous clear of
       the ready register, three edges in both), and no port takes a
       transfer in reset once the edges are counted alike. The bench now
       changes ``rst_n`` on a falling ``clk`` edge, with the reason in a
       comment (``core_reset_pulse``). No RTL change.
     - ``make bist-netlist`` (bist entry with ``+bist_faults``, as the
       design descriptions run it): the old bench fails on the release
       1.1 netlists, the new bench passes there with seeds 1 to 3 and on
       the release 2.0 netlists (run 16)
   * - RL-06
     - The released layouts held no spare cells, so the fix of release
       1.1 needed a new gate in the base layers.
     - No spare cell
     - Islands of spare cells at both levels, placed after global
       placement by the density of registers and logic, every register
       within 40 um of an island of its own supply (doc/plan.rst,
       section 12)
     - The spare table in doc/integration.rst; ``make layout-targets``
       checks mix, ties, open outputs, dont_touch, supply and reach on
       both final databases, and fails on release 1.0's

5 Reading of release 2.0
========================

Five faults were found in release 2.0: four in the RTL and one in the
UPF. Each has a case that fails on release 2.0 and passes on release
2.1, which mends them in one change of the design and one layout.

.. list-table::
   :header-rows: 1
   :widths: 6 30 22 26 16

   * - Item
     - Case
     - Release 2.0
     - Fix
     - Cover
   * - RL-07
     - With the source's channel port held low, a request to a copied
       stripe passed the steer stage decided for the new location and
       waited behind the output register. END and the next move's
       descriptor arrived before it left.
     - Failed: the new address went out with the next move's
       destination channel (``slice 6: request to 0000000cadf0 of the
       ended move to channel 3 left with its new address 0000002bedf0
       for channel 7``)
     - The steer stage registers the destination channel together with
       the relocated address (rtl/slice/rbl_ingress.v)
     - ``stalled_next_move``; the model's ended-move rule in every run
   * - RL-08
     - With the source's channel port held low after the move completed,
       reads and writes to a moved stripe were still in the capture and
       decode stages when END arrived.
     - Failed: they left for the old location (``slice 2: read of stripe
       0 accepted at cycle 6900, after the copy and before MOVE_ACK, left
       for the old location after the move ended (stale read)``, and a
       lost write)
     - At END the source steers the requests it accepted up to the next
       edge by a copy of the move's fields, and holds ``slice_ready``
       low until they have passed the steer stage
       (doc/interface.rst 5.1)
     - ``stalled_ack``; the model's ended-move rule in every run
   * - RL-09
     - After a move, COMPLETE had cleared the source extent, which stayed
       the hottest with count 0. Each new spare of the coldest channel
       brought a move of that empty extent.
     - Failed: ``detector move of channel 5 extent 903, which COMPLETE
       emptied and no request has named since``
     - A proposal needs a hottest count above 0 (rtl/top/rbl_detector.v)
     - ``empty_source``; the model's rule on detector moves in every run
   * - RL-10
     - A ring read of a top register with ``rst_n`` falling in the two
       ``ring_clk`` cycles after the top registers raised their
       acknowledge.
     - Failed: 37 of 127 ID reads and 18 of 64 DETECT_INTERVAL reads
       answered status 0 with data 0 (``read of register 00000000 with
       rst_n falling 17.221 ns after it answered status 0 data
       00000000``)
     - ``register_status`` and ``register_data`` have no reset
       (rtl/top/rbl_top_regs.v), so they hold the answer that the ring
       controller takes after the acknowledge
     - The resets run's top reset sweep, in 0.555 ns steps over every
       ``ring_clk`` cycle of the trip
   * - RL-11
     - The UPF named the clamp enables as hierarchical pins
       (``u_clamp_desc/pass``) and PD_RB as the instance ``u_region``,
       while synthesis flattens the clamps and the routed netlist is
       flat.
     - Failed: none of the twelve enables, nor ``u_region``, is an
       object of the delivered netlist
     - The UPF names the enables' flat nets, and the hand-off's UPF lists
       the cells that the routed database powers from VDD_RB as PD_RB's
       elements (doc/integration.rst, section 7)
     - ``make handoff-readback`` resolves every object of the delivered
       UPF in the delivered netlist; it fails on the source UPF there

6 Reading of release 2.1
========================

One fault was found in release 2.1, in the RL-08 mend. It has a case
that fails on release 2.1 and passes on release 2.2. A probe of the
same mend found a second fault, which release 2.2 still has.

.. list-table::
   :header-rows: 1
   :widths: 6 30 22 26 16

   * - Item
     - Case
     - Release 2.1
     - Fix
     - Cover
   * - RL-12
     - With the source's channel port held low after a detector move
       completed, three reads, a write, a read and a write to stripe 0 of
       the source's next hottest extent were accepted, and MOVE_ACK was
       written. The next move of that extent reached the source at E+2 or
       E+3, while the last three requests still waited to be steered.
     - Failed: the writes left for the old location after the stripe's
       read (``slice 5: host write reached the old location of stripe 0
       after its stripe read (lost write)``)
     - The steer stage follows the live move's pointer and lock also
       while requests of an ended move wait, and sends only a request
       tagged at END with that move's new location there
       (rtl/slice/rbl_ingress.v, doc/interface.rst 5.1)
     - ``retire_next_lock`` (own check ``review-slice-inputs`` from
       release 2.4); the model's lost write rule in every run
   * - RL-13
     - As RL-12, and the port stays low over the next move's own COMPLETE
       and MOVE_ACK, so that its END arrives while a request counted at
       the first END still waits ahead of the steer stage.
     - Failed on releases 2.1 and 2.2: the source kept one copy of an
       ended move's fields, frozen while the counted requests waited, so
       a write to the second move's extent taken before its END left for
       the old location (``host write accepted at cycle 150474 reached
       the old location of stripe 0 of the ended move after its stripe
       read (lost write)``, review run, seed 1, release 2.2 RTL). Passes
       in release 2.3.
     - In the cycle after each END the source tags every request in
       capture and decode as ended and gives each one in the ended
       move's extent that move's new location, which the request keeps
       until it is steered; a later END does not change a tagged request
       (rtl/slice/rbl_ingress.v). Management may write MOVE_ACK as soon
       as the move is complete.
     - ``retire_second_end`` (second MOVE_ACK written at once),
       ``retire_second_end_ready`` (``slice_ready`` read 0 while the
       tagged requests wait, then 1) and ``held_two_ends`` (requests of
       both moves' extents held over the second END at every slice as
       source), in every review run until release 2.3 and in the own
       check ``review-slice-inputs`` from release 2.4, since the top
       no longer starts a move while such requests wait

7 Reading of release 2.3
========================

One fault was found in release 2.3, which release 2.2 already had. It
has two cases that fail on release 2.3 and pass on release 2.4.

.. list-table::
   :header-rows: 1
   :widths: 6 30 22 26 16

   * - Item
     - Case
     - Release 2.3
     - Fix
     - Cover
   * - RL-14
     - With the source's channel port held low after a move completed,
       two reads and two writes to the moved extent were accepted and
       MOVE_ACK was written. Once the reads had left, with the writes
       still in the output register (or, with a short hold, already in
       the fabric), the slice reported ``slice_ready`` and a MOVE_REQUEST
       that copies the same data onward was taken. The write's tracker
       entry stays in the slice that sent it, and the onward move's copy
       checks only its own source's tracker.
     - Failed: the onward move read the stripes first and the writes
       then landed at the old location (``slice 6: host write to
       0000001306c8 landed at channel 5 address 00000018f6c8, the old
       location of stripe 0, 662 cycles after its stripe read (lost
       write)``, review run, seed 1; with the short hold 39 cycles after
       the read)
     - A slice marks the tracker entry of every write it sends to a new
       location until its completion, and holds ``slice_ready`` low
       while one is marked and it is not the source of a move under
       way. The source holds ``slice_ready`` low from its last stripe's
       READ until END (rtl/slice/rbl_slice.v, doc/interface.rst 5.1)
     - ``onward_held_writes``, ``onward_short_hold``; the model's
       landing rule in every run

8 Lesser findings
=================

These findings were taken into the plan without a test of their own. The
table gives each with the place where the fix stands.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Finding
     - Fix
   * - Clock and reset of the shadow registers
     - Clocked by clk and reset only by the core reset (doc/interface.rst
       6.2)
   * - Ring write during a reload
     - Updates the shadow and reaches the region after the reload
   * - Core reset during a move
     - The move ends; management disables the detector, lets the move
       complete and acknowledges it first (doc/integration.rst)
   * - Copy read beats with no read outstanding
     - Dropped and counted in DISCARDS
   * - Bottom-row host ingress crossing the top-row slices
     - Routed on M7 and in the channels, repeaters in the channels only
   * - Slice port budgets
     - Derived from the worst row (doc/plan.rst)
   * - Slice IR feed
     - Fed where the top's via stacks land on its M6 straps

One point was not taken. Ring-domain scan chains are shifted by ring_clk
and are held to the same shift port budget, since that budget applies to
whichever clock times the port.

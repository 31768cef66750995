==========================================
Tisza-RBL Protocol Model Check
==========================================

The order between host writes and the stripe copy is checked in two Murphi
models, which were written from the specification alongside the
steering, tracker and copy RTL. The message
model follows one move through the source slice, the sequencer, the
destination slice and the channel fabric, with every message a separate
step. The pipeline model follows the source slice cycle by cycle, from
capture to the channel port, with the tracker, the lock and the copy
engine's check. Both are run by ``make -C model/murphi`` with the model
checker Rumur, and every claim below was checked at the sizes given in
section 1.

1 Models
========

Both models run at the smallest size at which a host request meets a
stripe that is being copied. The table gives the size of each run.

=================  ============  =======  ======  =======  ======  =========
Run                File          Stripes  Writes  Tracker  Host    Buffers
                                          per     entries  reads   source /
                                          stripe                   dest.
=================  ============  =======  ======  =======  ======  =========
messages           messages.m    2        2       2        yes     2 / 2
messages_3stripes  messages.m    3        1       2        no      2 / 2
pipeline           pipeline.m    2        any     2        yes     not
                                                                   modelled
=================  ============  =======  ======  =======  ======  =========

Two stripes let one stripe be copied while requests go to the other, and
two writes on one stripe let one write land before the lock while the
other waits on it. Two tracker entries let a write wait on a full tracker
while an entry matches the stripe under check. The third stripe is needed
for a READ to wait on the limit of two stripes read and not streamed, and
for a source buffer to be used twice. With host reads at three stripes and
one write per stripe the run took 296 s for 3,302,414 states, too close to
the limit of 300 s, so reads are left out at that size.

1.1 Message model
-----------------

The message model has one host, the source slice, the sequencer, the
destination slice and the two channel controllers (old and new location).
The channel fabric is an unordered bag, so that any message in it can be
delivered next. The spine wires (stripe commands, pointer strobes, events
and the copy bus) are in-order queues with any delay, because they are
registered point-to-point paths. A stripe command reaches the source and
the destination in the same step.

The messages in the fabric are listed in this table.

===================  ===========  ==============  ============================
Message              From         To              Carries
===================  ===========  ==============  ============================
HostWrite            source       old or new      stripe, write, tracker entry
HostRead             source       old or new      stripe, writes it must see
HostWriteDone        controller   source          tracker entry
StripeRead           source       old             stripe, source buffer
StripeReadData       old          source          stripe contents
StripeWrite          destination  new             stripe contents, buffer
StripeWriteDone      new          destination     buffer only
===================  ===========  ==============  ============================

Stripe contents are the set of host writes that they hold. Each write goes
to its own offset in the stripe, so a lost write shows as a missing member
and an overwritten one as a member that disappears. A message that its
receiver does not expect in its state is an error, for example a
completion for a free tracker entry, a pointer value other than one above
the slice's own, a STREAM with no full source buffer or no free
destination buffer, and read data for a buffer with no read outstanding.

1.2 Pipeline model
------------------

One rule of the pipeline model is one clock cycle. The rule reads every
register and computes every next value from the values at the start of the
cycle, so all registers change together at the edge. The inputs of the
cycle are chosen freely, as listed in this table.

=============  ==============================================================
Input          Choice in every cycle
=============  ==============================================================
host           no request, or a read or a write to any stripe
ready          chan_req_ready high or low
completion     none, or the completion of any issued host write
READ           the READ command for the stripe at the copy head
pointer        a move_ptr strobe one stripe further, up to the sequencer
DONE           the copy of the stripe at the sequencer's pointer has landed
=============  ==============================================================

The model holds these registers and tables.

==================  =========================================================
State               Content
==================  =========================================================
capture, decode     request (read or write, stripe)
steer               request decided in this cycle
output              request with its location and tracker entry
tracker             per entry: valid, stripe, issued
pointer, copy head  the slice's pointer P and copy head H
copy table          per stripe: idle, locked, cleared, stripe read issued
sequencer pointer   stripes whose copy has landed, which the slice's P follows
==================  =========================================================

The stalls in the model are exactly these: a write to a locked stripe
waits in the steer stage, a write with every entry in use waits there too,
a held request holds every request behind it, the output register waits
for chan_req_ready, and a stripe command takes the port before a host
request. No bypass is modelled. A free entry, a new lock and a new pointer
are each used from the cycle after they change.

2 Properties
============

The same four properties are checked in both models. The table gives how
each is checked.

=========  =================================================================
Property   Check
=========  =================================================================
Ownership  Every host write in flight goes to the location that owns its
           stripe (new below P, old from P up). The new location owns a
           stripe only after its copy has landed. In the pipeline model, no
           host write is steered or sent to the old location after the
           stripe read, nor to the new one before the copy landed.
Data       Every write that reached a controller is held by the owner of its
           stripe in every later state. A stripe write never replaces a host
           write at the new location. In the pipeline model, the stripe read
           leaves only when no host write to the old location of that stripe
           is outstanding.
Order      A host read returns every write to its stripe that completed
           before the read was accepted. In the pipeline model, a read is
           sent to the new location only after the copy landed, and never to
           the old location after a write to the new one completed.
Deadlock   From every state the move can complete, ingress can drain and
           every accepted write can complete (Rumur liveness). A state with
           no enabled rule short of the finished state is an error.
=========  =================================================================

Covers check that the racing cases are reached, and a cover that is never
hit fails the run. They include a write in the steer stage in the cycle
its lock is set, a write in the steer stage in the cycle the pointer
passes it, a held write that leaves for the new location, a completion in
the cycle its stripe is checked, a stripe read taking the port from a
waiting request, a DONE arriving out of order, and one stripe taking
writes at both locations.

3 Decisions
===========

The models needed the following decisions. Decisions 3.1 and 3.2 close
holes in the interface specification and should be written into it. The
others follow its text.

3.1 Pointer advance
-------------------

Stripe write completions come back through the fabric in any order, so
DONE of stripe k+1 can reach the sequencer before DONE of stripe k. The
sequencer marks each DONE and advances the pointer only over a run of
stripes that are all done, broadcasting one strobe per stripe. Advancing
on every DONE moves the pointer past a stripe whose copy has not landed
(counterexample 5.1). Dropping a DONE that does not name the pointer's
stripe loses it for good and stops the move (counterexample 5.6).

3.2 Stripe write completion
---------------------------

A stripe write completion carries only the buffer number, and the credit
returns when the buffer has drained. A buffer can therefore be filled
again while its stripe write is still outstanding. The destination issues
a buffer's next stripe write only after the completion of its previous
one, so that the buffer number names exactly one write. Without this the
destination can report DONE for the wrong stripe (counterexample 5.2).

3.3 Cycle of the pointer advance
--------------------------------

The pointer register changes at the end of the cycle of the move_ptr
strobe. A request compared in that cycle uses the pointer before the
advance, so a write to the stripe being released is still held in that
cycle and leaves for the new location in the next one.

3.4 Lock and first check
------------------------

READ taken in cycle c sets the copy head at the end of c. The steer stage
sees the lock from c+1, and the first check is made in c+1 against the
entries valid at the start of c+1, which include every write allocated at
the end of c. A stripe read is issued at the earliest in the cycle after
its check clears.

3.5 Tracker entry release
-------------------------

An entry stays valid until the end of the cycle in which its completion
arrives, so it still matches in that cycle and the check clears one cycle
later. A freed entry is allocated again from the next cycle.

3.6 Decision in the output register
-----------------------------------

A request that has left the steer stage keeps its location while it waits
in the output register. The model shows this is safe. A write there
already holds its entry, so the check waits for it. A read decided for
the old location reads a stripe that takes no host write until the pointer
passes it, and a read decided for the new location stays correct because
the pointer only grows.

3.7 Reads and stripes in flight
-------------------------------

The sequencer counts a stripe as streamed when it sends STREAM. The
source takes READ of a further stripe at once, sets its lock, and issues
the stripe read when the check clears and a source buffer is free. Ingress
acceptance is left free in the model, so any policy for host_req_ready is
covered.

4 Results
=========

The runs below were made with two threads. The table gives each run.

=================  =========  ===========  ======  ======
Run                States     Rules fired  Time    Result
=================  =========  ===========  ======  ======
messages           765,676    3,290,258    50 s    pass
messages_3stripes  448,668    1,889,551    34 s    pass
pipeline           121,448    3,638,540    32 s    pass
=================  =========  ===========  ======  ======

Each planted fault is run by ``make -C model/murphi planted``, which
passes only when every fault is found. The table gives what each run
reports.

===========================  ============================================
Planted fault                Reported
===========================  ============================================
messages_pointer_every_done  invariant "the new location owns only copied
                             stripes" fails
messages_buffer_reuse        the same invariant fails
messages_check_held_write    deadlock
messages_done_dropped        deadlock
pipeline_dr01                stripe read issued with a host write to the
                             old location outstanding
pipeline_dr02                host write steered to the old location after
                             the stripe read
pipeline_check_held_write    liveness "move completes" and "pipeline and
                             tracker drain" violated
===========================  ============================================

5 Counterexamples
=================

Each counterexample below becomes a testbench case. Cycle numbers count
from the cycle in which the first request of the case is accepted.

5.1 Pointer advanced on an early DONE
-------------------------------------

The sequencer sent READ 0, READ 1, STREAM 0 and STREAM 1. The stripe
write of stripe 1 completed first and the pointer moved to 1 while the
stripe write of stripe 0 was still in the fabric. A host write to stripe 0
would then go to the new location and be replaced when the stripe write
landed.

Testbench case: the channel model holds the completion of stripe k's
stripe write until after that of stripe k+1, and the host sends a write
and then a read to stripe k in the cycles after DONE k+1. The pointer must
not pass k before stripe k's completion, and the read must return the
write.

5.2 Completion for a reused buffer
----------------------------------

Stripe 0 filled destination buffer 0, drained and returned its credit.
Stripe 1 filled buffer 0 again and its stripe write was issued with
buffer 0 while that of stripe 0 was outstanding. The completion of
stripe 1 came back first and was reported as DONE 0.

Testbench case: with both destination credits free, the channel model
delays the completion of one stripe write by more than a stripe time.
Among the outstanding stripe writes, no two may carry the same buffer
number in chan_req_side, and DONE k must follow the completion of stripe
k.

5.3 Lock and check in one cycle (DR-01)
---------------------------------------

A host write to stripe 0 was accepted in cycle 1 and reached the steer
stage in cycle 4, the cycle in which READ 0 was taken. With the check also
made in cycle 4, the check found no entry, the write passed the steer
stage and was allocated at the end of cycle 4, and the stripe read left
in cycle 5 with the write outstanding to the old location.

Testbench case: READ S is timed so that it is taken in the cycle a host
write to S is in the steer stage. The stripe read for S must appear on
chan_req only after the write's completion, and the write must be present
at the new location after the move.

5.4 Stale decision of a held write (DR-02)
------------------------------------------

READ 0 was taken in cycle 1, the stripe read left in cycle 3, and a host
write to stripe 0 was accepted in cycle 3. The copy landed in cycle 5. In
cycle 6 the write was in the steer stage, held on the lock, and the
move_ptr strobe passed stripe 0. Keeping the decision made in cycle 6,
the write left for the old location in cycle 7.

Testbench case: a host write to S reaches the steer stage in the cycle the
move_ptr strobe passes S, and a second write to S waits on the lock for
several cycles before the pointer passes. Both must leave for the new
location (destination channel and extent), one cycle after the pointer
passes at the earliest.

5.5 Check waiting on a held write
---------------------------------

With the check also matching a write held in the steer stage, a write to
locked stripe 1 waited for the pointer while the check of stripe 1 waited
for the write, and the move stopped.

Testbench case: a host write to S arrives while READ S waits on an earlier
write to S. The stripe read must leave after the earlier write completes,
the move must complete, and the held write must leave for the new
location.

5.6 Early DONE dropped
----------------------

The sequencer took only a DONE that named the stripe at its pointer.
The stripe write of stripe 1 completed first and its DONE was dropped.
DONE 0 then moved the pointer to 1, and no further DONE came, so the move
stopped with the pointer at 1.

Testbench case: the same completion order as in 5.1. The pointer must
reach the end of the extent and the move must complete.

5.7 Racing cases reached by the covers
--------------------------------------

The passing runs also reach these cases, and each becomes a testbench
case with the outcome the model checked.

=======================================  ====================================
Case                                     Expected outcome
=======================================  ====================================
Completion of the last matching write    Stripe read leaves in the next cycle
in the cycle its stripe is checked       or later, never in that cycle
Stripe read and a host request waiting   Stripe read first, host request in a
at the port in one cycle                 later cycle, both in order
Host read of a locked stripe while its   Old location, no wait, data equal
copy is in flight                        to the copied stripe
Host write with every entry in use       Waits in the steer stage and holds
while an entry matches the checked       ingress, and the check clears after
stripe                                   the completions
=======================================  ====================================

6 Left out
==========

The models leave out every unit whose state the order between host writes
and the copy does not read. The list below gives what is left out and why
that is safe or where it is covered instead.

* Counter banks and their merge-table stall. They only delay acceptance,
  which the models leave free.
* Several hosts. All hosts share the slice's one in-order ingress, so one
  host that may send any request covers their interleavings.
* Two writes to one offset in flight at once. Their order is the fabric's
  and the controller's, not the rebalancer's.
* The beats of a stripe, RD_LAT_MIN and the early read into a draining
  buffer, copy_wr backpressure and copy read beats with no read
  outstanding. A stripe moves as one message, so buffer timing is left to
  the testbench.
* Move start, COMPLETE, END and MOVE_ACK, the ring, memory BIST, resets,
  freeze and the loss of pwr_good during a stripe.
* Host traffic of the destination slice to its own spare extent.
* Address compare. The tracker and the lock compare stripe numbers, which
  stand for the 34-bit stripe address.

7 Running
=========

The models need Rumur (Debian package rumur) and a C compiler. The
verifiers are compiled with ``-O2 -mcx16`` and run with two threads and
no symmetry reduction. The fabric bag is kept sorted instead, because
Rumur's symmetry reduction over a scalarset ran about a hundred times
slower on it. The make targets are given in this table.

==================================  ========================================
Command                             Result
==================================  ========================================
make -C model/murphi                runs messages, messages_3stripes and
                                    pipeline, and fails on any error, any
                                    cover not hit, or a run over 300 s
make -C model/murphi planted        runs the planted faults, and fails if any
                                    of them is not found
make -C model/murphi clean          removes the generated verifiers and logs
==================================  ========================================

Generated models, verifiers and logs go to build/model, with the error
trace of a failing run in its log. THREADS and TIME_LIMIT can be set on
the make command line.

==========================================
Tisza-RBL Interface Specification
==========================================

This document gives what is seen at the ports and registers of the
rebalancer top ``tisza_rbl`` and of its channel slice ``rbl_slice``. It is
the reference from which the testbench and the reference model are written.
The plan (doc/plan.rst) gives the floorplan, clocking and budgets.

1 Conventions
=============

Every transfer on a valid/ready link takes place on a rising edge of
``clk`` where both are high. Ready never depends on valid in the same
cycle. Once valid is asserted, the data stays stable and valid stays high
until the transfer. Fields marked *zero* are driven as 0 and ignored on
input. Address bits are byte addresses inside one channel.

The design uses these geometry terms.

=================  ===========================================================
Term               Meaning
=================  ===========================================================
beat               16 bytes, one 128-bit word of copy data
stripe             2 KB, 128 beats; the unit of a copy
stripe address     bits [44:11] of a byte address (34 bits)
extent             2^L stripes, where L is the EXTENT_LOG2 register (0 to 24)
extent index       stripe address shifted right by L, low 10 bits
stripe index       stripe address modulo 2^L, the stripe's place in its extent
=================  ===========================================================

2 Records
=========

2.1 Host request record
-----------------------

The 64-bit host request record on ``host_req_data`` has these fields.

=========  ==========  =====================================================
Bits       Field       Meaning
=========  ==========  =====================================================
63         write       1 for a write, 0 for a read
62:60      host        requesting host, 0 to 7
59:52      tag         host's tag, returned unchanged
51:45      zero
44:0       address     byte address in the channel
=========  ==========  =====================================================

2.2 Channel request record and sideband
---------------------------------------

A channel request carries a 64-bit record on ``chan_req_data`` and a 16-bit
sideband on ``chan_req_side``. A host request leaves with its record
unchanged except the address, which holds the new location for a stripe
that the move has copied. A stripe command carries the stripe's byte
address (stripe address followed by 11 zero bits).

=========  ==========  =====================================================
Bits       Field       Meaning
=========  ==========  =====================================================
63         write       host write or stripe write
62:60      host        host requests only, else 0
59:52      tag         host requests only, else 0
51:45      zero
44:0       address     target byte address
=========  ==========  =====================================================

The sideband names the target channel and the kind of request.

=========  ==========  =====================================================
Bits       Field       Meaning
=========  ==========  =====================================================
2:0        channel     target channel, 0 to 7
4:3        kind        0 host read, 1 host write, 2 stripe read, 3 stripe write
10:5       entry       tracker entry (host write) or buffer (stripe write), else 0
15:11      zero
=========  ==========  =====================================================

2.3 Completion record
---------------------

The channel fabric returns one completion for each host write and each
stripe write, on ``chan_cpl_`` of the slice that issued the request. A
completion has no ready and is always taken. It arrives no later than
CPL_LAT_MAX (1024 ``clk`` cycles) after its request's transfer on
``chan_req_``, which bounds the completions that a core reset can leave in
flight (section 8).

=========  ==========  =====================================================
Bits       Field       Meaning
=========  ==========  =====================================================
5:0        entry       the entry or buffer field of the request
7:6        kind        1 host write, 3 stripe write
=========  ==========  =====================================================

2.4 Move descriptor
-------------------

The 26-bit move descriptor on ``move_desc_data`` names both ends of a move.

=========  ===========  ====================================================
Bits       Field        Meaning
=========  ===========  ====================================================
25:23      source       source channel
22:20      destination  destination channel
19:10      src_extent   extent index at the source
9:0        dst_extent   extent index at the destination
=========  ===========  ====================================================

2.5 Ring packet
---------------

The register ring carries one 48-bit packet per valid cycle of
``ring_clk``. A request has response 0. The node that it names answers with
the same packet, response 1, the status, and the read data (for a write,
the request's data).

=========  ==========  =====================================================
Bits       Field       Meaning
=========  ==========  =====================================================
47:44      node        0 to 7 a slice (its slice_id), 8 the top
43         write       1 write, 0 read
42         response    0 request, 1 response
41:40      status      0 done, 1 refused, 2 no such register, 3 core in reset
39:32      register    register address
31:0       data        write data, or read data in a response
=========  ==========  =====================================================

3 Top ports
===========

Top ports are packed over the eight channels. Channel c of a vector of
width W a channel is held in bits W*c+W-1 to W*c. The table gives the
port, its direction, width and edge.

=====================  =====  =======  =====  ===================================
Port                   Dir    Width    Edge   Function
=====================  =====  =======  =====  ===================================
clk                    in     1        west   core clock, 900 MHz; scan_clk in shift
ring_clk               in     1        west   ring clock, 100 MHz, asynchronous
rst_n                  in     1        west   core reset, asynchronous, low
ring_rst_n             in     1        west   ring reset, asynchronous, low
pwr_good               in     1        west   VDD_RB in regulation, asynchronous
test_mode              in     1        west   test mode
scan_en                in     1        west   scan shift enable
scan_in                in     18       west   scan chain inputs
scan_out               out    18       west   scan chain outputs
ring_in_valid          in     1        west   ring packet from management
ring_in_data           in     48       west
ring_out_valid         out    1        west   ring packet to management
ring_out_data          out    48       west
host_req_valid         in     8        north  host requests
host_req_ready         out    8        north
host_req_data          in     512      north
chan_req_valid         out    8        south  channel requests
chan_req_ready         in     8        south
chan_req_data          out    512      south
chan_req_side          out    128      south
chan_cpl_valid         in     8        south  write completions
chan_cpl_data          in     64       south
copy_rd_valid          in     8        south  stripe read data
copy_rd_data           in     1024     south
copy_wr_valid          out    8        south  stripe write data
copy_wr_ready          in     8        south
copy_wr_data           out    1024     south
=====================  =====  =======  =====  ===================================

Scan chains 2c and 2c+1 belong to slice c and are clocked by ``clk`` and
``ring_clk`` respectively. Chain 16 holds the top's ``clk`` flops, the
region's included, and chain 17 the top's ``ring_clk`` flops.

4 Slice ports
=============

A slice has the ports of one channel, the spine interface and the ring.
Every port is registered inside the slice. The table gives each port.

=====================  =====  =======  =====  ===================================
Port                   Dir    Width    Edge   Function
=====================  =====  =======  =====  ===================================
clk                    in     1        south  core clock
ring_clk               in     1        south  ring clock
rst_n                  in     1        south  core reset, asynchronous, low
ring_rst_n             in     1        south  ring reset, asynchronous, low
test_mode              in     1        south  test mode
scan_en                in     1        south  scan shift enable
scan_in                in     2        south  chain 0 on clk, chain 1 on ring_clk
scan_out               out    2        south
slice_id               in     3        south  channel number, tied at the top
host_req_valid         in     1        north  host requests
host_req_ready         out    1        north
host_req_data          in     64       north
chan_req_valid         out    1        south  channel requests
chan_req_ready         in     1        south
chan_req_data          out    64       south
chan_req_side          out    16       south
chan_cpl_valid         in     1        south  completions
chan_cpl_data          in     8        south
copy_rd_valid          in     1        south  stripe read data
copy_rd_data           in     128      south
copy_wr_valid          out    1        south  stripe write data
copy_wr_ready          in     1        south
copy_wr_data           out    128      south
cbus_out_valid         out    1        south  beats to the copy bus
cbus_out_data          out    128      south
cbus_in_valid          in     1        south  beats from the copy bus
cbus_in_data           in     128      south
move_desc_valid        in     1        south  descriptor strobe
move_desc_data         in     26       south
move_ptr_valid         in     1        south  pointer strobe
move_ptr               in     25       south  stripes copied, 0 to 2^L
move_cmd_valid         in     1        south  stripe command strobe
move_cmd_code          in     3        south
move_cmd_stripe        in     24       south
evt_valid              out    1        south  stripe event strobe
evt_code               out    3        south
evt_stripe             out    24       south
stat_total             out    32       south  running access total
stat_hot_extent        out    10       south  hottest extent
stat_hot_count         out    19       south  its count, all hosts
stat_spare_extent      out    10       south  spare extent
stat_spare_valid       out    1        south
rb_ready               in     1        south  region ready (always-on)
slice_ready            out    1        south
ring_in_valid          in     1        south  ring from the previous node
ring_in_data           in     48       south
ring_out_valid         out    1        south  ring to the next node
ring_out_data          out    48       south
=====================  =====  =======  =====  ===================================

The move inputs are taken only on their valid strobes, so that idle
(clamped) inputs change nothing.

5 Normal operation
==================

5.1 Ingress and steering
------------------------

A host request accepted at edge t leaves on ``chan_req_valid`` at edge t+4
when the channel port is ready and nothing stalls it, and one request is
accepted in every cycle. Requests leave in the order of acceptance.

With no move active, or for an address outside the move's source extent,
the request leaves unchanged with target channel ``slice_id``. An address
whose stripe address has a bit set above bit L+9 lies in no extent of a
move and is never redirected, although its low ten extent bits are still
counted. For the
source slice of an active move, with P the slice's copy of the pointer and
H its copy head (one above the highest stripe it has locked):

==========================  ==========  ===================================
Stripe index s in source    Request     Result
extent
==========================  ==========  ===================================
s < P                       any         new location: destination channel,
                                        destination extent, same offset
P <= s < H (locked)         read        old location
P <= s < H (locked)         write       held in the steer stage until the
                                        pointer passes s, then new location
s >= H                      any         old location
==========================  ==========  ===================================

The steer stage decides a held request again in every cycle from the
current pointer and lock, so a request never leaves on a stale decision. A
held write holds every request behind it. After the last stripe every
address of the source extent goes to the new location until the move ends.

The move ends at the edge E at which the slice takes END. At the source,
every request to the source extent accepted at edge E+1 or earlier leaves
for the new location, however long the channel port holds it and whether
or not a new descriptor arrives meanwhile. Other requests follow the table
of the move then active. A request accepted at edge E+2 or later is steered
by the state after END, so with no new move it leaves unchanged.
``host_req_ready`` does not change at END.

Each host write takes one tracker entry when it passes the steer stage,
whichever location it goes to, and frees it on its completion. With every
entry in use, a write waits in the steer stage.

The next move that copies a location checks only its own source's
tracker, so ``slice_ready`` holds a move back until every write sent to a
new location has landed. The table gives the conditions under which a
slice holds ``slice_ready`` low on account of a move. Each condition
starts in the cycle after its event, and ``slice_ready`` rises in the
cycle after the last condition ends.

==========================================  ================================
Condition                                   Held low
==========================================  ================================
Source of an active move that has taken     Until END. A power loss
the READ of its last stripe, or COMPLETE    (``rb_ready`` low) ends the hold
                                            that the READ started, so that
                                            the move can resume
Request accepted by E+1 not yet past the    From E+2 until the edge after
steer stage (source)                        the last of them passes it
Host write sent to a new location, during   Until its completion, except
the move or after END, not yet completed    while the slice is the source of
                                            a move that has not read its
                                            last stripe
==========================================  ================================

Since the source's hold starts with the READ of its last stripe, a move
that the sequencer starts on an older ``slice_ready`` cannot follow END.
A move resumed with every stripe written is held from COMPLETE, at least
two cycles before END, which covers the top, where the sequencer reads
``slice_ready`` with no register between. A resume is not held by the
writes of the move being resumed, since they go to that move's own
destination.

On the channel port, stripe commands take priority over host requests.

5.2 Counter banks
-----------------

Every accepted host request counts once, at its host and extent index.
A request enters the merge table from the decode stage, and TOTAL and its
counter take it when its increment leaves the table. A request inside the
slice when EXTENT_LOG2 changes may count under the old or the new value.
Counters are 16 bits and saturate at 65535. A halving sweep, every
HALVE_INTERVAL cycles, halves every counter (rounding down) and the hottest
count (the hottest count becomes half the count held before the sweep).
A sweep takes 1,024 cycles with no traffic and up to about 2,400 at one
request a cycle.
The running total is the sum of all counters. The hottest extent is
the extent whose last update gave the largest sum of its eight host
counters. A sum equal to the hottest count leaves the name unchanged. When the move's source extent is cleared and it is the hottest,
the hottest count becomes 0 and the name is kept. Increments still waiting
in the merge table are left out of a counter read and of a sweep that
passes their word, and are added afterwards. After a reset the banks clear every word before the slice is
ready, and ``host_req_ready`` stays low until then.

Merged accesses lose no count. Ingress stalls only when the merge table is
full and the access names none of its extents.

Counting is closed while the banks clear, while the BIST owns the counter
SRAMs and, from release 1.1, in the BIST's release cycle, at whose end the
merge table is flushed. A request that meets closed counting waits in the
decode stage and counts when counting opens again, so every accepted
request counts once, also when ingress is released during a BIST. In
release 1.0 the release cycle was open, and the flush dropped the
increment of a request waiting there, which left TOTAL and its counter
one low.

5.3 Move protocol
-----------------

The sequencer in the top runs one move at a time, with these commands on
``move_cmd_code`` and these events on ``evt_code``.

=====  ========  ===========================================================
Code   Command   Effect
=====  ========  ===========================================================
1      READ      source: lock stripe k, wait until no tracked write matches,
                 issue the stripe read into a buffer
2      STREAM    source: send stripe k on the copy bus; destination: fill a
                 buffer with it and write it
3      COMPLETE  source: clear the source extent's counters and total;
                 requests still inside the source slice may be counted
                 after the clear, and one accepted up to two cycles after
                 COMPLETE reaches the slice may be cleared with it
4      END       every slice: the move is over
=====  ========  ===========================================================

No command comes in the cycle of a descriptor.

=====  ========  ===========================================================
Code   Event     Meaning
=====  ========  ===========================================================
1      FILLED    source: stripe k is in a buffer
2      SENT      source: stripe k has left on the copy bus
3      DRAINED   destination: a buffer has drained to copy_wr (a credit)
4      DONE      destination: the write of stripe k has completed
=====  ========  ===========================================================

The sequencer sends READ k while fewer than two stripes are read and not
yet streamed, STREAM k after FILLED k while the destination holds a
credit (two at the start), advances and broadcasts the pointer once
stripe P is done (DONE events may come out of stripe order, and the
pointer moves over each done stripe in order with one strobe a stripe),
sends COMPLETE once the pointer reaches 2^L, and END when the ring writes
MOVE_ACK. A stripe is read, streamed and written in order. The source
slice steers by the new pointer no more than 64 cycles after the
completion of the stripe's write reaches the destination.

A stripe's lock is set at the end of the cycle in which READ is taken, and
the steer stage sees it from the next cycle. The first tracker check of
the stripe is made in that next cycle or later. A source buffer that is
draining to the copy bus without stalls takes the next read once its
remaining beats are no more than RD_LAT_MIN. Beats on ``copy_rd_`` with no
read outstanding are dropped and counted in DISCARDS.

Every event carries its stripe k in ``evt_stripe``. SENT is on
``evt_`` in the cycle after the last beat on ``cbus_out_``, and DRAINED after the 128th
beat is transferred on ``copy_wr_``. A STREAM that finds no free
destination buffer is ignored, and a move whose source and destination
are the same channel is not supported. The first tracker check of a move
waits three cycles after its descriptor, and a pointer strobe alone never
raises the lock head. Tracker entries hold the old-location stripe
address of every host write, also of those sent to the new location. A
completion for an entry or buffer with nothing outstanding is ignored.
EXTENT_LOG2 must not change during a move, nor after END until the
source's ``slice_ready`` has risen again.

The destination issues one stripe write command with 128 beats on
``copy_wr_``, no earlier than the cycle after the command's transfer. A
buffer's next stripe write waits for the completion of its previous one,
so at most two stripe writes of a slice are outstanding.

6 Registers
===========

Bits outside the listed fields read 0 and are ignored on a write, except in
the slice's EXTENT_LOG2.

6.1 Slice registers
-------------------

A slice is node ``slice_id`` on the ring. Its registers are on ``clk`` and
are reset by ``rst_n``. The table gives each register.

=======  ================  ====  ===========  =================================
Address  Name              Type  Reset        Fields
=======  ================  ====  ===========  =================================
0x00     ID                RO    0x52420000   [2:0] slice_id, added to the reset value
0x01     CONTROL           RW    0            [0] ingress hold
0x02     STATUS            RO    --           [0] slice_ready (5.1), [1] move active,
                                              [2] source, [3] destination,
                                              [4] tracker empty, [5] clearing,
                                              [6] BIST busy, [15:8] entries in use
0x03     EXTENT_LOG2       RW    24           [4:0] L, 0 to 24; a write whose
                                              data is above 24, bits above 4
                                              included, is refused
0x04     RD_LAT_MIN        RW    32           [7:0] cycles
0x05     HALVE_INTERVAL    RW    0            [31:0] cycles, 0 for none,
                                              else at least 4096; a smaller
                                              value must not be written
0x06     SPARE             RW    0            [9:0] extent, [16] valid; valid
                                              is set only by a write and cleared
                                              when a move to the spare starts
0x07     BIST              RW    0            write: start request; read: [0] busy,
                                              [1] done, [2] refused (held until
                                              the next start is taken), [3] pass,
                                              [15:8] failing macros (bits 0 to 3
                                              counter SRAMs, 4 to 7 stripe SRAMs)
0x08     DISCARDS          RW    0            [15:0], saturating; write clears
0x09     TOTAL             RO    0            running total
0x0A     HOT               RO    0            [9:0] extent, [28:10] count
0x0B     COUNTER_SELECT    RW    0            [12:3] extent, [2:0] host; a
                                              write reads that counter
0x0C     COUNTER_VALUE     RO    0            [15:0] value, [31] valid
0x0D     MOVE_STATE        RO    0            [24:0] pointer P, 0 with no
                                              move active
=======  ================  ====  ===========  =================================

An address above 0x0D answers status 2. A write to a read-only register
answers status 1 and changes nothing.

The valid bit of SPARE is cleared in the cycle after a move descriptor
arrives that names this slice as destination and the spare's extent as
destination extent. Only a ring write sets it again, so the detector,
which proposes only a valid spare, never proposes a spare that holds moved
data. With no valid spare on the coldest channel the detector proposes no
move. SPARE of a move's destination must not be written while the move is
active, because a resume broadcasts the descriptor again.

A write to BIST that meets the start rule (section 7) is taken as a
request. The busy bit is set at once, ``slice_ready`` falls in the next
cycle, and the slice then waits BIST_GUARD (16) cycles. The guard is
longer than the loop from ``slice_ready`` through the sequencer to the
slice's move inputs (at most 8 cycles), so a move that the sequencer
started on the old ``slice_ready`` reaches the slice within it. At the end
of the guard the start rule is checked again, and the March test starts
or the request is refused (refused bit set, busy cleared, no SRAM
touched). A taken request is answered with status 0 and clears the done,
pass and failing-macro fields, so a refusal at the end of the guard shows
only in the refused bit.

6.2 Top registers
-----------------

The top is node 8. Its registers are on ``clk``, reset by ``rst_n``. The
parametric registers (0x02, 0x03 and 0x0A) refuse writes with status 1
while CONFIG_LOCK is set, and CONFIG_LOCK can only be cleared by a core
reset. The table gives each register.

=======  ================  ====  ===========  =================================
Address  Name              Type  Reset        Fields
=======  ================  ====  ===========  =================================
0x00     ID                RO    0x52420008
0x01     CONFIG_LOCK       RW    0            [0] lock; writing 0 has no effect
0x02     DETECT_INTERVAL   RW    4096         [31:0] cycles between compares
0x03     DETECT_THRESHOLD  RW    1024         [31:0] spread that a move must
                                              exceed
0x04     CONTROL           RW    0            [0] detector enable, [1] freeze
0x05     STATUS            RO    --           [0] region ready, set in power
                                              states 3 and 4, [1] may cut
                                              rail, [2] move active,
                                              [3] move complete, [6:4] power
                                              state, [9:7] source,
                                              [12:10] destination,
                                              [13] move request waiting
0x06     MOVE_DESC         RO    0            [25:0] descriptor
0x07     MOVE_PTR          RO    0            [24:0] pointer
0x08     MOVE_COUNT        RO    0            [31:0] moves ended
0x09     MOVE_REQUEST      WO    --           [25:0] a descriptor; refused
                                              while a move is active
0x0A     EXTENT_LOG2       RW    24           [4:0] L; a value above 24 is
                                              taken and used as 24
0x0B     MOVE_ACK          WO    --           any write ends a complete move
=======  ================  ====  ===========  =================================

Writes to 0x02, 0x03, 0x04 and 0x0A go to the always-on shadow registers,
which the region copies in every cycle in which it is ready. A write during
a reload therefore reaches the region after the reload.

Every DETECT_INTERVAL cycles the detector takes the spread, the highest
TOTAL of the eight slices less the lowest. It proposes a move of the
hottest extent of the highest channel to the spare of the lowest only when
the spread is strictly greater than DETECT_THRESHOLD, the extent's count
is above 0 and below the spread, and that spare is valid. A hottest
extent whose count COMPLETE has cleared is therefore not proposed until an
access on its channel names a hottest extent with a count again. A spread equal to
DETECT_THRESHOLD proposes no move. DETECT_INTERVAL 0 compares back to
back.

The power state in STATUS [6:4] is 0 off, 1 region reset, 2 reload, 3
ready, 4 freezing and 5 shutdown. STATUS bit 1 is set in the off state.
A read of MOVE_REQUEST or MOVE_ACK returns 0 with status 0. MOVE_REQUEST
is refused while a move is active or an earlier request is still
waiting, and a request written while the region is off is held in an
always-on flag and acted on after power-up.

MOVE_ACK takes effect or fails visibly. It is refused with status 1, and
changes nothing, while the power state is not ready or no move is
complete. An accepted MOVE_ACK is answered only after the sequencer has
sent END, with status 0, so the slices have dropped the move before the
response leaves the ring. If the region leaves the ready state first, the
MOVE_ACK is answered with status 1 and the move stays complete. A request from the ring takes priority over
a proposal of the detector, and ties between channels in the detector go
to the lower channel.
Nodes 9 to 15, and top addresses above 0x0B, answer status 2 with read
data 0. A packet from management
with the response bit set is dropped.

7 Where requests meet
=====================

The table gives the outcome wherever two requests meet on one address or
resource.

===============================================  ===========================================
Case                                             Outcome
===============================================  ===========================================
Host write in the steer stage in the cycle the    The write is allocated that cycle; the
lock of its stripe is set                         copy's first check, one cycle later, sees
                                                  it and waits for its completion
Host write held on a lock while the pointer      It leaves to the new location after the
passes its stripe                                pointer passes, never on the old decision
Request compared in the cycle the pointer        It uses the pointer before the advance; the
advances                                         lock still holds that stripe in that cycle
Host read of a locked stripe                     Old location, no wait
Host write sent to a move's new location and     The next move starts only after the
the next move's stripe read there                write's completion, since the slice that
                                                 sent it holds ``slice_ready`` low until
                                                 then (section 5.1)
Two accesses to one counter word                 Both counted; the merge table adds them
Host request accepted after ingress is released  Waits in the decode stage through the
during a BIST                                    release cycle and the bank clear, then
                                                 counts once
Counter at 65535                                 Stays at 65535
Ring write during a reload                       Updates the shadow, reaches the region after
                                                 the reload
Ring write to a parametric register while        Refused (status 1), value unchanged
locked
BIST start during a move, with ingress not       Refused (status 1, BIST refused bit); no
held, with writes in the tracker, or with        SRAM is touched
requests in the ingress pipeline or the copy
engine busy
Stripe command and host request on the same      Stripe command first
cycle at the channel port
Copy read beat with no read outstanding          Dropped and counted in DISCARDS
BIST request and a move start within the         The move reaches the slice within the
guard                                            guard, so the request is refused (BIST
                                                 refused bit)
MOVE_ACK while the region is off or resetting    Refused (status 1), the move stays complete
Completion from before a core reset              Discarded, since it arrives within
                                                 CPL_LAT_MAX of the reset's end
Two ring requests at once                        Not allowed: management sends the next
                                                 request after the last response
===============================================  ===========================================

8 Resets
========

Each clock has its own reset, synchronized in each level by two flops and
bypassed when ``test_mode`` is 1. The region has a synchronous reset from
the power controller. The table gives each reset's effect when it acts
alone and its minimum length.

============  ============  ==================================================
Reset         Minimum       Effect when alone
============  ============  ==================================================
rst_n         5 ring_clk    Every ``clk`` register returns to reset, the move
              cycles        ends and is lost, and the banks clear. For
              (50 ns)       CPL_LAT_MAX cycles after the reset ends every
                            completion is discarded, and
                            ``host_req_ready`` and ``slice_ready`` stay low
                            until that time has passed and the banks are
                            clear. A ring request to
                            a ``clk`` register that is in flight is answered
                            with status 3.
ring_rst_n    5 ring_clk    Ring nodes and the ring controller return to idle.
              cycles        A request in flight is lost and gets no
              (50 ns)       response. ``clk`` registers keep their values.
region reset  16 clk        Set by the power controller. Clears the detector,
              cycles        sequencer and copy bus, then the configuration
                            and move state are reloaded from the shadow.
============  ============  ==================================================

The minimum of five ``ring_clk`` cycles covers the two-flop synchronizer of
the other clock, one cycle to abandon a handshake, and one of margin. A
ring request to a ``clk`` register that arrives within three ``ring_clk``
cycles after ``rst_n`` is released can still be answered with status 3,
because the ring side sees the release through its synchronizer. Management
must send its first request after ``ring_rst_n`` rises no earlier than
the third ``ring_clk`` cycle, because the ring synchronizers release the
nodes in the second.

9 Power region
==============

The detector, sequencer and copy bus sit in ``u_region`` on VDD_RB. Each
region output passes a clamp that forces 0 unless the region is ready or
``test_mode`` is 1. The power controller releases the clamps only after
``pwr_good`` is high and synchronized, the region has been held 16 cycles in
reset, and the configuration and last move state have been reloaded. A
move starts, or resumes from the held pointer, only when the region is
ready and every slice reports ``slice_ready``, and before that no
descriptor, pointer or command strobe reaches a slice. A slice that has
sent a host write to a move's new location reports ``slice_ready`` only
once that write has completed (section 5.1), so a move never copies a
stripe before such a write has landed there. On resume an active move that is not
complete is broadcast again with the held pointer. A move that was
complete only waits for MOVE_ACK. A stripe whose write finished while the
region was off is copied again, because the pointer moves only on DONE.

A freeze (CONTROL bit 1) lets the stripes in flight finish, then sets the
clamps, resets the region and sets STATUS bit 1. If ``pwr_good`` falls
without a freeze, the clamps are set at once, three ``clk`` cycles after
the fall (two synchronizer stages and the clamp register). Each slice then runs every
stripe whose channel command was issued to its end from its buffers,
drops the stripes not yet issued, and reports not ready
until its buffers are free and every stripe write completion it is owed
has arrived. The source drops every lock once it has registered
``rb_ready`` low, within five ``clk`` cycles of the fall, and keeps its pointer,
so host requests to every stripe at or above the pointer go to the old
location while the region is off, and none waits in the steer stage. A
stripe whose write was in flight is copied again on resume. A slice sees the loss as ``rb_ready`` low while the move
names it, and a stream to the copy bus stops at the loss. The board must drop ``pwr_good`` at least 10
``clk`` cycles before VDD_RB leaves regulation.

==========================================
Tisza-RBL Integration Notes
==========================================

The rebalancer is handed to chip integration as a routed top with its
eight slice instances, its UPF and timing constraints, and the IR results
of both rails. These notes give what the expander around it must provide.

1 Channel fabric
================

Every ``chan_req_`` port feeds the expander's channel fabric, not only its
own channel controller. The fabric must meet the rules in the table.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Rule
     - Reason
   * - Deliver each request to the controller named by its sideband
       channel field
     - Host requests to moved stripes leave the source slice for the
       destination channel
   * - Return each write completion to the issuing slice's ``chan_cpl_``
       port, with the request's entry field
     - The source slice's tracker holds every host write it issued,
       wherever it went
   * - Return stripe read data on the issuing slice's ``copy_rd_``, in
       order, no earlier than RD_LAT_MIN cycles after the request
     - The stripe buffers belong to the slice that issued the read
   * - Accept a stripe write's 128 beats on ``copy_wr_`` after the command
     - The beats follow their command
   * - Return each completion within CPL_LAT_MAX (1024 ``clk`` cycles) of
       its request
     - After a core reset the slice discards completions for that long, so
       no completion from before the reset frees a new tracker entry

2 Management software
=====================

The ring carries one request at a time: the next request may be sent only
after the response to the last one has come out of ``ring_out_``. A core reset
ends any move and loses its state, and a freeze stops a move halfway, so
a freeze must not be used before a core reset. Management follows these
steps instead:

1. Clear the detector enable (CONTROL bit 0 of the top), which the
   configuration lock does not guard, and send no MOVE_REQUEST.
2. If a move is active, wait for STATUS bit 3 (move complete), update the
   host map and write MOVE_ACK, which answers status 0 once the slices
   have dropped the move.
3. Wait until STATUS bits 2 (move active) and 13 (move request waiting)
   read 0, then reset the core.

With the detector disabled no new move can start, and a move that is
acknowledged has every stripe at the new location. The configuration lock should be set once the detector's
interval and threshold are programmed. EXTENT_LOG2 must hold the same
value in the top and in every slice.

3 Board and power
=================

The board must drop pwr_good at least 10 clk cycles before VDD_RB leaves
regulation, and may cut VDD_RB only after STATUS bit 1 (may cut rail) of
the top is set or pwr_good is low. VDD, VDD_RB and VSS come from the
package bumps at a 50 um pitch, with VDD_RB on at least two bumps over or
beside u_region.

4 Layout
========

The top uses metal up to M7 for signals and M8 and M9 for power. One
third of the M7 tracks across the outline is left free for the chip's own
wires to far channels. The slice instances are placed R0 and are identical
in timing and pins, so slice_id is tied at the top.

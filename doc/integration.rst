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

2 Management software
=====================

The ring carries one request at a time: the next request may be sent only
after the response to the last one has come out of ``ring_out_``. A core reset
ends any move and loses its state, so management must freeze the
rebalancer (CONTROL bit 1 of the top) and let the move complete before it
resets the core. The configuration lock should be set once the detector's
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

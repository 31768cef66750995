==========================================================
Run 01: slice synthesis and placement of the trial netlist
==========================================================

1 Tracker depth
---------------

The slice was synthesized at four tracker depths on one RTL snapshot,
with every register kept and the scan flops not yet swapped in. The
architecture takes the depth whose slice comes nearest 23,000 cells.
The table gives the counts.

=================  ======  =========  ============================
TRACKER_ENTRIES    Cells   Registers  Area with SRAMs (um2)
=================  ======  =========  ============================
24                 19,656  4,612      9,697.1
32                 20,213  4,892      9,834.6
40                 20,879  5,172      9,966.2
48                 21,619  5,452      10,104.5
=================  ======  =========  ============================

Each entry costs about 82 cells, so no depth in the range reaches
23,000 and 48 comes nearest. The RTL default is still 32, and the flow
runs the RTL default, because the testbench simulates the RTL as
written. SLVT cells were 1.7 to 3.4% of the netlist.

2 Full adder cells
------------------

The first placements met the target, until an RTL change to the counter
bank sums. Synthesis then built each half sum of four 16-bit counters as
a ripple of FAx1 cells, and the placement missed by 0.197 ns:

.. code-block:: text

   Startpoint: u_counter_banks.words_new[99]$_DFFE_PP_
   Endpoint: u_counter_banks.halves_new_high[16]$_DFFE_PP_
        5.00  238.72  219.50  395.73 v _23388_/SN (FAx1_ASAP7_75t_R)
        5.09  196.16  201.85  597.59 v _23389_/SN (FAx1_ASAP7_75t_L)
                               -197.08   slack (VIOLATED)

FAx1 is the only full adder of the library, so repair cannot size it,
and its sum output took 200 ps into 5 fF of wire. Synthesis and repair
now bar it, and the sums are built from plain gates. The table compares
the two runs on the same RTL.

=========================  ==============  ==============
Figure                     FAx1 allowed    FAx1 barred
=========================  ==============  ==============
Cells after synthesis      19,088          20,213
Area with SRAMs (um2)      9,741.5         9,834.6
Setup WNS at placement     -0.197 ns       +0.068 ns
Setup TNS at placement     -0.944 ns       0
Utilization after placing  54.1%           54.4%
=========================  ==============  ==============

3 Present placement
-------------------

The placement of the full slice RTL (tracker depth 32) meets the
placement target of -0.056 ns. Timing is at SS with ideal clocks, the
5% OCV derates and the 33 ps setup uncertainty of the SDC.

.. code-block:: text

   floorplan: core 19590.4 um2, cells, taps and macros 10503.0 um2, utilization 53.6%
   scan stitch: chain 0 on clk, 4755 flops
   scan stitch: chain 1 on ring_clk, 137 flops
   [INFO GPL-1019] Final overflow: 0.0990
   Design area 10641 um^2 54% utilization.
   [INFO GRT-9010] 93 gcell edges exceed the adjusted capacity by 93 tracks; all have free tracks.

The table gives the figures.

=========================  =============================
Figure                     Value
=========================  =============================
Cells after synthesis      20,213 (4,892 registers)
Cells after placement      26,404 (taps included)
Utilization                54.3%
SLVT share                 3.7%
Setup WNS / TNS            +0.062 ns / 0
Setup WNS at global route  +0.019 ns
Hold WNS (no tree yet)     -0.005 ns
Global route overflow      none
scan_en tree               326 cells, largest fan-out 32
=========================  =============================

The worst setup paths run from u_copy_engine.stripe0[7] to the address
of a stripe SRAM (+62 ps) and from the input chan_req_ready through 14
levels to the tracker's in_use[7] (+64 ps). A fan-out bound of 32 in
the design repair gives scan_en and the other wide nets their trees.

The same scripts run in OpenROAD as well. From the same netlist it
placed the slice at -0.005 ns (TNS -0.045 ns), 54.9% utilization and a
scan_en tree of 379 cells, and wrote the abstract LEF and Liberty.

4 Placement settings
--------------------

Two settings were compared on one grid database of an earlier RTL
snapshot. The global placement first ran with -skip_io, which also turns
off its timing weights. Repair also used the thin xp cells, which the
platform bars for pin access. The table gives the results.

=================================  ==========  =====================
Run                                Setup WNS   Crowded gcell edges
=================================  ==========  =====================
-skip_io, xp cells barred          +0.014 ns   not measured
No -skip_io, xp cells allowed      +0.044 ns   827 (872 tracks)
No -skip_io, xp cells barred       +0.034 ns   483 (497 tracks)
=================================  ==========  =====================

The flow keeps the last row. Barring the xp cells costs 10 ps of slack
and takes 40% of the crowding out of the global route. Runs repeat
exactly: the last row was run twice with the same figures.

5 Power grid
------------

The first grid placed an M5 strap at x = 82.32 um, across the end of the
SRAM supply bars at 82.336 um, where no via fits, and pdngen warned 110
times (PDN-0110). The M5 offset was moved from 0.3 to 1.116 um, which
clears every bar end of the eight SRAMs. The warnings fell to 0, and
both nets pass the power grid check.

6 Checks seen to fail
---------------------

Each check of the flow was run once on a bad input. Two SRAMs placed
over each other, an SRAM off the site grid and an SRAM outside the core
stopped the floorplan. A port left out of the pin groups stopped it
too. An SDC naming a port that does not exist made the floorplan stage
fail, and its database was deleted. An SDC without the output delays of
ring_out stopped the placement with 49 unconstrained endpoints. A chain
forced to end on the first stage of a reset synchronizer stopped the
stitch.

7 Not checked
-------------

Static IR drop, routing, the clock tree and hold repair were not run at
this stage. Timing rests on a typical-only SRAM view and is an
estimate. The utilization of 54.3% is above the 53% target because the
RTL grew after the outline was set.

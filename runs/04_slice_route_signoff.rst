==============================================
Run 04: slice clock tree, routing and sign-off
==============================================

1 Outline at 48 tracker entries
-------------------------------

The RTL default of TRACKER_ENTRIES became 48, and the outline was set
again from that netlist. The floorplan settings now derive the outline
from one figure, the standard cell area after the scan swap, at 53%
utilization (cells, taps and SRAMs over the core) and 1.5:1. The die is
rounded up to the M5 pitch in x and to two rows in y. The SRAM rows and
the east pin groups follow the new edges. The table gives both outlines.

=========================  =====================  =====================
Figure                     32 entries             48 entries
=========================  =====================  =====================
Standard cells (um2)       3,281.2                3,603.0
Taps (um2)                 130.2                  131.1
SRAMs (um2)                7,062.5                7,062.5
Die (um)                   174.528 x 117.180      177.120 x 118.800
Utilization at floorplan   52.8%                  52.9%
=========================  =====================  =====================

2 SRAM clocks
-------------

The tree builder would give the eight SRAMs a tree of their own, so
their clock pins are taken off clk before the tree is built and joined
to the register tree after it. Three ways of joining them were run.

The first joined each SRAM to the leaf net whose buffer stood nearest
its clock pin. The counter SRAMs have that pin at their north-west
corner, where no leaf buffer stands, and all four landed on one leaf
net up to 78 um away:

.. code-block:: text

   Clock clk
    480.98 source latency u_counter_banks.g_bank[0].u_sram.u_ram/clk ^
   -245.36 target latency u_bist.fail_map[0]$_SDFF_PP0_/CLK ^

The second took the leaf with a register nearest the pin, one SRAM a
leaf. Timing met, but sign-off's clock slew check failed, because an
SRAM clock pin loads 25 fF, as much as some 50 registers:

.. code-block:: text

   fail slew/func_on/TT: 99.127 ps (at most 60), u_move_state.check_stripe[28]$_SDFF_PP0_/CLK; 45 of 4975 pins over

The flow now gives each SRAM a BUFx12f of its own beside the pin, hung
on the net that drives the nearest register's leaf buffer, one level
above the registers. The table compares the three.

=============================  ============  ==========  ==========
Figure                         Leaf buffer   Leaf        Own buffer
=============================  ============  ==========  ==========
Largest SRAM clock latency     481 ps        n/k         n/k
Clock pin slew at TT (worst)   n/k           99.1 ps     37.5 ps
Pins over 60 ps at TT          n/k           45          0
Hold buffers after the tree    2,803         2,316       849
=============================  ============  ==========  ==========

The later rows also have the port buffers of section 3, which took
many of the input hold buffers, so the last column is not a like for
like comparison of the hold cost.

3 Port drivers
--------------

Sign-off's electrical check asks for a buffer at each port that
switches. After the scan stitch, every input now enters a BUFx2 and
every output leaves from a BUFx8 at its pin (966 ports, clk and
ring_clk aside). The buffers and the nets between them and their pins
are kept from repair. Without the net, hold repair put a buffer between
copy_wr_ready and its port buffer, and with only the cells kept, the
scan_en tree began on an inverter. The final check of the flow stops on
either.

Global placement first drew the output buffers towards their drivers,
up to 92 um from their pins (chan_req_data[19]), so that the slice's own
wire ran ahead of the strong driver. Each port buffer is now set in the
row at its pin, legalized and fixed before the incremental global
placement. Pins under the stripe SRAMs find theirs in the nearest
channel. The table compares the two placements on the same netlist.

=================================  ============  ==============
Figure                             Free          At their pins
=================================  ============  ==============
Pin to buffer, median              12.4 um       3.2 um
Pin to buffer, largest             92.3 um       20.3 um
Setup WNS at SS, flow, final       +0.049 ns     +0.027 ns
Hold WNS at FF, flow, final        +0.007 ns     +0.007 ns
Router markers                     0             0
=================================  ============  ==============

4 slice_id in shift
-------------------

slice_id is tied at the top and read by a clk register (channel) and a
ring_clk register (ring_channel). In shift its budget of 5.34 ns on
scan_clk broke the one-period bound between the clocks:

.. code-block:: text

   fail setup/shift/SS: -4.5597 ns (at least 0), slice_id[2] to ring_channel[2]$_DFF_P_/D

A budget on ring_clk as well, with the crossing through slice_id set
false, met setup but lost the bound that the constrained check asks for
on every crossing, and gave a hold miss of 2 ps at FF that the flow,
which reads only the functional SDC, could not see:

.. code-block:: text

   fail crossings/shift: scan_clk to ring_clk: no bound on the paths to ring_channel[0]$_DFF_P_/D ...
   fail hold/shift/FF: -0.001963 ns (at least 0), slice_id[0] to ring_channel[0]$_DFF_P_/D

The shift SDC now holds slice_id by case analysis, with its reason
written. It feeds only registers, so any value gives the same arcs,
and the functional modes time it as before.

5 Stage figures
---------------

The committed flow (make slice-views) runs from synthesis to the views
in about 1 minute on 8 threads. Timing in the table is the flow's own,
at SS and FF with 5% OCV and the SDC's uncertainty, on estimated wires
after the tree and on extracted wires after routing. Cells at
placement count the taps, the later columns do not. The table gives
the figures of each stage.

===========================  =========  =========  =========  =========
Figure                       Place      Tree       Route      Final
===========================  =========  =========  =========  =========
Cells                        28,091     25,534     26,436     26,436
Utilization                  54.2%      55.2%      55.6%      55.6%
SLVT share                   2.1%       2.3%       2.1%       2.1%
Setup WNS at SS (ns)         +0.046     +0.019     n/k        +0.027
Hold WNS at SS (ns)          n/k        +0.019     n/k        +0.019
Setup WNS at FF (ns)         n/k        +0.104     n/k        +0.118
Hold WNS at FF (ns)          n/k        +0.007     n/k        +0.007
TNS, setup and hold          0          0          0          0
Hold buffers added           n/k        1,466      737        n/k
Global route overflow        n/k        n/k        0          n/k
Router markers               n/k        n/k        0          n/k
Run time                     12 s       12 s       15 s       4 s
===========================  =========  =========  =========  =========

The tree of clk has 5,398 sinks, with a latency of 273 to 282 ps and a
skew of 9 ps by the tree builder, and the largest slew at a register
is 59.7 ps at SS. The ring_clk tree has 137 sinks and a latency of 75
ps. Global routing ends without overflow (the first routes overflowed
8,438 tracks on 5,889 gcell edges). Detailed routing on M2 to M6 ends
with no marker from the router's checker, no antenna fault and no
wiring fault, with these lengths by layer:

.. code-block:: text

   M2      30343.63um    12%
   M3      67251.62um    26%
   M4      43232.47um    17%
   M5      52927.77um    21%
   M6      57499.27um    22%

6 Sign-off
----------

Sign-off ran on the final layout (buffers fixed at their pins) with
--only slack, clocks, electrical, sdc, constrained, exceptions,
placement, macros, grid, routing, antenna, power, ir, drc, lvs and
equiv, in 13 minutes on 8 cores. Every item of these checks passes. The
only failures are their pending rows, which must now be removed:

.. code-block:: text

   FAIL  slack        54 of 55 items passed, 241 s
           fail pending/*: nothing fails under the pending row slice:slack: remove the row
   figures: die_area_um2=21042 core_area_um2=20407 cell_area_um2=4162.6 wire_length_um=2.5096e+05 power_mw=52.526 period_ns=1.111 setup_slack_ns=0.029639 hold_slack_ns=0.005986

The table gives the figures.

===========================  ==================================
Figure                       Sign-off
===========================  ==================================
Setup slack, func_on         +0.030 ns (SS)
Setup slack, func_off        +0.032 ns (SS)
Setup slack, shift           +0.400 ns (SS)
Hold slack, every mode       +0.006 ns (FF), +0.019 ns (SS)
Clock latency (mean, SS)     0.251 ns
Clock skew                   0.025 ns
Port skew                    0.009 ns
Clock pin slew at TT         40.6 ps (limit 60)
Utilization                  55.6%
Placed cells                 26,436
Wire length                  250,961 um, 277,719 vias
Router violations            0, no open or short
Power (workload, TT)         52.5 mW, 46.4 mW of it in SRAMs
IR drop, VDD and VSS         0.342% (limit 0.6), 2.4 mV
DRC                          0 markers beyond the stock rules
LVS                          pass (SRAMs as black boxes)
Equivalence                  pass, with scan_en at 0
===========================  ==================================

Hold at FF keeps 6.0 ps beyond the 8 ps uncertainty, the margin asked
for flat timing. The worst IR drop lies at the stripe SRAM
u_copy_engine.u_buffer0.u_high.u_ram.

7 Not checked
-------------

The SRAMs have a typical view only, so paths through them and their
power are estimates. The DRC deck ran on 44 of the die's 216 windows.
The kit has no antenna rules, so the antenna check has nothing to
judge. Flat timing with the top was not run. The four-state simulation,
the scan shift simulation and the bench, coverage and mutant checks
were not part of these runs. Run times are from a shared machine.

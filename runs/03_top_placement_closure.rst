=======================================
Run 03: top placement within the target
=======================================

The top was placed with the slice's placed abstract (SS view of
13:57, 174.096 x 116.1 um) and a netlist that keeps ``rbl_region`` as a
module (6,325 cells, 1,359 registers, ``region_pass`` kept). Timing is
at SS with 5% OCV and 33 ps setup uncertainty, scan flops and clock
gates in, with ideal clocks. Each placement took 40 to 60 s on 4
threads.

Timing by mode
--------------

The flow had timed every mode's paths against the core clock. With
test_mode and scan_en free at an input delay of 0, the slices' setup
on these pins (802 and 822 ps) left no time for the 700 um from the
west edge::

    scan_en   -> u_slice4/scan_en     -417.0
    test_mode -> u_slice4/test_mode   -239.1

Both are static at speed and held by case analysis in every sign-off
mode. The placement now builds their trees with the ports free and
then reads the case analysis of func_on before setup repair. In shift
the tester holds rst_n and ring_rst_n inactive, so top_shift.sdc holds
them too. Before, rst_n reached every register's reset logic through
the bypass and missed its 1111 ps bound by 105 ps in shift.

Crosstalk cures and wire estimate
---------------------------------

Repair added 23,000 buffers to 6,300 cells, 6,100 of them in the
11.66 um channels, and global routing overflowed (99,312). Without any
repair the same placement overflowed by 44 only, so the buffers were the
cause. Three causes were found and taken out in turn.

The router's repair also buffers nets into and over hardened blocks
against crosstalk, which no limit asks for. Turned off in the tools'
hook for this stage, this alone removed about 11,000 cells.

Signal wires were estimated on M4 and M5. A crossing runs on M7, at
half the RC, so repair saw twice the delay and strung small repeaters
every few tens of um::

    rebuffer17275/Y (BUFx3_ASAP7_75t_SL)  35.8  928.8
    rebuffer17276/Y (BUFx2_ASAP7_75t_L)   49.0  977.7
    rebuffer17277/Y (BUFx3_ASAP7_75t_L)   43.8 1021.5

They are now estimated on M6 across and M7 up. The long-wire limit of
repair went from 300 to 600 um.

Buffers at the spine's edge
---------------------------

The remaining channel buffers followed one pattern. A slice output on
the far edge of a south-row slice, or a port feeding the far row, was
buffered part way over the slice, and legal placement moved that buffer
to the nearest row, in a channel. A port net that needs no buffer at
all was still given two, for margin::

    copy_rd_data[5] (in)               32.4  260.8   93.4
    u_slice0/copy_rd_data[5]                 284.1   43.1

Every crossing is now one wire. Each slice output with loads across the
spine or along it gets a BUFx12f at the spine's edge at the pin's x,
and each far-edge slice input driven from the spine gets one above its
pin. A crossing whose slew is within 288 ps (port nets, and the wires
from the pins to these buffers) is kept from repair. This gave 2,903
output and 1,064 input buffers and 1,837 kept crossings.

Rows
----

The last overflow lay where cells piled up. The top registers, fenced
at the west end, lined its east edge with their outputs to the region,
so they now float. Buffers at the spine's edge under the region spilled
into the top of the channel below its centre. The channel rows now stop
35 um short of the spine, and the west and east margins beside the
slice rows have no rows. The placement density went from 0.45 to 0.30.

The table gives the figures at each step.

==================================  ========  ========  =======  ======
Run                                 Cells     Overflow  WNS ns   TNS ns
==================================  ========  ========  =======  ======
Committed flow, real view           25,730    99,312    -0.417   -6.86
As the fourth row, cures on          28,574    78,883    -0.047   -0.50
As the fourth row, M4 and M5        20,341    19,879    -0.120   -1.56
Mode, cures off, M6 and M7          17,415    18,078    -0.002   -0.00
Output slew limit added             18,590    39,394    n/k      n/k
Port crossings kept                 17,065    15,256    -0.021   -0.02
Buffers at the spine's edge         15,113     1,132    +0.018    0.00
Side rows removed                   15,298     1,049    -0.024   -0.04
Top registers free                  15,440       489    -0.031   -0.12
Channel ends cleared, density 0.30  15,259       102    -0.051   -0.10
==================================  ========  ========  =======  ======

Overflow above 80,000 is a floor, since the report lists 20,000 edges,
and n/k marks a figure that was not kept.
The rows up to "Mode, cures off" ran before the output slew limit and
the M7 bands' move. Runs differ by a few hundred of overflow from one
small change to the next, so the last three rows are not ranked finer
than that.

Tried and dropped
-----------------

Rows only in the spine left the slices' weak outputs unrepaired until
legal placement, and buffers moved by up to 190 um (WNS -0.375 ns,
9,188 overflow along the spine beside the region). Strong buffers in
the north and south margins, fenced from other cells, filled the
margins with the turns of trees that ran along them (18,000 to 41,000
overflow in the south margin). Channel rows cut to a 3.9 um strip and a
second design repair after legal placement were both worse.

Final figures
-------------

The figures of the committed flow (``make synth-top`` then ``make
top-place``) are given in the table.

================================  ===============================
Figure                            Result
================================  ===============================
Cells after repair                15,259 (6,325 synthesized)
SLVT share                        7.7%
Spine use (cells and taps)        1.9% of the free core
Setup WNS, TNS (func_on)          -0.051 ns, -0.103 ns
Setup WNS, TNS (func_off)         -0.051 ns, -0.103 ns
Setup WNS (shift)                 +0.636 ns
Hold WNS (all modes, ideal)       -0.003 ns
Global route overflow             102 on 77 gcell edges
M7 kept for the chip              3,950 of 11,750 tracks (33.6%)
Run time, floorplan to placement  48 s
================================  ===============================

The worst paths are rst_n into u_slice4 (-51 ps) and u_slice3 (-30 ps),
where the slice's view asks 744 to 819 ps of setup, and copy_wr_ready
into u_slice3 (-10 ps, 427 ps of setup). scan_out meets its functional
budget of 555 ps in func_on (scan_out[8] +67 ps, from u_slice4), and
every scan port meets 5 ns in shift.

Open
----

Global routing still overflows by 102, mostly at the top of the channel
below the region's centre (x 370 to 380 um) and beside the spine's
bottom edge at x 550 um. The placement fails its verdict on that. Output
ports get no buffer of their own, which sign-off's electrical check asks
for, and a buffer at each south edge port needs a row in the margin.
The figures rest on the slice's abstract and were taken with ideal
clocks, so they are estimates. Hold was not repaired.

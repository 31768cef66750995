=====================================================
Run 08: the top with the frozen RTL, timing closed
=====================================================

The RTL of 1e20254 (BIST guard, completion window and spare clear in
the slice, MOVE_ACK rule and one enable register for each clamp group
at the top) was taken through both flows with the settings of Run 07.
The slice routed with +0.053 ns setup at SS and +0.007 ns hold at FF by
the router's own extraction, and its sign-off checks of timing, clocks,
constraints, crossings, structure and placement passed (setup +0.060 ns,
hold +0.006 ns). The top's runs below each went from placement to GDS,
and were judged by sign-off's slack and electrical checks alone.

1 First top with the new RTL
============================

Sign-off read ten setup misses, two hold misses and 32 slew misses::

    fail setup/func_on/SS: -0.019117 ns, scan_in[8] to u_slice4/scan_in[0]; 10 of 6501 endpoints miss
    fail hold/func_on/FF: -0.011807 ns, chan_req_ready[7] to u_slice7/chan_req_ready; 2 of 6477 endpoints miss
    fail slew/func_on/SS: 32 pins over; worst spine_edge4431/A 0.4017 ns

The third worst path left a clamp group's enable register and reached
u_slice4/move_cmd_stripe[1] 612 ps later, against the 540 ps that the
slice budget leaves the top. Of that, 83 ps lay in two broadcast
buffers on the enable net itself::

    u_clamp_cmd.u_pass/Y (OR2x6_ASAP7_75t_SL)       0.9576
    broadcast_trunk11421/Y (BUFx12f_ASAP7_75t_R)    0.9930
    broadcast11418/Y (BUFx12f_ASAP7_75t_R)          1.0414
    u_clamp_cmd.g_bit[1].u_and/Y (AND2x4_ASAP7_75t_L) 1.0969

The placement's broadcast step took every net driven from the clamp
band to more than one slice column for a clamp output. The band
straddles the two middle columns, so the enable nets, whose loads are
all in the band, were split by column too. The step now takes only the
clamp gates' outputs.

The misses from ports (scan_in at the west edge into u_slice4 and
u_slice5, copy_wr_ready into u_slice2) lay in the clock. The input delay
counts from the late arrival of the reference register (821 ps) and the
slice pin is captured on the early arrival, so the 5% derate spread the
two by about 80 ps over the 16-level tree.

2 Trials
========

Each trial changed the flow settings named in the table and was run
from placement to GDS. The table gives sign-off's figures.

===================================================  =========  ========  =========
Trial                                                Setup SS   Hold FF   Slew pins
===================================================  =========  ========  =========
First top with the new RTL                           -0.019     -0.0118   32
LVT tree of x12 and x16 buffers, clusters of 60 um   -0.023     +0.017    13
Timing and repair read as sign-off reads them        not run    not run   not run
  (the router's own aim)
LVT tree and enable nets without broadcast buffers   -0.0002    +0.0070   64
The same, routed repair aiming at 20 ps of setup     +0.0031    +0.0070   55
===================================================  =========  ========  =========

The LVT tree reached the registers at a mean of 649 ps in place of
796 ps, so less latency was spread by the derates and hold at FF met.
The router's sign-off aim made repair string inverters of one and two
fingers on the ring's address paths, grew the top from 20,910 to 28,140
cells and left a global route overflow of 16, so it was stopped before
sign-off. With the enable nets unbuffered one port path was left 0.2 ps
short. The router's extraction read the routed setup about 16 ps above
sign-off, so the routed repair now aims at a margin of 20 ps, and setup
and hold then met in every mode.

3 Open
======

The slews over the limit move with each route and lie on long wires in
the spine (the inputs of spine-edge buffers), on the inputs of output
port buffers, on crossings into u_slice3 and on the scan enable inside
the region. The router's extraction reads them within the limit.

Not run on these trials: the ir, drc, lvs, routing, grid and antenna
checks, and the own checks. They ran in the whole sign-off that
followed (runs/README.rst).

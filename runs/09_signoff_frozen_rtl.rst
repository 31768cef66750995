=================================================
Run 09: whole sign-off of the frozen RTL
=================================================

One ``make signoff`` ran on a clean checkout of de541d3, whose RTL is
that of the freeze (1e20254). It built the slice from its RTL to GDS and
its views, ran the sign-off command on the slice with ``--record``, built
the top to GDS, ran the sign-off command on the top, wrote the top's
views and ran the own checks, one after the other. The slice's part took
about 17 minutes, the top's about 65.

1 Slice
=======

The slice passed every check that judges it, in all three modes and at
the slow, typical and fast corners::

   SIGNOFF PASS slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

=========================  ==================  ==================
Figure                     Run 06              Run 09
=========================  ==================  ==================
Synthesized cells          20,814              21,111
Setup slack (SS, func_on)  +0.030 ns           +0.060 ns
Hold slack (FF)            +0.006 ns           +0.006 ns
Utilization                55.6%               55.6%
IR drop                    0.342%              0.454% (limit 0.6%)
Power at the workload      52.5 mW             52.6 mW
Coverage, lines/branches   100% / 99.4%        100% / 99.4%
Mutants, all/control       86.7% / 75.0%       90.0% / 80.0%
=========================  ==================  ==================

2 Top
=====

The top passed 27 checks and is open on two, both rows of
signoff/pending::

   OPEN  electrical   10 of 19 items passed
         fail slew/func_on/SS: 55 pins over; worst spine_edge4947/A 0.4204 ns (at most 0.32)
   OPEN  ir           1 of 3 items passed
         fail drop/VDD: 2.3493 % (at most 1.8), 16.4 mV at u_slice4 (665.28, 68.397)
         fail drop/VSS: 2.2063 % (at most 1.8), 15.4 mV at u_slice7 (98.928, 68.013)
   SIGNOFF OPEN top (not signed off): 27 passed; open: ir, electrical

=========================  ==================  ==================
Figure                     Run 06              Run 09
=========================  ==================  ==================
Setup slack (SS)           -0.184 ns           +0.003 ns
Hold slack (FF)            -0.0004 ns          +0.007 ns
Pins over the slew limit   123 (625 ps)        55 (420 ps)
Legal placement            5,054 faults        clean
IR drop VDD, VSS           6.26%, 7.31%        2.35%, 2.21%
Power at the workload      425 mW              427 mW
Cells over both levels     --                  175,538
=========================  ==================  ==================

Setup and hold now pass in every mode at every corner, and so do the
clock, placement, routing, DRC, LVS, equivalence and crossing checks.
The top's global route left 7 overflowing edges, which detailed routing
cleared with no marker.

3 Own checks
============

The own checks ran on the same tree after the sign-off command. Their
results are given in the table.

=====================  ==================================================  ======
Check                  Result                                              Status
=====================  ==================================================  ======
region-off             6 four-state runs (unpowered and powered, 3 seeds)  pass
scan-shift-slice       2 chains flushed through, 5,677 shift cycles        pass
scan-shift-top         18 chains flushed through, 5,677 shift cycles       pass
floorplan-slice        utilization 54.4% at placement, pins, macros,       pass
                       layers and chains
floorplan-top          channels 11.664 um, M7 kept 33.5%, pins, layers,    pass
                       chains
flat-timing            setup +22.0 ps (SS), hold +18.2 ps (SS) and         fail
                       -12.2 ps (FF, 99 endpoints) in func_on, func_off
                       and shift
ir-region-off          VDD 1.691% at peak (limit 1.80%), estimate          pass
layout-targets         utilization 55.6%, SLVT 2.9% (slice) and 4.6%       pass
                       (top), channels 11.66 um
=====================  ==================================================  ======

The layout-targets script skips the clock slew measure at both levels,
because no SDC sets set_max_transition -clock_path; sign-off's clocks
check holds the clock pins' slew instead (38.9 ps at the slice, 19.9 ps
at the top).

The flat hold miss at FF lies on the copy read data (99 endpoints, 66
of them at u_slice3). The input delay counts from the top registers'
mean arrival at FF (347 ps), and the slice's flops are clocked at
406 ps, so the slices sit 59 ps behind the top's mean at the fast
corner while the tree stage holds them within 30 ps at the slow one.
The top's check, which times the slice by its view, reads these paths
+7 ps. Balancing the slices at the fast corner as well, or a hold
margin on the port paths into them, is the next step.

4 Not run
=========

The faults check has no [[fault]] list, and no [[rebuilt]] view is
named, so neither applies.

=================================================
Run 12: flow and sign-off wire parasitics
=================================================

Run 09 left the top open on slew at 55 pins (SS), while the router's
own repair on its extraction had read them within the limit. This run
compares, net by net, the wire values that the flow uses (the estimate
from set_layer_rc, and the router's extraction in final.spef) with
sign-off's extraction of the same layouts, and sets the flow's layer
values from it. The layouts are those of run 09 (release build), the
slice and the top, each with sign-off's SS.spef.

The comparison was made by scripts/parasitic_correlation.py::

   scripts/parasitic_correlation.py \
       --layer-rc $FLOW_HOME/platforms/asap7/setRC.tcl [--layer-rc flow/common/platform.tcl] \
       --level slice build/slice/final.def build/slice/final.spef SIGNOFF/slice/parasitics/SS.spef \
       --level top   build/top/final.def   build/top/final.spef   SIGNOFF/top/parasitics/SS.spef

It reads each net's wire length by layer and its vias from the DEF and
its total resistance and capacitance (couplings included) from both
SPEF files. For each layer it samples the 20 longest nets with at least
80% of their wire on that layer, and it fits one resistance and one
capacitance per um for each layer over every net of 20 um or more
(3,856 in the slice, 12,994 at the top), the vias being counted at the
platform's values.

1 Totals per net
================

The router's extraction and sign-off's agree closely on each net's
totals. Over the same nets the platform's layer values put too much
resistance on the top's wires and too much capacitance on the slice's.
The ratios to sign-off, summed over the nets of each level, are given
in this table.

==================================  =========  =========  =========  =========
Ratio to sign-off                   Slice C    Slice R    Top C      Top R
==================================  =========  =========  =========  =========
Router's extraction (final.spef)    1.052      0.985      1.039      0.994
Estimate, platform values           1.091      1.067      1.007      1.129
Estimate, fitted values             0.998      0.993      0.992      1.000
==================================  =========  =========  =========  =========

A few of the sampled nets, with capacitance in fF and resistance in ohm
(flow's extraction, sign-off's, and the estimate at the platform's
values):

=====  ==================  ======  ======  ======  ======  ======  ======  ======
Layer  Net (top)           um      C flow  C s/o   C est   R flow  R s/o   R est
=====  ==================  ======  ======  ======  ======  ======  ======  ======
M2     net11479            194.8   34.66   30.13   35.87   6560    6592    9754
M3     spine_edge5688      172.8   22.06   20.70   27.72   5542    5564    6387
M4     broadcast_trunk...  242.5   41.29   39.61   45.00   5153    5194    5625
M5     spine_edge5666      168.7   26.25   25.11   29.47   3438    3449    3552
M6     broadcast_trunk...  231.4   43.48   41.91   40.51   3504    3531    3555
M7     net15010            213.2   27.68   27.11   32.56   2803    2810    2812
=====  ==================  ======  ======  ======  ======  ======  ======  ======

2 Layer values
==============

The median ratios over each layer's sample and the fitted values per um
are given in the next table for the top (R in ohm/um, C in fF/um). The
slice has no M7 wire, and its M2 sample holds 4 nets.

=====  =========  =========  =======  =======  =======  =======  =======
Layer  C flow/so  R flow/so  c plat.  c s/o    r plat.  r s/o    r s/o
                                      (top)             (top)    (slice)
=====  =========  =========  =======  =======  =======  =======  =======
M2     1.163      0.994      0.1845   0.1528   46.23    29.88    30.80
M3     1.099      0.997      0.1540   0.1082   36.33    31.39    32.08
M4     1.078      0.996      0.1894   0.1645   20.31    18.18    18.47
M5     1.032      0.996      0.1716   0.1368   19.30    19.09    19.16
M6     1.021      0.993      0.1761   0.2019   11.86    11.97    11.95
M7     1.024      0.995      0.1470   0.1673   12.53    12.54    --
=====  =========  =========  =======  =======  =======  =======  =======

The fit over both levels together gives the values now set by
flow/common/platform.tcl for every estimate of both levels.

=====  ================  ===============
Layer  R (kohm/um)       C (fF/um)
=====  ================  ===============
M2     2.98789E-02       1.52871E-01
M3     3.14667E-02       1.10499E-01
M4     1.81923E-02       1.65674E-01
M5     1.91201E-02       1.35856E-01
M6     1.19722E-02       1.99211E-01
M7     1.25376E-02       1.67659E-01
wire   2.13540E-02       1.66492E-01 (set_wire_rc -signal, vias included)
=====  ================  ===============

Resistance per layer now matches sign-off's within 0.4% in the samples
of both levels. Capacitance sums match within 1%, but the medians of
single-layer samples still spread from 0.80 (slice M3) to 1.48 (slice
M6), because a wire's capacitance depends on its neighbours, which one
value per layer cannot follow.

3 Slew at the ends of long nets
===============================

Equal totals did not give equal slews. The run 09 top was timed by the
flow's timer once with final.spef and once with sign-off's SS.spef (top
SDC, test controls free). Of the 91 pins that sign-off read over 300 ps,
the flow's extraction read them at 0.80 to 1.05 times sign-off's slew,
median 0.99. The low ratios are at the ends of the long crossings and
edge nets:

===========================  ===========  ===========  ======
Pin                          Sign-off     Flow         Ratio
===========================  ===========  ===========  ======
spine_edge4947/A             420.6 ps     386.4 ps     0.919
u_slice3/copy_rd_data[35]    401.4 ps     327.5 ps     0.816
output17153/A                375.9 ps     321.0 ps     0.854
u_slice3/chan_cpl_data[0]    370.7 ps     320.8 ps     0.865
output16638/A                332.1 ps     275.7 ps     0.830
===========================  ===========  ===========  ======

On spine_edge4947's input net the totals agree (59.0 against 58.8 fF,
5,611 against 5,580 ohm), but sign-off's extraction puts 51% of the
capacitance in couplings and merges the wire into 57 resistors, the
router's 43% in 132. The slew at the far end follows how resistance and
capacitance are spread along the wire, which no layer value moves. The
ECO stage (run 13) therefore repairs slew on the router's extraction
with a margin that covers the 0.80 ratio (to 240 ps at the top, to 80%
of each limit in the slice).

Two further causes were found. The router's repair after detailed
routing runs in the main mode, whose case analysis holds scan_en at 0,
and the timer then gives the scan enable tree no slew (146 ps at
u_region/load_slew13212/A, where the same extraction with scan_en free
reads 370 ps). And placement keeps 131 crossings over the slices from
repair (set_dont_touch) where their estimate was within 288 ps, so no
later repair could buffer them.

4 Not checked
=============

The comparison is at SS only (sign-off's three SPEF files are one
extraction). Via resistance was taken at the platform's values and not
fitted. The per-layer capacitance of short slice nets was not split by
neighbour density.

===============================================
Run 10: slice views against flat timing
===============================================

Run 09's own flat timing read hold -12.2 ps at FF on 99 endpoints, the
copy read data into u_slice1 to u_slice3, where sign-off's top check,
which times each slice by its Liberty view, reads +7.0 ps. The worst
paths were timed both ways in sta on Run 09's layouts to find which of
the two is wrong. No layout was rebuilt for this run, and every figure
below is on Run 09's routed top and slice.

1 Cause
=======

1.1 One path both ways
----------------------

The path from copy_rd_data[418] into u_slice3/rd_data[34] was timed at
FF in func_on, once with the slice's fast view and once flat, both on
sign-off's extraction of the two levels. With the view, the top's net
from the input buffer to the slice pin carries 74 ps of wire::

     28.22   10.66   13.51  379.87 ^ input15355/Y (BUFx6f_ASAP7_75t_R)
           247.37   74.45  454.32 ^ u_slice3/copy_rd_data[34] (rbl_slice)

In Run 09's flat check the same net carried nothing, and the slice's
input buffer saw the driver's own slew::

     28.61   10.44   14.14  363.69 v input15355/Y (BUFx6f_ASAP7_75t_R)
             10.44    0.00  363.69 v u_slice3/input2546/A (BUFx2_ASAP7_75t_L)

The flat session reads the top's SPEF and each slice's SPEF by
``read_spef -path``. The top's network of a net that reaches a slice pin
ends at that hierarchical pin, and the slice's network of the port's net
begins there. The timer joins neither, so the cells on the far side of
the pin are loads outside the network, with no wire delay and no slew
degradation. The annotation check counts drivers only, and every driver
had a network, so it passed. On Run 09's top, 7,597 nets reach 7,744
slice pins in this way, the clock of every slice among them.

The terms of the path are compared in the table below. The flat session
before the fix and after it both read sign-off's extraction here, while
Run 09's own check read the flow's and gave -12.2 ps on the same
endpoint. The input delay counts from the register nearest the mean
clock arrival, which flat timing picks among the slices' flops too, so
the reference differs by 1 ps between the two analyses. Times are in
ps.

=========================================  ===========  ===========  ===========
Term                                       View         Flat before  Flat after
=========================================  ===========  ===========  ===========
Reference register, early arrival          363.6        355.6        362.7
Wire into the slice (top and slice side)   74.5         0.0          74.5
Slice input buffer to flop D               in the view  46.2         56.7
Clock at the slice's root buffer input     277.4 (pin)  271.7        277.8
Clock at the flop, late                    in the view  417.7        426.3
Hold arc (view) or flop hold time          87.0         8.0          -5.0
Slack                                      +81.9        -15.7        +80.8
=========================================  ===========  ===========  ===========

The clock lost its crossing wire in the same way, 6 ps at u_slice3 and
35 ps at u_slice7. The data lost the whole crossing wire, and the slow
edge that it brings to the slice's input buffer, which adds 10 ps
behind it. Where the crossing wire is long, as into u_slice3, flat
timing read hold about 95 ps too low. Setup read too high in the same
way, +22.0 ps in Run 09's check against +5.2 ps now at SS in func_on.

1.2 The slice's view
--------------------

The other candidates were measured on the worst path of the view, from
copy_rd_data[959] into u_slice7 at FF:

* Clock tree inside the slice. Flat after the fix, the flop's clock
  comes 153.5 ps after the slice's root buffer input (late), and the
  data reaches D 46.9 ps after the slice's input buffer (early). With
  the flop's 8.0 ps of hold that gives 114.6 ps, and the view's hold
  arc at the same slews is 114.8 ps.
* Parasitics. Sign-off's extraction is one file for all three corners
  (SS.spef, TT.spef and FF.spef are equal), since ASAP7 has one set of
  extraction rules. A view session that extracted the database again
  with the platform's via resistances wrote a SPEF equal to the flow's
  final.spef, because the router's extraction already counts the vias.
  The router's and sign-off's extractions differ net by net (1.51 fF
  against 1.47 fF on the slice's copy_rd_data[34] net), which moved the
  top's slack by about 1 ps.
* Input slew. The view's tables reach 319 ps, the pins' slew limit,
  and the longest crossing (into u_slice3, above) brings 247 ps at FF.

The view agrees with flat timing within 1.2 ps on this path (+6.4 ps
in sta, +7.0 ps in sign-off's check, against +5.2 ps flat), and within
2.6 ps on the worst endpoints of every mode (section 3). The slice's view generation was therefore left as it
was.

The slices' flops are clocked 64 ps after the reference register at FF
(426.3 against 362.7 ps above), while the tree stage holds them within
30 ps at SS. The view carries that lateness into the top's hold repair,
which is why the port paths hold in both analyses, so no balancing at
FF was added to the tree stage.

2 Fix
=====

Flat timing now writes, for each top net that reaches a slice pin, one
network made of the top's part and the slice's port net under the
instance, joined at the pin, and reads it after the two SPEFs and again
after the top's SPEF is read a second time. Coupling capacitance of a
joined net is grounded, as the timer reads it by default. The session
stops when no net reaches a slice pin, when the slice's SPEF holds no
port net or ends inside a net, and when one slice net joins two ports.
It reports the count::

    flat timing: 7597 nets joined at 7744 slice pins, 0 slice pins without a net inside

Flat timing also reads sign-off's extraction of each level at the
session's corner (``build/signoff/top/parasitics`` and
``build/signoff/slice/parasitics``) in place of the flow's final.spef,
so that it meets sign-off's check on the same wires. ``make signoff``
writes them before the own checks run, and without them the check
fails on the missing file. The power session of the region-off IR check
still reads the flow's extraction.

The joining was seen to stop a func_on session at FF, with exit 1, on a
slice SPEF whose port lines were removed (``holds no port net``). Its
SPEF reader, run alone in tclsh on a slice SPEF cut short, stopped with
``ends inside a net``.

3 Results
=========

The worst slack of each mode is given in the table below, by the views
(sign-off's top check of Run 09) and flat, before the fix (Run 09's own
check, on the flow's extraction) and after it (on sign-off's). Setup is
at SS and hold at FF, in ps.

=========  ==========  ==========  ==========  ==========  ==========  ==========
Mode       Setup view  Setup flat  Setup flat  Hold view   Hold flat   Hold flat
                       before      after                   before      after
=========  ==========  ==========  ==========  ==========  ==========  ==========
func_on    +3.1        +22.0       +5.2        +7.0        -12.2       +4.4
func_off   +3.1        +22.0       +5.2        +7.0        -12.2       +4.4
shift      +522.7      +492.4      +522.7      +7.0        -12.2       +4.4
=========  ==========  ==========  ==========  ==========  ==========  ==========

In func_on and func_off the worst setup path both ways is scan_in[8]
into u_slice4's first scan flop (u_reset_sync.stage1), and in shift it
is the same top register path (u_top_regs.hit[11]). The worst hold path
is the copy read data into u_slice7 in every mode. The view and flat
timing now agree within 2.6 ps on these, against 19 ps before. Flat hold
at SS is +28.5 ps, on a path inside u_slice0 that no view shows, and
setup at FF is +196.0 ps in the functional modes.

The six flat sessions took 13 minutes with two at a time, of which
about half a minute a session goes to joining the nets.

4 Region-off power and drop
===========================

The power session of the region-off IR check read the two levels in the
same way, so each driver of a crossing net switched only its own side of
the wire. A driver in the top lost the slice's port net behind the pin,
and a driver inside a slice lost the whole top-side wire out of the
slice. The joining now lives in ``scripts/spef_join.tcl``, which flat
timing and the power session both source. The power session joins the
nets of the flow's extraction, reads them again after the mode's SDC
files, and prints the power of the crossing nets' drivers.

Flat timing was checked unchanged by the move. The func_on session at
FF on Run 09's layouts, with sign-off's extraction, joined 7,597
nets at 7,744 slice pins before and after it, wrote the same joined
SPEF byte for byte, and gave the same figures and reports::

    flat timing: func_on   FF      196.0        0.0      0       4.4        0.0      0  pass

The power session and the drop were run on Run 09's layouts. The power
before the fix was taken by the same session with the joined nets left
unread, and it repeated Run 09's own check exactly (261.9 and 7.9 mW).
The table below gives the figures at the typical corner.

==================================  ==========  ==========
Figure                              Before      After
==================================  ==========  ==========
Drivers of crossing nets (7,597)    4.75 mW     5.53 mW
Slices, cells and SRAMs             261.9 mW    262.5 mW
Top always-on cells                 7.9 mW      8.2 mW
Total on VDD                        269.8 mW    270.6 mW
Drop at peak power                  10.65 mV    10.69 mV
Drop at peak power, % of 0.63 V     1.691%      1.696%
Drop at 1.25 times peak             2.114%      2.120%
==================================  ==========  ==========

The drivers gain 0.78 mW and the total 0.85 mW. The other 0.07 mW is
in cells that drive no crossing net, most likely the loads behind each
pin, which now see the slower edge of the whole wire. This was not
broken down further. Each slice draws between 0.05 and 0.09 mW more. The drop stays within the top's 1.8%, with the worst point still
at u_slice4. The figures remain estimates, since the activity is stated
rather than taken from a workload and the SRAMs have typical views only.

The power session was seen to stop with exit 1 on a slice SPEF cut off
inside a net, where the timer's own reader refused it, and on a slice
SPEF whose port lines were removed::

    Error: 1670 build/scratch/slice_cut.spef line 900001, syntax error
    FAIL region-off power: build/scratch/slice_noports.spef holds no port net

The shared reader, run alone in tclsh on the cut SPEF, stopped with
``ends inside a net``.

5 Not run
=========

The top was not laid out again, because neither its flow nor the
slice's views changed. Sign-off's top slack figures above are those of
Run 09, and the flat sessions read Run 09's sign-off extraction of both
levels. After the move of the joining into its own file, only the
func_on session at FF was run again, and the other five were not. The
drop before the fix is that of Run 09's own check, and was not run
again.

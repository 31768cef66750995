==========================================
Tisza-RBL Run Records
==========================================

Each run that decided something has a record in this folder with its
report lines, the diagnosis, the fix and the figures before and after.
Timing is at SS (0.63 V, 100 C) with 5% OCV derates and the
specification's uncertainty, with ideal clocks before the clock tree.
Every figure that includes an SRAM path rests on the SRAMs' typical-only
timing view and is an estimate.

1 Table of runs
===============

The table gives each run's stage reached and its main figures. Hold is
the worst hold slack (before any hold repair for placement runs, at the
fast corner for routed runs), overflow the global route overflow, and
DRC the router's marker count (a dash where the stage was not reached).

===  =====  ==================  =========  ========  =========  ========  =====  ==================  ==================================
Run  Level  Stage reached       WNS (ns)   TNS (ns)  Hold (ns)  Overflow  DRC    Cells / area        Record
===  =====  ==================  =========  ========  =========  ========  =====  ==================  ==================================
01   slice  placement           -0.197     -0.944    --         --        --     19,088 synthesized  01_slice_trial_placement.rst
                                                                                 (FAx1 allowed)
01   slice  placement           +0.062     0         -0.005     0         --     26,404 placed,      01_slice_trial_placement.rst
                                                                                 54.3% utilization
02   top    placement           -0.288     -5.17     --         92,738    --     27,364 placed       02_top_first_placement.rst
03   top    placement           -0.051     -0.103    -0.003     102       --     15,259 placed       03_top_placement_closure.rst
04   slice  sign-off (routed)   +0.030     0         +0.006     0         0      26,436 placed,      04_slice_route_signoff.rst
                                                                                 55.6% utilization
05   top    routed, extracted   -0.025     -0.105    +0.005     4         0      17,045 after the    05_top_route.rst
                                                                                 clock tree
06   slice  whole sign-off      +0.030     0         +0.006     0         0      20,814 synthesized  06_signoff_both_levels.rst
                (PASS)
06   top    whole sign-off      -0.184     -3.849    -0.0004    --        0      6,381 synthesized   06_signoff_both_levels.rst
                (OPEN)
07   top    routed, sign-off    -0.039     --        -0.0010    5         0      20,910 after the    07_top_layout_closure.rst
                slack only                                                       clock tree
08   top    routed, sign-off    +0.003     0         +0.007     7         0      19,208 after the    08_top_timing_closure.rst
                slack only                                                       clock tree
09   slice  whole sign-off      +0.060     0         +0.006     0         0      21,111 synthesized  09_signoff_frozen_rtl.rst
                (PASS)
09   top    whole sign-off      +0.003     0         +0.007     7         0      6,678 synthesized   09_signoff_frozen_rtl.rst
                (OPEN)
10   both   flat timing only    +0.005     0         +0.004     --        --     layouts of run 09   10_view_correlation.rst
                (run 09)
11   top    routed, sign-off    -0.020     --        +0.008     3         0      layouts before the  11_top_ir_third_attempt.rst
                ir and slack                                                     ECO stage
12   both   parasitics only     --         --        --         --        --     16,850 nets         12_parasitic_correlation.rst
                                                                                 compared
13   slice  ECO, sign-off       +0.051     0         +0.006     0         0      26,340 after the    13_eco_stage.rst
                slack only                                                       ECO
13   top    ECO, sign-off       +0.003     0         +0.014     3         0      22,273 after the    13_eco_stage.rst
                slack only                                                       ECO
13   top    ECO with split      +0.010     0         +0.014     3         0      9 runs split        13_eco_stage.rst
                (slack only)
14   top    trial, sign-off     +0.009     0         +0.019     0         0      22,585 after the    14_closure_signoff.rst
                (slack, slew)                                                    ECO
14   slice  whole sign-off      +0.051     0         +0.006     0         0      21,092 synthesized  14_closure_signoff.rst
                (PASS)
14   top    whole sign-off      +0.009     0         +0.019     0         0      6,672 synthesized   14_closure_signoff.rst
                (PASS)
15   slice  release 1.1 patch,  +0.051     0         +0.006     0         0      1 cell added,       15_release_1_1_eco.rst
                whole sign-off                                                   26,341 placed
                (PASS)
15   top    release 1.1, whole  +0.009     0         +0.019     0         0      released layout,    15_release_1_1_eco.rst
            sign-off (PASS)                                                      0 cells changed
16   slice  release 2.0, whole  +0.048     0         +0.011     0         0      270 spare cells,    16_release_2_0_respin.rst
            sign-off (PASS)                                                      26,512 final
16   top    release 2.0, whole  +0.018     0         +0.014     4         0      234 spare cells,    16_release_2_0_respin.rst
            sign-off (PASS)                                                      22,808 final
17   top    trial, sign-off     +0.022     0         +0.018     4         0      22,670 after the    17_release_2_0_margins.rst
            (slack, slew)                                                        ECO
17   slice  release 2.0 again,  +0.048     0         +0.011     0         0      layout of run 16,   17_release_2_0_margins.rst
            whole sign-off                                                       26,512 final
            (PASS)
17   top    release 2.0 again,  +0.022     0         +0.018     4         0      234 spare cells,    17_release_2_0_margins.rst
            whole sign-off                                                       22,670 final
            (PASS)
18   top    trial, sign-off     +0.022     0         +0.020     4         0      22,937 after the    18_release_2_0_signoff_rc_eco.rst
            (slack, slew)                                                        last ECO
18   slice  release 2.0 third,  +0.048     0         +0.011     0         0      26,512 final, as    18_release_2_0_signoff_rc_eco.rst
            whole sign-off                                                       in run 17
            (PASS)
18   top    release 2.0 third,  +0.022     0         +0.020     4         0      234 spare cells,    18_release_2_0_signoff_rc_eco.rst
            whole sign-off                                                       22,937 final
            (PASS)
19   slice  trial, slack only   +0.055     0         +0.011     0         0      1 LVT swap in the   19_release_2_0_slice_setup.rst
                                                                                 ECO stage
19   top    release 2.0 on the  -0.022     -0.042    +0.019     6         0      new placement,      19_release_2_0_slice_setup.rst
            new slice, whole                                                     stopped during
            sign-off (FAIL)                                                      sign-off
19   top    trial, sign-off     +0.008     0         +0.019     6         0      62 swaps, 5 pads    19_release_2_0_slice_setup.rst
            (slack, slew)                                                        out
19   slice  release 2.0 fourth  +0.055     0         +0.011     0         0      26,512 final        19_release_2_0_slice_setup.rst
            whole sign-off
            (PASS)
19   top    release 2.0 fourth  +0.008     0         +0.019     6         0      234 spare cells,    19_release_2_0_slice_setup.rst
            whole sign-off                                                       23,242 final
            (PASS)
20   top    trial, sign-off     +0.026     0         +0.020     5         0      16 slice clock      20_release_2_0_slice_clock_aim.rst
            (slack, slew)                                                        delay buffers
20   top    trial, sign-off     +0.027     0         +0.020     5         0      12 edge ties at     20_release_2_0_slice_clock_aim.rst
            (slack, slew)                                                        their pins
20   slice  release 2.0 fifth   +0.055     0         +0.011     0         0      26,512 final, as    20_release_2_0_slice_clock_aim.rst
            whole sign-off                                                       in run 19
            (PASS)
20   top    release 2.0 fifth   +0.027     0         +0.020     5         0      234 spare cells,    20_release_2_0_slice_clock_aim.rst
            whole sign-off                                                       23,869 final
            (PASS)
21   slice  trial a, sign-off   +0.057     0         +0.009     0         0      26,808 final        21_release_2_1_repairs.rst
            (slack only)
21   top    trial a, sign-off   +0.001     0         +0.020     4         0      22,829 final        21_release_2_1_repairs.rst
            (slack, slew)
21   slice  release 2.1 whole   +0.052     0         +0.011     0         0      27,949 final,       21_release_2_1_repairs.rst
            sign-off (PASS)                                                      layout targets
                                                                                 missed
21   top    release 2.1 whole   +0.011     0         +0.020     4         0      198 spare cells,    21_release_2_1_repairs.rst
            sign-off (OPEN)                                                      23,354 final
22   slice  trial 1, sign-off   +0.054     0         +0.007     0         0      26,705 final,       22_release_2_2_retire.rst
            (slack only)                                                         55.8% utilization
22   top    trial 1, sign-off   +0.015     0         +0.020     8         0      one slew miss,      22_release_2_2_retire.rst
            (slack, slew)                                                        reach 41.7 um
22   top    trial 2, sign-off   +0.005     0         +0.020     8         0      23,477 final,       22_release_2_2_retire.rst
            (slack, slew)                                                        reach 37.7 um
22   slice  release 2.2 whole   +0.054     0         +0.007     0         0      26,705 final, as    22_release_2_2_retire.rst
            sign-off (PASS)                                                      trial 1
22   top    release 2.2 whole   +0.005     0         +0.020     8         0      198 spare cells,    22_release_2_2_retire.rst
            sign-off (OPEN)                                                      as trial 2
23   slice  release 2.2 whole   +0.054     0         +0.007     0         0      26,705 final, as    23_release_2_2_repeat.rst
            sign-off (PASS)                                                      run 22
23   top    release 2.2 whole   +0.005     0         +0.020     8         0      23,477 final, as    23_release_2_2_repeat.rst
            sign-off (OPEN)                                                      run 22
24   slice  release 2.3 first   +0.050     0         +0.006     0         0      26,889 final,       24_release_2_3_second_end.rst
            build 24a, whole                                                     56.04%, layout
            sign-off (PASS)                                                      targets missed
24   top    release 2.3 first   +0.022     0         +0.020     4         0      24,788 final        24_release_2_3_second_end.rst
            build 24a, whole
            sign-off (OPEN)
24   slice  release 2.3 build   +0.050     0         +0.005     0         0      26,452 final,       24_release_2_3_second_end.rst
            24b, whole                                                           55.98%
            sign-off (PASS)
24   top    release 2.3 build   +0.022     0         +0.019     1         0      252 spare cells,    24_release_2_3_second_end.rst
            24b, whole                                                           23,650 final
            sign-off (OPEN)
25   slice  release 2.4 whole   +0.059     0         +0.007     0         0      26,571 final,       25_release_2_4_onward_copy.rst
            sign-off (PASS)                                                      55.82% utilization
25   top    release 2.4 whole   +0.030     0         +0.019     0         0      24,789 final        25_release_2_4_onward_copy.rst
            sign-off (OPEN)
===  =====  ==================  =========  ========  =========  ========  =====  ==================  ==================================

2 Pictures
==========

slice_place.png and slice_route.png are the placed and routed slice,
and top_route.png the routed top, each drawn by OpenROAD from a DEF of
run 25 (release 2.4).

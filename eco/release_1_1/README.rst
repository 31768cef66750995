==========================================
Tisza-RBL Release 1.1 Patch
==========================================

These files are the patch of release 1.1 as it stood at commit
8922966, where they were eco/, designs/slice_eco.json,
designs/top_eco.json, signoff/slice_eco.toml and signoff/top_eco.toml.
They apply to the sources of release 1.0 and run only on a checkout of
8922966 (``make signoff``, then ``make eco``, ``make eco-signoff`` and
``make eco-handoff``). Later releases carry the fix in the RTL, so no
build and no CI run reads this folder.

Release 1.1 is release 1.0 with one functional fix, made as an ECO on
the released databases. The RTL and the scripts that build release 1.0
stay as they are, so ``make signoff`` still rebuilds release 1.0. The
patches in this folder are applied by make to a copy of the sources
under build/eco/src.

1 Fix
=====

In release 1.0 a host request accepted while a BIST marches waits in
the decode stage until the BIST ends. In the BIST's release cycle
``bist_sel`` has fallen and the bank clear has not yet started, so
``count_open`` is high for that one cycle. The request's increment then
enters the merge table, the request leaves for the channel, and the
flush of ``restart_clear`` at the end of the cycle drops the increment.
TOTAL and COUNTER_VALUE stay one low. The fix closes ``count_open``
while ``restart_clear`` is high, as the bank issue path already does.
The request then waits through the bank clear and counts once.

2 Files
=======

The patch consists of these files.

=======================  ====================================================
File                     Contents
=======================  ====================================================
rtl.patch                ``count_open`` in rtl/slice/rbl_counter_banks.v
                         also closed by ``restart_clear``
test_counting.patch      testbench cases for counting across every moment
                         at which counting reopens, and the threshold
                         boundary of the detector
test_bist_faults.patch   simulation-only fault option of the SRAM models,
                         and the BIST cases with a planted fault
slice.locate             registers and function that the layout patch
                         looks for in the released netlist
=======================  ====================================================

3 Layout patch
==============

The released slice has no spare cells, so a metal-only fix is not
possible, and the patch adds one cell. No cell of the release moves.

1. The patched RTL is synthesized anew (``make eco-slice-synth``). Its
   netlist is the reference for equivalence.
2. scripts/eco_locate.py simulates the released slice netlist and the
   reference on random register states, with registers, macro outputs
   and inputs matched by name and ``scan_en`` at 0. It finds the nets
   that carry ``count_open`` or its complement (13 nets of two buffer
   trees) and chooses which of their 165 loads must take the patched
   function, so that every register input, clock gate enable, macro
   input and output equals the reference. Two loads do, both on a net
   that carries the complement.
3. flow/eco/slice.tcl reads the released database, gives those two
   loads an OR of their net and ``restart_clear``, legalizes the new
   gate into sites that the fill near its loads gives up with every
   other cell locked, and routes the changed nets incrementally. A
   repair runs only when the patch leaves setup, hold, slew or
   capacitance below the ECO stage's aims.
4. The slice's finish and view scripts write its netlist, DEF, GDS, SPEF,
   LEF and Liberty views from the patched database
   (``make eco-slice-views``). The LEF must equal the released one.
5. The top keeps its released database, DEF and netlist, and takes the
   patched slice's timing views and GDS (``make eco-top eco-top-views``).

4 Sign-off
==========

signoff/slice_eco.toml and signoff/top_eco.toml include the same locked
limits as release 1.0. Each has a [frozen] table and goals of its own,
compares the final netlist with the resynthesized patched RTL, and runs
the testbench with the cases of both test patches. The slice is frozen
against its released DEF (ports, pins, pin order, outline, placement and
clock tree). The top's layout is the released one byte for byte, and
sign-off cannot freeze a layout against itself, so the top is frozen
against its released netlist (ports, netlist and clock tree).

==========================  ================================================
Target                      Result
==========================  ================================================
``make eco``                patched sources, reference netlist, patched
                            slice and its views, top views
``make eco-signoff``        the sign-off command on slice_eco.toml, then
                            top_eco.toml
``make eco-own-checks``     the own checks that the patch can change, on
                            the patched design
``make eco-bist-netlist``   the BIST case with the patched slice in all
                            eight instances of the released top
``make eco-handoff``        build/handoff-1.1/ with its MANIFEST
==========================  ================================================

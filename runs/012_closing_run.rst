=========================================================
Run 012: make signoff from a clean checkout of the head
=========================================================

A fresh clone of commit 220929d, with ``build/`` linked to an empty folder,
ran ``make signoff SIGNOFF_FLAGS=--record THREADS=8``. It synthesized the
RTL, built the layout, fill, GDS and views, ran the project's own checks on
the final layout and then ``signoff run signoff/pfb.toml --record``, in
41.6 minutes on 15 cores (about 18 for synthesis, layout, fill, views and
own checks, 23 for sign-off). ``runs/signoff.csv`` holds the recorded
figures.

The verdict is SIGNOFF OPEN: 28 checks passed, and drc is open on the kit's
density items that ``signoff/pending`` lists. Every other check passed,
among them slack, clocks, ir, lvs, routing and the new die-area goal. The
block is therefore not signed off by the command. The main DRC rules are
clean; what stays open is TopMetal2's global density, which the top level
owns, and the 800 um windows that lie mostly over the notch (run 010).

::

    PASS  slack        42 of 42 items passed, 300 s
    PASS  ir           2 of 2 items passed, 914 s
            note: static, with ideal supplies: VDD at the 258 points of power.sources; VSS at the 234 points of power.sources
    PASS  lvs          11 of 11 items passed, 1086 s
    OPEN  drc          3 of 10 items passed, 1382 s
            fail rule/AFil.g2: 4 of '5.6. AFil.g2: Min. Activ coverage ratio for any 800.0 x 800.0 µm2 chip area [%]: 25.00.' ... [open: tool: ...]
            fail rule/M1Fil.h: 3 of '5.18. M1Fil.h: ...' at (2000.00, 1600.00) in pfb, (2000.00, 1750.82) in pfb, (2394.08, 1600.00) in pfb [open: tool: ...]
            (M2Fil.h to M5Fil.h: the same three windows)
            fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (1397.04, 1075.41) in pfb [open: tool: ...]
            note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF OPEN pfb (not signed off): 28 passed; open: drc; not applicable: frozen, rebuilt, levels, faults, record

The project's own checks in the same run all passed: the floorplan and scan
check on the final layout (8 chains of 2,613 to 2,618 flops), the density
check over the L (every global figure and all 29 windows in range, TopMetal2
reported as the top level's), the scan shift simulation through all eight
chains (chain 7 with its lockup latch before flop 1,761), the four-state
check, and every view's read-back, including the abstract check and the
route from the notch into all 195 ``meas_`` and ``aid_`` pins.

How it got there
================

.. list-table::
   :header-rows: 1
   :widths: 8 10 50 32

   * - build
     - commit
     - what it showed
     - what followed
   * - i1
     - 6e96c09 and uncommitted fill
     - ``make views`` stopped at the GDS check: 78 TopMetal1 fill shapes
       within 1.64 um of the notch
     - fill keeps its largest keep-out from the die edge (7ad3062)
   * - i2
     - 7ad3062 and the fill of 04a3673
     - whole ``make signoff``: SIGNOFF OPEN with the same density items and
       every other check passing; the layout equals that of this run
     - pending rows for the density items, the own density check in
       ``make signoff`` (fafb049)
   * - close
     - 220929d
     - this run
     - release run 013 on the same build

Figures
=======

=================================================  =============================
figure                                             value
=================================================  =============================
setup slack, func, slow / typical / fast           +0.102 / +1.608 / +2.149 ns
hold slack, func, slow / typical / fast            +0.217 / +0.132 / +0.072 ns
setup slack, shift, slow                           +16.72 ns
hold slack, shift, fast                            +0.063 ns
flow's final report, slow setup / fast hold        +0.052 / +0.075 ns
clock latency, skew (slow), slew (typical)         2.16 ns, 0.43 ns, 68 ps
port register skew                                 0.31 ns
power at the workload                              102.9 mW (clock 23.7, macros 7.8)
static IR drop, worst rail                         0.14% (1.7 mV) at 492 feed points
router violations, main DRC rules, LVS             0, 0, clean
density items open (``tool:`` rows)                20 markers under 7 rules
wire length, vias                                  10.07 m, 1,036,200
die, frozen outline goal                           6,009,563 um2 (goal 6,010,000)
cells after synthesis (logic cells)                97,140 (89,713; limit 93,000)
placed cells                                       119,636
coverage, lines and branches                       99.3%, 97.5%
mutants, all and control                           30 of 30, 16 of 20
bench window, channels                             14,157 cycles, 128
accumulate loops, lanes 0 to 3 (slack)             0.747, 0.836, 0.987, 0.709 ns
=================================================  =============================

Sign-off's clock skew of 0.43 ns is the spread of the mean clock arrival
over all 20,100 registers of ``clk`` at the slow corner. The project's
``flow/register_skew.tcl`` reads 0.425 ns over the 20,099 flops: a tail of
about 200 flops below one routed clock buffer lifts the spread from the
tree's 0.13 ns, and the middle 90% of the flops lie within 0.12 ns (run
008). The SRAM clock pins lead their channel registers by 1.01 to 1.27 ns
at the slow corner, by design, and are reported apart.

What was not checked
====================

The kit's extra DRC rules did not run, as at a release of over 10,000
cells. The SRAM macros are the kit's black boxes in DRC and LVS. The
density windows over the notch and TopMetal2's density can only be judged
at the chip level. The synthesized netlist's equivalence with the RTL rests
for 34 of 64,830 compare points (the C/N0 estimator's cross products) on 64
random runs of 20,000 cycles; the final netlist is proved equal to the
synthesized one in full. Power leaves out glitches. Timing does not see the metal fill,
which lies in the GDS alone.

=====================================
Run 006: whole sign-off, SIGNOFF PASS
=====================================

``make views BUILD=build/r4`` on commit e3682bd built the layout from a clean
folder, and ``signoff run signoff/pfb.toml -D build=build/r4 --record`` judged
it in 31 minutes. The verdict is SIGNOFF PASS: 29 checks passed, and frozen,
rebuilt, levels, faults and record have nothing to judge. ``runs/signoff.csv``
holds the recorded figures.

How it got there
================

.. list-table::
   :header-rows: 1
   :widths: 8 8 50 34

   * - run
     - build
     - what failed
     - fix
   * - full1
     - r1
     - size 93,879 cells (limit 93,000); 10 unread inputs; 12 crossings
       unlisted; shift-mode reset paths up to 10 ns short against the
       clocks' mutual bound
     - clock gates on the held sets (ae8110f); allow and crossing entries;
       shift clocks as one source (9de5002)
   * - full2
     - r2
     - shift hold, 297 functional endpoints from cfg_clk to clk up to
       0.72 ns short; IR feed points of the old die
     - false hold from cfg_clk to clk in shift; feed points regenerated
       (b35386a)
   * - full3
     - r3
     - func setup -0.056 ns at three lane operand registers; clock slew of
       412 ps on four pins; no GDS in the build
     - the kit's via resistance in every layout step, ECO margin 0.3 ns,
       views stream the GDS (e3682bd)
   * - full4
     - r4
     - nothing
     - n/a

The func setup miss of full3 came from the flow timing with the platform's
2 ohm vias, where sign-off takes the kit's 20 ohm: the flow saw +0.228 ns on a
path that sign-off read at -0.056 ns. With the kit's values in every step the
flow's final report and sign-off agree to 0.21 ns.

Figures
=======

=================================================  ===================
figure                                             value
=================================================  ===================
setup slack, func, slow / typical / fast           +0.095 / +1.608 / +2.149 ns
hold slack, func, slow / typical / fast            +0.217 / +0.132 / +0.072 ns
setup slack, shift, slow                           +16.72 ns
hold slack, shift, fast                            +0.063 ns
clock latency, skew, slew (typical)                2.16 ns, 0.43 ns, 68 ps
port register skew                                 0.31 ns
power at the workload                              102.9 mW (clock 23.7, macros 7.8)
static IR drop, worst rail                         0.14% (1.7 mV) at 492 feed points
router violations, DRC markers                     0, 0
wire length                                        10.07 m, 1,036,181 vias
die                                                2794.08 x 2150.82 um
cells after synthesis (logic cells)                97,140 (89,713; limit 93,000)
coverage, lines and branches                       99.3%, 97.5%
mutants, all and control                           30 of 30, 15 of 20
bench window, channels                             14,157 cycles, 128
=================================================  ===================

The macros' clock lead over their channel registers, from ``make cts``:

=====================  =========  =========  ==========
macro                  slow lead  fast lead  hold cells
=====================  =========  =========  ==========
covariance bank 0      0.982      0.354      19
covariance bank 1      1.002      0.374      13
covariance bank 2      1.012      0.437      14
covariance bank 3      0.969      0.427      10
measurement buffer     1.105      0.506      3
noise bank             0.984      0.390      16
state bank             1.098      0.445      4
=====================  =========  =========  ==========

The bank channels hold 32 and 24 hold cells. The worst accumulate loop of
each lane at the slow corner on the final layout has 0.876, 0.968, 1.084 and
0.819 ns of slack (lanes 0 to 3, ``build/final/accumulate.rpt``).

Lines from the report:

::

    PASS  slack        42 of 42 items passed, 593 s
    PASS  ir           2 of 2 items passed, 1582 s
            note: static, with ideal supplies: VDD at the 258 points of power.sources; VSS at the 234 points of power.sources
    PASS  lvs          11 of 11 items passed, 1830 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_256x48_c2_bm_bist, RM_IHPSG13_1P_256x64_c2_bm_bist (the kit's)
    PASS  drc          3 of 3 items passed, 1857 s
            note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
            note: density was not checked
    SIGNOFF PASS pfb: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

What was not checked
====================

The kit's extra DRC rules and the density rules did not run (the
configuration leaves out the extra rules, as a release of over 10,000 cells
does). The SRAM macros are the kit's black boxes in DRC and LVS. The
equivalence of the final netlist with the RTL rests for 33 of 64,830 compare
points on 20,000 random cycles (the C/N0 estimator's cross products). Power
leaves out glitches. Seven control mutants still survive; five of them cannot
change any output (see runs/007).

The project's own checks on the same build: the scan shift simulation
passes through all eight chains of the final netlist with every SRAM enable
low, the floorplan and scan check passes on the final layout, the four-state
check passes, and every hand-off view reads back.

RTL freeze
==========

RTL freeze is declared with this run. The RTL last changed in commit ae8110f.
From now on an RTL change needs a reason from a report, a review or a
failing test, recorded in its commit; a change to the signed-off design goes
in as an ECO.

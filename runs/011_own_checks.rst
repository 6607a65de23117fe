===============================================
Run 011: the project's own checks on bad inputs
===============================================

Every check that the project writes was run once on a damaged copy of its
input and once on the good input. The inputs are the final layout of commit
e3682bd (build r4, run 006), copied into ``build/c1``, and its synthesized
netlist. The damaged copies were made there by a short script. The RTL copy
for the four-state check lies there as well, so ``rtl/`` was never touched.
The scripts are those of commit a977462.

Two checks passed a plainly bad input and were fixed first (see below). The
abstract check of the hand-off views is not in this run, because it was
rewritten at the same time. Its failure on the abstract of run 006 is in the
record of run 009, with those of the GDS check and the trial route from the
notch. The density check's failure on the unfilled layout is in run 010, and
the register skew script's in run 008.

Results
=======

.. list-table::
   :header-rows: 1
   :widths: 16 30 54

   * - check
     - bad input
     - message (exit status 1 unless given)
   * - floorplan and scan
     - ``g_lane[3].u_cov.u_macro`` moved to (2200, 1600) um, in the notch
     - ``FAIL notch: 1 instances in the notch and its margin, such as
       g_lane[3].u_cov.u_macro``, with the macro place and legality items
   * - floorplan and scan
     - ``res_data[0]`` moved from the bottom edge to the top edge
     - ``FAIL pin sides: res_data[0] is on the top edge, wants bottom``
   * - floorplan and scan
     - the SCD pin of ``g_lane[2].u_lane.g_context[1].g_word[12].value[16]``
       cut from its net in the DEF
     - ``FAIL scan chains: scan_in[0] reaches no scan_out[0]; 7 chains of
       2613 to 2618 flops``
   * - floorplan and scan
     - ``NOTCH_WIDTH=0.30`` in the settings
     - ``FAIL outline: the settings have NOTCH_WIDTH = 0.30, target 0.35``
   * - floorplan and scan
     - ``SCAN_CHAINS_CLK=6`` in the settings
     - ``FAIL scan chains: the settings ask for 7 chains, target 8``
   * - floorplan and scan
     - notch corner of the DIEAREA raised by 200 um
     - ``FAIL outline: the notch takes 35.0% of the width and 30.8% of the
       height``, with the buffer bank's place and 134 pin sides
   * - scan shift
     - netlist with the SCD pin of chain 5's flop 1300 tied to 1'b0
     - ``scan_shift_tb: FAIL chain 5: 188 of 400 output bits wrong, output
       follows input after -1 cycles (-1: never), expected 2618``, then
       ``scan_shift: FAIL 8 chains, 20939 flops, 7 macros``
   * - scan shift
     - the DEF with the cut SCD pin above
     - ``scan_shift: FAIL chain 0: after
       g_lane[2].u_lane.g_context[1].g_word[11].value[16]$_DFF_P_ the chain
       reaches nothing``
   * - four-state
     - RTL copy without ``reg_ack <= 1'b0`` in the reset branch of
       ``pfb_regfile``
     - ``xcheck_tb: FAIL reg_ack is unknown at 108.608 ns``, then
       ``xcheck: FAIL``, and make stops with status 2
   * - feed points
     - the final DEF without the 55 TopMetal1 stripe shapes of VDD and VSS
     - ``feed_points: no feed point on VDD, VSS``
   * - cell count
     - synthesized netlist with cell ``_6595_`` turned from sg13g2_and2_1
       into a generic ``$_AND_``
     - ``cell_count: FAIL 1 instances of cells in no library, such as
       _6595_ (\$_AND_)``
   * - cell count
     - the same netlist with ``_6595_`` renamed to ``u_trace.gate_0``
     - ``cell_count: FAIL 1 cells under an instance of no unit, such as
       u_trace.gate_0``

On the good inputs every check passes:

==================  ==========================================================
check               result on the good input
==================  ==========================================================
floorplan and scan  ``FLOORPLAN CHECK PASS`` (``make check-final``), 18 s
scan shift          ``scan_shift: PASS 8 chains, 20939 flops, 7 macros``,
                    2 min 26 s, of which the build takes 2 min 15 s
four-state          ``xcheck_tb: PASS every control output known through
                    reset and 400 idle cycles`` (541 samples), 1 s
feed points         ``feed_points: 258 VDD and 234 VSS feed points``, the same
                    points as the committed sign-off configuration
cell count          ``cell_count: PASS every cell in a library and a unit``,
                    97,140 cells
==================  ==========================================================

Fixes
=====

The cell count read only the masters whose names start with the kit's or
the macros' prefix, and never failed. A generic cell from synthesis simply
dropped out of the table (97,139 cells, exit 0 with the old script). It now
counts every instance, fails on a cell that is in neither the cell library
nor the macros' Liberty files, and fails on a cell under an instance that
belongs to no unit of the table. The macros' area now comes from their
Liberty files too.

The floorplan check took its utilization target and its number of chains
from the settings, and did not read the outline settings at all. With
``NOTCH_WIDTH=0.30`` or ``SCAN_CHAINS_CLK=6`` the old script printed
``FLOORPLAN CHECK PASS``, and in the second case it traced seven chains and
stopped. The specification's targets (a 1.3:1 box, a notch of 35% and 40%,
52% utilization and eight chains) now stand in the script, and a new
outline item holds both the settings and the die polygon to them. The die
is snapped to the site and row grid, so the notch's shares may lie half a
point from their targets (35.0% and 40.1% on this layout) and the box's
ratio 1% from its own.

What is left
============

The synthesis rule of the Makefile pipes the cell count into ``tee``, which
hides its exit status. The rule should call it with ``-o`` and the report's
file name instead. The count has no cell ceiling of its own, because the
sign-off size check already holds the synthesized cells to the limit.

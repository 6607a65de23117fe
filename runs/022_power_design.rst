==================================================
Run 022: the power design of release 2.0
==================================================

Run 020 showed where release 1.2's power went. Over a code epoch the block
drew 69.2 mW, and 66.7 mW of that was the wait between dumps, where nothing
computes: 6,863 flops without a clock gate took 43.6 mW from their clock pins
alone and the clock tree 21.2 mW. Busy, the same flops and the tree were over
half of the 102.9 mW. The changes below follow from that report. Each was
measured with the sign-off power check (typical corner, final netlist,
extracted parasitics) on a layout of the integration branch at commit
fcd638e, in the same three windows as run 020: the ``workload`` case's
measured epoch (busy), and the ``cadence`` case's second epoch and its wait.

What changed
============

Register groups. Every group that holds while no operation passes it got a
clock gate in its unit (``pfb_clock_gate``, test enable on ``scan_en``),
opened by the valid, first or last bit of what enters it, a write strobe or
a counter's step: 110 gates in the lanes, sequencer, intake, result port,
model unit, reciprocal and C/N0 estimator, and 22 at the top level and the
macros: the four stage gates below, and those of the lane-pair registers, the
BIST data registers and each wrapper's read-data and BIST registers, 572
gates in all against release 1.2's 440. The dropped-record
counters lost their registers, since with 128 channels served they can only
read 0 (a constant enable had left them unclocked and untimed).

Idle state. ``pfb_wake`` puts the block to sleep after 64 quiet cycles and
four gates at the root of the ``clk`` tree stop the intake, sequencer, common
and lane stages. A record or an aiding record wakes the intake in the same
cycle, and the later stages follow one edge apart (specification, "Power and
the idle state").

Macros. Each macro was already deselected whenever it was not accessed. Its
clock pins now hang on a tap behind its own stage gate, so its clock stops in
the wait. A gate on each macro's own clock was not added: a deselected macro
drew about 0.01 mW from a running clock in run 020.

Clock tree. The tree's root now drives the four stage gates and 52 flops, so
in the wait only that top of the tree runs. Behind each stage gate the tree
builder builds the rest, and the units' gates sit beside their registers
because they drive only them. The stage gates see the clock at 0.33 ns and
the registers at about 2.3 ns (slow corner), so the gates are at the top of
the tree, where stopping the clock saves the most.

Outline. The smaller netlist would have given a smaller die. The floorplan now
keeps the frozen outline (``FROZEN_DIE``), after a first layout of the
integration branch had its notch and straps moved off their grid and left 38
off-grid markers and shorts.

Results
=======

==========================  ========  ========  ========  ========  =========  =========
figure (mW)                 busy 1.2  busy 2.0  wait 1.2  wait 2.0  epoch 1.2  epoch 2.0
==========================  ========  ========  ========  ========  =========  =========
power_mw                    102.874   69.106    66.742    1.393     69.224     7.454
clock_power_mw              23.693    17.052    22.843    0.906     22.925     2.461
sequential_power_mw         53.881    27.740    43.881    0.472     44.479     3.348
combinational_power_mw      17.514    16.524    0.016     0.014     1.706      1.608
macro_power_mw              7.786     7.791     0.002     0.002     0.113      0.036
leakage_power_mw            0.030     0.029     0.030     0.029     0.030      0.029
==========================  ========  ========  ========  ========  =========  =========

By unit (``power/instances.tsv``, grouped by instance path), in mW:

=================================  ========  ========  ========  ========
unit                               busy 1.2  busy 2.0  wait 1.2  wait 2.0
=================================  ========  ========  ========  ========
lanes                              31.578    26.659    16.384    0.013
clock tree buffers                 22.698    15.481    21.894    0.876
top-level cells                    9.986     7.830     2.702     0.170
SRAM macros                        7.786     7.791     0.002     0.002
sequencer                          7.505     2.416     7.324     0.006
intake                             6.447     0.257     6.952     0.017
model unit                         5.014     4.484     1.375     0.005
covariance wrappers                4.597     1.349     4.062     0.001
other wrappers                     3.780     0.231     3.963     0.001
reciprocal                         1.374     1.179     0.329     0.002
result port                        1.271     0.598     1.160     0.001
C/N0 estimator                     0.460     0.337     0.218     0.002
crossing, register file, wake      0.396     0.482     0.391     0.282
=================================  ========  ========  ========  ========

The workload case hardly sleeps (its epochs follow each other), so its busy
figure shows the register groups' gates alone: 33.8 mW less, 20.3 mW of it in
the intake, sequencer and wrappers, whose registers hold for almost all of a
busy epoch, 4.9 mW in the lanes, which issue in about 91% of the busy cycles,
and 7.2 mW in the clock tree behind the closed gates. The wait shows the idle
state: 65.3 mW less, down to 1.39 mW, of which 0.88 mW is the tree from the
root to the stage gates and the always-on flops, 0.28 mW the crossing, the
register file on ``cfg_clk`` and the idle control, and 0.03 mW leakage. The
epoch falls from 69.2 to 7.45 mW, 10.8% of release 1.2's, against the limit
of 12 mW.

Power recovery
==============

After the tree's repair, ``repair_timing -recover_power`` may give up setup
slack above a margin for smaller cells. With a margin of 0.5 ns it changed no
cell, since the worst path after the tree had 0.32 ns. With 0.2 ns it sized
825 cells down and 92 up, and the placed area fell by 10,261 um2 (0.47%).
Most logic cells are already of the smallest size, so little is left to
recover. The flow keeps 0.2 ns; its effect on power is in run 023, and the
final slack after routing was +0.085 ns at the slow corner in the flow's
own report.

Wake-up current
===============

``scripts/wake_current.py`` takes each stage's share of the busy power, the
clock buffers by tracing the tree behind each stage gate and other cells by
their path. As each stage starts from the first cycle, its current is at most
its busy current (1.2 V):

=========  ==========  ========  ========
stage      first edge  mW        mA
=========  ==========  ========  ========
intake     n           0.910     0.76
sequencer  n+1         4.691     3.91
common     n+2         10.650    8.88
lane       n+3         44.608    37.17
=========  ==========  ========  ========

The largest step at one edge is 37.2 mA, against 57.6 mA had every stage woken
at once. A wake by ``bist_en`` starts all four stages at one edge (n+1), a
step of 50.7 mA.

RTL freeze
==========

RTL freeze of release 2.0 is declared at commit ca635a9, where the power RTL
entered main. From there an RTL change needs a reason from a report, a
review or a failing test, and none was made before the release: the commits
up to the release touched only the layout flow and the unit proof's cut.

The last change before the freeze came from a failing test. Runs of the RTL
from random power-up values lost the first records, because a register behind
a unit's gate sees no clock edge while the gate is closed in reset, and a
reset that is already low at power-up gives no edge either. Every gate inside
the units, at the macros and on the lane-pair and BIST registers now also
opens while its reset is asserted. The bench's eleven runs then passed from
random power-up values for eight seeds and from all ones, which sign-off's
gate-level runs from three random starts and all ones repeat on both
netlists.

Not measured here: glitch power (the power check counts none), other corners,
and the power of scan shift.

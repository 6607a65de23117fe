=====================================================================
Run 025: release 2.0 rebuilt, the clock tree's levels, power of shift
=====================================================================

Three things on one build of commit 271e8d6, whose layout is release 2.0's
(commits after 09ce286 changed documents and tool notes only): the rebuild
of release 2.0 on this machine, a study of the ``clk`` tree's levels and
buffers against its power, and the power of the scan shift, which sign-off's
power check does not run.

Rebuild
=======

``make signoff THREADS=8`` on the working tree of 271e8d6, with a fresh
``build/`` link, rebuilt everything from the RTL in 44.5 minutes on 15 cores
and ended in SIGNOFF PASS, 30 passed (``record`` 20 of 20 against the
figures that run 023 recorded). While it ran, ``scripts/scan_shift.py``
gained its ``--saif`` option below, which ``make signoff`` does not use.
Every figure equals run 023's:

::

    SIGNOFF PASS pfb: 30 passed; not applicable: frozen, rebuilt, levels, faults
    figures: ... synth_cells=93299 cell_area_um2=2.2754e+06 wire_length_um=9.8228e+06
             power_mw=69.387 setup_slack_ns=0.12514 hold_slack_ns=0.048488 ...
    largest step at one edge: 37.67 mA, against 57.82 mA if all stages woke at once
    PASS  goals        4 of 4 items passed        (pfb_epoch: power_mw 7.6092 against 12)
    figures: power_mw=1.5349                      (pfb_wait)

The layout is repeatable at a fixed thread count: the clock tree step, run
again by hand on the same placement with four threads (case e0 below),
built the same tree cell for cell and reached the same slacks.

The clock tree's levels and buffers
===================================

Release 2.0 leaves the tree's levels to the tree builder, with the four
stage gates at its root. The ``clk`` tree of the release has 20,043 sinks,
6,396 buffers, 5,010 of them driving sinks, and 11 to 14 levels, with a
latency of 2.34 to 2.48 ns at the slow corner after the tree step. At the
kit's fanout limit of 8, 20,043 sinks need about 2,500 leaf buffers and
about 360 more in four levels above them, so the tree has about twice the
buffers that the sinks alone need. They come from the 572 clock gates (397 of them gate 24
registers and got 4 to 17 buffers each, 8.0 on average, against 3 at
least) and from the
balancing of the gated branches against the free ones.

What the tree switches, from the release's tree and the platform's clock
wire capacitance of 0.145 fF/um:

==============================  ===============  ==========
part                            capacitance      share
==============================  ===============  ==========
wire, 690,072 um                about 100 pF     53%
register and gate clock pins    about 59 pF      31%
buffer inputs                   about 29 pF      15%
==============================  ===============  ==========

So the levels and buffers, the part that a planned tree could change, are
at most a sixth of the tree's load and the buffers' own internal power;
the wire to the sinks and the sinks' pins are fixed by the placement.

Each case below ran the flow's clock tree step (``flow/cts.tcl``: tree,
SRAM clock taps, repair and hold repair) on the release's placement in a
folder of its own, with one change; the settings of each case and the tree
builder's own report of it are in ``tools/clock_tree_study.txt``. Clock power is the timer's clock group
at the slow corner with default activity and every gate open, a measure for
comparing the cases, not the sign-off figure:

====  =====================================  =======  ======  ======  =============  =====  ======  ======  ======  ========
case  change                                 buffers  levels  leaves  latency (ns)   skew   wire    setup   hold    clock
                                                                      slow           (ps)   (mm)    (ns)    (ns)    (mW)
====  =====================================  =======  ======  ======  =============  =====  ======  ======  ======  ========
e0    none (release flow)                    6,396    14      5,010   2.344-2.483    139    690.1   +0.024  +0.035  52.4
e1    target slew at the registers 83.6 to   6,413    13      5,080   2.253-2.416    163    688.9   +0.011  +0.040  46.1
      125.4 ps
e2    ``CTS_MAX_SKEW`` 0.2 to 0.3 ns         6,396    14      5,010   2.344-2.483    139    690.1   +0.024  +0.035  52.4
e3    ``CTS_CLUSTER_DIAMETER`` 80 to 120 um  4,810    13      3,859   2.347-2.488    141    673.4   +0.076  +0.036  52.3
e4    e1 with ``sg13g2_buf_8`` trunks and    6,732    12      5,048   2.236-2.487    250    709.8   +0.068  +0.033  55.8
      a ``sg13g2_buf_16`` root
====  =====================================  =======  ======  ======  =============  =====  ======  ======  ======  ========

Setup is the slow corner's worst, hold the fast corner's, both after the
step's repair and before routing.

- e3 takes a quarter of the buffers and a level out, and its clock power
  does not move (-0.2%): the fewer buffers are larger, and the wire and
  sinks stay. It would also bring back leaves of up to 120 um, which around
  the notch's inner corner gave 381 ps of clock slew in run 023.
- e1 lowers the clock group by 12% with slower edges, at 128.7 ps of slew at
  a register before routing against sign-off's limit of 150 ps, and 13 ps
  less setup slack. Sign-off's busy clock power is 18.0 mW (run 023), so
  the gain would be about 2 mW busy and 0.3 mW over the epoch, both targets
  being met with 25% and 37% to spare, for a tree whose leaves start at
  129 ps against the limit of 150 ps before routing adds to them.
- e2 changes nothing: the tree's skew was already inside 0.2 ns.
- e4, larger trunk buffers, shortens the deepest path by two levels but
  lowers the latency by 0.1 ns only at its early end, raises the skew to
  250 ps and costs power.

No case lowers the tree's power by a margin that would justify a new
implementation of a signed-off release, so release 2.0's tree stays. The
item stays open in the README, with this run's finding: the tree's power
is in its wire and sinks, not in its levels.

Power of the scan shift
=======================

Sign-off's power check runs the functional workload only. ``make
scan-power`` adds an estimate of what the block draws while a tester shifts
the chains, the figure that the chip's test power budget needs:

- ``scripts/scan_shift.py --saif`` runs the scan shift of the final netlist
  (the same bench and checks as ``make scan-shift``, eight chains, 3,011
  shift cycles of pseudo-random data at 40 ns, ``scan_en`` and
  ``test_mode`` high, every clock gate open through its test enable) inside
  ``tb/scan_power_tb.sv``, which writes the netlist's switching activity to
  a SAIF file from the first shift edge on;
- ``flow/scan_power.tcl`` reads the final netlist in OpenSTA at the typical
  corner (1.20 V, 25 C) with the shift mode's constraints and the final
  layout's nominal parasitics (the flow's extraction), annotates the
  activity, and fails if it annotates less than 95% of the pins that need
  one, or if the power report has no total.

The run took 9 minutes 48 seconds (4 threads), most of it the simulator's
build:

::

    scan_shift: PASS 8 chains, 20882 flops, 7 macros
    scan_power: 439658 of 439658 pins annotated (100.0%)
    scan_power: 71.800 mW in shift at the typical corner

==============  ========  ========
group           mW        share
==============  ========  ========
sequential      43.5      60.5%
clock           13.9      19.3%
combinational   12.3      17.1%
macros          2.2       3.1%
leakage         0.03      0.0%
total           71.8      100%
==============  ========  ========

At 25 MHz the shift draws about what the block draws busy at 147.312 MHz
(69.4 mW), because every flop takes every edge, half of them change, and
every clock gate is open. The IR check's basis, the busy power, is thus
3.4% below the shift's; at the 0.079% drop of run 023 this is about
0.003% more. The figure holds for random shift data; patterns with long
runs of equal bits draw less.

What the estimate leaves out: glitches (the simulation has no delays), the
capture cycles between shifts (the bench only shifts), and the 340 ns before
the first shift edge, which the SAIF file counts in its duration without
activity, so the figure reads about 0.3% low.

The check was seen to fail on a bad input: the same SAIF file with the
design's instance renamed (``INSTANCE dut`` to ``INSTANCE other``) gave
``scan_power: 0 of 439658 pins annotated (0.0%)`` and ``scan_power: FAIL
only 0.0% of pins annotated, below 95%``, exit 1.

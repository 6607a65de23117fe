=====================================
Run 023: release 2.0, make signoff
=====================================

Release 2.0 is commit 09ce286. On a clean clone of it, with a fresh
``build/`` link, ``make signoff SIGNOFF_FLAGS=--record THREADS=8`` rebuilt
everything from the RTL and ended with exit 0 after 2,657 s (44.3 minutes
on 15 cores): synthesis, floorplan in the frozen outline, placement, clock
trees, routing, the ECO stage, fill, GDS and views, the project's own checks,
the whole sign-off of ``signoff/pfb.toml``, the wake-up currents, and the
power of the cadence case's epoch and wait.

::

    SIGNOFF PASS pfb: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    figures: ... synth_cells=93299 die_area_um2=6.0096e+06 cell_area_um2=2.2754e+06
             power_mw=69.387 setup_slack_ns=0.12514 hold_slack_ns=0.048488 ...
    PASS  goals        4 of 4 items passed        (pfb_epoch: power_mw 7.6092 against 12)
    figures: power_mw=1.5349                      (pfb_wait)

Two clean runs before this one stopped, and their fixes are in the release
commit. The first (commit ca635a9) stopped in the unit proof of the C/N0
estimator on the final netlist: layout repair had given an inverter under
``u_cn0``, whose input comes from the sequencer, readers in the sequencer
too, and the cut took that net for an output of the unit. Such a gate is
border logic, and the cut now lets it be read outside (commit 057a72d). A
partial sign-off of the same layout meanwhile failed ``clocks``: three
register clock pins of ``u_intake.meas_hold`` had 381 ps of slew at the
typical corner against 150 ps, because one leaf of the tree held flops on
both sides of the notch's inner corner, and its wire ran around the corner.
Leaf clusters now span at most 80 um (commit 09ce286), and the worst
register clock slew at the slow corner fell to 92 ps. The second clean run
was stopped for that change before it reached sign-off.

Results
=======

=======================================  ==========================================
figure                                   run 023
=======================================  ==========================================
setup, worst over modes and corners      +0.125 ns (func, slow)
hold, worst over modes and corners       +0.048 ns (shift, fast)
static IR drop, worst rail               0.079% (0.95 mV) at 69.4 mW
power, busy (workload's measured epoch)  69.387 mW, goal 92 mW
power, epoch average (cadence case)      7.609 mW, goal 12 mW
power, wait (cadence case)               1.535 mW
cells, synthesized                       93,299 (85,992 logic cells), 20,904 registers
placed cells, cell area                  119,038, 2,275,395 um2
wire length, vias                        9,822,752 um, 1,005,467
coverage                                 99.6% lines, 97.9% branches
mutants                                  30 of 30, control 17 of 20
DRC, LVS, routing, antennas              clean
dump to last result                      14,157 cycles, 128 channels
=======================================  ==========================================

Power in the three windows, typical corner, mW:

==============  ========  ========  ========
figure          busy      wait      epoch
==============  ========  ========  ========
power_mw        69.387    1.535     7.609
clock           18.021    1.047     2.682
sequential      27.938    0.472     3.368
combinational   15.638    0.014     1.523
macro           7.791     0.002     0.036
leakage         0.030     0.030     0.030
energy, uJ      6.668     1.387     7.609
==============  ========  ========  ========

These read within 0.3 mW of run 022's layout in each window. The busy
figure is 0.3 mW higher and the epoch 0.16 mW, with a clock tree whose
leaves now span at most 80 um. Power recovery after the tree sized cells
worth 364 um2 down in this layout, against 10,261 um2 in run 022's flow, so
the recovery's gain is under 0.1% of the area and is not seen in the power.

The project's own checks, all passing: floorplan and scan (51.3%
utilization in the frozen outline, 8 chains of 2,605 to 2,611 flops, 572 of
572 clock gates on ``scan_en``), density over the L (lowest window 26.5% on
Metal5), fill timing (9 ps of setup lost to the fill, no hold), the scan
shift of the final netlist through 8 chains and 20,882 flops, the
four-state check, the idle lockstep (8 runs, 1,697 sleeps, 0 mismatches),
and the proof of the C/N0 estimator on the synthesized and final netlists.

Wake-up currents from the busy window (``make wake-current``): intake 0.72
mA at edge n, sequencer 3.93 mA at n+1, common stage 9.11 mA at n+2, lanes
37.67 mA at n+3; 57.8 mA with all stages running. The accumulate loops have
1.074, 1.109, 0.966 and 0.929 ns of slack at the slow corner.

Not run: the kit's extra DRC rules and density rules (left to a release of
this size and to the chip level), the SRAMs' insides (black boxes), glitch
power, and the power of scan shift.

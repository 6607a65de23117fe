=====================================
Run 027: release 2.1, make signoff
=====================================

Release 2.1 is commit 9afab68. On a clean clone of it, with a fresh
``build/`` link, ``make signoff SIGNOFF_FLAGS=--record THREADS=8`` rebuilt
everything from the RTL and ended with exit 0 after 2,901 s (48.4 minutes
on 15 cores): synthesis, floorplan in the frozen outline, placement with the
spare cells and the revision field, clock trees, routing, the ECO stage,
fill, GDS and views (the spares' list and map among them), the project's
own checks, the whole sign-off of ``signoff/pfb.toml``, the wake-up
currents, and the power of the cadence case's epoch and wait.

::

    SIGNOFF PASS pfb: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    figures: bench_dump_to_result_cycles=14157 bench_channels_served=128 synth_cells=93003
             die_area_um2=6.0096e+06 cell_area_um2=2.2791e+06 wire_length_um=9.7588e+06
             power_mw=66.725 setup_slack_ns=0.14839 hold_slack_ns=0.073332 ...
    largest step at one edge: 36.45 mA, against 55.60 mA if all stages woke at once
    PASS  goals        4 of 4 items passed        (pfb_epoch: power_mw 7.2411 against 12)
    figures: power_mw=1.4113                      (pfb_wait)

The clone stood outside the folder that holds the locked files' reference,
so sign-off's ``lock`` check had nothing to compare with and was not
applicable here; run 028, on the same clone and build moved beside that
reference, passed it (3 of 3). ``record`` is not applicable in a run that
records: it wrote these figures to ``runs/signoff.csv``.

Figures
=======

======================================  ==========================  ==========================
figure                                  release 2.0 (run 023)       release 2.1 (run 027)
======================================  ==========================  ==========================
dump to last result                     14,157 cycles               14,157 cycles
setup, slow                             +0.125 ns                   +0.148 ns
hold (fast, both modes)                 +0.048 ns                   +0.073 ns
busy power (typical)                    69.4 mW                     66.7 mW
  clock / sequential / logic / macros   18.0 / 27.9 / 15.6 / 7.79   15.7 / 27.9 / 15.4 / 7.79
epoch average (cadence)                 7.61 mW                     7.24 mW
wait (cadence)                          1.53 mW                     1.41 mW
leakage                                 0.030 mW                    0.030 mW
IR drop, worst rail                     0.079%                      0.089%
synthesized cells (size check's count)  93,299 (85,992)             93,003 (85,649)
placed cells, cell area                 119,038, 2,275,395 um2      121,109, 2,279,062 um2
spare cells                             none                        2,970 in 135 clusters,
                                                                    45,315 um2
wire length, vias                       9,822,752 um, 1,005,467     9,758,845 um, 1,009,249
DRC, LVS, routing                       clean                       clean
coverage, mutants                       99.6 / 97.9%, 30/30, 17/20  99.6 / 97.9%, 30/30, 17/20
wake-up steps                           0.72 / 3.93 / 9.11 /        0.66 / 3.76 / 8.75 /
                                        37.67 mA                    36.45 mA
======================================  ==========================  ==========================

Causes of what moved:

- Cells. Synthesis of the changed RTL (run 026) gave 296 fewer cells: the
  register file grew by 91 for its read multiplexer on the revision bits,
  the rest came out 387 smaller. The size check's count fell from 85,992
  to 85,649. Placed cells rose by 2,071: 2,970 spares, fewer repair
  buffers.
- Power. The busy power fell by 2.7 mW, 2.3 mW of it in the clock. The
  tree builder reported that it would set no skew on purpose, because hold
  at a clock gate or a port was not checked or could not be mended, where
  release 2.0's build had weighed skew on purpose and found nothing to gain
  (the tree step's own lines of both builds are in tools/), and built the
  ``clk`` tree
  mostly of inverters (7,367 of its 7,960 cells with clock names, against
  release 2.0's tree of buffers alone), 14 to 19 levels deep against 11 to
  14, with 2.21 to 2.35 ns of latency against 2.34 to 2.48 ns. Release
  2.1 first shows that report with the spares in place, before the port
  nets were held (run 026), so the fixed and dont_touch spare clock gates
  most likely set it off; no run isolated that here (run 029 did later: the
  spare flops turned the skew on purpose off and the spare clock gates
  turned the inverters on). Spare cells do not switch:
  their leakage is 0.55 uW.
- Slack. Setup rose by 23 ps and hold by 25 ps on the new netlist and tree.
  The fast corner's worst hold path is ``meas_data[53]`` into the intake's
  hold register (+0.071 ns in the flow's report).
- IR drop rose from 0.079% to 0.089%, at a clock buffer near (2018.64,
  808.41) um, with less power in all.

The project's own checks in the run: floorplan and scan check PASS (8
chains of 2,605 to 2,611 flops, 270 spare flops off the chains, 572 clock
gates on ``scan_en``, 135 spare gates apart); spare check PASS (135
clusters of 22 cells, 2,970 spares fixed outside the notch and the
keep-outs, 4,995 inputs on 675 tie cells, 118,137 logic cells within 200 um,
the furthest 190.8 um, all spares as placed, revision field 0x01 at
(403.20, 1523.34)); views read back (2,573 outputs without loads counted
apart, 0 unannotated drivers); density PASS; fill timing (15 ps of setup,
no hold lost); scan shift PASS through 8 chains; four-state check PASS;
idle lockstep PASS, 8 of 8 runs, 3,200,000 cycles, 0 mismatches; the C/N0
estimator proved on the synthesized and the final netlist.

=====================================
Run 030: release 2.2, make signoff
=====================================

Release 2.2 is commit ac6b380. On a clean clone of it beside the locked
files' reference, with a fresh ``build/`` link, ``make signoff
SIGNOFF_FLAGS=--record THREADS=8`` rebuilt everything from the RTL and
ended with exit 0 after 3,966 s (66.1 minutes on 15 cores): synthesis,
floorplan in the frozen outline, placement with the spare cells and the
revision field, clock trees with the cells and skew that the flow now names,
routing, the ECO stage, fill, GDS and views (the shift mode's models and
the model check among them), the project's own checks, the whole sign-off
of ``signoff/pfb.toml``, the wake-up currents, and the power of the
cadence case's epoch and wait.

::

    PASS  lock         3 of 3 items passed, 0 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS pfb: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    figures: bench_dump_to_result_cycles=14157 bench_channels_served=128 synth_cells=93003
             die_area_um2=6.0096e+06 cell_area_um2=2.2791e+06 wire_length_um=9.7588e+06
             power_mw=66.725 setup_slack_ns=0.14839 hold_slack_ns=0.073332 ...
    largest step at one edge: 36.45 mA, against 55.60 mA if all stages woke at once
    PASS  goals        4 of 4 items passed        (pfb_epoch: power_mw 7.2411 against 12)
    figures: power_mw=1.4113                      (pfb_wait)

``record`` is not applicable in a run that records. The 18 figures that it
wrote to ``runs/signoff.csv`` equal release 2.1's (run 027) to the last
digit, so the file did not change.

Same layout as release 2.1
==========================

The synthesized netlist and the final DEF are byte-identical to those of
run 027's build, and the GDS differs from it only in the date stamps of its
structures (2,124 bytes at the same offsets of a 212,578,538-byte file).
The views' LEF, constraints, spare list, accumulate report, abstract, GDS
and spare checks, density report and fill timing are identical to run
027's; the read-back of the netlist and the models gives the same figures
(setup +0.101 / +2.098 ns and hold +0.206 / +0.070 ns at slow / fast in
the flow's extraction, mean ``clk`` arrival 2.411 ns slow and 1.032 ns
fast, insertion delay of ``clk`` 1.231 to 2.539 ns in the slow model).
So no figure of sign-off moved from release 2.1's:

======================================  ==========================  ==========================
figure                                  release 2.1 (run 027)       release 2.2 (run 030)
======================================  ==========================  ==========================
dump to last result                     14,157 cycles               14,157 cycles
setup, slow                             +0.148 ns                   +0.148 ns
hold (fast, both modes)                 +0.073 ns                   +0.073 ns
busy power (typical)                    66.7 mW                     66.7 mW
epoch average (cadence)                 7.24 mW                     7.24 mW
wait (cadence)                          1.41 mW                     1.41 mW
synthesized cells (size check's count)  93,003 (85,649)             93,003 (85,649)
placed cells, cell area                 121,109, 2,279,062 um2      121,109, 2,279,062 um2
``clk`` tree                            7,367 inverters, 593        the same cells
                                        buffers, 14 to 19 levels
insertion delay, slow model             1.231 to 2.539 ns           1.231 to 2.539 ns
wake-up steps                           0.66 / 3.76 / 8.75 /        0.66 / 3.76 / 8.75 /
                                        36.45 mA                    36.45 mA
======================================  ==========================  ==========================

The tree is release 2.1's because release 2.1's tree builder, left to
itself, made the same choice that release 2.2's flow now names (run 029).

What is new in the run
======================

- Models of the shift mode, ``pfb_shift_slow.lib`` and
  ``pfb_shift_fast.lib``, written on the corner's parasitics.
- The functional models no longer carry the derates in their input checks
  (``flow/views.sdc``); their clock-to-output and clock tree arcs are
  unchanged from release 2.1's.
- The model check: ``models: PASS, 9,944 figures compared, every one
  within tolerance``, the same table as run 029's development build
  (integration notes, "Timing models against the netlist"). The nearest
  to its limit is ``scan_in[5]``'s hold at the block's own driver, +16.0 ps
  optimistic of 17.5 ps allowed at the slow corner. Its netlist sessions
  took 8.3 and 8.5 minutes at eight threads, 17 of the run's 66 minutes.

The project's own checks in the run: floorplan and scan check PASS (8
chains of 2,605 to 2,611 flops, 270 spare flops off the chains, 572 clock
gates on ``scan_en``, 135 spare gates apart); spare check PASS (135
clusters of 22 cells, 4,995 inputs on 675 tie cells, 118,137 logic cells
within 200 um, the furthest 190.8 um, all 2,970 spares as placed, revision
field at (403.20, 1523.34)); views read back (2,573 outputs without loads
counted apart, 0 unannotated drivers); density PASS; fill timing as in run
027; scan shift PASS through 8 chains; four-state check PASS; idle
lockstep PASS, 8 of 8 runs, 3,200,000 cycles, 0 mismatches; the C/N0
estimator proved on the synthesized and the final netlist.

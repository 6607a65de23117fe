=====================================
Run 037: release 2.4, make signoff
=====================================

Release 2.4 is commit 3ea5702. On a clean clone of it beside the locked
files' reference, with a fresh ``build/`` link, ``make signoff
SIGNOFF_FLAGS=--record THREADS=8`` rebuilt everything from the RTL and
ended with exit 0 after 112 minutes on 15 cores: synthesis of the mended
crossing, floorplan in the frozen outline, placement with the spare cells
and the revision field, clock trees, routing, the ECO stage, fill, GDS and
views, the project's own checks (the new crossing bench among them), the
whole sign-off of ``signoff/pfb.toml`` with its twelve bench runs, the
wake-up currents, and the power of the cadence case's epoch and wait. The
sign-off alone took 39 minutes (DRC last, at 2,345 s).

::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  bench        16 of 16 items passed, 55 s
    PASS  coverage     3 of 3 items passed, 221 s
    PASS  slack        42 of 42 items passed, 610 s
    PASS  mutants      2 of 2 items passed, 634 s
    PASS  ir           2 of 2 items passed, 1728 s
    PASS  lvs          11 of 11 items passed, 2091 s
    PASS  drc          3 of 3 items passed, 2345 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS pfb: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    figures: bench_dump_to_result_cycles=14157 bench_channels_served=128 synth_cells=93365
             die_area_um2=6.0096e+06 cell_area_um2=2.3125e+06 wire_length_um=1.0109e+07
             power_mw=67.796 setup_slack_ns=0.10461 hold_slack_ns=0.059423
             timed_endpoints=1.1538e+05 exceptions=10 ...
    largest step at one edge: 36.93 mA, against 56.50 mA if all stages woke at once
    PASS  goals        4 of 4 items passed        (pfb_epoch: power_mw 7.2952 against 12)
    figures: power_mw=1.3564                      (pfb_wait)
    crossing_tb: PASS 260 tries, records on the set before the write 22, with it 160, on the
      reset values 78, 753 copies counted once each

The synthesized netlist and the placed and final DEF are byte-identical to
those of the development build of run 036, made from commit 476cfff with
the same flow.

Figures against release 2.3's
=============================

======================================  ==========================  ==========================  ==========================================
figure                                  release 2.3 (run 033)       release 2.4 (run 037)       cause
======================================  ==========================  ==========================  ==========================================
setup, sign-off (slow)                  +0.148 ns                   +0.105 ns                   new placement and routing of the changed
                                                                                                netlist
hold, sign-off (fast)                   +0.027 ns (shift),          +0.059 ns (shift),          the same
                                        +0.073 ns (func)            +0.090 ns (func)
synthesized cells, size check's count   93,003, 85,649              93,365, 85,947              the crossing's held words lost their reset
                                                                                                and take tie cells; four new flops
scan flops, chains                      2,605 to 2,611              2,609 to 2,611              four new flops
placed cells, area                      121,109, 2,279,062 um2      124,265, 2,312,462 um2      new layout
wire length                             9,758,880 um                10,108,561 um               new layout
busy, epoch, wait power                 66.7, 7.24, 1.41 mW         67.8, 7.30, 1.36 mW         new layout; clock 16.3 mW busy (15.7)
IR drop, worst rail                     0.089%                      0.056%                      new layout
timed endpoints                         116,388                     115,376                     new netlist
spare clusters, cells                   135, 2,970                  134, 2,948                  placement of the new netlist
mutants, control                        30/30, 17/20                30/30, 18/20                the draw; see the README
``clk`` mean register arrival (slow)    2.411 ns                    2.449 ns                    new tree, 165 ps skew at the tree stage
bench window, cycles                    14,157, 45,188              14,157, 45,197              the readies rise later after the first
                                                                                                reset, the window is unchanged
======================================  ==========================  ==========================  ==========================================

The model check passed with 9,952 figures, the figure nearest its limit
``reg_wdata[5]``'s setup at the fast corner (+8.4 ps of 11.3 allowed), the
register port's hold checks up to 51 ps pessimistic. The ECO stage moved
three loads of ``scan_en``'s port net behind the port buffer, added 1,259
cells and mended three antenna violations in its second route. Fill costs
14 ps of setup and no hold (``make fill-timing``).

Not run
=======

The functional ECO path of release 1.2 and the scan shift's power
(``make scan-power``) were not run on this layout. The images of
``doc/`` were drawn from run 036's build, whose final DEF is this run's;
a first attempt that drew all three in one make call left the layout and
routed pictures without cells or wires, and each was drawn again alone.

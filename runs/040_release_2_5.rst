=====================================
Run 040: release 2.5, make signoff
=====================================

Release 2.5 is commit 38ba518. On a clean clone of it beside the locked
files' reference, with a fresh ``build/`` link, ``make signoff
SIGNOFF_FLAGS=--record THREADS=8`` rebuilt everything from the RTL and
ended with exit 0 after 87 minutes on 15 cores: synthesis of the mended
status crossing, floorplan in the frozen outline, placement with the spare
cells and the revision field, clock trees, routing, the ECO stage (with its
new port-buffer step), fill, GDS and views, the project's own checks (the
new held-word bench among them), the whole sign-off of
``signoff/pfb.toml`` with its twelve bench runs, the wake-up currents, and
the power of the cadence case's epoch and wait. The sign-off alone took
29 minutes (DRC last, at 1,730 s).

::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  bench        16 of 16 items passed, 34 s
    PASS  crossings    12 of 12 items passed, 324 s
    PASS  slack        42 of 42 items passed, 354 s
    PASS  mutants      2 of 2 items passed, 664 s
    PASS  ir           2 of 2 items passed, 1289 s
    PASS  lvs          11 of 11 items passed, 1532 s
    PASS  drc          3 of 3 items passed, 1730 s
    SIGNOFF PASS pfb: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    figures: bench_dump_to_result_cycles=14157 bench_channels_served=128 synth_cells=93219
             die_area_um2=6.0096e+06 cell_area_um2=2.3001e+06 wire_length_um=1.0087e+07
             power_mw=68.401 setup_slack_ns=0.10989 hold_slack_ns=0.065459
             timed_endpoints=1.154e+05 exceptions=10 ...
    largest step at one edge: 37.57 mA, against 57.00 mA if all stages woke at once
    PASS  goals        4 of 4 items passed        (pfb_epoch: power_mw 7.544 against 12)
    figures: power_mw=1.567                       (pfb_wait)
    crossing_tb: PASS 260 tries, records on the set before the write 22, with it 160, on the
      reset values 78, 753 copies counted once each
    held_words_tb: PASS 3000 compute resets and 2000 register resets
    idle_lockstep: PASS 8 of 8 runs, 3,200,000 cycles, 1,685 sleeps, 0 mismatches
    models: PASS, 9952 figures compared, every one within tolerance

The first build of the mended RTL (commit 377fb9f) stopped in the ECO
stage, which found ``scan_en``'s port net on an inverter and a scan enable
with no buffer (run 039); commit 38ba518 adds the step that puts a buffer
there, and this build's ECO stage used it: it inserted the buffer, moved the
two loads behind it, added 709 cells and mended eight antenna violations in
its second route.

Figures against release 2.4's
=============================

Release 2.4's column is run 037's, except the ``clk`` tree's levels,
latency and skew at the tree stage (marked +), which come from a rebuild of commit 3ea5702 on this machine (``make
final THREADS=4`` and the wait window's power check), whose wait power,
1.3564 mW, equals run 037's.

======================================  ==========================  ==========================  ==========================================
figure                                  release 2.4 (run 037)       release 2.5 (run 040)       cause
======================================  ==========================  ==========================  ==========================================
setup, sign-off (slow)                  +0.105 ns                   +0.110 ns                   new placement and routing of the changed
                                                                                                netlist
hold, sign-off (fast)                   +0.059 ns (shift),          +0.065 ns (shift),          the same; the shift mode's least is now
                                        +0.090 ns (func)            +0.080 ns (func)            ``cfg_rst_n`` into its synchronizer,
                                                                                                ``scan_en`` holds by +0.080 ns
synthesized cells, size check's count   93,365, 85,947              93,219, 86,192              synthesis of the changed RTL; four new
                                                                                                flops in the crossing
scan flops, chains                      2,609 to 2,611              2,611 to 2,612              four new flops
placed cells, area                      124,265, 2,312,462 um2      123,311, 2,300,106 um2      new layout
wire length                             10,108,561 um               10,086,791 um               new layout
busy, epoch, wait power                 67.8, 7.30, 1.36 mW         68.4, 7.54, 1.57 mW         new layout; clock 16.7 mW busy (16.3),
                                                                                                1.03 mW waiting (0.85); see below
IR drop, worst rail                     0.056%                      0.087% (VSS)                new layout
timed endpoints                         115,376                     115,401                     new netlist
spare clusters, cells                   134, 2,948                  136, 2,992                  placement of the new netlist
mutants, control                        30/30, 18/20                30/30, 18/20                the same draw and survivors
``clk`` tree, tree stage                11 to 17 levels+, 2.28 to   13 to 18 levels, 2.06 to    new tree on the new placement
                                        2.45 ns+, 165 ps+           2.23 ns, 167 ps
``clk`` mean register arrival (slow)    2.449 ns                    2.372 ns                    the same
tree cells, inverters and buffers       7,844 and 504               7,763 and 573               the same
bench window, cycles                    14,157, 45,197              14,157, 45,197              unchanged
======================================  ==========================  ==========================  ==========================================

Wait power. The window between the last result and the next dump runs
only the two clock trees up to the stage gates and the flops that never
stop, so it moves with those trees. Against the rebuild of release 2.4,
from each design's power of every instance in that window:

- the ungated part of the ``cfg_clk`` tree grew from 31 to 47 cells and from
  6 to 7 to 8 to 10 levels (290 tree cells in all against 282), +0.107 mW.
  No ``cfg_clk`` register was added; the tree builder built a deeper tree
  for the register file and the crossing's register side as placed this
  time (the revision row moved from (381.60, 1489.32) to (333.60,
  1512.00) with them);
- the ungated part of the ``clk`` tree, from the port to the stage gates
  and the flops that never stop, grew from 37 to 46 cells, +0.074 mW; it
  now reaches 59 such flops against 55, the four new ones of the status
  crossing among them;
- those flops themselves, +0.029 mW.

The epoch average rose by 0.25 mW with it, as the block waits for most of
the epoch. Both stay within their goals (12 mW and 60% of release 1.2's
epoch; the wait has no limit).

The model check passed with 9,952 figures; the figure nearest its limit is
``reg_addr[8]``'s hold at the slow corner, 39.8 ps pessimistic of 60.1
allowed (the register port's folded hold checks), and the nearest
optimistic one ``aid_data[12]``'s setup at the slow corner, +4.1 ps of
20.4. Fill leaves the functional mode's slow setup as it is (+0.049 ns in
the flow's own report with and without fill), costs at most 28 ps of setup
elsewhere (shift, slow, on +16.9 ns) and no hold (``make fill-timing``).
The scan shift passed through all eight chains (20,889 flops, 272 spare
flops off the chains), the four-state check and the unit proof of the C/N0
estimator on both netlists passed, and the density report passed (Metal1
to Metal5 global 39.0% to 51.8%, windows 26.2% to 67.9%).

Not run
=======

The functional ECO path of release 1.2 and the scan shift's power
(``make scan-power``) were not run on this layout. The images of ``doc/``
were drawn from this build, each in a make call of its own, and looked at.

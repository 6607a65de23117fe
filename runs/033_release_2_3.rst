=====================================
Run 033: release 2.3, make signoff
=====================================

Release 2.3 is commit ecc1889. On a clean clone of it beside the locked
files' reference, with a fresh ``build/`` link, ``make signoff
SIGNOFF_FLAGS=--record THREADS=8`` rebuilt everything from the RTL and
ended with exit 0 after 63 minutes on 15 cores: synthesis, floorplan in
the frozen outline, placement with the spare cells and the revision field,
clock trees, routing, the ECO stage (with ``scan_en``'s port net given back
its single buffer), fill, GDS and views (the models written with the
derates and checked under the chip's derate), the project's own checks,
the whole sign-off of ``signoff/pfb.toml`` (``scan_en`` free in the shift
mode), the wake-up currents, and the power of the cadence case's epoch and
wait.

::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  slack        42 of 42 items passed, 225 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS pfb: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    figures: bench_dump_to_result_cycles=14157 bench_channels_served=128 synth_cells=93003
             die_area_um2=6.0096e+06 cell_area_um2=2.2791e+06 wire_length_um=9.7589e+06
             power_mw=66.725 setup_slack_ns=0.14839 hold_slack_ns=0.027078
             timed_endpoints=1.1639e+05 exceptions=10 ...
    largest step at one edge: 36.45 mA, against 55.60 mA if all stages woke at once
    PASS  goals        4 of 4 items passed        (pfb_epoch: power_mw 7.2411 against 12)
    figures: power_mw=1.4113                      (pfb_wait)

The layout against release 2.2's
================================

The synthesized netlist and the placed, tree and routed databases' DEF are
byte-identical to run 030's. The ECO stage moved one pin,
``u_noise.bist_din_q[4]/SCE``, from ``scan_en``'s port net behind the port
buffer ``rebuffer3514`` and routed the two nets again; its repair and
routing otherwise ran as in run 030 (5 unloaded buffers removed, 1,251
cells added, 2 antenna violations mended in the second route). The final
DEF has the same components as run 030's, each with the same master, place
and orientation. ``scripts/compare_base.py`` on the two final streams (the
GDS before fill)::

    COMPARE PASS: 10 base layers identical; metal and via layers that differ: 10/0 0.342 um2,
      29/0 0.072 um2, 30/0 7.847 um2, 49/0 0.253 um2, 50/0 49.146 um2

so release 2.3 differs from release 2.2 in Metal2 to Metal4 and Via2 and
Via3 only.

Figures that moved from release 2.2's (run 030), with their cause:

======================================  ==========================  ==========================  ==========================================
figure                                  release 2.2 (run 030)       release 2.3 (run 033)       cause
======================================  ==========================  ==========================  ==========================================
hold, sign-off (the block's worst)      +0.073 ns (fast, both       +0.027 ns (fast, shift,     ``scan_en`` is timed in shift; its
                                        modes)                      ``scan_en`` to              earliest scan enable has the least hold
                                                                    ``u_sequencer.clamped_      margin; func keeps +0.073 ns
                                                                    count[27]``'s scan enable)
timed endpoints, exceptions             93,621, 11                  116,388, 10                 shift times ``scan_en``'s paths and the
                                                                                                capture paths; its case analysis on
                                                                                                ``scan_en`` is gone
wire length                             9,758,840 um                9,758,880 um                the two rerouted nets
hold in shift, views (slow / fast)      +0.206 / +0.070 ns          +0.157 / +0.027 ns          as the sign-off hold
fill timing, shift hold                 +0.217 / +0.071 ns filled   +0.190 / +0.039 ns filled   as the sign-off hold; the fill costs no
(slow / fast)                                                                                   hold (+0.034 / +0.011 ns)
model check                             9,944 figures, nominal      9,952 figures, under the    the check's new conditions; ``scan_en``'s
                                                                    chip's derate               setup and hold in shift
======================================  ==========================  ==========================  ==========================================

Every other figure equals run 030's: setup +0.148 ns (slow, func), dump to
last result 14,157 cycles, busy power 66.725 mW, epoch 7.241 mW, wait
1.411 mW, the wake-up steps (0.66 / 3.76 / 8.75 / 36.45 mA), 93,003
synthesized cells, 121,116 instances of which 121,109 placed cells and
2,279,062 um2, the ``clk`` tree, the insertion delays of the models
(``clk`` 1.231 to 2.539 ns at the slow corner), the mean arrivals (2.411
and 1.032 ns for ``clk``), the accumulate report, the density report, the
functional mode's fill timing (15 ps of setup lost at the slow corner, no
hold), the abstract's checks (195 of 195 notch pins routed from the
notch, 0 markers), the spare check (135 clusters, the furthest cell
190.8 um away, revision field 0x01) and the floorplan and scan check (8
chains of 2,605 to 2,611 flops, 572 clock gates on ``scan_en``).

The abstract equals run 030's but for ``scan_en``'s antenna figures: its
port net now reaches one gate, the port buffer's (0.213 um2 of gate area
against 0.620 um2 before; Metal3's partial area 9.31 against 11.38 um2).
The functional constraints view equals run 030's; the shift one lacks the
case analysis on ``scan_en``.

The models
==========

``models: PASS, 9952 figures compared, every one within tolerance``, the
table of run 032's development build (integration notes, "Timing models
against the netlist"): nearest its limit ``scan_in[5]``'s hold at the slow
corner, +15.0 ps optimistic of 19.2 allowed; the register port's hold
checks up to 34.4 ps pessimistic; ``scan_en``'s hold in shift -2.1 ps
(pessimistic) at both corners. Its netlist sessions took about 9 minutes a
corner at eight threads, side by side with the model sessions.

The project's own checks in the run: floorplan and scan check PASS; spare
check PASS; views read back (2,573 outputs without loads counted apart, 0
unannotated drivers); density PASS; scan shift PASS through 8 chains
(20,882 flops, 7 macros); four-state check PASS; idle lockstep PASS, 8 of
8 runs, 3,200,000 cycles, 0 mismatches; the C/N0 estimator proved on the
synthesized and the final netlist.

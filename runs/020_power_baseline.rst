=====================================================
Run 020: power over a code epoch, on release 1.2
=====================================================

Sign-off's power check so far measured one window, the busy stretch of the
second dump of the workload case (102.87 mW, run 018). The block runs
one dump every 1 ms code epoch, and a dump keeps it busy for 14,157 of the
epoch's 147,312 cycles, so that figure says little about the energy of an
epoch. We added the ``cadence`` case, three dumps one epoch apart, and ran
the power check over three windows of it on release 1.2's final netlist.
These are the baseline for a block that stops its clock while it waits.

The cadence case
================

Each epoch of the case sends an aiding record for all 128 channels, then
the dump (128 records in ascending order at the full input rate), waits
12,000 cycles after the last record, which leaves the window's close
nothing to drain, and then makes a navigation processor's register
traffic: six status reads (``RESULTS``, ``UNAIDED``, ``MEAS_DROPPED``,
``AID_DROPPED``, ``SATURATED``, ``CFG_LANDED``) and, after the first dump,
a write of ``Q_FRQ`` (0x000800 to 0x000C00) with its read-back. The write
lands while the block is quiet and serves dumps 1 and 2, and the model
follows it. Every result is checked, each dump's window is held to the
schedule model's, and the second dump's window gives the run's figures.
The run is ``+case=cadence +seed=10``, the bench's tenth.

The testbench runs its commands in turn, so a dump starts in the cycle
after the last aiding record's command ends, and the case must spend
exactly 147,312 cycles from one dump's first record to the next. On the
RTL of release 1.2 these add up as follows (cycles):

==========================================  =========  =========
part                                        epoch 0    epoch 1
==========================================  =========  =========
intake, first record to last                6,817      6,817
wait for the results                        12,000     12,000
register accesses (8 and 6)                 141        107
rest                                        128,098    128,132
aiding records and the first transfer       256        256
total                                       147,312    147,312
==========================================  =========  =========

The intake and the register accesses are not set by the case. Once the
lane queues are full, ``meas_ready`` follows the slots as they start, so
the intake time is the design's. A register access takes about six
``cfg_clk`` periods, and the testbench starts and ends it on edges of its
own clocks, so its length in ``clk`` cycles follows the phase of
``cfg_clk``, which moves by 13.856 ns from one epoch to the next. The generator therefore holds the RTL's
intake time and each epoch's access time, taken from a run of the case
with a copy of the testbench that printed every transfer (not kept), and
idles the rest. On the RTL the dumps start at cycles 298, 147,610 and
294,922, exactly 147,312 apart, and their windows are 14,157 cycles each.
The gate-level run of the power check printed the same figures. A design
whose ports behave alike cycle for cycle keeps these times. Any other moves
each later dump by the change in its intake time, plus up to three cycles
(a ``cfg_clk`` period) from the register accesses, and the case then needs
new figures.

The ten runs of ``signoff run signoff/pfb.toml --only lock,design,bench``
pass. The case adds 6.7 s of simulation (5.4 s to 12.1 s for all runs, of
the 40 s allowed) and 314,347 cycles.

The windows
===========

The run prints ``epoch_start_ns`` 1001973 and ``epoch_end_ns`` 1098071,
the edges of dump 1's first record (cycle 147,610, 1,001,973.286 ns) and
of its last result beat (cycle 161,767, 1,098,071.002 ns). Dump 2's first
record comes at cycle 294,922, 3.394 + 6.788 x 294,921 = 2,001,927.142 ns,
which is 147,312 x 6.788 = 999,953.856 ns after dump 1. The epoch and wait
windows end just before that edge:

======  ==================================  ==================  ================  ==========
window  from and to                         from_ns             to_ns             length
======  ==================================  ==================  ================  ==========
epoch   dump 1 to dump 2                    ``epoch_start_ns``  2001927           999,954 ns
wait    dump 1's last result to dump 2      ``epoch_end_ns``    2001927           903,856 ns
busy    dump 1 to its last result           ``epoch_start_ns``  ``epoch_end_ns``  96,098 ns
======  ==================================  ==================  ================  ==========

The epoch window holds 147,312 clock edges and the wait 133,156. The same
three windows, with the same names and numbers, apply to any build whose
ports behave cycle for cycle like release 1.2's on this case.

Each window is a configuration equal to ``signoff/pfb_eco.toml`` except
that it leaves out the power file from its includes and holds a power table
of its own, with the feed points of ``signoff/pfb_power.toml`` unchanged
(not committed)::

    include = ["signoff/pfb.limits.toml"]
    ...
    [power]
    workload = "+case=cadence +seed=10"
    from_ns = "epoch_start_ns"      # wait: "epoch_end_ns"
    to_ns = 2001927                 # busy: "epoch_end_ns"
    sources.VDD = [...]             # as signoff/pfb_power.toml
    sources.VSS = [...]

Each ran as ``signoff run signoff/pfb_eco_WINDOW.toml --only power`` in a
checkout of commit c03b906 whose ``build/`` is the build of run 018, with
``cadence.hex`` added to ``tests/cases``. Nothing was rebuilt. Each run
extracted parasitics, simulated the final netlist of the ECO on the
patched bench for the full 2.13 ms (about 75 s), and took 7 minutes.

Results
=======

Typical corner (1.20 V, 25 C), mode func, 100% of 445,217 pins annotated.
The workload column is run 018's busy window of the workload case, the
basis of the busy target. The cadence case's busy window comes within
0.13% of it, with other data and ``Q_FRQ`` raised.

=============================  =========  =========  =========  ==========
figure                         epoch      wait       busy       workload
=============================  =========  =========  =========  ==========
power_mw                       69.224     66.742     103.003    102.874
clock_power_mw                 22.925     22.843     23.693     23.693
sequential_power_mw            44.479     43.881     53.930     53.881
combinational_power_mw         1.706      0.016      17.593     17.514
macro_power_mw                 0.113      0.002      7.787      7.786
leakage_power_mw               0.030      0.030      0.030      0.030
workload_ns                    999,954    903,856    96,098     96,098
workload_energy_nj             69,220     60,326     9,898      9,886
=============================  =========  =========  =========  ==========

The wait, 90% of the epoch, takes 60.3 uJ and the busy stretch 9.9 uJ, so
an epoch costs 70.2 uJ by its parts. The epoch window gives 69.2 uJ, 1.0 uJ
less, because the power check takes each pin's mean toggle rate and state
over its window. Where two of a cell's pins are active only together, in
the busy stretch, the product of their means over the whole epoch is about
ten times too small. That is the macros (0.113 mW over the epoch against
0.750 mW from the parts) and part of the flops (0.37 uJ). Clock,
combinational and leakage power add up exactly. The epoch window is still
the figure to compare between releases, measured the same way, but 70.2 uJ
is the better estimate of an epoch's energy.

Consumers by unit (``power/instances.tsv``, instances grouped by their
hierarchical prefix, the four lanes together, the macros apart from their
wrappers), in mW:

==============================  =========  =========  =========
unit                            epoch      wait       busy
==============================  =========  =========  =========
clock tree buffers (4,060)      21.516     21.439     22.243
g_lane[*].u_lane                17.618     16.384     31.632
u_sequencer                     7.295      7.324      7.504
u_intake                        6.861      6.952      6.458
u_state, u_noise, u_meas_buf    4.114      4.151      3.965
g_lane[*].u_cov (wrappers)      4.365      4.330      4.868
top level, outside the units    2.726      2.696      3.113
u_model                         1.737      1.375      5.046
u_result                        1.160      1.160      1.266
u_reciprocal                    0.432      0.329      1.369
u_cn0                           0.242      0.218      0.461
u_cfg_cdc, u_regfile            0.355      0.355      0.359
repair and port buffers         0.669      0.006      6.909
macros (7)                      0.113      0.002      7.787
==============================  =========  =========  =========

The reset synchronizers add 0.021 mW, and fill, tap and antenna cells
nothing. Of the clock tree, the 1,383 buffers of ``clk`` ahead of the clock
gates draw 21.17 mW in every window. The 2,651 buffers behind the gates
draw 0.88 mW in the busy window and 0.07 mW in the wait, and the
``cfg_clk`` tree 0.20 mW. The 440 clock gates draw 0.95 to 1.00 mW.

Flops by clock, traced through the clock buffers of the ECO's netlist, in
total and per flop:

=================================  ======  ====================  ====================
flops                              count   wait                  busy
=================================  ======  ====================  ====================
``clk``, ungated                   6,863   43.61 mW, 6.35 uW     46.65 mW, 6.80 uW
``clk``, behind a clock gate       13,237  0.087 mW, 0.007 uW    7.09 mW, 0.54 uW
``cfg_clk``, behind a clock gate   814     0.079 mW, 0.10 uW     0.078 mW, 0.10 uW
``cfg_clk``, ungated               48      0.109 mW, 2.28 uW     0.109 mW, 2.28 uW
=================================  ======  ====================  ====================

The ungated ``clk`` flops are the lanes' pipeline and control registers
(2,484, 15.8 mW in the wait), the sequencer (1,143, 7.3 mW), the intake
(1,093, 7.0 mW), the read-data and control registers at the seven macros
(1,264, 8.0 mW), the top level (426, 2.7 mW), the model unit (187) and the
result port (182).

What the wait still draws
=========================

Nothing switches in the wait but the clocks. Combinational logic draws
16 uW, the macros 2 uW and leakage 30 uW. The 66.7 mW are the clock pins
of the 6,863 ungated flops (43.6 mW), the ``clk`` tree that feeds them and
the clock gates (21.2 mW), and the clock gates themselves (0.95 mW). The
gated flops draw almost nothing. A block that stops ``clk`` at its root
while it waits would save nearly all of the wait's 60.3 uJ an epoch, about
86% of the epoch's energy. Gating only the ungated flops would leave the
21 mW of the tree.

Not measured
============

- Glitch power, since the activity comes from a simulation without cell
  delays.
- Corners other than typical, and the IR drop at these windows (only the
  power check ran).
- The first epoch, with dump 0 and the landing of the register write. The
  register traffic between dumps 1 and 2 lies in the wait and is counted.
- Other orders or rates of the dump, and results held by ``res_ready``.

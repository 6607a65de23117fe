==================================================
Run 021: the idle state against always-open gates
==================================================

Release 2.0 stops the clock of the four compute stages while the block
waits, and the specification ("Power and the idle state") says that nothing
at the ports differs from an awake block. The main testbench checks the
results against the model, but it does not hold every port in every cycle
to what an awake block would do. We therefore run the RTL in
lockstep with a copy of itself whose four stage enables are tied high, and
compare every output port 1 ps before every rising edge of ``clk`` and of
``cfg_clk``. Both copies keep the configuration crossing's pause while
asleep, because only the enables are tied, so every output must match
exactly, the status copy's round included.

``make idle-lockstep`` runs it, in CI after the four-state check and as a
prerequisite of ``make signoff``. The script
``scripts/idle_lockstep.py`` writes the reference copy of ``rtl/`` into the
build folder with every module renamed (suffix ``_open``) and the
assignments of ``intake_enable``, ``sequencer_enable``, ``common_enable``
and ``lane_enable`` in ``pfb_wake`` replaced by ``1'b1``. It stops with
``idle_lockstep: FAIL`` if any of these assignments is not found exactly
once. It then builds ``tb/idle_lockstep_tb.sv`` with Verilator, with the
kit's SRAM functional models read in place and our own model of the latch
clock gate (``tb/cells_lockstep.sv``), and runs each seed twice:

- random traffic, with records and aiding at random, ``res_ready`` low 30%
  of the cycles, idle stretches of up to 3,000 cycles, BIST sessions of 1
  to 12 cycles, compute resets in mid-traffic, and on ``cfg_clk``
  configuration writes, status reads and register resets alone
- directed wakes, in which a burst of up to 12 records (with aiding half
  the time) is followed by sleep, and one of ten events comes 0 to 6
  cycles, or a quarter of the time up to 300 cycles, after the block fell
  asleep: a record, an aiding record, a BIST session, a compute reset or a
  register reset (each half the time followed by an access in the first
  cycle after it), a write of ``KAPPA`` or ``MEAS_SHIFT``, a write of
  ``P0_AMP`` then a record, a one-cycle BIST pulse then a record, or status
  reads

A run fails on any compare that differs, on a block that never fell
asleep, and on a run without its pass line. A wake is counted by what
broke the quiet at the edge where ``asleep`` falls, and a compute reset
while asleep counts as a reset wake.

Results
=======

Commit a1b5106, four seeds, 400,000 ``clk`` cycles in each run, eight
runs on 4 threads. The RTL of release 2.0 then gained one change, the gates'
reset term (run 022); the same target on it (commit ca635a9) gave the same
figures, sleep for sleep, and it ran again in run 023. The target took about 1 min
40 s (build 16 s, runs 83 s)::

    idle_lockstep: PASS 8 of 8 runs, 3,200,000 cycles, 1,697 sleeps, 0 mismatches

The wakes are counted by kind in the five columns from ``record`` to
``reset``. Records are those taken at ``meas_ready``, and beats those
taken at ``res_ready``.

====  ========  ======  ======  ======  ====  ======  =====  =======  =====  ==========
seed  traffic   sleeps  record  aiding  BIST  config  reset  records  beats  mismatches
====  ========  ======  ======  ======  ====  ======  =====  =======  =====  ==========
1     random    152     69      22      2     58      1      2,115    2,329  0
1     directed  291     96      75      49    52      22     1,443    2,876  0
2     random    132     67      21      0     43      0      2,415    2,882  0
2     directed  285     91      71      44    53      27     1,364    2,726  0
3     random    143     71      10      0     62      0      2,299    2,578  0
3     directed  277     83      59      53    58      27     1,436    2,870  0
4     random    142     74      18      1     49      0      2,064    2,644  0
4     directed  275     93      65      34    66      20     1,377    2,750  0
====  ========  ======  ======  ======  ====  ======  =====  =======  =====  ==========

No wake had any other cause. Each directed run made every event between
13 and 30 times, for example seed 1::

    events record 26 aiding 26 BIST 27 compute reset 22 register reset 23 KAPPA 19
    MEAS_SHIFT 13 P0_AMP then record 20 BIST pulse then record 22 status reads 19

The check on a damaged design
=============================

``--fault`` changes the design copy before the build, and the reference
stays as above. Both faults fail every run at the same settings. These runs
were made at commit 53c3de0, whose bench differs only in where one comment
stands:

=================  ==============================================  ======  ==========
fault              change in ``pfb_wake``                          failed  mismatches
=================  ==============================================  ======  ==========
``no_port_wake``   ``meas_valid`` and ``aid_valid`` taken out of   8 of 8  1,669,688
                   ``intake_enable``
``idle_delay_8``   ``IDLE_DELAY`` = 8                              8 of 8  156,634
=================  ==============================================  ======  ==========

Without the ports in its enable, the intake gate stays shut at the edge
that takes the first record of a wake, so that record never reaches the
queue. The first difference is then a result beat that the open copy sends
and the gated one does not, or ``aid_ready`` high in the gated copy only::

    idle_lockstep_tb: MISMATCH before clk edge at 6988245 ps, cycle 1029, asleep 0
    idle_lockstep_tb: MISMATCH   res_valid 0, open copy 1
    idle_lockstep_tb: MISMATCH   res_data 0, open copy 3fb6d12ffcd4cfd57d5ff1a91fffc78
    idle_lockstep: directed seed 2: 400,000 cycles, 339 sleeps, wakes record 125 aiding 81
    BIST 51 configuration 59 reset 25 other 0, 1,469 records, 2,692 result beats,
    232,919 mismatches
    idle_lockstep: FAIL 0 of 8 runs, 3,200,000 cycles, 2,004 sleeps, 1,669,688 mismatches,
    fault no_port_wake

With 8 quiet cycles the gates close before the last tails have settled
(the intake's quiet count alone needs 64), and the first differences are a
``meas_ready`` or a result beat some thousands of cycles into a run::

    idle_lockstep_tb: MISMATCH before cfg_clk edge at 389409999 ps, cycle 57367, asleep 0
    idle_lockstep_tb: MISMATCH   meas_ready 1, open copy 0
    idle_lockstep: FAIL 0 of 8 runs, 3,200,000 cycles, 2,175 sleeps, 156,634 mismatches,
    fault idle_delay_8

The copy itself fails loudly. With ``lane_enable`` written as an
``always_comb`` in a scratch checkout the script stops before the build
with ``idle_lockstep: FAIL rtl/pfb_wake.sv: the assignment of lane_enable
found 0 times, wants exactly 1``, and a fault whose text is not found
stops in the same way.

Not checked
===========

- The check is on the RTL in two states. Registers without a reset start
  at 0 in both copies, so unknown values are not judged here (the
  four-state check covers the outputs through reset).
- The clock gate is our behavioural model of the kit's cell, without
  timing, and the netlist is not run in lockstep.
- ``test_mode`` and ``scan_en`` are held low, so the gates' test enable and
  scan shift are not exercised.
- Outputs are compared once before each rising edge, not between edges.
- Both copies are the same RTL apart from the enables, so a fault that
  both share goes unseen. The results themselves are checked by the main
  testbench against the model.
- Random traffic woke the block with BIST only 0 to 2 times a run, because
  a BIST session seldom starts in an idle stretch. The directed runs make
  34 to 53 BIST wakes each.

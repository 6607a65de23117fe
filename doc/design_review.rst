=====================
PFB plan review table
=====================

The plan was reviewed by reading, before design work, against the
requirements. Each row gives the failing case that the review worked through,
its severity, what the design does about it, and the test or run that covers
it. Rows R16 to R20 come from a second reading of the plan, rows R21 to
R25 from a reading of release 2.0's power architecture (the idle state and
the clock gates), which also ran the RTL against a copy with the stage gates
held open, and rows R26 and R27 from a reading of release 2.2's timing
models and scan timing against the way a chip times them, and rows R28
and R29 from readings of the configuration and status crossing under either
reset. The bench runs
are the ``+case=`` runs of ``design.json``; model tests are in
``model/test_model.py``.

.. list-table::
   :header-rows: 1
   :widths: 6 32 9 30 23

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - R1
     - An ascending full-rate dump writes three buffer words a channel with
       the intake first, so the sequencer gets no read until the queues fill,
       and the window comes to about 14,800 cycles.
     - serious
     - Sequencer reads take priority over intake writes. Queues hold 16
       records a lane, and the correlator is held off once they are full.
     - ``model/schedule.py`` window with the buffer port; bench ``workload``
       run prints the window.
   * - R2
     - Every queue fills before any aiding arrives. The prediction waits for
       aiding, ``aid_ready`` stays low and the block deadlocks.
     - serious
     - Aiding goes to a table by channel with a valid flag. A channel never
       waits for aiding and is predicted unaided without it.
     - bench ``aiding`` run: aiding late, missing, twice, with restart.
   * - R3
     - L requests reach the reciprocal and the model unit in one cycle. A
       reciprocal sized for one request per 18.7 cycles stretches each
       channel by about 520 cycles.
     - serious
     - The reciprocal takes all L requests of a slot at once and answers
       within 24 cycles. The model unit writes a row into every lane at once.
     - schedule model with the units' latencies; ``workload`` window.
   * - R4
     - Six updates linearized once at x⁻ with uncorrected innovations give
       1.83 e of amplitude correction where e is due.
     - serious
     - Update k uses ``z_k - h_k(x⁻) - H_k d`` with ``d = x - x⁻`` kept in
       the slice.
     - model test against a floating-point batch update; bench bit-exact
       against the model.
   * - R5
     - Storing all six rows in each context takes about 1,150 bits a
       context and 9,200 flops at L = 4.
     - moderate
     - The model unit writes one row at a time. The slice word map has 31
       words a context.
     - slice word map in the specification; first synthesis by unit in
       ``runs/``.
   * - R6
     - At balanced clocks about 1,650 SRAM inputs need up to 1.25 ns of hold
       at the slow corner, and the delay cells overfill the bank channels.
     - serious
     - The macros' clock pins lead their channel registers by about 1 ns.
       Channels keep 80 um of rows.
     - ``build/cts/macro_skew.rpt`` of ``make cts``: each macro's clock lead
       over its registers at both corners and the hold cells of each bank
       channel (runs/005).
   * - R7
     - A toggle handshake with one domain reset leaves the two sides on
       different sets, loses a write made during a compute reset, and
       pushes defaults mid-epoch.
     - serious
     - Four-phase level handshake. Each side sees the other's reset, the
       whole set is copied once after either reset, and the ready outputs
       wait for it.
     - bench ``resets`` run: compute reset and register reset alone in
       mid-traffic, a write during a compute reset, an access in the first
       cycle after each reset; bench ``reset_write`` run and ``make
       crossing`` (see R28).
   * - R8
     - A copy at a channel boundary runs some channels' prediction on the
       old set and their updates on the new one.
     - serious
     - The set is applied only when no channel is in flight, no record is
       queued and ``meas_valid`` has been low for 64 cycles.
     - bench ``config_midepoch`` run.
   * - R9
     - A compute reset between two updates leaves torn state in the SRAMs,
       and an asynchronous clear of a macro enable can cut a write.
     - serious
     - Channel-valid flags are cleared by the reset, and a channel starts
       from the configuration at its next record. Macro enables take a
       clock-synchronized reset assertion. The reciprocal clamps S <= 0.
     - bench ``resets`` run; sign-off's gate-level runs from random and
       all-ones starts, memories included.
   * - R10
     - ``bist_en`` rising during an intake write drops accepted records, and
       scan shift writes random data into every macro.
     - moderate
     - The wrappers force both enables low for a cycle around each change
       of ``A_BIST_EN``, and ``scan_en`` holds them low.
     - bench ``bist`` run; ``make scan-shift`` checks every macro enable
       stays low through a shift of all eight chains.
   * - R11
     - At L = 3 a record for channel 100 lands on channel 4's covariance
       words.
     - moderate
     - The intake drops channels at or above ``min(128, 32 L)`` and counts
       them.
     - bench ``range_order`` run at L = 4 checks the counter path; the
       L = 3 elaboration is a synthesis run only.
   * - R12
     - One channel twice back to back runs in both contexts of its lane, and
       one update is lost.
     - moderate
     - A record whose channel is in flight waits at the head of its queue.
     - bench ``range_order`` run.
   * - R13
     - A 48-bit sum saturated at 2^47 - 1 rounds into the sign bit, and
       (-1.0)(-1.0) does the same.
     - moderate
     - Rounding saturates to 24 bits and is counted.
     - model arithmetic tests; bench ``saturation`` run.
   * - R14
     - The rotated-bank fallback needs 715 um with halos and turns the
       banks' supply pins parallel to the stripes.
     - moderate
     - No rotation. Banks keep R0 and MX and extend west under the notch.
     - floorplan check on orientations and supply pins.
   * - R15
     - The block takes the whole 2.5% drop while the chip's grid adds its
       own.
     - moderate
     - The 2.5% stays the block's own target at its supply pins. The
       integration notes state the feed points assumed.
     - sign-off's IR run with those feed points (``signoff/pfb_power.toml``,
       runs/006).
   * - R16
     - With lock-step lanes and no start rule, records of one lane fill its
       queue and hold ``meas_ready`` low while the other queues stay empty,
       so the block hangs. Starting on any record needs 33 slots a lane.
     - serious
     - A slot starts when every lane has a startable record or when the
       oldest head has waited 32 cycles. Lanes without a record run masked.
     - bench ``range_order`` run: only channels 0 to 9; channels 0, 4, ..
       60 first.
   * - R17
     - Aiding never expires, and an aiding record of the next epoch can
       overwrite the one that a queued record still needs.
     - serious
     - The flag is cleared on use and by a compute reset. ``aid_ready`` is
       low while any record is queued, waiting or in flight, so a record
       serves its channel's next measurement.
     - bench ``aiding`` run.
   * - R18
     - A channel given a new satellite keeps the old satellite's state, and
       only a reset of all 128 channels clears it.
     - moderate
     - The aiding record has a restart bit that clears that channel's
       channel-valid flag.
     - bench ``aiding`` run.
   * - R19
     - Results carry no channel number and leave in another order than the
       records came in.
     - serious
     - Beat 0 carries the channel number. C/N0 takes eight bits at
       0.5 dB-Hz and one bit marks an unaided prediction.
     - bench ``range_order`` run with channels 0, 4, 1, 2, 3.
   * - R20
     - Queued records, contexts and aiding flags survive BIST, and BIST
       patterns are then run as measurements.
     - serious
     - During BIST the sequencer, contexts, queue pointers, result port and
       both flag sets are held as after a compute reset.
     - bench ``bist`` run with BIST entered mid-epoch.
   * - R21
     - The idle state is claimed invisible at the ports, but the testbench
       matches results by value under time-outs, so a wake that shifts
       ``meas_ready``, ``res_valid`` or a configuration landing by one cycle
       would pass every case.
     - serious
     - A lockstep bench runs the RTL beside a copy with the four stage gates
       held open, on random and directed traffic with wakes 0 to 300 cycles
       into sleep, and compares every output before every edge of both
       clocks.
     - ``make idle-lockstep`` (run 021); seen to fail with the ports taken
       out of the intake gate's enable and with a sleep after 8 quiet cycles.
   * - R22
     - ``bist_en`` from the left edge into the intake gate, which sits near
       the clock root, had 0.16 ns of slack after the tree, because the
       gate's early clock comes out of the 3.4 ns input budget.
     - moderate
     - ``bist_en`` leaves the intake gate's enable. The ready flops run on
       the ungated clock and clear at the first edge that samples it, and the
       stages run from the next edge.
     - sign-off ``slack`` in both modes at three corners; bench ``bist_pulse``
       and ``idle_wake`` runs; ``make idle-lockstep``.
   * - R23
     - ``meas_valid`` and ``aid_valid`` still enter the intake gate straight
       from the ports, with 0.28 ns of slack on routing estimates.
     - moderate
     - Kept, since a registered wake would miss the edge that takes the
       first record. The gate is timed as a clock-gating check.
     - sign-off ``slack``, run 023.
   * - R24
     - A sleep that comes too early misses the end of a pipeline: with 8
       quiet cycles the results differ, with 28 they still match, the KAPPA
       squarer's 26 cycles being the longest tail.
     - moderate
     - The block sleeps after 64 quiet cycles, 36 more than the longest tail.
     - ``make idle-lockstep`` with its fault option; bench ``idle_wake`` run.
   * - R25
     - The specification's idle-state text named ``bist_en`` as a term of the
       intake gate's enable, left out the ready flops and read tags from the
       always-on flops, and left release 1.2's figures unfilled.
     - minor
     - Corrected in the specification, "Power and the idle state".
     - reading.
   * - R26
     - The timing models carry no derate, and the integration notes ask the
       chip to put its own 5% on them; but the chip's timer derates a
       model's delay arcs only, not its setup and hold checks, so every
       input is timed without variation inside the block, up to 284 ps
       optimistic at the slow corner.
     - serious
     - The models carry the block's derates in their input checks again,
       and their delay arcs nominal; the integration notes say what the
       chip sets on the model and what it must not (a ``-cell_check``
       derate). The model check times both sides under the chip's derate.
     - ``make views`` model check, which fails on release 2.2's models;
       run 032.
   * - R27
     - ``scan_en`` is held at 1 in shift and 0 in func, so the change
       between shift and capture at the shift clock is timed nowhere, and
       the chip has no budget for it.
     - moderate
     - The shift mode leaves ``scan_en`` free: sign-off times its tree and
       the capture paths at both corners, the shift models carry its arcs,
       and a capture cycle pulses one clock alone. The one scan enable on
       the port's own net, which missed hold by 9 ps at the fast corner,
       moves behind the port buffer in the ECO stage.
     - sign-off ``slack``, ``electrical`` and ``crossings`` in shift;
       model check; runs 032 and 033.
   * - R28
     - A request raised before a compute reset stays up across it, so the
       compute side applies that stale held set first and raises the
       readies, and writes made during the reset wait for the next quiet
       point. A register reset clears the held set while the compute side
       can still apply it for two ``clk`` edges, so a record runs on a set
       of zeros.
     - serious
     - The register side drops its request while the compute side is in
       reset and sends the whole set once it is out; the compute side takes
       a request only once it has seen it low since its own reset. The held
       set and the held counters have no reset.
     - bench ``reset_write`` run; ``make crossing``, a register reset swept
       across the copy's apply; both fail on the RTL before the mend (run
       036).
   * - R29
     - The held counters have no reset, but the enable of their clock gate
       comes from flops that the compute reset clears, so the reset itself
       loads the cleared counters while it lasts. The register side sees
       the reset one ``cfg_clk`` edge late and can copy them in that edge
       less than a cycle after they changed, so a read returns a mix of the
       old count and 0.
     - serious
     - After its own reset the compute side starts no status round until it
       has seen the register side's ``compute_live`` go low and high again,
       so the gate stays closed through the reset and until the register
       side has stopped loading and seen the request low.
     - ``make held-words``: either reset swept over the phase of the
       handshakes, every load of a held word checked against the word's
       last change; fails on release 2.4's RTL (run 039).

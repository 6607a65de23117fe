==================================================
Run 014: the C/N0 estimator proved against its RTL
==================================================

Sign-off's RTL equivalence check compares the final netlist with the RTL at
64,830 points and, on the release layout (run 012), left 34 of them
undecided. Those rest on its 64 random runs of 20,000 cycles. All 34 are
registers of the C/N0 estimator (``u_cn0``), its cross products and three
upper squares, listed in the check's ``points.txt``::

    undecided registers u_cn0.cross_x[10]
    undecided registers u_cn0.high_y[14]

We proved the estimator alone, register by register, on the synthesized and
on the final netlist of the build of commit 220929d, so those 34 points now
rest on a proof. ``make equivalence-units`` runs it, and ``make signoff``
runs it on every build. The equivalence tool's own lines are in
``tools/equivalence_units_log.txt``.

Whole-design proofs
===================

``make equivalence`` proves the whole design at its outputs and macro pins,
with the registers free, so no register is a compare point there and it
names none of the 34. It passed on the placed netlist (30 s) and, as a trial
with the same job, on the final netlist (29 s, scan outputs removed from a
copy and ``scan_en`` held at 0). The same job with the registers paired by
name, which would name every register, is refused on the final netlist
after 37 s: the scan lockup latch of chain 7 and 74 RTL register bits that
synthesis merged have no partner.

How the unit is cut
===================

Synthesis keeps each unit as a module, optimizes across its borders and
writes the netlist flat with the module path in each cell name.
``tools/equivalence_unit.py`` takes the cells named ``u_cn0.*`` and follows
every input back through plain logic outside the unit until it reaches a
register, a macro, a tie cell or a port. What it passes is taken into the
cut: 31 cells in the synthesized netlist (reset and handshake gates,
inverters, buffers and two tie cells) and 1,708 in the final one, mostly
repair and clock tree buffers, with 31 gates that timing repair remapped
inside the unit. The cut's 755 input bits are then neighbouring registers
and ports:

==============================================  =====
input                                           bits
==============================================  =====
``u_sequencer.g_stage[0..3].sums_high``         228
``u_sequencer.g_stage[0..3].sums_low``          252
``u_sequencer.g_stage[0..3].noise_value``       256
``u_sequencer.stage_fresh``                     4
``u_sequencer.job_pending``, ``fetch_ctx``      2
``u_cfg_cdc.cfg[6:0]``                          7
``u_reset_sync.released``, ``units_run``        2
``clk``, ``rst_n``, ``scan_en``, ``test_mode``  4
==============================================  =====

The reference is ``pfb_cn0`` with ``LANES`` = 4 behind a generated wrapper
that restates the RTL lines between its ports and those registers: the
compute reset (``test_mode ? rst_n : released``, then
``& (units_run | test_mode)``), the two shift fields of the configuration
word, and the lanes' job words. No constant crosses the unit's border in
either direction. The two tie cells in the cut drive bit 1 of the squares,
which is always 0, and the reset pins of flops without a reset in the RTL;
both are inside the proof. The neighbours' registers are free inputs, so
the proof holds for any value they hold.

Results
=======

Both jobs pair the unit's 1,101 registers by name and prove every one:

=================  ==========  ========  =========  =========
netlist            unit cells  taken in  registers  proof (s)
=================  ==========  ========  =========  =========
synthesized        8,459       31        1,101      0.58
final              8,003       1,708     1,101      0.56
=================  ==========  ========  =========  =========

With the cuts and the references both jobs took 9.1 s on 4 threads. The 34
points are proved in both:

- ``u_cn0.cross_x[6]`` to ``cross_x[21]`` (16)
- ``u_cn0.cross_y[6]`` to ``cross_y[19]`` (14)
- ``u_cn0.high_x[12]`` to ``high_x[14]`` (3)
- ``u_cn0.high_y[14]`` (1)

A copy of the final netlist with one gate of the carry chain of
``cross_x[10]`` changed from AND to OR fails the job (not equivalent), and
the tool names the changed gate and the ``cross_x`` word among the points
that differ.

Not checked
===========

- The wrapper's border lines restate ``pfb.sv``, ``pfb_reset_sync.sv`` and
  ``pfb_sequencer.sv``, and the unit proof does not compare them with those
  files. The whole-design proof covers the real border at the outputs only.
- Scan shift is not compared (``scan_en`` held at 0, scan data from outside
  the unit tied to 0); ``test_mode`` is free.
- Glitches on clocks and resets are not judged, because ``test_mode``
  switches the compute reset between its pin and the synchronizer.
- Sign-off does not read this proof: its RTL check still reports the 34
  points as resting on random runs.
- Only ``u_cn0`` has a wrapper. Other units need their own border lines.

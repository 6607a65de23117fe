===========================================================================
Run 039: the status crossing under a compute reset
===========================================================================

Development runs of release 2.5 on a new build from commit e1cea64 and the
commits after it that became the release 2.5 sources. Release 2.5 changes
one RTL file, ``rtl/pfb_cfg_cdc.sv``, and is laid out again from it in the
frozen outline with release 2.4's flow, macros, pins and spares; the ECO
stage gained one step (below).

Fault
=====

Release 2.4's held counters (``status_hold``) had no reset, but the enable
of their clock gate, ``~status_req & ~status_ack_sync & ~status_parked``,
was made of flops that the compute reset clears. The reset itself therefore
opened the gate, and at every ``clk`` edge while it lasted the held counters
loaded the counters that the same reset had cleared. The register side sees
the compute reset only at its next ``cfg_clk`` edge (``compute_live`` falls
there), so where its synchronized request was up and not yet acknowledged
it copied the held counters at that edge, less than a ``cfg_clk`` cycle
after they had changed. In silicon the copy's flops can then settle to a mix
of the old count and 0, and a read of a status counter in that cycle returns
neither; a two-state simulation always shows a clean value, so no port-level
test sees it.

Mend
====

- After its own reset the compute side starts no status round until it has
  seen the register side take note of that reset: a new two-flop
  synchronizer (``u_live_sync``) brings ``compute_live`` into ``clk``, one
  flop (``live_low_seen``) records it low at the synchronizer's first real
  sample or later, and a second (``status_open``) opens the status rounds
  once it is high again. ``status_open`` qualifies the gate's enable.
- The gate therefore stays closed through the reset and until the register
  side has stopped loading the held counters; the held word is the one that
  the register side may still load at its first edge after the reset's
  assertion. The register side's synchronizer sees the request low before
  the first request after the reset, since the request stays low for the
  whole of ``compute_live``'s low time, so no stale request is taken,
  whatever the ratio of the two clocks.
- A reset can still change the gate's enable asynchronously, but only from
  1 to 0, in a cycle that samples the counters, in which the register side
  loads nothing (its synchronized request is low); the word is sampled
  again with the next request.
- The configuration side needed no change: its gate's enable comes from
  ``cfg_clk`` flops and ``compute_live``, which a register reset clears
  only towards closing, and the held set was checked with the same bench.

``signoff/pfb_block.toml``: ``u_cfg_cdc.compute_live`` joins the
synchronized levels, and the held counters' entry gives the rule that the
mended RTL keeps. In the bench below the first status request after a
compute reset rose 61 to 81 ns after the release (3 to 4 ``cfg_clk``
cycles), against one ``clk`` cycle on release 2.4's RTL; the copy reads 0
in that time, as the counters do unless records arrive, and the copy's lag
stays far within the interface's 64 ``cfg_clk`` cycles.

Tests
=====

``make held-words`` (``tb/held_words_tb.sv``) drives the crossing alone. A
stand-in for the status counters counts every ``clk`` cycle and is cleared
by the compute reset, so every sample is a new word; the register file's
set changes before each try, and the compute side is quiet three cycles in
four. 3,000 compute resets are asserted 0 to 160 ns after the status
request rises (steps of 53 ps, over a whole round) and 2,000 register
resets 0 to 80 ns after the configuration request rises (steps of 40 ps),
each 2 to 7 edges of its own clock long (every seventh compute reset 40),
released just after an edge, as the reset synchronizers do. The bench fails
on any load of a held word that changed from a reset's assertion until the
loading side saw that reset, on any load of a word that changed less than a
period of the loading clock before, and when either handshake does not run
again after a reset. Each version below differs from the mended RTL in
``rtl/pfb_cfg_cdc.sv`` alone.

=============================  ============================================  ===========================================
RTL                            outcome                                       loads of held words
=============================  ============================================  ===========================================
release 2.4 (3ea5702)          FAIL, 1,150 errors: 575 of 1,001 loads in a   held counters loaded as little as 14 ps
                               window after a compute reset were of          after they changed; 3,003 changes in
                               counters that the reset had changed           windows
mended, held set given a       FAIL, 505 errors: 327 loads in a window       held set loaded 30 ps after it changed
register reset again           after a register reset of a changed set
(release 2.3's fault)
release 2.4 with the first     PASS; 607 changes of the held counters in     held counters at least 26.23 ns after a
sample one edge after the      windows, none loaded                          change
reset (a qualifier by
``sampled_early``)
mended                         PASS, 954 loads in windows, no change in any  held counters at least 40.0 ns, held set
                               window                                        at least 13.6 ns after a change
=============================  ============================================  ===========================================

The third row, a smaller mend, passes only because the first sample after a
short reset comes a little after the register side's first edge with this
ratio of clocks; the chosen mend leaves no change inside a window at all.

On the mended RTL the other checks pass as before: the testbench's twelve
runs (sign-off's ``bench``, 16 of 16 items), coverage 99.6% of lines and
97.9% of branches, mutants 30 of 30 and 18 of 20 with the same two control
survivors as run 037, ``make crossing`` (260 tries, the same outcomes as
run 036), ``make xcheck``, ``make idle-lockstep`` (8 runs, 3,200,000
cycles, 0 mismatches) and ``python3 -m pytest -q model`` (21 tests).

ECO stage
=========

The first build of the mended RTL stopped in the ECO stage: the placement's
repair had left ``scan_en``'s port net on an inverter of its own tree and
one scan flop's scan enable, with no buffer, and the stage only moved loads
behind an existing port buffer. The stage now puts a buffer at such a port
(``ECO_PORT_BUFFER``), moves every load behind it and holds the port net
(commit 38ba518). On that build's routed database it moved the two loads,
and the stage's own report after the second route read setup +0.049 ns
(slow) and hold +0.069 ns (fast). Run 040 is the release build.

Not checked
===========

The held-word bench drives the crossing alone, with a counter in place of
the status counters and a register in place of the register file; it reads
the crossing's internal names (``status_hold``, ``sent``, ``compute_live``,
``status_take``, ``apply``, ``cfg_alive``) and stops compiling if they are
renamed. Two-state simulation shows where a word changes near a loading
edge but not what a metastable flop settles to; the argument that the
register side never loads a changing word is reasoned and simulated, not
proved. The reset's asynchronous closing of a gate in a sample cycle is
argued above, not simulated at gate level.

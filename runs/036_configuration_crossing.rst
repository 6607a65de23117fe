===========================================================================
Run 036: the configuration crossing under either reset
===========================================================================

Development runs of release 2.4 on a new build from commit 476cfff and the
commits after it that became the release 2.4 sources. Release 2.4 changes
one RTL file, ``rtl/pfb_cfg_cdc.sv``, and is laid out again from it in the
frozen outline with release 2.3's flow, macros, pins and spares.

Faults
======

Two faults of release 2.3's crossing let records run on a set that is not
the register file's, and a channel that starts on such a set carries its
state into the epochs after.

A stale set after a compute reset. The register side's request fell only
on the acknowledge or on a register reset. A request raised before a
compute reset (the first write of a burst waiting for a quiet point), or
during it (the resend that ``need`` asks for as soon as the compute side
has no set), stayed up across the reset. After the release the compute
side applied that request's held set as its first set and raised the
readies, and the writes made later went with the next set at the next
quiet point. A host that programs the block while it holds the compute
domain in reset got a first epoch on the old values.

A set of zeros after a register reset during a copy. The held set was
cleared by the register reset, while the compute side's synchronized
request and its view of the register reset still read 1 for up to two
``clk`` edges. An apply in those edges loaded zeros, set ``cfg_landed`` and
raised ``meas_ready`` for one or two cycles, so a record could run on
X0_AMP, P0, Q and KAPPA of 0, report zero variances and keep them, and
``CFG_LANDED`` counted a copy that was never sent. The status crossing had
the same pattern (the held counters cleared by the compute reset while the
register side could load them), there without a wrong value, since the copy
is cleared in the same cycle.

Mend
====

- While the register side sees the compute side in reset, it holds its
  request low and re-arms the resend; once the compute side is out, it
  sends the whole set as it stands.
- A request from before a short compute reset can still be up after the
  release. The compute side takes a request only once its synchronizer has
  shown it low since its own reset (two flops mark the synchronizer's first
  real sample, a third holds the seen-low state). The register side keeps
  its request low for two ``cfg_clk`` cycles after a compute reset, so the
  compute side always sees the low.
- The held set and the held counters have no reset. Each is loaded only in
  the cycle that raises its request, so it is stable while the request is
  up, through either reset.
- The register side's view of the compute reset gets one more flop
  (``compute_live``, cleared by the register reset as well), so the clock
  gates of the held set and of the status copy never see an asynchronous
  edge, and the held set cannot change during a register reset.

The crossing entries of ``signoff/pfb_block.toml`` for the two held words
now give these reasons. The readies now rise 15 to 17 cycles after
``rst_n`` on an idle block (run 035), where release 2.3's rose after about 7.

Tests
=====

Each test was run on release 2.3's ``rtl/pfb_cfg_cdc.sv`` (commit e3920ba)
and on the mended one, with everything else equal.

=====================================  ================================================  ======================================
test                                   release 2.3's crossing                            mended
=====================================  ================================================  ======================================
bench ``reset_write`` (+seed=12),      BENCH FAIL (58 errors): 16 results of the         BENCH PASS, 56 results matched
eight writes during a compute reset,   writes during a reset and 40 of the bursts, each
ten bursts of fourteen writes then a   equal to the stale set's; ``CFG_LANDED`` read 2
reset of 1 to 10 cycles                where one copy was due since the last reset
``make crossing``, register reset 5    FAIL, 21 errors: 7 records on a set of zeros,     PASS, 260 tries: 22 records on the set
to 30 ``clk`` edges after a Q_TAU      14 zero sets applied and counted                  before the write, 160 with it, 78 on
write, record at -3 to +6 edges                                                          the reset values; 753 copies counted
                                                                                         once each
=====================================  ================================================  ======================================

The other eleven bench runs pass on both. With the mend the bench's twelve
runs take 54 s, the four-state check passes, and ``python3 -m pytest -q
model`` passes (21 tests).

Layout
======

The build from the mended RTL ran the flow unchanged (``make final
THREADS=8``). Synthesis gave 93,365 cells (release 2.3: 93,003), the
crossing 1,766 of them; the held words' flops now take a tie cell each for
their unused reset pin. The flow's own slack at each stage:

==============  ================  ================  ================
stage           setup, slow (ns)  hold, slow (ns)   hold, fast (ns)
==============  ================  ================  ================
placement       +0.410            n/a               n/a
clock tree      +0.165            +0.115            +0.043
routing         +0.354            -0.014            -0.144
ECO, final      +0.080            +0.201            +0.090
==============  ================  ================  ================

The ECO stage's hold repair mended the routing stage's misses, and its port
step moved three loads of ``scan_en``'s port net behind the port buffer.
Sign-off's ``rtl``, ``structure``, ``crossings``, ``slack``,
``electrical``, ``clocks``, ``sdc`` and ``exceptions`` on that build
(``signoff run --only``, 17 minutes) passed: setup +0.105 ns (func, slow),
hold +0.059 ns (shift, fast) and +0.090 ns (func, fast), 10 exceptions.

Not checked
===========

The crossing bench runs one phase between the clocks, and only delays 6 to
8 meet the apply, so most of its catch rests on the check of the applied
set inside the block; it reads ``dut.cfg`` and ``dut.landed_pulse`` and
stops compiling if they are renamed. ``reset_write`` writes one register
during each reset, always well before the release, and presents records
only as ``rst_n`` rises, so a write in the few ``cfg_clk`` cycles between
the release and the register side's view of it, and a record already
waiting as the reset falls, are not exercised. The four-phase argument for
the short reset was reasoned and simulated, not proved.

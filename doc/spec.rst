======================================
PFB channel prefilter bank: the design
======================================

The prefilter bank (PFB) runs a five-state extended Kalman prefilter for every
GNSS tracking channel once per 1 ms code epoch. For each channel it takes the
correlator bank's early, prompt and late I/Q sums and the navigation
processor's inertial aiding, predicts the channel's state, applies six
sequential scalar updates, and returns the states, their variances and C/N0.
The block is one flat level named ``pfb`` on IHP SG13G2, clocked at
147.312 MHz (6.788 ns). Ports and registers are specified in
``doc/interface.rst``. The Python model in ``model/`` is bit-exact against
this document, and the testbench compares the RTL against it.

The block has one level. Where the requirements ask for flat timing across a
hierarchy, there is no hierarchy to flatten: sign-off times the block flat.

.. contents::
   :local:
   :depth: 1

Units
=====

=================  ==================================  =====================================================
unit               module                              function
=================  ==================================  =====================================================
intake             ``pfb_intake``                      measurement and aiding ports, buffer writes,
                                                       range check, aiding-valid flags
sequencer          ``pfb_sequencer``                   channel program, contexts, issue, channel-valid
                                                       flags, start and retire of channels
model unit         ``pfb_model``, ``pfb_cordic``       linearization and the Jacobian row of each update
MAC lane (x L)     ``pfb_lane``, ``pfb_multiplier``    multiply, accumulate, round, register slice
reciprocal         ``pfb_reciprocal``                  1/S for each update, L requests at once
C/N0 estimator     ``pfb_cn0``                         power averages, measurement noise R, C/N0 code
result port        ``pfb_result``                      two-beat results, state write-back
register file      ``pfb_regfile``                     register port on ``cfg_clk``
crossing           ``pfb_cfg_cdc``                     configuration into ``clk``, status back
idle control       ``pfb_wake``                        idle state, stage clock gates' enables
wrappers           ``pfb_sram_256x64``,                macros with read-data register and BIST gating,
                   ``pfb_sram_256x48``,                kit clock gate, synchronizers
                   ``pfb_clock_gate``,
                   ``pfb_sync``, ``pfb_reset_sync``
=================  ==================================  =====================================================

The lane count ``LANES`` (L) is a parameter of ``pfb``. The block serves
``min(128, 32 L)`` channels. It is 4 (see `Size`_).

Number formats and arithmetic
=============================

Every lane operand, state, covariance entry and constant is a 24-bit
two's-complement number in Q2.21 format (value = integer / 2^21, range
-4.0 to 4.0 - 2^-21). Constants below are given as their integers.

Three primitives are used everywhere. They are what the model's
``model/arith.py`` implements.

``sat(v, n)``
    clamps an integer to the range of an n-bit two's-complement number.
``rnd(v, p)``
    divides v by 2^p, rounds half to even, and saturates to 24 bits. For
    ``p = 0`` it is ``sat(v, 24)``. A saturation sets the rounding flag.
``mul(a, b)``
    ``rnd(a * b, 21)``, the Q2.21 product.

The rounding saturates at 24 bits on its own because a 48-bit sum that
saturated at 2^47 - 1 would otherwise round up into the sign bit (review
item R13).

Units of the states
-------------------

========  ==========================================  ==============================
state     meaning                                     unit of 1.0
========  ==========================================  ==============================
amp       signal amplitude                             one scaled sum (see below)
tau       code phase error of the replica             one chip
phi       carrier phase error of the replica          a quarter cycle (pi/2 rad)
frq       carrier frequency error                      a quarter cycle per epoch (250 Hz)
rate      frequency rate error                         a quarter cycle per epoch squared
========  ==========================================  ==============================

A measured sum s (20 bits, signed) becomes the measurement
``z = sat(s * 2^(2 + MEAS_SHIFT), 24)``, where ``MEAS_SHIFT`` is a register
(default 7) chosen so that a typical signal amplitude lands near 1.0. The
phase is kept in quarter cycles so that the phase derivative of the
measurement, at most pi/2 times the amplitude, stays inside the format.

Channel filter
==============

Dynamics and aiding
-------------------

The prediction uses ``x' = F x + G u`` with

::

    amp'  = amp
    tau'  = tau + k frq + (k/2) rate + k u_phi
    phi'  = phi +   frq + (1/2) rate +   u_phi
    frq'  = frq +  rate + u_frq
    rate' = rate

where k is ``KAPPA``, the code chips per quarter carrier cycle (default 340,
about 1/6168; the exact ratio is 1/6160), and ``u = (u_phi, u_frq)`` is the channel's aiding record:
the inertial prediction of the carrier phase advance and frequency change over
the epoch, relative to the replica. A channel without a valid aiding record
uses ``u = 0`` and is counted in ``UNAIDED``. The covariance prediction is
``P' = F P F' + Q`` with ``Q`` diagonal (``Q_AMP`` .. ``Q_RATE``). The
products of two coefficients of F come from the broadcast table (`Broadcast
operand`_).

Measurement model
-----------------

The six updates use the sums in the order early I, early Q, prompt I,
prompt Q, late I, late Q (update index 0 to 5). With the correlation offset
``o = +1/2`` chip for early, 0 for prompt and ``-1/2`` for late, the model is

::

    u      = tau + o
    R(u)   = 1 - |u|  for |u| < 1, else 0           (triangle correlation)
    s(f)   = sinc(pi f/4) ~ 1 - c2 f^2 + c4 f^4      (frequency loss, |f| clamped to 1)
    h_I    = amp R s cos(pi phi/2)
    h_Q    = amp R s sin(pi phi/2)

Each update is linearized at the predicted state x⁻. Because updates 1 to 5
run at a state that the earlier updates have already corrected, update k uses
the innovation

::

    nu_k = z_k - h_k(x⁻) - H_k (x - x⁻)

The lanes keep ``d = x - x⁻`` for that term (review item R4). A test in
``model/`` compares this sequential update against a floating-point batch
update of all six measurements on the R4 case.

The model unit
--------------

The model unit (``pfb_model``) computes the following from the captured
predicted states ``amp, tau, phi, frq`` of a lane, with ``mul`` and
saturating 24-bit additions and subtractions, in exactly this order.

Linearization, once per channel::

    q      = phi[22:21]                      quadrant, modulo one cycle
    theta  = phi[20:0]                       angle within the quadrant (1.0 = pi/2)
    (c0, s0) = CORDIC(theta)
    (c, sn)  = (c0, s0), (-s0, c0), (-c0, -s0), (s0, -c0) for q = 0, 1, 2, 3
    f      = sat(frq, -1.0, +1.0)
    f2 = mul(f, f);  f4 = mul(f2, f2);  f3 = mul(f2, f)
    s      = ONE - mul(C2, f2) + mul(C4, f4)
    ds     = mul(FOUR_C4, f3) - mul(TWO_C2, f)
    g  = mul(amp, s);  ad = mul(amp, ds)
    gc = mul(g, c);    gs = mul(g, sn)
    sc = mul(s, c);    ss = mul(s, sn)
    adc = mul(ad, c);  ads = mul(ad, sn)
    pgc = mul(HALF_PI, gc);  pgs = mul(HALF_PI, gs)

The clamp at one quarter cycle per epoch (250 Hz) keeps ``f^4`` inside the
number format. Beyond it the linearization no longer holds in any case.

with ``ONE = 2097152``, ``C2 = 215605``, ``C4 = 6650``, ``TWO_C2 = 431210``,
``FOUR_C4 = 26599`` and ``HALF_PI = 3294199``. Additions are evaluated left to
right, each saturated to 24 bits.

The CORDIC runs in rotation mode for 20 iterations on 24-bit registers:
``x = 1273502`` (the inverse gain), ``y = 0``, ``z = theta``; in iteration i,
with ``d = +1`` when ``z >= 0`` and -1 otherwise,
``x, y, z = x - d (y >>> i), y + d (x >>> i), z - d ATAN[i]``, where ``>>>``
is an arithmetic shift and ATAN is, in quarter cycles of Q2.21::

    1048576 619011 327068 166025 83335 41708 20859 10430 5215 2608
    1304 652 326 163 81 41 20 10 5 3

The result is ``c0 = x``, ``s0 = y``.

Row of update k, for each lane::

    u   = sat(tau + OFFSET[k])        OFFSET = +1048576 (early), 0 (prompt), -1048576 (late)
    if |u| < ONE:  r = ONE - |u|,  dr = -1 if u >= 0 else +1
    else:          r = 0,          dr = 0
    I sums (k even):  h = mul(r, gc);  H_amp = mul(r, sc);  H_tau = dr * gc;  H_phi = -mul(r, pgs);  H_frq = mul(r, adc)
    Q sums (k odd):   h = mul(r, gs);  H_amp = mul(r, ss);  H_tau = dr * gs;  H_phi =  mul(r, pgc);  H_frq = mul(r, ads)

``dr * gc`` is a selection (gc, its saturated negation, or 0). The row has no
``rate`` column, because the sums do not depend on the rate within an epoch.

The model unit has two CORDICs (even and odd lanes) and one pipelined
multiplier, which serves rows ahead of linearizations. At four lanes the
linearization of a slot and its first row take 104 cycles and a later row 27,
when the unit has no other work; a row queued behind the other slot's takes
up to 47. The unit keeps tau and the eight products of each lane and context.

The reciprocal
--------------

``pfb_reciprocal`` turns each lane's innovation variance S into a mantissa y
and a shift ``sh`` with ``1/S = y * 2^sh``:

::

    if S <= 0:  y = ONE, sh = 21, and the clamp is counted in RECIP_CLAMPED
    else:
        e   = position of the leading one of S (0 .. 22)
        m   = (S << (22 - e)) >> 1            Q2.21, 1.0 <= m < 2.0
        y   = SEED[m[20:16]]
        2 times:  t = mul(m, y);  y = mul(y, sat(TWO - t))      TWO = 4194304
        sh  = 21 - e

SEED[i] is ``round(2^21 / (1 + (i + 0.5)/32))``::

    2064888 2003250 1945184 1890391 1838599 1789570 1743087 1698959
    1657009 1617081 1579032 1542733 1508064 1474920 1443201 1412818
    1383688 1355735 1328888 1303085 1278264 1254371 1231355 1209169
    1187768 1167111 1147160 1127880 1109237 1091201 1073742 1056833

The gain ``K_i = PH'_i / S`` is one lane operation, ``rnd(PH'_i * y, 21 - sh)``.
The reciprocal takes all L requests of a context in one cycle and writes all L
results within 24 cycles.

The C/N0 estimator
------------------

``pfb_cn0`` keeps two 32-bit averages for every channel in the noise bank:
prompt power ``Pp`` and early-minus-late power ``Pn``. With the raw 20-bit sums::

    p  = (IP^2 + QP^2) >> 10
    n  = ((IE - IL)^2 + (QE - QL)^2) >> 10
    new channel:   Pp = p,  Pn = n
    otherwise:     Pp = Pp + ((p - Pp) >>> CN0_SHIFT),  Pn likewise

A channel is new when its channel-valid flag is clear, that is after a
compute reset, after BIST or after an aiding record with ``restart``.

With a one-chip early-late spacing the early and late noise are uncorrelated
and their signals cancel near lock, so ``Pn`` estimates four times the noise
variance of one arm. The measurement noise of every update, in z units,
comes from ``Pn`` as updated with this record::

    t  = 2 MEAS_SHIFT - 9
    R  = min(Pn << t, 2^23 - 1)  if t >= 0,  else  min(Pn >> -t, 2^23 - 1)
    R  = max(R, 1)

The C/N0 code, in steps of 0.5 dB-Hz, uses the signal power
``Ps = Pp - (Pn >> 1)`` and a piecewise-linear logarithm
``lg(v) = 64 e + (the six bits below the leading one)``, e being the position
of the leading one. For e < 6 the missing low bits are 0::

    if Ps <= 0 or (Pn >> 1) == 0:  code = 0
    else:  code = sat(60 + (((lg(Ps) - lg(Pn >> 1)) * 1541 + 8192) >>> 14), 0, 255)

That is 10 log10(Ps/(Pn/2)) + 30 dB-Hz for the 1 ms epoch. The
piecewise-linear logarithm is within 0.26 dB of the true one.

Lanes and the channel program
=============================

A lane (``pfb_lane``) executes one operation per cycle:

::

    product = A * B                       (48 bits, negated when neg)
    first:  acc = sat(C * 2^21 + product, 48)
    else:   acc = sat(acc + product, 48)
    last:   result = rnd(acc, 21), or rnd(acc, 21 - sh) for a scaled operation

The multiplier takes two pipeline stages, and the accumulate closes in one
cycle, because the terms of one sum issue in consecutive cycles. Rounding has
a stage of its own.

Operand sources
---------------

=======  ====================================================================
operand  sources
=======  ====================================================================
A        slice word X, slice word Y, half of the bank read register, 1.0
B        slice word Y, broadcast operand, innovation register, 1/S mantissa
C        zero, slice word X, slice word Y, half of the bank read register, R
=======  ====================================================================

A result can be written to a slice word, the innovation register, the
reciprocal's input (S), and the covariance bank. Bank writes go in pairs: the
even entry is latched and written together with the odd one, and the last
entry (rate, rate) is written with a zero upper half.

Register slice
--------------

Each lane holds two channel contexts. A context has 31 words of 24 bits and
three registers (R, the innovation nu, and 1/S as mantissa and shift):

=======  =============================================================
words    contents
=======  =============================================================
0-4      state x (amp, tau, phi, frq, rate), x⁻ during the updates
5-9      d = x - x⁻
10-14    P H'; aiding u_phi and u_frq in words 10 and 11 during the prediction
15-19    gain K
20-23    Jacobian row (amp, tau, phi, frq)
24       predicted measurement h
25-30    measurements z of updates 0 to 5; variances of the result in 25-29
=======  =============================================================

The context takes 31 x 24 + 3 x 24 + 5 = 821 flops, so the slices of four
lanes hold about 6,600 flops. This is more than the plan's 24 words a
context because the six measurements and d stay in the slice. It is still far
below the 1,150 bits a context that storing all six rows would take (review
item R5).

Covariance bank layout
----------------------

Bank b holds the channels with ``c mod L = b`` at word ``8 (c div L) + w``.
The 15 upper-triangle entries, in row-major order
(amp-amp, amp-tau, .., rate-rate), are packed two to a word, the even entry in
bits 23:0 and the odd one in bits 47:24. Word 7 holds rate-rate and a zero.

Program
-------

The program has 405 operations in 39 blocks: the state prediction (9), the
covariance prediction (67), six updates of 54 (P H' 20, nu 5, S 4, K 5,
P 15, d 5) and the final state (5). ``doc/program.rst`` lists every operation
and is printed by ``python3 -m model.program``. The operations of a block
issue in consecutive cycles. Before a block starts:

- ``gap``: at least this many cycles have passed since the context's last
  operation. ``model/program.py`` derives each gap from the block's reads: a
  slice word or register can be read six cycles after the operation that
  writes it, and a bank word nine cycles after (its read is made two cycles
  ahead of its operation, and the write reaches the macro six cycles after).
  Operations of the other slot and waits only stretch the schedule, so a gap
  found for back-to-back issue holds in every case. With the update's blocks
  in the order P H', nu, S, K, P, d, every gap is one cycle (no wait) except
  two before the P block and before the final state,
- ``wait row``: the model unit has written the row of this update,
- ``wait r``: the C/N0 estimator has written R,
- ``wait invs``: 1/S of this update reaches the lanes no later than the
  block's first operation reaches their issue stage. The reciprocal's
  latency is fixed (``3 max(L, 4) + L + 5`` cycles, 21 at four lanes), so the
  sequencer counts it from the S block instead of waiting for the result,
  which would cost the five cycles between the sequencer and the lanes. An
  assertion in the sequencer checks every K block against the reciprocal's
  answer.

After the S block has read its operands, the row words are free and the
model unit may write the next row. The covariance prediction is done in
place: an entry of P' needs only entries of P at or after it in row-major
order, so no word is written before its last read.

Broadcast operand
-----------------

======  ===========  =========================================
code    name         value
======  ===========  =========================================
0       ONE          2097152
1       MINUS_ONE    -2097152
2       HALF         1048576
3       QUARTER      524288
4       KAPPA        KAPPA register
5       KAPPA_HALF   KAPPA >>> 1
6       KAPPA_QUAR   KAPPA >>> 2
7       KAPPA_SQ     mul(KAPPA, KAPPA)
8       KAPPA_SQ_H   KAPPA_SQ >>> 1
9       KAPPA_SQ_Q   KAPPA_SQ >>> 2
10-14   Q_AMP ..     Q registers
        Q_RATE
15      ZERO         0
======  ===========  =========================================

The broadcast word and the operation are registered at the sequencer and
again at each lane pair, so every lane sees them with the same latency.

Contexts and issue
==================

Each lane has two contexts, and all lanes run the same operation in the same
cycle, each on its own channel. A *slot* is the pair of one context index and
the L channels that it holds. The sequencer issues from one slot at a time:
a block runs to its end, and at a block boundary the sequencer picks, of the
slots whose next block may start, the one that started its channels first.
A lane whose queue had no record for the slot runs masked: its bank, state,
noise and result writes are suppressed.

A bank read and a bank write never share a cycle. Bank writes take the port
in the cycle that their write-back reaches the macro, and an operation that
needs a read in that cycle waits one cycle.

Starting a slot
---------------

A free slot starts when every lane has a startable record, or when the oldest
waiting record has waited 32 cycles and some lane has one. A record is
startable when it is at the head of its lane's queue and its channel is not in
flight in the other slot of that lane (review item R12). Without the time-out
a queue that filled with records of one lane would hold ``meas_ready`` low
forever while the other queues stayed empty.

To start, the sequencer, for each lane with a record: pops the record, reads
the channel's aiding word and clears its aiding-valid flag, reads the state
(or takes the initial state for a channel whose channel-valid flag is clear),
hands the sums and the noise word to the C/N0 estimator, and writes x, d = 0,
u and the six z into the slice. A channel whose channel-valid flag is clear
starts from ``x = (X0_AMP, 0, 0, 0, 0)`` and
``P = diag(P0_AMP .. P0_RATE)``. Its initial covariance comes from the
configuration in place of the bank's read data, so no bank write is needed.

Retiring a slot
---------------

After the final-state block has written back, the result port reads each
unmasked lane's state and variances from the slice, sends two beats for each
lane in lane order, writes the state back to the state bank and sets the
channel-valid flag. The next channels of the slot may load their state and
aiding words once the last lane's state has been read. Their measurements,
which go into the words of the variances, and their first update wait until
the variances have been read, so ``res_ready`` held low stalls only that
slot.

Memories
========

========================  =================================  ==================================================
instance                  macro                              contents
========================  =================================  ==================================================
``u_meas_buf``            RM_IHPSG13_1P_256x64_c2_bm_bist    words 0-127 aiding records by channel; words
                                                             128-255 four lane queues of 16 records
``u_state``               RM_IHPSG13_1P_256x64_c2_bm_bist    state of channel c in words 2c and 2c+1
``u_noise``               RM_IHPSG13_1P_256x64_c2_bm_bist    ``{Pp, Pn}`` of channel c in word c
``u_cov0`` .. ``u_cov3``  RM_IHPSG13_1P_256x48_c2_bm_bist    covariances of the channels of lane b
========================  =================================  ==================================================

The noise bank needs one word a channel, not the plan's two. Words 128 to 255
of the noise bank are not used.

A queue record of lane l, entry e, sits at words ``128 + 32 l + 2 e`` (bits
126:63 of ``meas_data``) and the next word (``{0, meas_data[62:0]}``). The
state words are ``{amp, tau, phi[23:8]}`` and ``{phi[7:0], frq, rate, 8'b0}``.

Every macro's read data is registered in a row of flops along its pin edge,
and nothing else loads ``A_DOUT``. ``A_DLY`` is tied high.

The buffer has one port. The sequencer's reads take priority over the
intake's writes, and the intake holds its record meanwhile (review item R1).
A record takes two writes, so the intake accepts at most one record every two
cycles.

Throughput and the dump-to-result window
========================================

The window runs from the first accepted measurement of an epoch to the last
result beat. Each lane runs 32 channels in its two contexts, and a channel
takes 405 issue cycles, so 128 channels need at least 32 x 405 = 12,960
cycles of issue at L = 4. The blocks' waits for write-back, the model unit
and the reciprocal are covered by the other context most of the time. The
schedule model in ``model/schedule.py`` reports the window with the buffer
port, the shared units' bursts and the result port, for measurements in
ascending channel order at full input rate and ``res_ready`` high. The bound
of 14,700 cycles is claimed for that order, which the testbench's figure
measures. An order that keeps one lane ahead takes longer, even when no lane
is ever more than 16 records ahead of another: channels 0, 4, 8, .., 60
first and then one record a lane in turn (64, 1, 2, 3, 68, 5, 6, 7, ..) took
15,076 cycles on the RTL at four lanes, where the schedule model gives 14,943
(run 035).

The schedule model also fixes this design's own figure. An epoch that starts
idle, runs at full input rate with ``res_ready`` high and ends drained has a
window of at most the model's figure for the same traffic plus 100 cycles
and 0.5%. The testbench holds every such epoch of its cases to that figure.

Clocks, resets and modes
========================

=========  =========  ========  ==========================================
clock      port       period    domain
=========  =========  ========  ==========================================
clk        clk        6.788 ns  everything except the register file
cfg_clk    cfg_clk    20 ns     register file and its side of the crossing
=========  =========  ========  ==========================================

The two clocks are asynchronous. The configuration is held in ``cfg_clk``
registers and crosses by a four-phase request and acknowledge, each through a
two-flop synchronizer. The compute side copies the set only while it is
quiet: no channel in flight, no record queued, and ``meas_valid`` low for the
last 64 cycles. An epoch therefore sees one configuration (review item R8).
The first copy after either reset needs only the first two conditions,
because the ready outputs are low until it lands and a sender that is already
waiting cannot lower ``meas_valid``. Status counters cross back the same way.

Each domain has its own reset, asserted asynchronously and released through a
two-flop synchronizer (``pfb_reset_sync``), and each side receives the other's
reset through a synchronizer. A compute reset clears the contexts, the queue
pointers, the channel-valid and aiding-valid flags and the result port, so
every channel starts from the configuration at its next measurement and no
torn state in the SRAMs is used (review item R9). After either reset, the
whole configuration is copied once, and ``meas_ready`` and ``aid_ready`` stay
low until that copy has landed. While the compute side is in reset, the register
side holds no request, and it sends the whole set again once that reset is
over, so the first set after a compute reset holds every write made before
or during it. A request raised before a short compute reset can still be up
after its release, so the compute side takes a request only once it has seen
it low since its own reset, and it starts no status round after its reset
until it has seen the register side note that reset and its end. The held set
and the held counters have no reset, and a reset only ever closes their clock
gates; each is loaded again only as a new request rises, which the other side
sees through its synchronizer, so a reset of one side never changes a word
that the other side may be loading. The flops that drive the macros' enables take
their reset assertion synchronized to ``clk``, so a reset never cuts a write
inside the macro's setup window.

In ``func``, ``scan_en`` and ``test_mode`` are 0. In ``shift`` both clocks
run at 40 ns from one source, ``test_mode`` is 1 and bypasses the reset
synchronizers, and ``scan_en`` is 1 while the chains shift and 0 in a
capture cycle, which pulses one of the two clocks alone; the mode's
constraints leave ``scan_en`` free, so sign-off times its tree and the
capture paths at the shift clock (since release 2.3). ``scan_en`` holds
every macro's ``A_MEN`` and ``A_BIST_MEN`` low. Eight scan chains, seven
on ``clk`` and one on ``cfg_clk``, are stitched after placement. Clock
gates (``sg13g2_slgcp_1`` behind ``pfb_clock_gate``, test enable on
``scan_en``) stop the four compute stages in the idle state and gate the
register groups that hold (`Power and the idle state`_), and cover the
register file and the crossing's held sets. While the chains shift every
gate is open.

BIST
----

While ``bist_en`` is high, the ready outputs and ``res_valid`` are low, and
the sequencer, contexts, queue pointers, result port and both sets of flags
are held as after a compute reset. They are released only once every macro is
back in functional mode, so BIST patterns are never taken for records, states
or aiding (review item R10). The wrappers force ``A_MEN`` and ``A_BIST_MEN``
low for one cycle on each side of a change of ``A_BIST_EN``.

The intake, the sequencer and the result port each take the hold from a flop
of their own, set at the first edge that samples ``bist_en`` high and cleared
four cycles after ``bist_en_q`` falls. The hold therefore acts from the next
edge. In release 1.1 the ``meas_ready``, ``aid_ready`` and ``res_valid``
flops are cleared only by the hold, so a record or a result beat can be
taken at that next edge and then be lost, which a one-cycle pulse shows
because ``bist_en`` is already low there. Release 1.1 therefore asks for
sessions of four cycles or more. Release 1.2, and the sources since, have these
three flops take ``bist_en`` straight from the port as well, so they are
cleared at the first edge, and every session length, one cycle included,
gives the edges that the interface specification states. The port-to-flop
path crosses the die from the left edge and meets the 3.4 ns input budget
like the path to the hold flops, which the ECO's sign-off times (run 018).

Power and the idle state
========================

The correlator bank dumps 128 channels once per 1 ms code epoch of 147,312
cycles, and the block needs about 14,200 of them to return every result.
For the remaining nine tenths of the epoch it waits, and the power that a
navigation unit budgets for is the average over the whole epoch. Release
2.0 therefore stops the compute clock near the root of its tree while the
block waits, and gates every register group that holds during the busy part.

Targets
-------

All figures are at the typical corner (1.2 V, 25 C), from the sign-off power
check on the final netlist with its extracted parasitics and the activity of
a bench run.

===========================  ==========================================  ======================
window                       run and window                              limit
===========================  ==========================================  ======================
epoch average                ``cadence`` case, one whole epoch from the  12 mW, and at most 60%
                             second dump to the third                    of release 1.2's
busy                         ``workload`` case, its measured epoch       92 mW
                             (the IR check's basis)
wait                         ``cadence`` case, from the second epoch's   reported
                             last result to the third dump
===========================  ==========================================  ======================

The ``cadence`` case dumps all 128 channels once per epoch, with aiding as in
the workload case and the status reads and configuration write that a
navigation processor makes between epochs. On release 1.2 the same windows
read 69.2 mW over the epoch, 66.7 mW in the wait and 102.9 mW busy (run 020,
"Power over a code epoch, on release 1.2"), so the epoch limit is the 12 mW
and not 60% of 69.2 mW. The wait then ran every ungated flop and the whole
clock tree.

Idle state
----------

The block falls asleep once it has been quiet for 64 cycles in a row. Quiet
means no record queued and no channel in flight (the sequencer's ``quiet``),
``res_valid`` low, no BIST hold, no configuration waiting in the crossing,
and ``meas_valid``, ``aid_valid`` and ``bist_en`` low. After 64 such cycles
every register behind the stage gates holds its value, because the last
tails (the intake's own quiet count, the KAPPA squarer after a landing, the
status increments and the units' short pipelines) end within 64 cycles, and
no other counter runs without an open job. Stopping the clock then changes
nothing that a later cycle reads.

Four clock gates (``pfb_clock_gate``, test enable on ``scan_en``) sit at the
root of the ``clk`` tree, one for each stage:

=========  ================================================  ===========================
stage      units                                             first edge after a wake
=========  ================================================  ===========================
intake     ``u_intake``, ``u_meas_buf``                      n
sequencer  ``u_sequencer``, ``u_state``, ``u_noise``         n+1
common     ``u_result``, ``u_model``, ``u_reciprocal``,      n+2
           ``u_cn0``, the lane-pair registers
lane       the four lanes and their covariance banks         n+3
=========  ================================================  ===========================

Edge n is the first edge that samples ``meas_valid`` or ``aid_valid`` high.
The intake gate takes these two ports straight into its enable, so edge n is
already clocked and the first record is taken exactly as when the block is
awake. ``meas_ready`` and ``aid_ready`` keep their values while the block
sleeps, and their flops run on the ungated clock. The later stages follow one edge apart. Each reads
only stages that woke before it, and the lanes, which read the sequencer's
loads directly, see them change no earlier than when a record reaches a queue
head, three edges after it was taken. ``bist_en`` wakes the block
differently: at the first edge that samples it only the two ready flops
change, and they clear there as when awake, since they run on the ungated
clock. All four stages run from the next edge, since the wrappers and the
holds must see ``bist_en_q`` there. Keeping ``bist_en`` out of the intake
gate's enable keeps the long path from the left edge off that gate, which
sits near the clock root. A configuration waiting in the crossing opens all four gates in its
own cycle and keeps them open for one more, so it lands in the same cycle as
when the block is awake, and the landed pulse reaches every consumer. A
compute reset leaves the block awake. Nothing at the ports, in timing or
value, differs from an awake block, except that the status counters' copy
pauses while the block sleeps (the counters do not change then), so a read
can return a copy from another round of the handshake than an awake block's,
inside the lag that the interface specification allows. ``make
idle-lockstep`` holds the RTL to this: it runs it beside a copy whose stage
gates never close, on random and directed traffic, and compares every output
before every edge of both clocks (run 021).

What stays on is the ``clk`` tree from the root to the four stage gates and
to 52 flops on the plain clock: the reset synchronizers, the BIST entry,
hold and read-tag registers, ``pfb_wake``'s quiet count and stage flags, the
crossing's compute side, and the ``meas_ready`` and ``aid_ready`` flops. The register file and its half of the crossing run
on ``cfg_clk``, whose own gates open only for a transfer.

Register groups
---------------

Inside the stages, every register group that holds while no operation
passes it has a clock gate of its own, opened by the valid, first or last bit
of what enters it, a write strobe, or a counter's step. The lanes' issue,
operand, multiplier, accumulator, tail, write-back and bank port registers,
the sequencer's channel flags, records, tags, bank ports, loads, operation
and status counters, the intake's port, queue, pointer and flag registers,
the result port's code tables, the model unit's and reciprocal's counters
and tags, the lane-pair registers, and each wrapper's read-data and BIST
registers are gated so. The BIST data registers at the left edge open only
around a BIST session. The accumulator's gate takes the registered valid bit
of its stage, so no logic enters the one-cycle accumulate loop. The result
port parks its read address on slice word 31, which no lane holds, between
reads, so each lane loads its read data only when a read is presented.
Every gate inside the units, at the macros and on the lane-pair and BIST
registers is also open while its reset is asserted, so that the registers
behind it take the reset and flush their power-up values in reset, as they do
without gates. Without that term, simulations from random power-up values
lost the first records, because a register behind a closed gate sees no
clock edge and a reset that is already low at power-up gives no edge either.

A macro is selected only in a cycle that accesses it, and its clock stops
with its stage. Each macro's clock pins hang on a tap behind its own stage
gate (`Clock tree`_). A gate on each macro's own clock would save under
0.05 mW: a deselected macro draws about 0.01 mW from a running clock (run
020).

Floorplan
=========

The outline is an L whose bounding box is 1.3 times as wide as it is tall,
with the correlator bank's notch at the top right (35% of the width, 40% of
the height). The core is the die inset by 10 um, and the starting
utilization is 52% of the L-shaped core.

The four covariance banks fill the leg under the notch in two pairs,
east-aligned against the core's right edge. In each pair the lower bank is
mirrored so that both pin edges face one channel with 80 um of rows between
the 20 um halos. Lanes 0 and 1 sit at the mouth of the lower channel and
lanes 2 and 3 at the upper one. The state bank lies along the bottom edge at
the west end with its pins facing north, next to the result port. The
measurement buffer lies above the notch's inner corner with its pins facing
south. The noise bank lies along the top edge at the west end with the C/N0
estimator under it. The register file, the crossing and the BIST registers
sit by the left edge.

Power grid
----------

The rows' Metal1 rails hang from TopMetal1 straps that run north to south,
4 um wide, VDD and VSS alternating every 50 um. These straps are the block's
supply pins. Metal5 stripes run east to west only over the SRAMs, where they
cross every macro's Metal4 supply pins (``VDD!`` and ``VDDARRAY!`` on VDD,
``VSS!`` on VSS) and join the straps above. The plan's Metal5 stripes over
the rows were dropped: Metal5 runs parallel to the rails, and a stripe over a
row cut the rails' via stacks to TopMetal1. TopMetal2 is left to the chip.

Clock tree
----------

One tree serves ``clk`` and a small one ``cfg_clk``, with at most eight
loads on any buffer. The ``clk`` tree's root drives the four stage gates and
the always-on flops, and a tree behind each stage gate drives its registers
and the units' own gates. The macros' clock pins lead their channel registers by
a designed skew of about 1 ns at the slow corner, so that the SRAM inputs'
hold of up to 1.25 ns needs few delay cells (review item R6). Each macro's
two clock pins are taken off the tree before it is built and hung afterwards
on a two-buffer branch, tapped at the level of the tree nearest a 1.0 ns lead
over that macro's registers. The tap lies behind the macro's stage gate and
ahead of any gate further down, so the macro runs whenever its stage runs
and stops with it. The lead also widens the window of the
5.3 to 5.6 ns read path, at the cost of the macros' input setup, where they
have about 5 ns to spare.

The tree's plan, with the figures that the layout holds it to:

- Gates at the root. The ``clk`` port's first cells drive the four stage
  gates and the always-on flops; each stage gate heads its own subtree. The
  spare clock gates and spare flops are no part of the tree: their clock
  pins are tied low.
- Kinds of driver. The tree is built of inverters (``sg13g2_inv_1`` to
  ``sg13g2_inv_16``), with buffers (``sg13g2_buf_1`` to ``sg13g2_buf_16``)
  where the tree builder needs a non-inverting stage, as at the root's long
  wires. The flow names both lists (``CTS_CELLS``); the macros' two-buffer
  branches use ``sg13g2_buf_8``.
- Skew. No skew on purpose (``CTS_USEFUL_SKEW`` = 0) beyond the macros'
  designed lead: port budgets count from the mean register arrival, and a
  trial of skew on purpose found nothing to gain (run 029). The tree's own
  skew, with the tree builder's reserve for routing, stays within 200 ps
  (``CTS_MAX_SKEW``); at the tree stage it is 144 ps.
- Levels and latency. 14 to 19 levels from the port to the ``clk``
  registers, latency 2.21 to 2.35 ns at the slow corner in the tree
  builder's report, and a mean register arrival of at most 2.5 ns at the
  slow corner with the sign-off constraints (2.41 ns in release 2.1). That
  is the insertion delay that the chip's clock balances against, so a lower
  one leaves the chip less to balance; the timing models' clock tree arcs
  and the integration notes give the figures, from the earliest clock pin
  (the SRAMs' and the stage gates') to the latest.

Why inverters: on release 2.1's placement, with one input changed at a
time (run 029), the inverter tree took 41.5 mW of clock power at the tree
stage (default activity, slow corner) against 51.4 mW for a tree of buffers
alone, 0.25 to 0.30 ns less latency (2.21 to 2.35 ns against 2.46 to
2.65 ns), 144 ps of skew against 189 ps, and left +0.270 ns of slow setup
slack after the step's repair against +0.177 ns. Run 025 found that the
wire to the sinks holds most of the tree's power; the inverter tree's wire
is 3% longer (726 mm against 705 mm), but its cells take 10.7 mW of
internal power against 25.2 mW. The price is depth: paths to two
registers can differ by up to 21 cells, which a flat derate, as in
sign-off, does not charge, but a derate by depth would.

The choice is named in the flow because left to itself the tree builder
took it from incidental parts of the netlist (run 029): the spare flops,
whose clock pins are tied low, turned its skew on purpose off, and the
spare clock gates turned its inverters on; without spares it built release
2.0's tree of buffers. With ``CTS_CELLS`` and ``CTS_USEFUL_SKEW`` set it
builds an inverter tree with or without the spares and with or without the
held port nets, and on release 2.1's placement the same tree as release
2.1, cell for cell.

Spare cells
-----------

From release 2.1 the base layers carry spare cells, so that a later fix of
the control logic costs metal and via masks only. Release 1.2's functional
change (run 018) is the model of such a fix: three ``nor2b`` gates, each
the old next state of a ready or valid flop ANDed with a port, beside their
flops. Fixes of this kind fall in the control logic, where decisions are
made a bit at a time: the sequencer, the intake, the idle control, the
register file and the result port. They need plain gates for a term or a
condition, a buffer or inverter to repair a polarity or a load, a
multiplexer for a choice, an exclusive OR for a compare or a parity, a flop
for a new state bit, and now and then a clock gate for a new register group.
Wide arithmetic is not fixed this way.

A cluster holds, in four rows of at most 30.24 um and 15.12 um tall:

====================  =====  =======================================================
cell                  count  serves
====================  =====  =======================================================
``sg13g2_inv_1``      2      polarity, and with a nor2 or nand2 the ``nor2b`` of 1.2
``sg13g2_inv_4``      1      a polarity on a heavier load
``sg13g2_buf_1``      1      a short delay or a split load
``sg13g2_buf_4``      1      a long wire or a fanout
``sg13g2_nand2_1``    2      AND / OR terms
``sg13g2_nor2_1``     2      AND / OR terms, the ``nor2b`` of 1.2 with an inverter
``sg13g2_a21oi_1``    1      and-or-invert: a set or hold term in one cell
``sg13g2_o21ai_1``    1      or-and-invert: a clear or enable term in one cell
``sg13g2_mux2_1``     1      a choice between two values, a load enable
``sg13g2_xor2_1``     1      a compare or a parity bit
``sg13g2_sdfrbp_1``   2      a new state bit: scan flop with asynchronous reset
``sg13g2_slgcp_1``    1      a clock gate with test enable for a new register group
``sg13g2_tiehi``      1      a constant 1 for the change
``sg13g2_tielo``      5      hold every input above, at most 8 pins each (the
                             kit's fanout limit); a constant 0 for the change
====================  =====  =======================================================

That is 22 cells and 336 um2 a cluster, 17 of them logic. Every input is on
one of the cluster's tie-low cells, the flops' and the clock gate's clock
pins too, so no spare is a sink of either clock tree and none switches; the
flops' resets are held asserted. Outputs are unconnected. Cells are named
``spare_cNNN_KIND_I`` (cluster, kind, index) and their tie nets
``spare_cNNN_lo_I``, in the final netlist and in the hand-off netlist.

**Reach.** A fix puts a spare into a path of the control logic: the old
driver's wire runs to the spare and the spare's wire back to the load. At
the slow corner, with the wire on Metal2 to Metal4 (0.173 fF/um nominal,
1.12 times that at the slow corner, 2.1 ohm/um), the weakest kind, the
``a21oi_1``, drives 200 um of wire in 0.60 ns with a 0.60 ns edge, and the
old driver's extra 200 um adds 0.2 to 0.3 ns for a cell of the smallest
size, so a spare 200 um away costs a path 0.8 to 0.9 ns (the kit's slow
Liberty tables). Release 2.0's hand-off netlist with its slow-corner
parasitics gives 93.9% of the control logic's ``clk`` endpoints
(sequencer, intake, idle control, result port) 1.0 ns of setup slack or
more, and the register file's and the crossing's endpoints 2.4 ns or more. The reach is therefore 200 um: every
placed logic cell lies within 200 um (Manhattan, between the centre of the
cell and the centre of the cluster) of a cluster. Where the control logic
is dense the clusters stand twice as close, so that a fix there reaches a
spare within 100 um (about 0.5 ns) and fits the tighter paths as well (5%
of the sequencer's endpoints have under 0.86 ns).

**Pitch and count.** Clusters stand on a lattice whose points lie 190 um
apart in rows 190 um apart, with only every other point used, so that
every point of the core lies within 190 um of a cluster: rows of clusters
380 um apart within the row, every other row offset by 190 um. The 10 um
below the reach leaves room for what legal placement and repair still move
a cell. Where a 95 x 95 um tile holds 150 cells or more of the control
logic, the same lattice at half the pitch adds its points. A point that
falls outside the core's rows or into a macro's keep-out takes the nearest
free spot within 150 um, and a cluster is added beside any placed cell that
is still out of reach (port buffers at the core's edge, cells between the
macros). A cluster keeps 10 um of rows free around it, lies inside the L,
and none stands in the notch or in a macro's 20 um keep-out. On release
2.1's placement this gives 135 clusters (2,970 cells, 0.045 mm2), on
release 2.4's 134 (2,948 cells) and on release 2.5's 136 (2,992 cells).

**Placement and protection.** The clusters are placed after global
placement and ahead of legal placement, fixed and dont_touch, with their
tie nets dont_touch. Timing repair, the tree builder, power recovery, fill
and the ECO stage then neither move, size nor remove a spare; the ECO
stage's removal of unloaded buffers passes them over. The spare check
(``scripts/check_spares.py``, in ``make check`` and ``make check-final``)
holds the layout to this section: the kinds and counts of every cluster,
fixed placement inside the L and outside the notch and keep-outs, every
input tied within its cluster with at most eight pins on a tie cell, no
spare clock pin on a clock, every placed logic cell within 200 um of a
cluster, and the final spares equal in name, cell and place to the list
that placement wrote.

**Scan.** Spare flops are not on the scan chains: a flop whose clock is
tied can't shift, and a chain through a spare would change the chain
lengths and the test program with every fix. The floorplan and scan check
lists them under this rule (scan input, scan enable, data and clock tied
low, output open). A register that a metal fix adds joins a chain as
follows: take the chain link between two flops of the same clock domain
near the cluster (the stitching is by place, so one passes within reach),
cut the wire from the upstream flop's Q to the downstream flop's ``SCD``,
and run it to the spare's ``SCD`` instead; the spare's Q goes to the
downstream ``SCD``; its ``SCE`` moves from the tie net to the nearest
``scan_en`` buffer's net, its ``CLK`` to the nearest leaf net of the right
clock and gate, and its ``RESET_B`` to that domain's synchronized reset.
That chain grows by one flop, which the test program's chain length must
follow, and the scan shift run (``make scan-shift``) then checks it.

Revision field
--------------

The ID register's version byte (interface specification, register map)
comes from a revision field (``pfb_revision``, instance
``u_regfile.u_revision``): for each bit a ``sg13g2_tiehi`` and a
``sg13g2_tielo`` cell side by side, with the bit's net on one of them. Both
cells are kept through synthesis (dont_touch), and the layout places the
sixteen in one row beside the register file, fixed and dont_touch with
their nets, so repair, fill and the ECO stage keep them. Release 2.1's value
is 0x01, so ID reads 0x50464201. A later revision moves each changed bit's
net from one cell to its neighbour in metal and via only. The spare check
holds the field: sixteen cells fixed, pairs side by side in one row within
40 um, each bit's net on exactly one cell of its pair, and the value that
the nets give equal to 0x01.

This is the one RTL change after release 2.0's freeze (run 022, commit
ca635a9), made for the revision field alone; run 026 records it. Before it
the version byte was a constant, which synthesis folds into the read logic.

Size
====

The plan estimated 31,000 cells with 9,000 flops. The first synthesis
(``runs/001_first_synthesis.rst``) gives 101,787 cells, 20,923 flops and
1.80 mm2 of cells at four lanes, and 85,965 cells at three. The lanes take
41% (9,052 flops, most of them the slices' 6,600), and the shared units,
the sequencer and the crossing take most of the rest. The kit has no flop
without a reset, so every slice bit costs 49 um2.

``LANES`` is 4, because three lanes serve only 96 of the 128 channels and
still come to 2.8 times the estimate. Clock gates on the crossing's held sets
and the sequencer's staging words later took the count to 97,140 cells
(1.77 mm2).

Frozen outline
--------------

The outline was frozen at RTL freeze from the synthesized cells with scan
flops (2,071,051 um2) and the seven macros (562,941 um2) at 52% starting
utilization of the L-shaped core:

============================  ======================================
item                          value
============================  ======================================
bounding box                  2794.08 x 2150.82 um, 6,009,563 um2
notch (top right)             977.76 x 861.84 um, 842,673 um2
L-shaped die                  5,166,890 um2
L-shaped core (10 um inset)   5,068,392 um2
starting utilization          52.0% (2,633,992 um2 of cells and macros)
============================  ======================================

Release 2.0 keeps this outline (``FROZEN_DIE`` in ``flow/config.mk``). Its
gated netlist is smaller (2,038,335 um2 with scan flops), so the same core
starts at 51.3% (2,601,276 um2 of cells and macros), inside the floorplan
check's tolerance of three points.

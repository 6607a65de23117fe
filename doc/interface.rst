=============================
PFB ports and registers
=============================

The PFB's ports are grouped by interface. Every valid/ready port transfers a
word in a cycle where both are high at the rising edge of ``clk``. A valid,
once raised, stays high with its data unchanged until the transfer. Every
ready output comes from a flop.

Ports
=====

=====================  =====  =======  =========================================================
port                   dir    clock    meaning
=====================  =====  =======  =========================================================
``clk``                in              compute clock, 147.312 MHz
``rst_n``              in              compute reset, active low, asynchronous assertion
``cfg_clk``            in              register clock, 50 MHz, asynchronous to ``clk``
``cfg_rst_n``          in              register reset, active low, asynchronous assertion
``meas_valid``         in     clk      a measurement record is offered
``meas_ready``         out    clk      the record is taken
``meas_data[126:0]``   in     clk      [126:120] channel, [119:100] IE, [99:80] QE, [79:60] IP,
                                       [59:40] QP, [39:20] IL, [19:0] QL (signed sums)
``aid_valid``          in     clk      an aiding record is offered
``aid_ready``          out    clk      the record is taken
``aid_data[63:0]``     in     clk      [63:57] channel, [56] restart, [55:48] ignored,
                                       [47:24] u_phi, [23:0] u_frq (Q2.21)
``res_valid``          out    clk      a result beat is offered
``res_ready``          in     clk      the beat is taken
``res_last``           out    clk      high on the second beat of a result
``res_data[127:0]``    out    clk      result beat, see `Results`_
``reg_req``            in     cfg_clk  register request, held until ``reg_ack`` rises
``reg_we``             in     cfg_clk  1 for a write
``reg_addr[11:0]``     in     cfg_clk  byte address, [1:0] ignored
``reg_wdata[31:0]``    in     cfg_clk  write data
``reg_ack``            out    cfg_clk  request done, held until ``reg_req`` falls
``reg_rdata[31:0]``    out    cfg_clk  read data, valid while ``reg_ack`` is high
``bist_en``            in     clk      BIST mode
``bist_sel[2:0]``      in     clk      macro: 0 buffer, 1 state, 2 noise, 3-6 covariance bank 0-3;
                                       3 + LANES to 7 select none (a write does nothing,
                                       a read gives 0)
``bist_men``           in     clk      macro enable
``bist_wen``           in     clk      write enable
``bist_ren``           in     clk      read enable
``bist_addr[7:0]``     in     clk      word address
``bist_din[63:0]``     in     clk      write data (bits 47:0 for a covariance bank)
``bist_bm[63:0]``      in     clk      bit mask, 1 writes the bit
``bist_dout[63:0]``    out    clk      read data, [63:48] 0 for a covariance bank
``test_mode``          in              0 in functional mode, 1 in scan
``scan_en``            in              scan shift enable
``scan_in[7:0]``       in              scan chain inputs
``scan_out[7:0]``      out             scan chain outputs, 0 until the chains are stitched
=====================  =====  =======  =========================================================

The testbench drives inputs away from the active clock edge. Port budgets
and edges are in ``doc/spec.rst``.

Measurements
============

A record for channel c is accepted when ``meas_valid`` and ``meas_ready``
are high. A channel at or above the served count (``min(128, 32 LANES)``,
128 at four lanes) is dropped and counted in ``MEAS_DROPPED``. Every other
record joins the queue of lane ``c mod LANES``.

``meas_ready`` is low

- during a compute reset and until the configuration has landed after either
  reset,
- from the first edge after ``bist_en`` is sampled high until the logic is
  released after it (see `BIST`_),
- while any lane queue has no room for one more record (16 each), because
  ready may not depend on the incoming channel,
- after a transfer, until the record's first word has been written to the
  buffer. The sequencer's reads of the buffer go first, so this takes from
  one cycle up to 13 cycles at four lanes and 10 at three, with room in every
  queue.

Records of one lane start in the order they were accepted. A record for a
channel that is in flight waits at the head of its queue until that channel
retires. A lane whose head record cannot start holds back its queue only;
the other lanes start without it after 32 cycles.

Aiding
======

An aiding record for channel c is written to the channel's aiding word and
sets its aiding-valid flag. The record serves the channel's next measurement
to start, which clears the flag, so a record is used once. A second record
before that measurement replaces the first. A channel at or above the served
count is dropped and counted in ``AID_DROPPED``. With ``restart`` set, the
record also clears the channel's channel-valid flag, so its next measurement
starts from the configuration (for a channel given a new satellite).

``aid_ready`` is low

- in the reset and BIST cases of ``meas_ready``,
- while any record is queued, waits at the measurement port or is in
  flight. A channel is in flight from the start of its slot until its retire
  sets the channel-valid flag, which happens only after its beat 1 has been
  taken, so ``aid_ready`` stays low while a result is held at the port,
- in the cycle after an aiding transfer, while the aiding word is written.

Aiding therefore lands between epochs, and a late record serves the next
epoch. A measurement that starts without a valid aiding record is predicted
unaided, counted in ``UNAIDED`` and reported with the unaided flag.

Results
=======

Each channel's result is two beats. ``res_valid`` is low in reset and, from
the first edge after ``bist_en`` is sampled high, in BIST (see `BIST`_).

====  ===========  =================================================
beat  bits         contents
====  ===========  =================================================
0     [127:121]    channel number
0     [120]        1 if the channel was predicted without aiding
0     [119:0]      amp, tau, phi, frq, rate (24 bits each, amp highest)
1     [127:120]    C/N0 code, 0.5 dB-Hz a step
1     [119:0]      variances of amp, tau, phi, frq, rate (amp highest)
====  ===========  =================================================

``res_last`` is 1 on beat 1. Results leave in the order in which the slots
retire and, within a slot, in lane order. This differs from the input order
(channels 0, 4, 1, 2, 3 leave as 0, 1, 2, 3, 4 when 0 and 4 share lane 0), so
the receiver matches results by channel number.

Register port
=============

A transfer is a four-phase handshake on ``cfg_clk``. The host raises
``reg_req`` with ``reg_we``, ``reg_addr`` and ``reg_wdata`` stable. The block
performs the access and raises ``reg_ack``, with ``reg_rdata`` valid for a
read. The host then lowers ``reg_req``, and the block lowers ``reg_ack``.
``reg_ack`` rises two ``cfg_clk`` edges after ``reg_req`` is sampled high and
falls at the edge after ``reg_req`` is sampled low. ``reg_ack`` stays low
during ``cfg_rst_n``. Unmapped addresses read 0 and ignore writes.

Writes go to the register file at once and never wait for the compute
domain. The file sends its whole set across, as it stands, whenever it
differs from the last set sent and the previous set has been acknowledged.
The compute side applies a set at the next quiet point (no channel in flight,
no record queued and ``meas_valid`` low for 64 cycles), so a write during an
epoch takes effect for the next epoch. A burst of writes therefore lands set
by set, and an epoch that starts while a burst crosses sees only its first
writes. On a quiet block, the set that holds a write has landed at most 12
``cfg_clk`` cycles (240 ns) after that write's ``reg_ack`` rises: one set
already crossing, then its own. A host that needs several writes to take
effect for the same epoch waits that long after the last one before it
offers the next record.

After either reset the first set is applied as soon as no channel is in
flight and no record is queued, whatever ``meas_valid`` does. After a compute
reset the file sends the whole set once the compute side is out of reset, so
that first set holds every write made before or during the reset.

=======  ==============  =====  ==========  ==============================================
address  name            type   reset       meaning
=======  ==============  =====  ==========  ==============================================
0x000    ID              RO     0x50464201  block name and revision (set in metal)
0x004    BUILD           RO                 [3:0] LANES, [15:8] served channels
0x010    X0_AMP          RW     0x200000    initial amplitude, Q2.21 in [23:0]
0x014    P0_AMP          RW     0x040000    initial variance of amp
0x018    P0_TAU          RW     0x020000    initial variance of tau
0x01C    P0_PHI          RW     0x200000    initial variance of phi
0x020    P0_FRQ          RW     0x100000    initial variance of frq
0x024    P0_RATE         RW     0x008000    initial variance of rate
0x028    Q_AMP           RW     0x000400    process noise of amp
0x02C    Q_TAU           RW     0x000100    process noise of tau
0x030    Q_PHI           RW     0x001000    process noise of phi
0x034    Q_FRQ           RW     0x000800    process noise of frq
0x038    Q_RATE          RW     0x000200    process noise of rate
0x03C    KAPPA           RW     0x000154    code chips per quarter cycle, Q2.21
0x040    MEAS_SHIFT      RW     7           [3:0] left shift of the sums
0x044    CN0_SHIFT       RW     4           [2:0] averaging shift of the C/N0 sums
0x100    MEAS_DROPPED    RO     0           records above the served range
0x104    AID_DROPPED     RO     0           aiding records above the served range
0x108    UNAIDED         RO     0           channels started without aiding
0x10C    RECIP_CLAMPED   RO     0           updates with S <= 0
0x110    SATURATED       RO     0           lane operations whose final rounding saturated
0x114    RESULTS         RO     0           results sent
0x118    CFG_LANDED      RO     0           configuration copies applied
=======  ==============  =====  ==========  ==============================================

ID[31:8] is the block's name, ``PFB`` in ASCII. ID[7:0] is the revision:
each bit comes from a pair of tie cells in the layout, one high and one low,
and the bit's net is on one of them (specification, "Revision field"). A
later revision sets a new value by moving nets between the cells of a pair,
in metal and via only; the cells stand in one row beside the register file
(integration notes, "Revision field"). Release 2.1 reads 0x01.

Writable fields are 24 bits (Q2.21) unless shown narrower; the unused upper
bits read 0. ``SATURATED`` counts each lane operation whose final rounding
saturated, once for each lane that it was not masked in. A saturation of the
48-bit accumulator that the rounding brings back into range is not counted,
nor are the model unit's own products. Status counters are 32 bits, wrap, and
are cleared by a compute reset. They are copied across continually and lag the
compute domain by at most 64 ``cfg_clk`` cycles. A register reset leaves the
counters as they are but clears their copy on the register side, so a read
just after its release returns 0 until the copy is refilled. On an idle block,
reads acknowledged up to 6 ``cfg_clk`` cycles after ``cfg_rst_n`` rose
returned 0, and later ones the counts. Between epochs the block sleeps
(specification, "Power and the idle state"); its counters do not change then,
and the copy pauses once it holds their last values. Nothing else at the ports
differs while the block sleeps.

Resets
======

===================  ===============================================================
event                what the ports see
===================  ===============================================================
``rst_n`` low        ``meas_ready``, ``aid_ready``, ``res_valid`` low; ``bist_dout`` 0;
                     queued records, channels in flight and undelivered results are
                     lost; the register port keeps working
``rst_n`` released   ready outputs rise once the configuration has been copied;
                     every channel starts from the configuration
``cfg_rst_n`` low    ``reg_ack`` low; registers return to their reset values; the
                     compute side finishes the channels in flight, takes no new
                     records, and applies the reset values at the next quiet point;
                     status counters are kept, their copy is cleared (see
                     `Register port`_)
``cfg_rst_n``        registers accept accesses from the first ``cfg_clk`` edge after
released             the synchronizer; ready outputs rise once the reset values have
                     landed in the compute domain
``bist_en`` high     from the edge after the first that samples ``bist_en`` high,
                     ``meas_ready``, ``aid_ready`` and ``res_valid`` low; traffic is
                     lost as at ``rst_n`` low, but status counters and the applied
                     configuration are kept; the register port keeps working
``bist_en`` low      transfers are taken again from edge m+7 (see `BIST`_); every
                     channel starts from the configuration
===================  ===============================================================

Where requests meet
===================

=======================================  ====================================================
requests                                 outcome
=======================================  ====================================================
sequencer read and intake write of the   the read goes first; the intake writes in the next
buffer in one cycle                      free cycle
two aiding records of one channel        the later one wins
aiding for a channel being started       cannot happen: ``aid_ready`` is low while records
                                         are queued or in flight
two records of one channel               they run one after the other, in order
register write and configuration copy    the copy takes the set as it was when sent; the
                                         write goes with the next set
``cfg_rst_n`` and configuration copy     a copy that the compute side takes before it sees
                                         the reset lands as sent and is counted once; the
                                         reset values follow at the next quiet point
``rst_n`` and configuration copy         a copy not yet applied is dropped; the whole set
                                         is sent again after the reset
record or beat and ``bist_en``           see the table in `BIST`_
register access and ``bist_en``          an access during a BIST session or in the first
                                         cycle after it completes as at any other time,
                                         with ``reg_ack`` and read data as in
                                         `Register port`_
results of one slot                      lane order; the order between slots is free
=======================================  ====================================================

BIST
====

While ``bist_en`` is high, a request presented at clock edge k (``bist_men``
high, with ``bist_wen`` or ``bist_ren``) reaches the selected macro at edge
k+2. Read data appears on ``bist_dout`` after edge k+5 and holds until the
next read. ``bist_dout`` is 0 when no read has been made since ``bist_en``
rose. Requests may be presented every cycle. Raising ``bist_en`` takes two
cycles to reach the macros, and the first request should come at least four
cycles after ``bist_en`` rises.

BIST holds the functional logic as a compute reset does. Let edge n be the
first edge that samples ``bist_en`` high and edge m the last, so the session
lasts m-n+1 cycles, one or more. Edges n and m count only while the compute
domain is out of reset. A compute reset holds the BIST entry in reset, so
while ``rst_n`` covers the session the block does not enter BIST, and the
``rst_n`` rows of `Resets`_ decide what the ports do. ``meas_ready``,
``aid_ready`` and ``res_valid`` are low at every edge from n+1 to m+6, so no
transfer is taken on those ports while the logic behind them is held. From
edge m+7 the ports take transfers again under their usual conditions, once the
configuration has landed, and every channel starts from the configuration at
its next measurement. For example, after a one-cycle pulse sampled at edge
100, a waiting record is taken at edge 107.

=====================================  =======================================================
transfer                               outcome
=====================================  =======================================================
record or aiding record taken at       lost, like every record queued, waiting or in flight
edge n or earlier                      and every aiding record not yet used
record or aiding record not taken by   waits and is taken at edge m+7 at the earliest, then
edge n                                 served as after a compute reset
result beat taken at edge n or         delivered
earlier
result beat offered but not taken by   withdrawn (``res_valid`` falls after edge n) and lost
edge n                                 with the rest of its result, even if its beat 0 was
                                       taken at edge n or earlier; the receiver drops a
                                       beat 0 whose beat 1 never came
=====================================  =======================================================

``RESULTS`` counts a result once its beat 1 has been taken, so a result cut
by BIST is not counted. Apart from a compute reset, this is the only case in
which ``res_valid`` falls before its beat is taken.

Release 1.1 requires BIST sessions of four cycles or more, and release 1.2
does not.

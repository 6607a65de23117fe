===========================================================================
Run 035: port and register figures of the interface specification
===========================================================================

Simulations of the RTL at commit 476cfff (the mended configuration
crossing of run 036), made to give the interface specification and the
specification the figures that they now state. Nothing in them is part of
the build: the benches were written for the run and are described here.

Epoch window for an order that keeps one lane ahead
===================================================

The specification claims the 14,700-cycle bound for measurements in
ascending channel order, the order of the ``workload`` case and of the
README's figure. A case was generated with the model's ``Case`` class
(``aid_all``, then one measured ``epoch``, then ``quiet``) for this order of
the 128 channels at four lanes::

    lanes = [[c for c in range(128) if c % 4 == l] for l in range(4)]
    order = lanes[0][:16]
    rest = [lanes[0][16:], lanes[1], lanes[2], lanes[3]]
    while any(rest):
        for queue in rest:
            if queue:
                order.append(queue.pop(0))

that is 0, 4, 8, .., 60, then 64, 1, 2, 3, 68, 5, 6, 7, and so on. No lane
is ever more than 16 records ahead of another. The testbench ran it with
``+cases=`` pointing at the case's folder::

    epoch window 1: 15076 cycles, 128 channels, schedule model 14943, tolerance 174
    results matched 128, discarded 0, measurements sent 128, cycles 16185
    BENCH PASS

The schedule model gives 14,033 cycles for the ascending order and 14,943
for this one, so the window is 3.4% over the bound for an order that the
plan's wording had included. The specification now names the ascending
order as the one that the bound is claimed for, and gives this figure.

Register port timing
====================

A directed bench drove ``pfb`` at four lanes with ``cfg_clk`` started at
five phases against ``clk`` (1.7, 5.3, 9.9, 14.1 and 18.6 ns) and read the
crossing's applied set and landing pulse by hierarchical reference.

Ready outputs after a compute reset. Pulses of ``rst_n`` from 1 to 40
cycles on an idle block whose set had landed: ``meas_ready`` rose 15 cycles
(13 times), 16 cycles (54 times) or 17 cycles (3 times) after ``rst_n``
rose. The set is sent only once the register side sees the compute side out
of reset (two ``cfg_clk`` edges and one more flop), then crosses back.

Landing of a write on a quiet block. A single write landed 40.5 to 45.3 ns
after its ``reg_ack`` rose. A burst of fourteen writes, each started at
the first ``cfg_clk`` drive point after the previous one closed, landed
each write 41 to 167 ns after its ``reg_ack`` rose (worst 166.6 ns at the
18.6 ns phase), and the later writes of the burst waited for the set
before theirs. The specification gives 12 ``cfg_clk`` cycles (240 ns) as
the bound, from the handshake's worst case: a write that just misses a set
waits for that set's whole handshake (up to 5 ``clk`` cycles and 3
``cfg_clk`` edges to the acknowledge, then up to 4 ``clk`` cycles and 3
``cfg_clk`` edges for both levels to fall) and then for its own copy (up to
4 ``clk`` cycles), about 13 ``clk`` and 6 ``cfg_clk`` cycles, or 208 ns.

Status counters after a register reset. With ``cfg_rst_n`` low for three
``cfg_clk`` cycles on an idle block and a read of ``CFG_LANDED`` raised 0 to
20 ``cfg_clk`` edges after the release, at each of three phases: reads
acknowledged 5 or 6 edges after the release returned 0, and reads
acknowledged at edge 7 or later returned the count.

Not run
=======

The window of other orders that keep one lane ahead, and the window at
three lanes, were not measured here. The status figure was taken on an idle
block only, not during traffic.

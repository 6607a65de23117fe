=========================================
Run 002: the dump-to-result window
=========================================

The workload run of the bench (``+case=workload``, 128 channels in ascending
order at full input rate, ``res_ready`` high) measures the window from the
first accepted record of the second epoch to its last result beat.

==========  ===================================================  =======
commit      change                                               window
==========  ===================================================  =======
f00af32     first complete RTL, full write-back sync per block   16,002
a2ff859     shared units at their final latencies                15,462
30cc955     block gaps from the reads, update blocks reordered   15,466
d694147     slot turnover overlapped, 1/S latency counted        14,157
==========  ===================================================  =======

The limit is 14,700 cycles. ``model/schedule.py`` estimates 14,033 for the
last program.

The first reading was dominated by waits that the program did not need.
Every block that read an earlier result waited until all of its context's
results had written back, although most of them read words written a whole
block before. ``model/program.py`` now derives a gap for each block from its
reads, and with the update's blocks in the order P H', nu, S, K, P, d every
gap but two is one cycle. That alone left the window at 15,466, because the
lanes then waited on 1/S and on slot turnover instead.

A probe of every issue cycle of the measured epoch (a copy of the RTL with
prints, outside the repository) gave this breakdown of the idle cycles:

==============================================================  ======  =====
cause                                                           before  after
==============================================================  ======  =====
both slots waiting on 1/S                                       924     544
one slot reading out its results, the other waiting on 1/S      556     24
one slot loading, the other waiting on 1/S                      203     0
bank read and write in one cycle                                498     290
end of the epoch, one slot left                                 115     109
gap before the P or final block                                 62      125
other                                                           151     106
total idle                                                      2,507   1,198
lane utilization                                                83.8%   91.5%
==============================================================  ======  =====

Two causes were fixed in the sequencer. The K block waited for the
reciprocal's answer at the sequencer, five cycles before the lanes needed it,
so every update lost five cycles; it now counts the reciprocal's fixed
latency from the S block, with an assertion that checks each K block. A slot
went free only after all 40 words had been read out and then spent eight
cycles loading; it now loads state and aiding words while the variances are
still being read, and runs from its first load step.

What was not checked: a long ``res_ready`` low during a slot's read-out, which
the new load interlock guards, is not in the eight cases yet (it was tried
with a stress copy of the bench outside the repository).

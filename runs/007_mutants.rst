==========================
Run 007: surviving mutants
==========================

Sign-off's mutant draw on commit e3682bd (run 006) caught 30 of 30 mutants
over all modules and 15 of 20 in the control logic; the bars are 26 and 14.
An earlier draw had left seven survivors; two of them (a bit of the
reciprocal's multiplier and a register decode) are now caught by the
rounding-edge channels of ``+case=saturation`` and the register sweep of
``+case=range_order``. Five control mutants survived that draw: 102, 103,
104, 106 and 109.

Mutant 106
==============

Mutant 106 holds ``state_free`` of the result port low, so a retiring slot's
next channels load their state and aiding words only after the variances
have been read, not after the last lane's state. Results are unchanged, but
the workload's window grows from 14,157 to 14,244 cycles. The bench judged
the window only against the specification's 14,700, so the mutant passed.

We now hold every epoch that starts idle, runs at the full input rate with
``res_ready`` high and ends in a drain to the schedule model's window for the
same traffic. The generator writes the model's figure and a tolerance of 100
cycles plus half a percent into the case, and the bench fails an epoch whose
window exceeds the sum. The RTL runs 62 to 124 cycles above the model on
every epoch but one, because the model leaves out part of the start-up and
read-out of a slot. Where one lane's queue fills first, the model is
pessimistic and the RTL runs 381 cycles below it. Eighteen
epochs in seven cases are measured (``backpressure`` has none, because its
epochs stall or run below the full rate):

=================================================  ======  ======  =======  ======  ==============
traffic                                            epochs  model   allowed  RTL     mutant 106
=================================================  ======  ======  =======  ======  ==============
128 channels with state (``workload`` 2 and 3)     2       14,033  14,203   14,157  14,244
128 fresh channels (``workload`` 1)                1       14,033  14,203   14,157  14,157
64 channels (``config_midepoch``)                  1       7,105   7,240    7,197   7,236
65 channels, lane 0's sixteen first                1       8,444   8,586    8,063   8,063
32 channels                                        8       3,641   3,759    3,717   3,717 to 3,732
16 channels (``saturation``)                       2       1,909   2,018    1,977   1,977
13 records of 11 channels out of order             1       2,967   3,081    3,046   3,046
8 fresh channels after a reset or BIST             2       1,009   1,114    1,071   1,071
                                                                            1,087   1,087
=================================================  ======  ======  =======  ======  ==============

The mutant's cost shows only where the channels already have state, and it
fails the second and third epochs of ``workload`` by 41 cycles::

    epoch window 2: 14244 cycles, 128 channels, schedule model 14033, tolerance 170
    ERROR cycle 29257 (198594.8 ns): epoch window 2 of 14244 cycles exceeds the schedule model's 14033 by more than 170

The margins are narrow on both sides (46 cycles for the RTL, 41 for the
mutant on a full epoch). A change of the sequencer or the schedule model that
moves a window by more than that must revisit the tolerance. The run's
figures still come from the workload's second epoch.

The remaining survivors
===========================

Each of these was tried on a copy of the RTL outside the repository with
every bench run.

=======  ===================================================  ==================================================
mutant   change                                               why no test catches it
=======  ===================================================  ==================================================
102      ``bist_trail != 0`` stuck at 0 in ``bist_hold``      the shared units leave reset four cycles
                                                              sooner after BIST, while the intake, the
                                                              sequencer and the result port are still held,
                                                              so nothing reaches them. ``bist_en`` pulses of
                                                              one to three cycles at four points of an
                                                              epoch, tried on a copy of the bench, gave the
                                                              same results and windows
103      lane 3, context 1, slice word 12: the load enable's  the load address runs over words 0 to 11 and
         context term inverted                                25 to 30 only, so word 12 never matches
104      ``~compute_alive`` stuck at 1 in the status copy's   the copy then follows the held status every
         clock gate                                           cycle, so a read sees a new count two
                                                              ``cfg_clk`` cycles sooner. The interface
                                                              specification bounds the lag from above only
                                                              (64 ``cfg_clk`` cycles), so no test may fail
                                                              a read for being early
109      ``lin_op`` of the model unit never reset             every linearization loads it before use
=======  ===================================================  ==================================================

The pulse trial for mutant 102 also showed, on the unmutated RTL, that after
a one-cycle ``bist_en`` pulse ``meas_ready`` is still high at the first edge
after ``bist_en`` falls, which the bench's release check flags. Pulses of two
and three cycles did not show it. The interface specification now requires a
BIST session of at least four cycles, so the RTL stays as frozen, and the
bench's ``bist`` case keeps to that.

Before and after
====================

The draw is the same, because the RTL did not change. Mutant 90 went from
hung to caught, which counts the same.

===============  =============================  =================================
draw             before (e3682bd)               after (3c35df7)
===============  =============================  =================================
all modules      30 of 30                       30 of 30
control logic    15 of 20                       16 of 20
survivors        102, 103, 104, 106, 109        102, 103, 104, 109
===============  =============================  =================================

The after figures are from ``signoff run signoff/pfb.toml --only
bench,coverage,mutants``, which passed all three checks (bench 12 of 12
items, coverage 3 of 3, mutants 2 of 2 with 100% and 80%). Gate-level runs
of the new check were not made.

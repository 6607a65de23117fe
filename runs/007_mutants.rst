==========================
Run 007: surviving mutants
==========================

Sign-off's mutant draw on commit e3682bd (run 006) caught 30 of 30 mutants
over all modules and 15 of 20 in the control logic; the bars are 26 and 14.
An earlier draw had left seven survivors; two of them (a bit of the
reciprocal's multiplier and a register decode) are now caught by the
rounding-edge channels of ``+case=saturation`` and the register sweep of
``+case=range_order``. These five survive, each tried on a copy of the RTL
outside the repository with every bench run:

=======  ===================================================  ==============================================
mutant   change                                               why no test catches it
=======  ===================================================  ==============================================
102      ``bist_trail != 0`` stuck at 0 in ``bist_hold``      ``bist_hold`` now only releases the shared
                                                              units' reset after BIST, and nothing reaches
                                                              them in the cycles it would shorten; the ports
                                                              see no difference
103      lane 3, context 1, slice word 12: the load enable's  the load address runs over words 0 to 11 and
         context term inverted                                25 to 30 only, so word 12 never matches
104      ``~compute_alive`` stuck at 1 in the status copy's   the copy then follows the held status every
         clock gate                                           cycle instead of once a handshake; the held
                                                              word changes only while the request is down,
                                                              so a read sees the same values, a few cycles
                                                              earlier at most
106      ``state_free`` never set in the result port          the next channels' load waits for the
                                                              variances instead of the states: the window
                                                              grows from 14,157 to 14,244 cycles, still
                                                              inside the limit, and results are unchanged
109      ``lin_op`` of the model unit never reset             every linearization loads it before use
=======  ===================================================  ==============================================

Mutant 106 is the only one with an effect, and it is a performance effect.
The bench asserts the window against the specification's limit, not against
a tighter figure of this design, so it does not fail.

=======================================
Run 004: placed timing within the limit
=======================================

``make place`` on commit b004fee. Setup at the slow corner with ideal clocks, 5% derates and 200 ps
uncertainty.

=====================================  ========  ========
run                                    WNS (ns)  TNS (ns)
=====================================  ========  ========
003, commit 30cc955                    -0.911    -15.48
commit d694147, same scripts           -1.366    -20.32
this run                               +0.350    0
=====================================  ========  ========

The limit for this stage is -0.34 ns. Other placement seeds of the same
netlist, tried in scratch copies of the scripts, gave +0.22 to +0.34 ns.

Causes and fixes
================

Bank read data. The old fence was one strip the width of each macro and took
only the gates three levels back from each read-data register. Synthesis puts
an inverter pair right at ``A_DOUT``, outside the fence, and the registers
slid along the 596 um strip toward the lane logic, up to 400 um from their
pins. Each register and every gate between its pin and it now has its own
fence in a slot of four pins, and the floorplan step stops if a pin reaches
anything but one register. The registers sit within 10 to 35 um of their pins.

Weak gates on long wires. Timing-driven global placement sizes cells while
they are still spreading, which left single-strength gates on long nets (a
``nor4_1`` into 71 fF taking 1.9 ns, chains of ``buf_1`` on select fanouts).
A sizing-only setup repair on the legal placement mends them without adding
buffers, which would break the scan chain links.

BIST hold. ``bist_hold`` was an OR of two registers at the left edge that
gated deep logic in the intake, the sequencer and the result port, about 3 ns
late at ``aid_ready``. Each of the three now takes its own register with the
same next value.

Worst paths after the fixes
===========================

=========================================  ========
path                                       slack
=========================================  ========
bank read data into its register           +0.35
CORDIC iteration                           +0.37
C/N0 cross products                        +0.41
model unit operand select                  +0.43
accumulate loops, lanes 0 to 3             +1.10, +1.03, +0.98, +1.15
=========================================  ========

The floorplan check passes: 52.0% utilization of the L-shaped core, eight
scan chains of 2,612 to 2,618 flops, pins on their sides, macros as planned.
The placed netlist is proved equal to the RTL.

Not checked here: hold (clocks are ideal, and the SRAM inputs miss hold by
up to 0.69 ns until the designed macro clock lead exists).

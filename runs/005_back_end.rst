==========================================
Run 005: clock trees, routing and the GDS
==========================================

``make gds BUILD=build/r2`` on commit ae8110f (the clock-gate change). The
whole chain, from synthesis to the GDS, takes about four minutes on eight
threads. Timing below is the flow's own, at the slow corner (1.08 V, 125 C)
and the fast one (1.32 V, -40 C), with 5% derates and 200/50 ps uncertainty;
from the routed stage on it uses extracted parasitics.

=========================  ===========  ==========  ===========  ==========
stage                      slow setup   slow hold   fast setup   fast hold
=========================  ===========  ==========  ===========  ==========
placement (ideal clocks)   +0.372       n/a         n/a          n/a
clock trees, repaired      +0.653       +0.181      +1.960       +0.039
routed                     +0.538       +0.112      +2.225       +0.004
ECO on the routed layout   +0.545       +0.268      +2.232       +0.082
final (filled)             +0.545       +0.269      +2.232       +0.082
=========================  ===========  ==========  ===========  ==========

Total negative slack is 0 at every stage.

Clock trees
===========

The ``clk`` tree has about 20,000 sinks, latencies of 1.83 to 1.95 ns at the
slow corner and a skew of about 130 ps; ``cfg_clk`` has 860 sinks and 52 ps.
No buffer drives more than eight pins. Each SRAM's clock pins hang on a short
branch that leads the macro's channel registers (``build/cts/macro_skew.rpt``):

===================  =========  =========  ===========
macro                slow lead  fast lead  hold cells
===================  =========  =========  ===========
covariance bank 0    0.988      0.427      0
covariance bank 1    1.001      0.436      2
covariance bank 2    1.102      0.472      15
covariance bank 3    1.121      0.482      12
measurement buffer   1.078      0.469      10
noise bank           1.029      0.370      42
state bank           0.980      0.388      4
===================  =========  =========  ===========

The two bank channels hold 2 and 27 hold cells, against the 1,650 delay
cells that balanced clocks would have needed (review item R6).

Routing
=======

Global routing leaves 76 gcell edges above the reduced capacity that the
router plans with (Metal2 0.35, Metal3 0.25, upper layers 0.1), all with free
physical tracks. Antenna repair leaves no violation. The detailed router
reports 390 markers, every one a meas or aid pin on the notch's edges
touching the area outside the L, which this router counts as an obstruction;
sign-off's routing check, which runs OpenROAD's own checker on the same
layout, finds none (run 006). The worst accumulate loops at the slow corner
on the final layout have 0.92, 0.72, 1.14 and 0.88 ns of slack for lanes 0
to 3 (``build/final/accumulate.rpt``).

The floorplan and scan check passes on the final layout (``make
check-final``), and the scan shift simulation flushes all eight chains of
the final netlist with every SRAM enable low.

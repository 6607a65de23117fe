=============================================================
Run 009: hand-off views, an abstract with a free notch
=============================================================

``make views BUILD=build/h1 THREADS=4`` with the scripts of commit 447816f,
in a copy of the layout of run 006 (commit e3682bd). The final database and
GDS were taken as they were (``make -o build/h1/final/pfb.odb -o
build/h1/final/pfb.gds``), because the later layout scripts in the checkout
would otherwise have rebuilt the layout. Every view was written again and
read back, and the accumulate report was made from the views. ``signoff run
signoff/pfb.toml -D build=build/h1 --only routing,drc`` judged the same
layout.

Abstract
========

The abstract that the views step wrote obstructed the notch on every layer,
so the chip's placer could not put the correlator bank there. Its
obstructions were also the block's shapes grown until they merged, and on
Metal3 and Metal4 they covered every ``meas_`` and ``aid_`` pin right up to
the notch edge, so no router could reach them.

The views step now keeps only the pins and antenna figures of the written
abstract and draws the obstructions itself. Two OVERLAP rectangles give the
L as the outline for placement. Metal1 to TopMetal1 are covered over the L,
less each pin grown by its layer's spacing (0.21 um on Metal3 and Metal4,
1.64 um on TopMetal1). Nothing is drawn in the notch, and TopMetal2 is left
free over the whole block. The abstract check now requires exactly that,
and every pin must end on its edge with no obstruction of its layer within
the layer's spacing. On the abstract of run 006 it fails:

::

    views: pins reachable at their edges: 0 meas_, 0 aid_, 10 others
    views: pfb.lef: no OVERLAP outline
    views: pfb.lef: OVERLAP leaves 2341200.2 um2 of the L out
    views: pfb.lef: notch obstructed on Metal3, 842672.7 um2
    views: pfb.lef: notch obstructed on TopMetal2, 842672.7 um2
    views: pfb.lef: TopMetal2 obstructed over 16.3% of the L
    views: pfb.lef: pin aid_data[0] is obstructed on Metal3 at its edge
    Error: check_abstract.tcl, 291 views: pfb.lef fails 640 checks

===============================  ==================  ====================
abstract                         run 006             this run
===============================  ==================  ====================
obstructions                     17,506              1,134
layers obstructed in the notch   11                  none
OVERLAP outline                  none                the L, 2 rectangles
notch pins reachable             0 of 195            195 of 195
other pins reachable             10 of 439           439 of 439
TopMetal2 obstructed             16.3% of the L      none
size                             1.0 MB              0.29 MB
===============================  ==================  ====================

A trial route checks the same from the consumer's side. ``make views``
places the abstract with a stub of the correlator bank in the notch, with a
stub pin 20 um inside the notch facing each ``meas_`` and ``aid_`` pin, and
OpenROAD's router joins every pair. All 195 nets routed with no marker, and
every wire point lay inside the notch. With the notch obstructed on Metal3
and Metal4 the router found no access point for ``aid_data[0]`` and stopped,
and the abstract of run 006 fails at once for want of an OVERLAP outline.
OpenROAD's router reaches a pin buried in its own block's obstruction all
the same, so only our abstract check catches the grown obstructions.

Router markers at the notch
===========================

The detailed router of run 006 ended with 390 markers, all shorts against an
obstruction, 132 on Metal3 and 258 on Metal4, two for each of the 195
``meas_`` and ``aid_`` pins. Each marker is 2 nm wide and exactly as long as
the pin is wide (0.2 um), centred on the pin's outer end, for example at
x = 1816.32 um on ``aid_data[0]``. The router warns that these lie between
ports and a notch of the die, which it counts as an obstruction. Its lines
are kept with the tool layer (``tools/route_notch_markers.txt``).

To find the rule, the router checked the final database alone with the
notch pins as built and pulled back from the notch:

=========================  =======  ==================================
pin ends                   markers  kind
=========================  =======  ==================================
on the notch edge          390      short
1 nm back from the edge    780      metal spacing, off grid
0.21 um back               4        metal spacing (two nets' own wire
                                    reaching past the shortened pin)
=========================  =======  ==================================

So the rule is the layer's spacing of 0.21 um to the notch, which the
router treats like metal. The cause is the die polygon as the router models
it, not the pin shapes or their extent along the edge, which is the minimum
width. Pulling the pins back would clear the markers, but the pins would no
longer reach the edge, and the correlator bank's wires would have to cross
0.21 um into the block's outline. We keep the pins on the edge.

They are not violations in the GDS. The notch holds no shape on any layer,
and within 0.21 um of its edges the GDS holds only the 195 pin ends (the
GDS check of this run). OpenROAD's own checker, which sign-off's routing
check runs, finds none, and the DRC deck finds nothing there:

::

    PASS  routing      6 of 6 items passed, 1218 s
    PASS  drc          3 of 3 items passed, 1393 s

The chip level must keep the correlator bank's shapes of other nets at
least 0.21 um from each pin end on Metal3 (west edge) and Metal4 (bottom
edge), and land each connecting wire on the pin's end. The integration notes
state this.

Read-back of the views
======================

Each view is read by the tool that will use it, and a warning in any check
fails ``make views``:

::

    views: pins reachable at their edges: 129 meas_, 66 aid_, 439 others
    views: abutment trial: 195 of 195 notch pins routed from the notch, 0 markers, 0 wire points outside it
    views: pfb_slow.spef read, capacitance unit 1.12 pF, 0 drivers unannotated, 0 in part
    views: func_slow worst setup slack 0.051 ns, hold 0.220 ns
    views: func_fast worst setup slack 2.155 ns, hold 0.075 ns
    views: shift_slow worst setup slack 16.747 ns, hold 0.215 ns
    views: shift_fast worst setup slack 18.593 ns, hold 0.066 ns
    views: pfb_slow.lib clk to res_valid 3.770 ns, netlist 3.768 ns
    views: pfb_fast.lib clk to res_valid 1.578 ns, netlist 1.577 ns
    views: pfb.gds Metal4: 129 shapes within 0.21 um of the notch, 129 pins of the abstract

The views step already wrote each Liberty model with its own corner alone
and from the SDC without input drivers. The Liberty check times each model
as a cell and compares its clock-to-output with the netlist's under the same
conditions (no derates, no input drivers), within 2%. The models carry no
derate, so the top level's own 5% applies to them. A fast model that carries
the slow model's arcs (the slow file under the fast library's name) fails:

::

    views: pfb_fast.lib gives clk to res_valid 3.770 ns, the netlist 1.577 ns at that corner
    views: pfb_fast.lib is no faster than pfb_slow.lib at res_valid

The GDS check failed as it should on a copy of the GDS with a Metal3 box in
the notch and a Metal4 box against the notch's bottom edge ("Metal3 has
2.000 um2 in the notch", "Metal4 has 1 shapes within 0.21 um of the notch
that are no pins").

The slow setup slack of the netlist with the hand-off SPEF and SDC
(+0.051 ns) is 44 ps below sign-off's (+0.095 ns in run 006), which extracts
its own parasitics and reads the flow's SDC. We did not trace it further.

Accumulate report
=================

``flow/accumulate_report.tcl`` times the lanes at the slow corner alone with
the views' slow SPEF and the functional SDC as sign-off reads it (5%
derates, 200 ps uncertainty). Run 006 quoted the flow's final report, which
timed nominal parasitics. Run again with the slow SPEF's capacitance unit set
back to nominal, the generator gives the flow's figures to 2 ps:

=====  ===================  ===================  ===================  ============
lane   flow, run 006        generator, nominal   generator, slow      loop alone,
                                                 SPEF                 slow SPEF
=====  ===================  ===================  ===================  ============
0      0.876                0.876                0.747                0.988
1      0.968                0.969                0.836                0.873
2      1.084                1.086                0.987                1.025
3      0.819                0.820                0.709                1.177
=====  ===================  ===================  ===================  ============

The two reports agree on the same parasitics. The 12% more capacitance of
the slow corner costs the accumulate paths 0.10 to 0.13 ns, and the
sign-off-condition figures are the ones to quote. Run 008's final report
with corner parasitics gives the same four figures to 2 ps. Lane 1's worst
path now starts at the multiplier's product register rather than at
``first_pipe[3]``. The loop from the accumulator back into itself has 0.87
to 1.18 ns.

What was not run
================

``make views`` was not run from a clean folder, since the layout was taken
from run 006. Sign-off ran its routing and DRC checks only. The abstract has
met a chip level only in the trial route with a stub of the correlator bank,
and no chip-level placer has used its OVERLAP outline. The timing models are
compared with the netlist at one output, not arc by arc.

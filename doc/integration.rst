======================
PFB integration notes
======================

The PFB is a hard block with an L-shaped outline. The correlator bank sits in
the notch at the top right and feeds the block through pins on the notch's
two edges, and results leave on the bottom edge toward the navigation
processor. These notes give the chip's top level what it needs to place,
route, time and power the block, and what the block's sign-off assumed about
the level above it. Port functions are in the interface specification (PFB
ports and registers). Release 2.5 (commit 38ba518, run 040) is the one to
integrate. It has the outline, pins, ports, supplies and feed points of
releases 1.0 to 2.0, the idle state and clock gates of release 2.0, spare
cells and a revision field set in metal (`Spare cells and the revision
field`_) as from release 2.1, and the clock tree's cells and skew named in
the flow as from release 2.2. It has the configuration crossing of
release 2.4 and mends the status crossing under a compute reset (interface
specification, "Register port"), so its layout is new, built by the same
flow from the changed RTL. Its timing models
carry the block's derates in their input checks, so that a chip that times
them under its own OCV sees each arc derated once; they come for both
modes, the shift mode's with ``scan_en`` free, and are checked against the
netlist port by port under that OCV (`Timing models against the
netlist`_). Release 2.2's models are optimistic at every input under the
chip's derate and are replaced, release 2.3's crossing can apply a wrong
set after a reset, and release 2.4's status crossing can return a status
read that mixes two counts after a compute reset. Figures come from run 040, ``make signoff`` on a
clean checkout of that commit, unless a row names another run. Run 009 gives the commands behind the views and their checks.

Outline and pins
================

The die is 2794.08 x 2150.82 um, 1.3 times as wide as it is tall. The notch
takes 35% of the width and 40% of the height, so it is 977.76 x 861.84 um
with its inner corner at (1816.32, 1288.98).

The abstract LEF gives the bounding box as ``SIZE`` and the L as two
``OVERLAP`` rectangles, so a placer that honours the overlap layer can put
the correlator bank in the notch. Metal1 to TopMetal1 are obstructed over
the whole L, except around each pin, where the obstruction is cut back by
the layer's spacing. Nothing is drawn or obstructed in the notch on any
layer, and TopMetal2 is free over the whole block.

=============================================  =================  =========  ======
pins                                           edge               layer      count
=============================================  =================  =========  ======
``meas_valid``, ``meas_ready``, ``meas_data``  notch bottom edge  Metal4     129
``aid_valid``, ``aid_ready``, ``aid_data``     notch west edge    Metal3     66
``res_*``, ``clk``, ``rst_n``                  bottom edge        Metal4
``reg_*``, ``bist_*``, ``scan_*``,             left edge          Metal3
``test_mode``, ``cfg_clk``, ``cfg_rst_n``
``VDD``, ``VSS``                               over the L         TopMetal1  28, 27
=============================================  =================  =========  ======

Every signal pin is 0.2 um wide and 1 um deep and ends on the die's edge.
Signals use Metal1 to Metal5 inside the block.

Abutment at the notch
---------------------

The correlator bank's wires land on the end of each ``meas_`` and ``aid_``
pin from the notch side. The block keeps all its other metal at least the
layer's spacing away from the notch edges (0.18 um on Metal1, 0.21 um on
Metal2 to Metal5, 1.64 um on TopMetal1). The GDS check of ``make views``
holds this for every datatype, fill included, and in run 040 found exactly
the 195 pin ends within that distance. The bank must in turn keep its own
shapes of other nets 0.21 um from each pin end on the pin's layer. Away from
the pins it may draw up to the notch edges.

``make views`` also places the abstract with a stub of the correlator bank in
the notch, one stub pin 20 um inside the notch facing each ``meas_`` and
``aid_`` pin, and has OpenROAD's router join every pair. In run 040 all 195
nets routed with no marker and no wire outside the notch.

The block's router counts the notch as an obstruction and reports each pin
end on it as a short (390 markers, two for each of the 195 pins). These are
not violations in the GDS, where the notch is empty. The record of run 009
gives the router's lines and the experiment behind this.

Hand-off views
==============

``make views`` builds every view of the final layout into ``build/views``
(another folder with ``BUILD=``), reads each one back with the tool that will consume it and fails on any warning. ``make gds`` builds the GDS alone.

=====================  =======================  ========  ================================================
view                   file                     read by   assumes
=====================  =======================  ========  ================================================
layout                 ``final/pfb.gds``        KLayout   the kit's cell and SRAM layouts are merged in
abstract               ``views/pfb.lef``        OpenROAD  the kit's technology LEF (its ``OVERLAP`` layer)
timing model, slow     ``views/pfb_slow.lib``   OpenSTA   1.08 V, 125 C (SRAMs' slow view), no input
                                                          driver, the block's 5% derates in the input
                                                          checks, clock-to-output and clock tree arcs
                                                          nominal, clocks propagated
timing model, fast     ``views/pfb_fast.lib``   OpenSTA   1.32 V, -40 C (SRAMs' fast view at -55 C),
                                                          as above
shift model, slow      ``views/pfb_shift_       OpenSTA   the shift mode: both clocks 40 ns from one
                       slow.lib``                         source, ``test_mode`` at 1, ``scan_en``
                                                          free; otherwise as the slow model
shift model, fast      ``views/pfb_shift_       OpenSTA   the same at the fast corner
                       fast.lib``
netlist                ``views/pfb.v``          OpenSTA   no supplies and no fill cells
netlist with supplies  ``views/pfb_power.v``    OpenROAD  ``VDD`` and ``VSS`` on every cell, fill cells
                                                          included
parasitics, slow       ``views/pfb_slow.spef``  OpenSTA   nominal extraction with 12% more capacitance
parasitics, fast       ``views/pfb_fast.spef``  OpenSTA   nominal extraction with 12% less capacitance
constraints, func      ``views/pfb_func.sdc``   OpenSTA   propagated clocks, port budgets from the mean
                                                          clock arrival over its registers
constraints, shift     ``views/pfb_shift.sdc``  OpenSTA   as above, 40 ns clocks from one source
spare cells            ``views/pfb_spares*``    Python    list (``.txt``) and map (``_map.txt``) of the
                                                          final DEF's spares, which the spare check passed
=====================  =======================  ========  ================================================

Each timing model is written in a session with only its own corner loaded,
because with both corners loaded the fast model takes the slow corner's
clock-to-output times.

The models are made for a chip that times them under its own OCV with the
block's 5% (the four ``set_timing_derate`` lines of ``flow/pfb.sdc``:
``-early 0.95`` and ``-late 1.05``, each on ``-cell_delay`` and
``-net_delay``). In OpenSTA, the chip's timer, such a derate (or one with
no type) scales a model's clock-to-output arcs and leaves its setup and
hold check arcs and its clock tree arcs as they are. The model writer, for
its part, puts the constraints' derates into the input checks and leaves
the clock-to-output and clock tree arcs nominal. So each model carries:

- input setup and hold checks with the block's derates inside: the data
  path from the pin late (or early) by 5%, the clock path to the same
  register early (or late) by 5%;
- nominal clock-to-output arcs, which the chip's derate scales;
- nominal clock tree arcs (the insertion delay), for the chip's tree to
  balance against.

On the model's instance the chip sets nothing of its own beyond its
derate on cell and net delays, which reaches the block's clock-to-output
arcs and the chip's wires to the pins. It must not set a ``-cell_check``
derate there: that scales each check's value (data less clock plus the
register's setup or hold) and not the two paths, so it would derate the
block's paths a second time where the check is positive and loosen it
where it is negative (by up to 97 ps at the slow corner, run 032). Models
for another derate are written by ``make views MODELS_DERATE=0.08
VIEWS_DIR=build/views_8`` (the fraction in place of 0.05), which
``flow/views.sdc`` puts into the SDC's four lines and the model check sets
at the top level alike.

Release 2.2's models were written without the derates, so under the chip's
derate their input checks were nominal: optimistic by up to 207 ps
(``meas_data[120]`` setup) and 284 ps (``rst_n`` setup) at the slow corner
against the netlist under the same derate, 6,120 of 9,944 figures beyond
the model check's tolerance (run 032). Release 2.1's models carried the
derates as release 2.5's do. The read-back of run 040 gave these figures:

=====================================  ===================================================
check                                  result
=====================================  ===================================================
abstract against the netlist           636 pins on 634 ports and two supplies, 1,134
                                       obstructions, Metal1 to Metal5 covered over the L,
                                       TopMetal1 85.8%, TopMetal2 free
pins reachable at their edge           129 ``meas_``, 66 ``aid_``, 439 others
parasitics                             every driver annotated at both corners; 2,592
                                       outputs without loads (the spares' and the
                                       revision field's unread tie cells), counted apart
worst slack, func, slow / fast         setup +0.050 / +1.981 ns, hold +0.292 / +0.081 ns
worst slack, shift, slow / fast        setup +16.883 / +18.600 ns, hold +0.222 / +0.062 ns
timing models against the netlist      every port bit, both modes and corners; see below
GDS                                    top cell ``pfb``, 352 cell definitions, box equal
                                       to the die, empty notch
=====================================  ===================================================

The netlist's slow setup slack reads 60 ps lower here than in sign-off
(+0.110 ns in run 040). The views' parasitics come from the layout flow's
extraction, which gives nets about 5% more capacitance than sign-off's own
(run 008), so the views err on the safe side at the slow corner.

Timing models against the netlist
---------------------------------

``make views`` times each model against the final netlist with its SPEF,
port bit by port bit (``flow/check_models.tcl``, compared by
``scripts/compare_models.py`` into ``views/models/compare.rpt``). In
OpenSTA, the chip's timer, one session a corner times the netlist and one
session a corner and mode times the model as the only cell of a top level.
Both sides get the same top-level conditions: clocks on the two clock
ports, propagated, at the functional periods (asynchronous to each other)
or at 40 ns from one source in shift; ``scan_en`` and ``test_mode`` at 0 in
the functional mode, ``test_mode`` at 1 and ``scan_en`` free in shift, as
the block's constraints have them; each data port at delay 0 against its
clock (``cfg_clk`` for the register port, ``cfg_rst_n`` and
``scan_out[7]``, ``clk`` for the rest); in the functional mode no removal
check on the resets, as the chip needs none (see Clocks and resets); no
clock uncertainty. The port figures are timed under the chip's OCV as
`Hand-off views`_ asks the chip to set it: the four derate lines of
``flow/pfb.sdc``, read from that file, at the top level, so that on the
netlist they scale every cell and wire inside the block and on the model
its clock-to-output arcs. The insertion delays are timed without derates,
in a scene of their own for each mode and condition, because the timer
leaves a model's clock tree arcs as they are under a derate while it
scales the netlist's tree, and the chip balances its tree on the nominal
figure. Each mode is timed at two points of the models' tables:

- ``sdc``: the block's own conditions, ``sg13g2_buf_4`` driving every
  input, the clock ports included, and 20 fF on every output;
- ``edge``: a slower edge and a heavier load that a chip can present,
  0.25 ns on every data input, 0.15 ns on the clock ports and 0.1 pF on
  every output, all between the tables' index points.

For each input the compare takes the worst setup and hold slack, for each
output the latest and earliest arrival (the clock-to-output), and for each
clock the earliest and latest insertion delay to the block's clock pins
(the models' clock tree arcs). No compare without derates stands beside
it: an input check would then set the model's derated arc against a
nominal netlist and differ by the derate alone, and an output's arrival
is the derated one scaled back, so the derated compare holds all that the
nominal one would. A figure that one side has and the other has not fails,
and so does a difference beyond:

- 10 ps plus 1% of the netlist's arc, in either direction: of the
  arrival for an output, of the insertion delay for a clock, of the hold
  slack's size for a hold check (the hold arc, at an input delay of 0) and
  of the period less the slack for a setup check (the setup arc), each
  arc as the netlist gives it under the derates. The fixed part covers
  the tables' interpolation between their index points and the lumped
  load that a model pin shows in place of the port's wire; the share
  covers the delay inside the block that each arc folds into one table.
  Both sides are timed under the derates of the block's own sign-off, so
  the allowance is set against the block's margins there: for every
  figure that the chip times against them it stays under the block's
  slack at sign-off (hold +0.080 ns in the functional mode and
  +0.065 ns in shift, setup +0.110 ns, run 040), so a chip that closes on
  the models is still covered by the block's margin. The largest
  allowance, on the latest clock-to-output at the slow corner
  (``scan_out[6]``, 4.87 ns under the derate), is 59 ps.
- 50 ps more where an input's check is pessimistic. The model writer folds
  all the registers that an input reaches into one setup and one hold arc,
  and pairs the earliest data with the latest clock among them, so such an
  arc can be tighter than any single path by up to the spread of the clock
  over those registers and the derates' share of it. ``cfg_clk``'s pins
  spread by 59 ps at the slow corner (its insertion delay of 0.890 to
  0.949 ns in the table of Clocks and resets), and the register port's hold
  checks are up to 40 ps pessimistic on that account (run 040).
  A model is never allowed to be optimistic by more than the first bound.

Run 040 gave, model minus netlist, the difference nearest its limit in
each port group (the same in both modes unless two figures are given,
func / shift), in ps, with its kind, direction and allowance:

============  =======================================  =======================================
group         slow corner                              fast corner
============  =======================================  =======================================
measurement   +4.3, setup ``meas_data[101]``,          +4.7, setup ``meas_data[11]``,
              optimistic (11.8)                        optimistic (13.6)
aiding        +4.1, setup ``aid_data[12]``,            +3.8, setup ``aid_data[12]`` /
              optimistic (20.4)                        ``aid_data[0]``, optimistic (14.6 / 14.8)
result        +3.5, setup ``res_ready``,               +3.7, setup ``res_ready``,
              optimistic (10.1)                        optimistic (10.8)
register      -39.8, hold ``reg_addr[8]``,             -16.9, hold ``reg_addr[2]``,
              pessimistic (60.1)                       pessimistic (60.1)
BIST          +11.8, late ``bist_dout[4]``,            +4.3, setup ``bist_din[46]``,
              pessimistic (44.8)                       optimistic (13.9)
scan          +5.3, setup ``scan_in[0]``,              +3.5, setup ``scan_in[6]``,
              optimistic (15.5)                        optimistic (13.8)
test (shift)  -4.3, hold ``scan_en``,                  +3.4, setup ``scan_en``,
              pessimistic (79.8)                       optimistic (39.3)
reset         +1.2 / +2.6, setup ``cfg_rst_n``,        +2.7 / +3.1, setup ``rst_n``,
              optimistic (14.6 / 34.2)                 optimistic (19.9 / 42.4)
clocks        +4.7, earliest ``clk`` insertion         +4.0, earliest ``clk`` insertion
              (22.7)                                   (15.6)
============  =======================================  =======================================

9,952 figures were compared, all within their limits. ``scan_en`` has
setup and hold on both sides in shift, where it is free, and none in the
functional mode, which holds it at 0; ``test_mode`` has none in either
mode, and ``reg_addr[1:0]``, ``reg_wdata[31:24]`` and the removal of the
resets in the functional mode have none on either side either (the
register port is word-addressed, the upper data byte is unused). The
figure nearest its limit is ``reg_addr[8]``'s hold at the slow corner,
39.8 ps pessimistic of 60.1 allowed, and among those shown the optimistic
one nearest its limit is ``meas_data[101]``'s setup at the slow corner,
4.3 ps of 11.8. The compare fails on a model with one clock-to-output arc raised by 0.1 ns, on
one with a port's setup and hold arcs removed, and on one with a port's
hold arc lowered by 30 ps (run 029), and on release 2.2's models, whose
input checks are nominal, under the chip's derate (run 032).

Timing the scan ports
---------------------

In shift the chip reads ``pfb_shift_slow.lib`` and ``pfb_shift_fast.lib``
in place of the functional models, with both clock pins on one 25 MHz
source, as ``views/pfb_shift.sdc`` has them. ``test_mode`` is static: it is
0 in the functional mode and 1 in shift, and no mode times a change of it,
so the chip sets it once, before the first shift, and holds it. ``scan_en``
is free in the shift mode: the tester switches it between shift and capture
at the shift clock, so the block's sign-off times its buffer tree to every
scan flop's scan enable and every clock gate's test enable against the
40 ns clocks, with the shift mode's port budget (up to 10 ns after the
mean clock arrival, and no change before it), at both corners, together
with every functional path that a capture cycle takes. The shift models
hold ``scan_en``'s setup and hold arcs (against ``clk`` and against
``cfg_clk``, for the registers of each), the setup and hold of every ``scan_in`` bit and of every data
input's capture paths, and the clock-to-output of every ``scan_out`` bit,
``scan_out[7]`` against ``cfg_clk`` and the rest against ``clk``; the model
check covers them all.

``scan_en``'s budget for the chip: it may change up to 10 ns after the mean
``clk`` arrival at the block's registers, and not before that arrival.
Inside the block its tree reaches 21,461 scan enables (every scan flop's
and every clock gate's), the seven SRAMs' ``A_MEN`` and ``A_BIST_MEN`` and
seven flops' data inputs, through the port buffer and the placement
repair's buffers and inverters. Sign-off gives ``scan_en`` setup slack
+19.09 ns with the 10 ns budget at the slow corner, and its earliest pin
holds with +0.080 ns at the fast corner (run 040; the shift mode's least
hold, +0.065 ns, is ``cfg_rst_n`` into its synchronizer). The ECO stage
moves every load that repair leaves on the port's own net behind the port
buffer, and puts a buffer at the port where repair left none (release 2.5's
layout: a buffer inserted and two loads moved behind it), since a scan
enable there missed hold by 9 ps on release 2.2's layout (run 032).
The tree serves a ``scan_en`` that changes at the 25 MHz test clock; a chip
that switches it at the functional clock (launch from shift at speed) would
need a tree built for that, which the block does not have.

A capture cycle asks one thing of the two test clocks: pulse one of them
alone. Both clock pins come from one source in shift, but ``cfg_clk``
reaches its registers about 1.4 ns ahead of ``clk``'s at the slow corner
(a mean of 1.01 ns against 2.44 ns) and about 0.6 ns ahead at the fast
one. The paths from ``cfg_clk`` into ``clk`` (the register set and
handshake levels of the crossing, which in function are synchronized) then
miss hold on one edge: on release 2.2's layout, 297 endpoints, by up to
1.13 ns at the slow corner and 0.49 ns at the fast one (run 032). The block's shift constraints
therefore leave these paths without a hold check, and the chip's capture
procedure pulses ``clk`` and ``cfg_clk`` in separate capture cycles (or
masks the ``clk`` flops that such paths reach). Paths from ``clk`` into
``cfg_clk`` meet hold on one edge and are timed. While the chains shift
both clocks pulse together; the only scan link between them runs from
``clk`` to ``cfg_clk`` through the lockup latch of chain 7.

``scan_en`` reaches every flop through a buffer tree of its own, behind
the port buffer. The functional models time the scan outputs too, as
ordinary outputs of ``clk`` and ``cfg_clk``.

Accumulate report
-----------------

``make views`` also writes ``views/accumulate.rpt`` with
``flow/accumulate_report.tcl``. It times each lane's worst path into its
accumulator at the slow corner alone, in sign-off conditions (the slow SPEF,
5% derates and 200 ps setup uncertainty from the SDC), and lists the start
and end points, arrival, required time, slack, the slack of the closed loop
from the accumulator back into itself, and the path's main stages. Run 040
gave:

::

    Accumulate paths at the slow corner: pfb_slow.spef, pfb.sdc in mode func, times in ns

    lane  startpoint                                            endpoint                                   arrival  required    slack  loop slack
    0     g_lane[0].u_lane.first_pipe[3]$_DFF_PN0_/Q            g_lane[0].u_lane.acc[8]$_DFF_P_/D            7.980     8.758    0.778       0.791
    1     g_lane[1].u_lane.first_pipe[3]$_DFF_PN0_/Q            g_lane[1].u_lane.acc[0]$_DFF_P_/D            7.712     8.762    1.051       1.203
    2     g_lane[2].u_lane.first_pipe[3]$_DFF_PN0_/Q            g_lane[2].u_lane.acc[12]$_DFF_P_/D           7.637     8.788    1.151       1.543
    3     g_lane[3].u_lane.u_multiplier.product[0]$_DFF_P_/Q    g_lane[3].u_lane.acc[44]$_DFF_P_/D           8.498     8.769    0.270       1.216

    lane 0
      launch clock latency 2.591, clock to Q 0.453
      21 logic cells 3.769, 6 buffers and inverters 1.140, wires 0.027
      slowest cell 0.325 at g_lane[0].u_lane._10268_ (sg13g2_and2_1)
      capture clock latency 2.330, uncertainty 0.201, pessimism removed 0.195, setup 0.354

Three paths start at ``first_pipe[3]``, which selects the addend of all 48
accumulator bits, and lane 3's at its multiplier's product. The
accumulator's clock gate took the hold multiplexer out of the loop in
release 2.0, so the loops gained 0.04 to 0.56 ns over release 1.2 (0.747,
0.836, 0.987 and 0.709 ns in run 012). The generator and the
flow's final report read the same parasitics alike (run 009), and both time
the slow corner's capacitance (run 008).

Clocks and resets
=================

``clk`` (147.312 MHz) and ``cfg_clk`` (50 MHz) are asynchronous. The top
level balances the clock at each clock pin against the block's insertion
delay, which the timing models carry as clock tree arcs. Port budgets count
from the mean clock arrival over the clock's registers, so the top level
should see that arrival line up with its own registers. Figures from run
040:

===========  ======  ===========================  ==========================
clock        corner  insertion delay, model (ns)  mean register arrival (ns)
===========  ======  ===========================  ==========================
``clk``      slow    1.166 to 2.615               2.370
``clk``      fast    0.525 to 1.142               1.019
``cfg_clk``  slow    0.890 to 0.949               0.975
``cfg_clk``  fast    0.378 to 0.431               0.433
===========  ======  ===========================  ==========================

Each range runs from the earliest clock pin inside the block to the latest.
The earliest ``clk`` pins are the stage gates' and the SRAMs' (the stage
gates see the clock at about 0.33 ns, but the model's range counts register
and macro pins). The SRAMs' clock pins lead their channel registers by 0.68
to 0.95 ns at the slow corner and 0.25 to 0.44 ns at the fast one in the
flow's report after the tree. The mean arrival is taken with the sign-off
constraints, so it includes the 5% derates and the input driver on each
clock port. It is later than in release 1.2, because the stage gates and
the units' own gates add a level to most paths of the tree, and earlier
than in release 2.0, whose tree was made of buffers where the trees since
release 2.1 are made mostly of inverters. From release 2.2 the
flow names the tree's cells and sets no skew on purpose (specification,
"Clock tree"), so the insertion delay no longer hangs on incidental parts
of the netlist; a tree of buffers alone on the same placement had 0.25 to
0.30 ns more latency (run 029).

``rst_n`` and ``cfg_rst_n`` are asserted asynchronously and released through
synchronizers inside the block, so they need no budget against either
clock, only a wire and buffer delay of at most one compute period. In scan,
``test_mode`` bypasses those synchronizers.

Port budgets
============

Every budget is a share of the period before the register at the port, with
a minimum delay of 0. In shift mode every port has 10 ns against the 40 ns
clocks.

===========  ==============================  =======  ======  ======  =====================================
interface    ports                           clock    input   output  registers behind the ports
===========  ==============================  =======  ======  ======  =====================================
measurement  ``meas_valid``, ``meas_data``,  clk      2.7 ns  2.7 ns  ``u_intake.meas_hold``,
             ``meas_ready``                                           ``u_intake.meas_ready``
aiding       ``aid_valid``, ``aid_data``,    clk      3.4 ns  3.4 ns  ``u_intake.aid_hold``,
             ``aid_ready``                                            ``u_intake.aid_ready``
result       ``res_ready``, ``res_valid``,   clk      3.4 ns  3.4 ns  ``u_result.res_valid``, ``res_last``,
             ``res_last``, ``res_data``                               ``res_data`` and the port's state
register     ``reg_req``, ``reg_we``,        cfg_clk  9.0 ns  9.0 ns  ``u_regfile.req_q``, the register
             ``reg_addr``, ``reg_wdata``,                             set and its clock gates,
             ``reg_ack``, ``reg_rdata``                               ``u_regfile.reg_ack``, ``reg_rdata``
BIST         ``bist_*``                      clk      3.4 ns  3.4 ns  ``bist_*_q``, ``bist_dout``;
                                                                      ``bist_en`` also reaches the three
                                                                      hold flops and, since release 1.2, the
                                                                      ``meas_ready``, ``aid_ready`` and
                                                                      ``res_valid`` flops
test         ``test_mode``, ``scan_en``,     clk      3.4 ns  3.4 ns  first and last flops of each chain
             ``scan_in``, ``scan_out``                                (``scan_out[7]`` on ``cfg_clk``)
===========  ==============================  =======  ======  ======  =====================================

Every ready output, ``res_valid``, ``res_last``, ``res_data``, ``reg_ack``,
``reg_rdata`` and ``bist_dout`` comes straight from a flop. ``meas_valid``
and ``aid_valid`` also reach the intake's ready and full flags, the idle
control, and the enable of the intake's stage gate, which wakes the block
in the cycle that a record is offered. That gate sits near the root of the
clock tree, so its clock comes about 2.3 ns ahead of the registers' mean,
and the path from the pins to its enable is timed as a clock-gating check
within the same input budget.

Scan chains
===========

There are eight chains, stitched by location after the first placement, and
they shift at 25 MHz with ``scan_en`` and ``test_mode`` high. Both clock
ports are then driven from one source. Lengths are those of the layout of
run 040. Every clock gate's test enable is ``scan_en``, so every gate is
open while the chains shift.

======  =================================  =========================  =====  ==================================
chain   ports                              clock                      flops  lockup point
======  =================================  =========================  =====  ==================================
0 to 5  ``scan_in[i]`` to ``scan_out[i]``  ``clk``                    2,611  none
6       ``scan_in[6]`` to ``scan_out[6]``  ``clk``                    2,611  none
7       ``scan_in[7]`` to ``scan_out[7]``  ``clk``, then ``cfg_clk``  2,612  ``scan_lockup_7``, where the chain
                                                                             passes from ``clk`` to ``cfg_clk``
======  =================================  =========================  =====  ==================================

``scan_in[7]`` belongs to ``clk`` and ``scan_out[7]`` to ``cfg_clk``. While
``scan_en`` is high every SRAM's enables are held low.

While the chains shift at 25 MHz with random data, the block draws about
71.8 mW at the typical corner (run 025, ``make scan-power``: 43.5 mW in the
flops, 13.9 mW in the clock tree, 12.3 mW in the logic, 2.2 mW in the
SRAMs, deselected but clocked), about its busy power at 147.312 MHz,
because every clock gate is open and every flop takes every edge. A chip
that shifts several blocks at once should budget that figure for each;
patterns with fewer changes between neighbouring bits draw less. It is the
project's own estimate, with the activity of a simulation without delays,
so glitches are not in it, nor the capture cycles.

Spare cells and the revision field
==================================

From release 2.1 the base layers hold spare cells for a later fix in metal
and via only, and the ID register's revision byte is set in metal
(specification, "Spare cells" and "Revision field"). ``make views`` writes
the chip's list of the spares, ``views/pfb_spares.txt`` (cluster, cell,
instance, lower left corner in um, orientation), and the map below
(``views/pfb_spares_map.txt``), both from the final DEF.

There are 136 clusters of 22 cells: 2,992 cells, 45,650 um2 (2.0% of the
placed cell area), 0.55 uW of leakage at the typical corner (1.8% of the
block's). Each cluster holds two ``inv_1``, an ``inv_4``, a ``buf_1``, a
``buf_4``, two ``nand2_1``, two ``nor2_1``, an ``a21oi_1``, an ``o21ai_1``,
a ``mux2_1``, an ``xor2_1``, two ``sdfrbp_1``, an ``slgcp_1``, a ``tiehi``
and five ``tielo`` that hold every input, in four rows of at most
30.24 um. Instances are ``spare_cNNN_KIND_I``, tie nets ``spare_cNNN_lo_I``.
Every placed logic cell lies within 200 um (Manhattan) of a cluster's
centre, the furthest at 189.6 um. Clusters stand twice as dense over the
control logic (sequencer, intake, register file, crossing, result port) and
along the macros' edges, and none in the notch or a macro's 20 um keep-out.

Clusters by tile of 200 x 200 um (a digit counts the clusters whose centre
lies in the tile, ``M`` a tile at least half in a macro or its keep-out, a
blank the notch; the left column is the tile's lower edge in um, x runs from
0 at the left):

::

      2000 MMMM111.1     
      1800 212111.22     
      1600 221121122     
      1400 22.111212     
      1200 2.1.1M1M1     
      1000 122122.3.21212
       800 2.1.1.1.111111
       600 11.1.1.1.111M1
       400 2.1.1.1.1.1M1M
       200 22213222223M1M
         0 11MM22.1.111M1

A fix that uses spares keeps the spares' places and the base layers: the
spare's tie net is cut at the pin, and its pins are joined to the new nets
in Metal2 to Metal5. The spare flops are not on the scan chains; a flop
that a fix uses joins one as the specification's "Spare cells" says, and
the chain's length in the test program grows by one. Spare flops hold their
reset asserted and their clock tied low, so they draw no clock power and
appear in no timing view until a fix connects them.

The revision field's sixteen tie cells stand in one row at (333.60, 1512.00)
um, 30.72 um long, beside the register file: for bit 7 down to bit 0, the
bit's ``sg13g2_tiehi`` (``u_regfile.u_revision.g_bit[i].u_high``), then its
``sg13g2_tielo`` (``...u_low``), each 1.92 um wide. The bit's read net is
on the high cell for a 1 and on the low cell for a 0; release 2.1 has 0x01.
To set another value, move each changed bit's net to the other cell of its
pair. ``make revision-trial REVISION_VALUE=0x03`` does that on a copy of the
final layout and routes the two nets of each changed bit again; for 0x03
on release 2.1's layout (run 028) no cell moved, the router left only the
final layout's markers (the pins' own at the notch's edge), every base
layer of the streamed layout equalled the release's, and Metal2 to Metal5
and Via1 to Via4 changed, by under 1 um2 on each metal layer.

BIST port
=========

The BIST port gives a tester each of the seven SRAMs on ``clk``, through
registers at the port.

===================  =================================================
port                 use
===================  =================================================
``bist_en``          BIST mode
``bist_sel[2:0]``    0 measurement buffer, 1 state bank, 2 noise bank,
                     3 to 6 covariance banks 0 to 3
``bist_men``         macro enable, with ``bist_wen`` or ``bist_ren``
``bist_addr[7:0]``   word address
``bist_din[63:0]``   write data, bits 47 to 0 for a covariance bank
``bist_bm[63:0]``    bit mask, 1 writes the bit
``bist_dout[63:0]``  read data
===================  =================================================

A request presented at clock edge n reaches the macro at edge n+2, and read
data appears on ``bist_dout`` after edge n+5 and holds until the next read.
A request may be presented every cycle. The interface specification gives
the entry and exit of BIST mode. Release 1.1 requires BIST sessions of at
least four cycles. Releases 1.2 to 2.1 serve a ``bist_en`` pulse of any
length, one cycle included: the ready and valid flops take ``bist_en``
straight from the port, so they fall at the first edge that samples it high.
A tester should leave the block at least four cycles after ``bist_en`` rises
before the first request, as the interface specification asks, which also
covers the idle state's wake-up.

Power and the idle state
========================

The block computes for about 14,200 cycles after each dump and then waits
for the next, one code epoch of 147,312 cycles after the last. After 64
quiet cycles it stops the clock of its four compute stages at the root of
its ``clk`` tree, and a record or an aiding record wakes it in the same
cycle, so nothing at the ports tells the idle state apart (specification,
"Power and the idle state"). The chip needs nothing for it: no signal, no
second supply, no change to the clocks. ``clk`` must keep running, since the
block wakes from its ports on that clock.

Power at the typical corner (1.2 V, 25 C), from the sign-off power check on
the final netlist with extracted parasitics (run 040):

=============================  ==========  ==========  ==========
window                         power       clock       sequential
=============================  ==========  ==========  ==========
busy, dump to last result      68.4 mW     16.7 mW     28.3 mW
wait, last result to dump      1.57 mW     1.03 mW     0.52 mW
epoch average                  7.54 mW     2.54 mW     3.45 mW
=============================  ==========  ==========  ==========

Leakage is 0.03 mW, of which the spare cells draw 0.55 uW. An epoch takes
about 7.5 uJ.

The IR check takes the busy figure, the highest the block draws.

A wake-up starts the stages one edge apart, so the supply current rises in
steps. Taking each stage at its share of the busy power, the steps are:

=====  =========================  ===============  =======
edge   stage that starts          current          total
=====  =========================  ===============  =======
n      intake                     0.7 mA           0.7 mA
n+1    sequencer                  3.8 mA           4.5 mA
n+2    result, model unit,        8.8 mA           13.2 mA
       reciprocal, C/N0
n+3    lanes                      37.6 mA          50.8 mA
=====  =========================  ===============  =======

Edge n is the one that takes the first record. The clock tree to the stage
gates and the always-on logic draw about 1.3 mA throughout. A wake by
``bist_en`` starts all four stages at edge n+1, a step of 50.8 mA.

The chip's grid and decoupling should carry the largest step at one edge
without the block's rail falling by more than its IR share.

Supplies and IR drop
====================

=======  =========  ====================================  ===========
pin      layer      shapes                                feed points
=======  =========  ====================================  ===========
``VDD``  TopMetal1  28 straps, north to south, 4 um wide  258
``VSS``  TopMetal1  27 straps, north to south, 4 um wide  234
=======  =========  ====================================  ===========

VDD and VSS straps alternate every 50 um, so each net's straps lie 100 um
apart. The standard-cell rows hang from them by via stacks on every Metal1
rail, and Metal5 stripes over the SRAMs join the macros' Metal4 supply pins
(``VDD!`` and ``VDDARRAY!`` on VDD, ``VSS!`` on VSS) to the straps.

The block's sign-off assumes that the top level feeds each TopMetal1 strap
where a TopMetal2 strap of the same net crosses it, with TopMetal2 straps
running east to west at a pitch of 200 um per net. These crossings are the
feed points above. It does not assume a feed along the whole length of the
straps.

The specification's static IR drop limit of 2.5% per rail is the block's own
share, measured at its supply pins. The chip's grid adds its own drop on top,
so the chip must keep its share within what is left. Run 040 measured 0.087%
(1.04 mV, VSS) on the worst rail with these feed points, at the busy power
of 68.4 mW.

Fill and density
================

The GDS carries Activ, Metal1 to Metal5 and TopMetal1 fill on datatype 22
of the top cell, written by ``flow/fill.py`` in ``make gds``, and the L on
prBoundary, so that the kit's density deck measures the block's own area.
Fill keeps at least 3 um from the die edge, so nothing but the pins comes
within spacing of the notch. TopMetal2 carries nothing.

Metal fill also keeps off the clock nets and every net on a path with less
than 0.5 ns of setup slack at the slow corner: 2 um from such a wire on its
own layer, and the wire's footprint grown by 1 um on the layers above and
below. The lists come from the final timing (``fill_keepout_func.txt`` and
``fill_keepout_shift.txt`` beside the final database). Taken as grounded
metal, the fill then costs 5 ps of setup and no hold (run 015), 15 ps of
setup and no hold on release 2.1's layout, which is release 2.2's, and on
release 2.3's (runs 027, 030 and 033, ``make fill-timing``), and 14 ps of
setup and no hold on release 2.4's (run 037), and on release 2.5's none
of the functional mode's slow setup, at most 28 ps of setup in shift (on
+16.9 ns) and no hold (run 040); the same fill without the
keep-outs cost 0.306 ns on release 2.1's. Any fill or wiring that the
chip level adds over the block must keep the same distances from those
nets, or be timed with the block's parasitics.

The kit's density rules are not run at the block level. They are rules of
the whole chip: TopMetal2's global minimum of 25% falls on a layer that the
specification gives to the top level, where the block draws nothing, and the
800 um windows of Activ and Metal1 to Metal5 reach over the notch, which the
correlator bank fills. Sign-off runs the kit's main deck on the filled GDS,
and the density deck is left off (``[decks]`` in the sign-off
configuration).

The one run of the density deck on the block (run 010) passed every global
rule but TopMetal2's (0%). It failed AFil.g2 and M1Fil.h to M5Fil.h in three
windows that lie only 11 to 35% inside the L, which would need 71 to 225%
density there, and in one Activ window that is 39% notch (22.1% over the
whole window, about 36% over its part in the L).

``make check-density`` (``scripts/check_density.py``) reports each layer's
density over the L, globally and in every 800 um window stepped by 400 um,
for the chip's fill plan. Over the L every window lies within the kit's
ranges. The chip level must bring:

- TopMetal2 at 25% or more over the block, from its own grid and fill;
- in each window that overlaps the notch, enough Activ and Metal1 to Metal5
  in the correlator bank's part to bring the whole window to 25%, using the
  block's density over its part from the report;
- the kit's density deck run on the chip's GDS with both in place.

What was not checked
====================

======================================  =================================================
item                                    state
======================================  =================================================
the kit's extra DRC rules               not run (a release leaves them out above 10,000
                                        cells)
the kit's density rules                 not run at the block level; the chip level runs
                                        them (see Fill and density)
SRAM insides                            black boxes in DRC and LVS
equivalence of the synthesized          sign-off's RTL check leaves 32 of 64,686 compare
netlist with the RTL                    points (the C/N0 estimator's cross products) to
                                        20,000 random cycles (run 040); they are proved
                                        on the unit alone,
                                        against its RTL behind restated border lines
                                        (run 014); the final netlist is proved equal to
                                        the synthesized one in full
the metal fill in timing                sign-off extracts the unfilled DEF; the flow's
                                        extraction of the filled layout, the fill taken as
                                        grounded metal, costs 5 ps of setup (run 015);
                                        floating fill is not modelled
power                                   glitches left out; over a whole epoch the check
                                        takes each pin's mean activity, so pins active
                                        only together (the macros) read low there
                                        (run 020); the power of scan shift is not
                                        part of sign-off, and the project's own
                                        estimate (run 025) leaves out glitches and
                                        capture cycles
the abstract at a chip level            tried only with a stub of the correlator bank
timing models                           checked port bit by port bit against the netlist
                                        at two points of their tables; the points
                                        between and beyond were not compared, and a
                                        chip whose ports see slower edges or heavier
                                        loads than 0.25 ns and 0.1 pF should check its
                                        own conditions the same way
spare cells in a fix                    no functional fix was made with the spares; the
                                        spare check holds their kinds, places, ties and
                                        reach, and the revision trial (run 026) moves
                                        only the revision field's nets
======================================  =================================================

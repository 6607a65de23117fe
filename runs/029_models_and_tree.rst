=====================================================================
Run 029: timing models port by port, and the clock tree chosen
=====================================================================

Development runs of release 2.2 on release 2.1's build (commit 8e35765 and
the working tree that became the release 2.2 sources). Release 2.2 keeps
release 2.1's function, RTL, outline, macros, pins, interface, spares,
revision field and power goals; it checks the hand-off timing models arc
by arc, adds models of the shift mode, and names the clock tree's cells
and skew in the flow.

The clock tree
==============

Release 2.1's tree step reported that it would set no skew on purpose and
built the ``clk`` tree mostly of inverters, where release 2.0's had weighed
skew on purpose, found nothing to gain, and kept to buffers (run 027). To
find the input behind each choice, the tree step (``flow/cts.tcl``, with a
count of the new tree cells and a power report after the tree) ran on
release 2.1's placed database with one change made before the step. Each
case took about a minute at four threads, three side by side. The tree
builder's own lines of each case are in ``tools/clock_tree_choice.txt``.

Cases with the flow's options as in release 2.1:

====  ==================================  ===========  ============  ======  ===============  =====  ========  ======  ======  ======
case  change to release 2.1's placement   skew on      cells         levels  latency (ns)     skew   wire      clock   setup   hold
                                          purpose      inv / buf                              (ps)   (mm)      power   slow    fast
                                                                                                               (mW)    (ns)    (ns)
====  ==================================  ===========  ============  ======  ===============  =====  ========  ======  ======  ======
c0    none                                not set      7,367 / 593   14-19   2.208-2.352      144    726.0     41.5    +0.270  +0.038
c2    port nets not held (620)            not set      7,367 / 593   14-19   2.208-2.352      144    726.0     41.5    +0.270  +0.038
c3    spare clock gates not dont_touch    not set      7,367 / 593   14-19   2.208-2.352      144    726.0     41.5    +0.270  +0.038
c1    spare clock gates removed (135)     not set      0 / 6,516     11-13   2.257-2.420      163    697.8     51.7    +0.097  +0.038
c4    spare flops removed (270)           weighed,     7,359 / 560   13-18   2.182-2.340      158    726.7     41.6    +0.077  +0.039
                                          none found
c5    all spares removed (2,970)          weighed,     0 / 6,572     11-13   2.279-2.447      169    695.9     50.7    +0.158  +0.038
                                          none found
====  ==================================  ===========  ============  ======  ===============  =====  ========  ======  ======  ======

Skew on purpose is what the tree builder reported: "not set" where it said
that hold at a clock gate or a port was not checked or could not be mended,
"weighed, none found" where it tried and found nothing to gain within its
skew limit. Cells are the cells that the tree step added for both clocks
before the macros' branches; levels, latency, skew and wire are the tree
builder's report for ``clk``; clock power is the clock group of the slow
corner's power report after the tree at default activity; the slacks are
the step's own report after its repair.

So the two choices hang on two different parts of the netlist:

- The spare flops turn the skew on purpose off. Their clock pins are tied
  low, so hold at them is not checked, which the tree builder counts
  against skew on purpose (c4 and c5 weigh it, c0 to c3 do not). It found
  nothing to gain when it did weigh it.
- The spare clock gates turn the inverters on. With them, placed or not
  dont_touch, the tree is mostly inverters (c0, c2, c3, c4); without them
  the tree builder keeps to the buffer family, reporting that sign-off
  wants the ways from a clock to its registers alike (c1, c5).
- Holding the port nets changes nothing (c2 equals c0 cell for cell).

Cases with the options named (``-buf_list`` of the inverters and buffers,
``CTS_CELLS``, and ``-useful_skew 0``, ``CTS_USEFUL_SKEW``), except that
v3 and v4 name the buffers alone or the inverters alone; in v4 the tree
builder stopped, reporting that the tree did not reach its root:

====  ==================================  ===========  ============  ======  ===============  =====  ========  ======  ======  ======
case  change                              skew on      cells         levels  latency (ns)     skew   wire      clock   setup   hold
                                          purpose      inv / buf                              (ps)   (mm)      power   slow    fast
                                                                                                               (mW)    (ns)    (ns)
====  ==================================  ===========  ============  ======  ===============  =====  ========  ======  ======  ======
v1    none                                none asked   7,367 / 593   14-19   2.208-2.352      144    726.0     41.5    +0.270  +0.038
v6    port nets not held                  none asked   7,367 / 593   14-19   2.208-2.352      144    726.0     41.5    +0.270  +0.038
v5    spare clock gates removed           none asked   7,363 / 622   13-18   2.117-2.291      174    729.1     41.9    +0.180  +0.038
v2    all spares removed                  none asked   7,371 / 719   13-18   2.165-2.318      154    725.5     41.7    +0.080  +0.034
v3    none; buffers alone                 none asked   0 / 6,538     12-15   2.459-2.648      189    704.9     51.4    +0.177  +0.035
v4    none; inverters alone               none asked   stopped:      n/a     n/a              n/a    n/a       n/a     n/a     n/a
                                                       no root
====  ==================================  ===========  ============  ======  ===============  =====  ========  ======  ======  ======

With the options named, the tree is of inverters whatever the spares and
the port nets are, and on release 2.1's placement (v1) it is release 2.1's
tree cell for cell. Against a tree of buffers alone on the same placement
(v3), the inverter tree takes 19% less clock power at the tree stage (41.5
against 51.4 mW), most of it the cells' internal power (10.7 against
25.2 mW; the switching of the wires and pins is 30.8 against 26.3 mW), has
0.25 to 0.30 ns less latency and 45 ps less skew, and leaves 93 ps more
slow setup slack after the step's repair. It is deeper, 14 to 19 levels
against 12 to 15, and two registers' clock paths can differ by up to 21
cells; sign-off times by the tables with flat derates, which do not charge
for that. Release 2.1's tree is therefore kept, now on purpose; the
specification's "Clock tree" section gives the plan and its figures.

The flow with the options named, run from synthesis in a build folder of
its own at four threads (release 2.1 used eight), gave a synthesized
netlist and final DEF byte-identical to release 2.1's.

Timing models
=============

Shift models. ``flow/views.tcl`` gains two steps, ``shift_slow`` and
``shift_fast``, which read the corner's SPEF and the shift mode's
constraints and write ``pfb_shift_slow.lib`` and ``pfb_shift_fast.lib``
(library ``pfb_shift_CORNER``, cell ``pfb``). They hold 385 setup and 385
hold arcs and 474 clock-to-output arcs, among them every ``scan_in`` and
``scan_out`` bit.

The model check (integration notes, "Timing models against the netlist")
was first run on the models as release 2.1 wrote them. At the slow corner
the functional model's clock-to-output and insertion delays were within
12 ps of the netlist's, but the inputs' setup and hold checks were
tighter than the netlist's: the worst of each port group was 151 to 288 ps
tighter in the functional mode and up to 478 ps in the shift mode
(``rst_n``'s setup at the slower edge); ``meas_data[120]``, for example,
had setup -203 ps and hold -197 ps at the SDC's conditions. The model writer had
put the constraints' 5% derates on the clock and data paths inside the
block into the input checks, not into the clock-to-output arcs. The
integration notes said that the models carry no derate, and a chip
putting its own 5% on them would have derated those checks twice.
``flow/views.sdc`` now leaves the derates out as it leaves out the input
drivers, and the models were written again.

With the new models the check passes: 9,944 figures compared over both
modes, corners and conditions, all within their limits (the table by port
group is in the integration notes). Two findings shaped the limits:

- The register port's hold checks are pessimistic by up to 36.0 ps at the
  slow corner (``reg_addr[8]``; ``reg_addr[10]`` has +0.5552 ns in the
  model against +0.5918 ns in the netlist). The netlist's worst hold path
  of ``reg_addr[10]`` ends at ``u_regfile.meas_shift[3]``, whose clock
  arrives at 1.021 ns; ``cfg_clk``'s latest register is at 1.060 ns, and
  the model's arc matches that path with the latest clock, so the model
  writer folds the port's registers into one arc by their latest clock.
  The compare allows input checks 50 ps of pessimism on that account, but
  no more optimism than the tolerance.
- The scan inputs' hold at the block's own driver is optimistic by up to
  16.0 ps at the slow corner (``scan_in[5]``, allowed 17.5 ps), and by
  1 ps at the slower edge without a driver: the scan input's net has
  70 fF of wire, which the model's pin shows as one load, where the
  netlist's timer sees its resistance too.

Each netlist session takes about five minutes a corner at four threads,
most of it in the per-port path searches; the model sessions take seconds.

Seen to fail. Three models were edited from the slow functional model and
timed in place of it, with the other tables unchanged:

- ``res_valid``'s first clock-to-output arc raised by 0.100 ns in every
  entry: FAIL, 2 figures beyond tolerance (late ``res_valid`` +104.5 ps at
  the SDC's conditions and +98.4 ps at the slower edge, allowed 52.8 and
  52.5 ps).
- ``meas_data[5]``'s setup and hold arcs removed: FAIL, 4 figures one-sided
  (the netlist has setup and hold at both conditions, the model none).
- ``meas_data[7]``'s hold arc lowered by 30 ps in every entry: FAIL, 2
  figures beyond tolerance (hold +30.3 ps optimistic at the slower edge and
  +26.8 ps at the SDC's conditions, allowed 25.1 and 26.3 ps).

The first compare took its tolerance's share of the figure itself, so a
setup slack of 40 ns in the shift mode was allowed over 400 ps. The share
is now of the arc that the figure stands for (for setup, the period less
the slack); the allowances for setup fell to 10 to 16 ps, and the three
edited models fail as above.

Run messages
============

Run records 026 and 027 quoted the tree builder's and the repair step's
own message numbers; they now say in words what the step reported, and
``tools/clock_tree_choice.txt`` keeps the lines.

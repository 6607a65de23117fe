=================================
Run 015: the metal fill in timing
=================================

Sign-off extracts the final DEF, which holds no metal fill. The fill is
drawn afterwards into the GDS by ``flow/fill.py``, so every run so far left
its effect on timing unchecked. We measured it on the release layout of
run 012 (the build of commit 220929d).

Method
======

``scripts/fill_def.py`` reads the datatype-22 shapes of Metal1 to Metal5 and
TopMetal1 from ``final/pfb.gds`` and writes a copy of ``final/pfb.def`` with
them as a FILLS section (1,055,066 rectangles, the areas of ``fill.log``).
Extraction ignores FILLS: with them the SPEF was byte for byte the size of
the unfilled one, with the same 1,406,010 coupling capacitors. The timing
script ``flow/fill_timing.tcl`` therefore copies every fill rectangle onto a
ground net that connects to nothing. Extraction then counts the coupling to
fill as capacitance to ground (coupling capacitors fell from 2,587,849 to
2,421,022 and total net capacitance rose 12.5%, clock net ``clk`` from
54.5 to 77.9 fF nominal). This is grounded fill, an upper bound of floating
fill.

Each session reads one DEF at one corner and one mode, in the flow's layout
tool, with ``flow/constraints.tcl``, ``flow/via_resistance.tcl``, the kit's
``rcx_patterns.rules``, the 1.12 / 0.88 capacitance scale of the corner on
the SPEF unit, and the final step's order (parasitics, ``post_tree.tcl``
with ``final_timing``, parasitics). It reports the worst setup and hold
path, the worst path into each lane's accumulator and the accumulator's own
loop (func only), and the clock arrival spread of ``register_skew.tcl``.
Without fill, func mode reproduces the flow's final report: slow setup
+0.052 (``slack.rpt`` 0.052), fast setup +2.155 (2.155), fast hold +0.073
(0.075 in ``slack.rpt``; 0.072 in sign-off), slow hold +0.221 (0.220), the
accumulate paths 0.746 / 0.835 / 0.985 / 0.709 (``final/accumulate.rpt``),
``clock_skew.rpt`` identical to the flow's (same checksum) and
``register_skew`` clk 2.040 / 2.156 / 2.465 / 0.425.

``make fill-timing`` writes the filled copy of the DEF, runs the eight
sessions (two layouts, two modes, two corners) and prints the table
(``scripts/fill_timing_table.py``). The table fails on a negative setup or
hold slack with fill. On the reports of the fill as drawn it fails with
``negative slack with fill: func_slow setup -0.254``; on those of the
net-aware fill below it passes. ``make signoff`` runs it on every build.

Results
=======

Grounded fill, as drawn by ``flow/fill.py`` (0.42 um to signal metal on
Metal2 to Metal4, 0.45 on Metal1 and Metal5). Slack and latency in ns. The
accumulate loops, the fast-corner accumulate paths and the clock latencies
are in the table of the net-aware fill below.

==============================  ========  ========  ========
figure                          without   with      change
==============================  ========  ========  ========
func slow setup                 +0.052    -0.254    -0.306
func slow hold                  +0.221    +0.179    -0.042
func fast setup                 +2.155    +2.129    -0.026
func fast hold                  +0.073    +0.059    -0.014
shift slow setup                +16.746   +16.528   -0.218
shift slow hold                 +0.216    +0.179    -0.037
shift fast setup                +18.593   +18.515   -0.078
shift fast hold                 +0.065    +0.058    -0.007
accumulate lane 0, slow         0.746     0.604     -0.142
accumulate lane 1, slow         0.835     0.671     -0.164
accumulate lane 2, slow         0.985     0.843     -0.142
accumulate lane 3, slow         0.709     0.613     -0.096
clk spread slow                 0.425     0.449     +0.024
clk spread fast                 0.265     0.277     +0.012
cfg_clk latency slow mean       0.962     1.040     +0.078
==============================  ========  ========  ========

Worst paths. Without fill: setup ``u_model.g_cordic[1].u_cordic.iteration[2]``
to ``y[23]``, hold ``reg_req`` to ``u_regfile.req_q`` (func),
``cfg_rst_n`` to ``u_cfg_reset_sync.meta/RESET_B`` (shift fast). With fill::

    setup slack   -0.254  g_lane[1].u_lane.pos_pipe[19]$_DFF_PN0_/Q -> g_lane[1].u_lane.result_q[10]$_DFFE_PP_/D
    hold  slack    0.059  reg_req -> u_regfile.req_q$_DFF_PP0_/D                          (func fast)
    hold  slack    0.058  cfg_rst_n -> u_cfg_reset_sync.meta$_DFF_PN0_/RESET_B            (shift fast)

The new worst setup endpoint had +0.109 without fill and -0.254 with it.
Of the 0.363 ns, 0.292 is the data path (5.892 to 6.184 ns) and 0.069 the
clock (launch +0.222, capture +0.145, pessimism removal +0.008). Hold loses
7 to 14 ps at the fast corner and stays positive: both worst hold paths
start at a port whose delay counts from the mean clock arrival, which grows
with the clock's own load, so data and clock slow down together.

Floating against grounded fill. A fill piece here is up to 5 x 5 um and
sees wires and fill on the layers above and below over its whole area, so
its capacitance to everything else is several times the few tenths of a
femtofarad that one signal wire couples into it along its edge. The series
combination that a floating piece gives is then close to the grounded
value (roughly 80 to 90% of it by that ratio). Even half of the measured
setup loss would exceed the slow-corner slack and the 0.05 ns flow margin.

Spacing trials
==============

Two trial fills were drawn with a wider keep-out from drawn metal on
Metal2 to Metal5 (not committed), from the same stream:

==========================  ==================  ==========================  ===========
keep-out to signal metal    func slow setup     Metal2 / Metal3 / Metal4    func fast
                                                drawn + fill                hold
==========================  ==================  ==========================  ===========
0.42 um (as drawn)          -0.254              45.8 / 43.1 / 51.2 %        +0.059
1.0 um                      -0.128              32.8 / 33.2 / 40.3 %        +0.065
2.0 um                      -0.053              23.3 / 27.2 / 29.9 %        +0.071
==========================  ==================  ==========================  ===========

The kit's global minimum on Metal1 to Metal5 is 35%. At 1.0 um Metal2 and
Metal3 already fall below it, and even 2.0 um, far outside the density
rules, leaves the slow corner 53 ps short: coupling to fill on the layers
above and below remains. No spacing in ``flow/fill.py`` can therefore take
the loss within the margin while keeping the kit's density, and neither
trial was kept.

Net-aware fill
==============

The fill now keeps away from the wires that the measurement showed to be
at risk, and from nothing else. A step after the final stage,
``flow/fill_keepout.tcl``, reads the final database with the flow's
slow-corner parasitics (``final/pfb_slow.spef``, the 1.12 scale) and the
final step's constraint order, once in func and once in shift mode. It
lists every net of the clock network (``sta::find_all_clk_nets``, which
takes in the gated clocks and the macro clock lead branch) and every net
whose driver has less than ``FILL_KEEPOUT_SLACK`` of setup slack. A net
lies on a path under the threshold exactly when its driver does, so this
is the set of nets on such paths. It writes their routed segments by layer
to ``final/fill_keepout_func.txt`` and ``final/fill_keepout_shift.txt``.
``flow/fill.py`` reads both and keeps fill 2 um from a listed wire on its
own layer and 1 um beyond its footprint on the routing layers directly
above and below (TopMetal1 over Metal5 included). Everything else keeps
the drawn rules.

The distances come from the measurements above. A uniform 2 um on the
wire's own layer took the loss of the worst path from 0.306 to 0.105 ns,
and the rest was fill above and below the wire, so the same-layer spacing
stays at 2 um and the neighbouring layers get the wire's footprint plus
1 um, about twice the oxide between two metal layers, which covers the
fringe of the wire's field. The first setting met the target, so no second
setting was tried.

Protected nets, from ``fill_keepout_func.log`` (shift mode adds no net
under the threshold, its worst setup slack being 16.7 ns)::

    fill_keepout: clock nets   4516, wire   719783 um
    fill_keepout: slack nets   2698, wire   196606 um

That is 917 mm of the 10.10 m of routed signal wire (9.1%), 7.1% of it
clock. By layer the clock nets hold 132 / 129 / 240 / 238 mm and the
critical nets 30 / 50 / 48 / 74 mm on Metal2 / Metal3 / Metal4 / Metal5
(none on Metal1), 31,745 / 35,313 / 57,295 / 62,176 um2 of metal
(``fill.log``).

The threshold. Endpoint by endpoint at func slow (1,700 endpoints under
1 ns without fill), the fill as drawn cost up to 0.735 ns, far more than
the 0.363 of the worst endpoint, on long wires: ``u_intake.buf_din[6]``
went from 0.994 to 0.259 ns, and the BIST mask registers of the banks
from 1.31 to 0.45 ns. With net-aware fill, an unprotected endpoint loses
up to 0.475 ns (``buf_din[6]``, to 0.519) and the BIST mask registers up
to 0.63 ns (to 0.68). Endpoints that started between 0.5 and 0.6 ns lost
at most 0.391 and end at 0.154 ns or more, 0.6 to 0.7 at most 0.379 (to
0.226 or more). So T = 0.5 ns keeps every unprotected path at least 0.10
ns above the 0.05 ns flow margin on this layout. This holds by measurement
and not by construction: a 0.5 ns path with the largest loss seen (0.475)
would end at 0.025. A threshold that held by construction would have to
exceed the largest loss plus the margin, about 0.7 ns. We drew that fill
once as a check (``FILL_KEEPOUT_SLACK=0.7``, not committed): it protects
8,198 critical nets (624 mm, three times as much), costs a further 0.5 to
2.3 points of global density (Metal3 37.6%, Metal4 lowest window 27.3%,
TopMetal1 26.5%, all passing) and gains 1 ps at func slow (+0.048), since
the paths that it adds were never the worst. We keep 0.5 ns, and every new
layout needs ``make fill-timing``.

Results, grounded fill, slack and latency in ns (``make fill-timing`` on the
release's final layout, table in ``fill_timing/table.txt``; the
"as drawn" column is the measurement above):

==============================  ========================  ========================  ========================
figure                          without fill              fill as drawn             net-aware fill
==============================  ========================  ========================  ========================
func slow setup                 +0.052                    -0.254                    +0.047
func slow hold                  +0.221                    +0.179                    +0.226
func fast setup                 +2.155                    +2.129                    +2.135
func fast hold                  +0.073                    +0.059                    +0.074
shift slow setup                +16.746                   +16.528                   +16.656
shift slow hold                 +0.216                    +0.179                    +0.226
shift fast setup                +18.593                   +18.515                   +18.564
shift fast hold                 +0.065                    +0.058                    +0.072
accumulate lanes 0-3, slow      0.746 0.835 0.985 0.709   0.604 0.671 0.843 0.613   0.622 0.708 0.871 0.595
accumulate loops 0-3, slow      0.987 0.872 1.023 1.176   0.838 0.730 0.871 1.000   0.872 0.768 0.893 1.048
accumulate lanes 0-3, fast      4.278 4.300 4.333 4.205   4.236 4.248 4.289 4.175   4.241 4.265 4.297 4.169
clk latency slow min/mean/max   2.040 2.156 2.465         2.228 2.332 2.677         2.059 2.169 2.480
clk spread slow / fast          0.425 / 0.265             0.449 / 0.277             0.420 / 0.265
clk latency fast min/mean/max   0.868 0.918 1.133         0.941 0.983 1.218         0.874 0.923 1.139
cfg_clk latency slow mean       0.962                     1.040                     0.971
cfg_clk spread slow / fast      0.048 / 0.041             0.073 / 0.029             0.042 / 0.040
==============================  ========================  ========================  ========================

The worst setup path is again the CORDIC path of the unfilled layout
(``u_model.g_cordic[1].u_cordic.iteration[2]`` to ``y[23]``), 5 ps down,
and the new endpoint of the drawn fill (``g_lane[1].u_lane.result_q[10]``)
is out of the worst list. Only five endpoints are under 0.1 ns at func
slow (42 with the fill as drawn). The clock rises by 13 to 19 ps at the
slow corner and 5 to 6 ps at the fast one instead of 0.07 to 0.21 ns,
which is what remains of fill beyond the keep-outs and around the clock
buffers' pins. The accumulate paths (0.71 to 0.99 ns without fill) are
above the threshold, so their wires carry fill, and they lose 0.10 to 0.13
ns. Lane 3's path ends 18 ps lower than with the fill as drawn, because its
capture clock no longer slows down more than its launch clock. Every hold
slack is positive and a few ps higher than without fill, as the port
budgets follow the mean clock arrival, which grew by more than the data
paths behind the ports.

Density (``make check-density``, global figure and lowest window over the
L; ``final/check_density.log``), in percent:

=========  =======  =======================  =======================  ===========
layer      drawn    fill as drawn            net-aware fill           cost
                    global / lowest window   global / lowest window   (global)
=========  =======  =======================  =======================  ===========
Metal1     27.26    53.23 / 50.94            51.90 / 49.01            -1.33
Metal2     12.36    45.76 / 36.10            39.15 / 29.27            -6.61
Metal3     17.58    43.11 / 32.34            38.50 / 28.99            -4.61
Metal4     15.02    51.18 / 33.97            43.35 / 28.26            -7.83
Metal5     10.70    50.02 / 30.92            44.84 / 29.32            -5.18
TopMetal1   7.81    36.28                    28.32                    -7.96
=========  =======  =======================  =======================  ===========

Every layer still meets the kit's figures: 35% global on Metal1 to Metal5
(lowest Metal3, 38.5%), 25% in every window (lowest Metal4, 28.3%), 25%
global on TopMetal1 (28.3%), and the window maximum (Metal4 68.4%). The
margins are 3 to 4 points, so a layout with more critical or clock wire
could fall below them.

Commands, on a build folder that holds the release's final stage (``-o``
keeps make from rebuilding that stage)::

    make THREADS=2 -o build/final/pfb.odb gds
    make THREADS=2 -j3 -o build/final/pfb.odb fill-timing check-density

``make gds`` now runs the two keep-out sessions (about 10 s each) ahead of
the fill, which takes 326 s as before. ``make fill-timing`` runs eight
timing sessions and the table in about 2.5 minutes at three jobs.

Not checked
===========

- Truly floating fill: the extractor has no floating-fill mode, so only the
  grounded bound was measured.
- The typical corner, and sign-off's own extraction. The same script under
  openroad (the sign-off extractor) crashed in ``get_property`` on a path
  end after about 15 minutes and gave no figures; the flow's layout tool
  ran each session in about 20 s.
- Activ fill (no part in extraction), TopMetal2 (top level).
- The two spacing trials were timed at func slow and fast only.
- Net-aware fill: the sign-off DRC deck on the new GDS (the fill keeps the
  drawn width and spacing rules, only its keep-out grew), the typical
  corner, and sign-off's own extraction. Hold was not repaired or
  protected for: no hold net is listed, since hold stayed positive.
- The threshold was checked on this layout only (see above). Sign-off still
  extracts the unfilled DEF.

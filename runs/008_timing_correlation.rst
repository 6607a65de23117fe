=============================================
Run 008: flow timing against sign-off timing
=============================================

After run 006 the flow's final report still read the worst setup path at
the slow corner 0.21 ns better than sign-off, and the ECO stage kept a
blanket setup margin of 0.3 ns to cover that. We compared the two on the
layout that run 006 signed off (commit e3682bd, its sign-off reports as
they stand), endpoint by endpoint and stage by stage, and found the cause
in the parasitics of the corners. The flow now times each corner as
sign-off does, and the ECO margin is set from what is left.

Cause
=====

Sign-off extracts the routed layout once with the kit's rules
(``rcx_patterns.rules``, the same file as the flow's) and the kit's via
resistance, then times the slow corner with 1.12 times that capacitance and
the fast corner with 0.88 times it (the ``*C_UNIT`` line of its SPEF files),
one corner to a session. The ECO and final steps timed both corners with
the nominal extraction. At the slow corner every net was therefore 12%
lighter in the flow, which shows mostly as cell delay on the long operand
paths of the lanes.

We checked the other candidates before settling on that one. Both sides
read the same SDC, so derates (5% early and late on cells and nets),
uncertainty (200 ps setup, 50 ps hold) and the propagated tree latency are
the same. The SRAM views that sign-off reads differ from the kit's only in
the unit of the ``A_DOUT`` capacitance limit, which does not touch timing.
The flow's own SRAM hold margin (``HOLD_MARGIN_SRAM`` as an uncertainty on
the macros' clock pins) made its final report read hold into the macros
0.1 ns worse than sign-off, though no worst path went through a macro pin.
To separate the timer from the parasitics we read sign-off's own SPEF files
into the flow's timer. Every endpoint of those compared below (sign-off's
25 worst of each corner and check) then came within 0.005 ns of sign-off,
so the timer is not the cause.

The worst path, ``g_lane[1].u_lane.a_q[7]`` from ``issue[30]``, stage by
stage at the slow corner (ns). Each row was timed in a session of its own
on the final database of run 006, with the flow's constraints and the
parasitics named:

===============================  ========  ========  ========  ========  =======  =======  =======
timing                           launch    data      data      capture   CRPR     setup    slack
                                 clock     cells     wires     clock                time
===============================  ========  ========  ========  ========  =======  =======  =======
flow at e3682bd (nominal RC)     2.257     5.632     0.042     2.013     0.097    0.428    +0.341
flow now (1.12 C)                2.361     5.909     0.045     2.108     0.103    0.435    +0.049
sign-off's SPEF, same timer      2.370     5.865     0.045     2.118     0.104    0.436    +0.093
===============================  ========  ========  ========  ========  =======  =======  =======

The clock latencies grow on both sides of the path and nearly cancel. The
data cells gain 0.23 ns, which is most of the 0.25 ns lost.

Fix
===

The ECO and final steps now extract once, write the SPEF, scale its
capacitance unit by ``RCX_SCALE_SLOW`` (1.12) and ``RCX_SCALE_FAST`` (0.88)
and read each copy into its own corner. The constraints behind the tree are
read between two readings of the parasitics, as in sign-off, so that the
port budgets count from the registers' mean arrival on extracted wires. The
final report leaves out the flow's SRAM hold margin, which the ECO still
repairs to. Both steps now extract with OpenROAD's plain command and
options.

What is left comes from the router's extractor, which gives nets about 5%
more capacitance than sign-off's (median over 120,429 nets, 2% in total).
The flow therefore reads setup at the slow corner worse than sign-off,
by 0.017 to 0.112 ns over sign-off's 25 worst endpoints. At the other
corners and for hold it is within 0.009 ns either way. Both corners share
one session in the flow, which puts a port's budget on a slightly different
reference register than sign-off's session of one corner. On ``reg_req``
into ``u_regfile.req_q`` that reads hold 0.002 ns better.

Worst paths
===========

Slack in ns, setup at the slow corner, on the layout of run 006. "Flow
before" is the final report of commit e3682bd. "Flow after" is the final
step of this commit re-run on the same ECO database (``build/t1``), which
leaves the layout unchanged.

===================================  ========  ===========  ==========
endpoint                             sign-off  flow before  flow after
===================================  ========  ===========  ==========
``g_lane[1].u_lane.a_q[7]``          +0.095    +0.341       +0.049
``g_lane[1].u_lane.result_q[10]``    +0.149    +0.428       +0.109
``g_lane[0].u_lane.a_q[17]``         +0.152    +0.452       +0.074
``g_lane[1].u_lane.c_q[13]``         +0.169    +0.472       +0.111
``g_lane[1].u_lane.a_q[16]``         +0.178    +0.486       +0.132
``g_lane[1].u_lane.a_q[3]``          +0.181    +0.468       +0.109
``bist_wen_q`` (recovery)            +0.253    +0.361       +0.201
``u_model...u_cordic.x[22]``         +0.279    +0.313       +0.166
``u_cn0.cross_y[20]``                +0.293    +0.305       +0.196
===================================  ========  ===========  ==========

The worst slack of each corner on the same layout:

===========  ========  ===========  ==========
check        sign-off  flow before  flow after
===========  ========  ===========  ==========
slow setup   +0.095    +0.305       +0.049
slow hold    +0.217    +0.229       +0.220
fast setup   +2.149    +2.100       +2.155
fast hold    +0.072    +0.070       +0.075
===========  ========  ===========  ==========

ECO margin
==========

The ECO repairs setup until its own reading at the slow corner reaches
``ECO_SETUP_MARGIN``, so the margin has to cover two things: any endpoint
that the flow reads better than sign-off, and what routing the repaired
nets adds after repair has timed them on estimates. Over sign-off's 25
worst endpoints of each corner and check (100 in all) the flow read none
better by more than 0.008 ns, and at slow setup it read every one worse.
We round that up to 0.01 ns and add 0.04 ns for the routing of the ECO's
own cells, which is the allowance. The margin is now 0.05 ns, down from
0.3 ns.

Rebuild
=======

``make final BUILD=build/t2 THREADS=4`` rebuilt the layout from a clean
folder in 7.5 minutes, and ``signoff run signoff/pfb.toml -D build=build/t2
--only slack,clocks,electrical --out build/t2_so`` judged it. Up to the
routed stage the layout is the same as that of run 006 (routed slow setup
+0.196 ns on nominal parasitics). Before repair the ECO read +0.046 ns of
setup at the slow corner (``u_intake.buf_din[55]``) and +0.026 ns of hold at
the fast one. It resized one cell on that path (+1.067 ns after), added 330
hold buffers and seven for capacitance, and removed three unloaded buffers
(334 cells net, against 362 in run 006).

===========================  ========  ========
check (mode func)            flow      sign-off
===========================  ========  ========
slow setup                   +0.052    +0.102
slow hold                    +0.220    +0.217
typical setup                n/a       +1.608
typical hold                 n/a       +0.132
fast setup                   +2.155    +2.149
fast hold                    +0.075    +0.072
===========================  ========  ========

The shift mode, which the flow does not time, reads +16.72 ns of setup and
+0.211, +0.118 and +0.063 ns of hold at the slow, typical and fast corners.

::

    PASS  electrical   19 of 19 items passed, 296 s
    PASS  slack        42 of 42 items passed, 298 s
    PASS  clocks       16 of 16 items passed, 709 s

Sign-off's worst endpoint stays ``g_lane[1].u_lane.a_q[7]`` (flow
+0.056 ns, sign-off +0.102 ns). The flow's worst is
``u_model.g_cordic[1].u_cordic.y[23]``, +0.052 ns, which sign-off reads at
+0.147 ns. Routing the ECO's cells cost no setup here, since nothing fell
below the 0.05 ns that repair aimed at, so the 0.04 ns allowance was not
drawn on.

The worst accumulate loops of lanes 0 to 3 now read 0.746, 0.835, 0.985
and 0.709 ns in the final report (``build/t2/final/accumulate.rpt``),
where run 006 quoted 0.876, 0.968, 1.084 and 0.819 ns from the report on
nominal parasitics.

Clock skew
==========

Sign-off's ``clock_skew_ns`` of 0.43 ns (run 006, listed there with the
typical figures) is the spread of the mean clock arrival (midway between
early and late) over the 20,100 registers of ``clk`` at the slow corner,
from the earliest to the latest. It counts every flop and the lockup latch
of the clock, gated or not, and no SRAM clock pin. At the typical corner
the same spread is 0.32 ns. Its ``clock_latency_ns`` of 2.16 ns is the mean
arrival at the same corner. Only the clock slew of 68 ps is a typical
figure.

``flow/register_skew.tcl`` measures that spread in the flow. It walks each
clock's tree from its port through buffers and clock gates, keeps the flops
(``sg13g2_*dfr*``), and writes ``register_skew.rpt`` in the final step. On
``build/t2`` (ns):

==========  ======  ======  ======  =======  =======  ======
clock       corner  flops   all     ungated  gated    tree
==========  ======  ======  ======  =======  =======  ======
``clk``     slow    20,099  0.425   0.425    0.210    0.133
``clk``     fast    20,099  0.265   0.265    0.072    0.107
cfg_clk     slow    862     0.048   0.028    0.041    n/a
cfg_clk     fast    862     0.041   0.009    0.034    n/a
==========  ======  ======  ======  =======  =======  ======

Sign-off read 0.427 ns for ``clk`` on the same layout. The last column is
the same measure on the tree step's database with placement estimates
(``build/r4/cts``), where the tree builder itself reports 124 ps. The tree
as built is balanced to about 130 ps. The rest comes in with routing, and
on the routed database before the ECO the spread is already 0.428 ns. On the
layout of run 006 it is a tail of 209 flops (1%) more than 0.17 ns after
the mean, and every one of them lies below one buffer,
``clkbuf_7_23_0_clk``, whose output net is 1.7 mm long. That branch clocks
lane 1's operand registers and the measurement buffer's channel registers.
On ``g_lane[1].u_lane.b_q[4]`` the clock arrives 0.27 ns later routed than
estimated, 0.11 ns of it in the stage that drives that net. Between 5% and
95% of the flops the spread is 0.12 ns. The earliest flop
(``u_intake.meas_dropped[2]``) and the latest are both ungated, and the
flops under clock gates spread by only 0.21 ns.

The SRAM clock pins hang on an earlier point of the tree by design
(``MACRO_CLOCK_LEAD``, 1.0 ns at the slow corner), so they are reported
apart, as the lead of ``A_CLK`` over the mean of each macro's channel
registers.

====================  =========  =========
macro                 slow lead  fast lead
====================  =========  =========
covariance bank 0     1.170      0.475
covariance bank 1     1.169      0.477
covariance bank 2     1.066      0.454
covariance bank 3     1.010      0.427
measurement buffer    1.172      0.512
noise bank            1.022      0.420
state bank            1.272      0.524
====================  =========  =========

The leads are 0.04 to 0.19 ns longer than at the tree step, because the
channel registers' routed arrival grows more than the short SRAM branches
do. ``A_BIST_CLK`` arrives with ``A_CLK`` to the picosecond.

The script was seen to fail on a bad input: asked for ``{clk scan_clk}``
on ``build/t1/final/pfb.odb``, it stopped with ``register_skew: no clock
port scan_clk``, exit status 1, and wrote no report.

What was not checked
====================

Only the checks slack, clocks and electrical ran on ``build/t2``, not the
whole sign-off. The flow still times neither the typical corner nor the
shift mode. The comparison covers the worst endpoints of sign-off's
reports; paths further from failing were not compared one by one. The
routed stage's own report still uses nominal parasitics, and the
placement-based estimates of the tree step do not show the routed clock
tail, so slack before the ECO reads better than the final figures.

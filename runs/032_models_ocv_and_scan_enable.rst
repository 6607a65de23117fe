===========================================================================
Run 032: timing models under the chip's OCV, and scan_en timed in shift
===========================================================================

Development runs of release 2.3 on release 2.2's build (commit a405e0f and
the working tree that became the release 2.3 sources). Release 2.3 keeps
release 2.2's function, RTL, outline, macros, pins, interface, spares,
revision field and power goals. It writes the timing models for a chip
that times them under its own derate, checks them under that derate, and
has sign-off time ``scan_en`` in the shift mode.

Models under the chip's OCV
===========================

How the chip's timer derates a model. The model check's model sessions
(``flow/check_models.tcl``) were run on release 2.2's four models once
without derates (run 029's tables) and once with the four derate lines of
``flow/pfb.sdc`` at the top level (``set_timing_derate -early 0.95`` and
``-late 1.05``, on ``-cell_delay`` and ``-net_delay``). Under the derate,
over both modes and corners:

- the inputs' setup and hold figures moved by at most 7.4 ps (the driver
  cell's share, which is outside the model);
- the insertion delays moved by at most 2.9 ps (the driver again): OpenSTA
  leaves a model's clock tree arcs as they are;
- the clock-to-output arrivals moved by 5%: +75 to +238 ps late and -75 to
  -226 ps early at the slow corner (``res_data[124]``, 4.759 ns nominal).

So the chip's derate reaches a model's clock-to-output arcs only. A model
whose input checks hold nominal delays, as release 2.2's do, is timed by
such a chip with no variation inside the block at any input. Run 029's
reading, that the chip would derate checks that carry the block's derates
a second time, does not hold for this timer. Release 2.1's models, written
with the derates, and release 2.2's have equal clock tree arcs, and both
have nominal clock-to-output arcs: the model writer puts the constraints'
derates into the input checks alone.

A ``-cell_check`` derate. The functional model of the slow corner was timed
with ``set_timing_derate -early 0.95 -cell_check`` and ``-late 1.05
-cell_check`` added at the top level. Its input figures moved by -214 ps
(``reg_addr[7]`` setup at the slower edge) to +97 ps (``meas_data[53]``
hold at the block's driver): the derate scales each check's value, not the
paths behind it, and loosens checks as well as tightening them. Its
clock-to-output and insertion figures did not move. The integration notes
tell the chip not to set it on the model.

The check under the derate. ``flow/check_models.tcl`` now sets the four
derate lines of ``flow/pfb.sdc`` (read from the file; an error if there
are not four) at the top level of both sides for the port figures, and
times the insertion delays in a scene of their own without derates, since
the timer leaves the model's clock tree arcs nominal while it derates the
netlist's tree. The tolerance is unchanged in form; its derivation is
restated in the integration notes ("Timing models against the netlist").

Release 2.2's models against it. The netlist tables of the check under the
derate, against release 2.2's model tables under the same derate
(``scripts/compare_models.py`` on the two sets of tables):

::

    models: FAIL, 6120 figures beyond tolerance or one-sided, 0 problems, 9944 compared

    group        mode   corner figures neither worst (ps)  allowed  where
    measurement  func   slow       516       0     +207.2     11.7  setup meas_data[120] (sdc, optimistic)
    aiding       func   slow       264       0      +87.0     10.3  setup aid_valid (edge, optimistic)
    result       func   slow       524       0     +117.6     11.5  setup res_ready (sdc, optimistic)
    register     func   slow       276      40      +95.5     10.7  hold reg_wdata[8] (edge, optimistic)
    bist         func   slow       828       0     +127.5     10.1  setup bist_en (sdc, optimistic)
    scan         func   slow        64       0     +176.2     13.1  setup scan_in[5] (edge, optimistic)
    reset        func   slow         4       4     +284.3     22.4  setup rst_n (sdc, optimistic)
    reset        shift  slow         8       0     +264.5     16.3  hold rst_n (sdc, optimistic)

(the slow corner's rows; the fast corner's worst of each group are +50 to
+115 ps optimistic). Every failing figure is an input check, optimistic.

New models. ``flow/views.sdc`` keeps the SDC's derates again (it still
leaves out the input drivers), and ``MODELS_DERATE`` replaces their figure
for a chip with another derate. The models written so pass the check
under the derate: 9,944 figures before ``scan_en`` was freed (below),
9,952 after, all within their limits; nearest its limit is ``scan_in[5]``'s
hold at the slow corner, +15.0 ps optimistic of 19.2 allowed, and the
register port's hold checks are up to 34.4 ps pessimistic (the arc folding
of run 029). A slow functional model written with ``MODELS_DERATE=0.08``
had ``meas_data[120]``'s setup slack at delay 0 at 6.495 ns against 6.621
at 5%, its hold at -0.648 against -0.529 ns, and the same insertion delay;
the check's model session set 0.92 and 1.08 at the top level.

``scan_en`` in the shift mode
=============================

Sign-off with ``scan_en`` free. ``flow/pfb.sdc``'s shift mode held
``scan_en`` at 1. With that line taken out (``test_mode`` still at 1),
``signoff run --only timing,crossings`` on release 2.2's build gave:

- ``slack``: hold in shift at the fast corner -0.009 ns, ``scan_en`` to
  ``u_noise.bist_din_q[4]``'s scan enable, 1 of 64,711 endpoints; every
  other item passed, setup +16.25 ns in shift at the slow corner;
- ``electrical``: ``scan_en`` meets logic with no buffer between;
- ``crossings``: in shift, ``rst_n`` into ``u_cfg_cdc.u_compute_reset_sync``
  and ``cfg_rst_n`` into ``u_cfg_cdc.u_cfg_reset_sync`` had no entry (the
  func entries name the synchronized resets, which ``test_mode`` bypasses
  in shift);
- ``clocks``, ``sdc``, ``constrained`` and ``exceptions`` passed.

The port net. In the final DEF ``scan_en``'s port drives
``rebuffer3514`` and, beside it, that flop's scan enable. After placement
the net held two buffers (``rebuffer3513``, ``rebuffer3514``), so the
placement step's hold on port nets with a single buffer passed it by; the
tree step's repair then removed ``rebuffer3513`` and put its load on the
port. The ECO stage (``flow/eco.tcl``) now moves any further load of an
input port's net behind the net's buffer, rips up both nets' wires so that
the incremental routing takes them again, and holds the port net.
``test_mode``, static in both modes, is left as it is. On the routed
database it moved one pin (``u_noise.bist_din_q[4]/SCE`` behind
``rebuffer3514``); the ECO's repair and routing otherwise ran as before.
The ECO's DEF has the same components, masters, places and orientations as
release 2.2's (121,116 of each), so the change is in metal and via only.

Capture. With ``scan_en`` free the shift mode also times every
functional path that a capture cycle takes. Its hold exception from
``cfg_clk`` to ``clk`` stays, with a new reason: with both clocks on one
edge, an OpenSTA session of the shift mode without that exception gave 297
``clk`` endpoints from ``cfg_clk`` that miss hold, by up to 1.13 ns at the
slow corner (``u_cfg_cdc.u_send_req_sync.meta``) and 0.49 ns at the fast
one, as ``cfg_clk`` reaches its registers about 1.4 ns ahead of ``clk``'s.
A capture cycle must therefore pulse one of the two clocks alone, which the
integration notes ask of the chip's test procedure. ``signoff/pfb_block.toml``
lists the two reset crossings for shift, each with its reason.
``flow/scan_power.tcl`` holds ``scan_en`` at 1 itself, as the chains shift
with it high.

The result on the new layout, ``signoff run --only
timing,crossings,electrical`` on the development build: 9 passed (SIGNOFF
PARTIAL), hold +0.027 ns (the shift mode's fast corner, ``scan_en`` to
``u_sequencer.clamped_count[27]``'s scan enable), setup +0.148 ns, no
other figure moved. An OpenSTA session of the shift mode on the views'
netlist and parasitics found 21,475 endpoints behind ``scan_en``: 21,454
scan enables, the SRAMs' ``A_MEN`` and ``A_BIST_MEN`` (7 each) and 7 flops'
data inputs; the latest is ``g_lane[1].u_lane.u_data_gate``'s test enable,
11.6 ns after the port at the slow corner through 41 buffers and
inverters (setup slack +17.16 ns with the 10 ns budget), and the worst
hold is +0.028 ns at the fast corner (+0.156 ns at the slow one).

The shift models now carry ``scan_en``'s setup and hold arcs against
``clk`` and ``cfg_clk``, and the model check compares them: -2.1 ps
(pessimistic) on its hold at both corners, the other figures unchanged.

Review
======

The plan's review table gains rows R26 (models under the chip's OCV) and
R27 (``scan_en`` between shift and capture). ``flow/pdn.tcl`` says in words
what the grid step reported; its message stands in ``tools/``.

=====================================================
Run 018: release 1.2, the functional ECO, signed off
=====================================================

Release 1.1 takes a record or a result beat at the first edge after a
one-cycle ``bist_en`` pulse, into logic that BIST holds (run 007), and its
interface asks for BIST sessions of four cycles or more. Release 1.2 fixes
that on release 1.1's routed database by a functional ECO. A fresh clone of
commit c03b906, with ``build/`` linked to an empty folder, ran ``make
signoff SIGNOFF_FLAGS=--record THREADS=8``: synthesis and release 1.1's
layout, fill, views and own checks, then the ECO, its fill, views and own
checks, and the two sign-off configurations, ``signoff/pfb.toml`` (release
1.1) and ``signoff/pfb_eco.toml`` (the ECO). Both ended in SIGNOFF PASS.
The run took 80 minutes on 15 cores in two parts: the disk filled while the
ECO's GDS was written, 22.6 minutes in, and after space was freed (old
build folders of other runs) ``make signoff`` went on in the same build for
57.4 minutes, 40 of them for the two sign-offs. The release bars passed on
the same build (run 019).

The change
==========

``eco/rtl.patch`` clears ``meas_ready``, ``aid_ready`` and ``res_valid`` at
the first edge that samples ``bist_en`` high, so that no transfer is taken
from the next edge on while the holds act; ``rtl/`` stays as released. The
interface specification now gives the outcome at every edge around a pulse
of any length (section BIST). ``eco/tb.patch`` adds the ``bist_pulse`` case:
pulses of one to five cycles in measurement, aiding and result traffic, a
transfer offered at every edge around each, a register write inside some
pulses and a read as the first access after each.

The ECO stage
=============

``make functional-eco`` applies the patch to a copy of ``rtl/``, synthesizes
it with the release's script, and lists the registers whose next state
changed by proving the patched netlist against the layout's netlist with
the equivalence tool: ``u_intake.meas_ready``, ``u_intake.aid_ready`` and
``u_result.res_valid``. Synthesis restructured about half of all register
cones of the patched RTL, so its cones were not copied gate for gate.
``scripts/eco_patch.py`` instead finds, for each changed register, the
fewest gates that turn its present next-state net into the patched
synthesis's function, and proves each reused net and each new gate equal to
that function before use. It gave three ``nor2b`` gates, each the old next
state and not ``bist_en``, fed from the nearest existing copy of the buffered
``bist_en`` net; nothing became dead. ``flow/functional_eco.tcl`` places them
in runs of filler cells next to their flops with every release cell locked,
routes the touched nets incrementally, repairs the new logic alone (one
buffer on the long ``bist_en`` branch) and fills the gaps again. It stops if
a release cell moved, which a trial with one cell moved by a site showed.
Sign-off's ``equiv`` check then proves the ECO's final netlist equal to the
patched RTL's synthesis at every register, output and macro pin.

::

    gate eco_u_intake.aid_ready__DFF_PP0__D sg13g2_nor2b_1 Y B_N=net:u_intake._2930_ A=net:bist_en|...
    gate eco_u_intake.meas_ready__DFF_PP0__D sg13g2_nor2b_1 Y B_N=net:u_intake._2941_ A=net:bist_en|...
    gate eco_u_result.res_valid__DFFE_PP0P__D sg13g2_nor2b_1 Y B_N=net:u_result._0177_ A=net:bist_en|...

The stage took under two minutes; fill, GDS and views of the ECO about 15.
Release 1.1's database, rebuilt by the frozen scripts in the same run, has a
final DEF byte for byte that of run 016. In the first build (commit
39b4ce6, which differs only in the ECO's design description) its GDS
differed from run 016's only in the date fields of the library and cell
headers, and the ECO's DEF was the same as in this one.

Sign-off
========

::

    PASS  frozen       6 of 6 items passed, 472 s
    PASS  equiv        6 of 6 items passed, 246 s
    PASS  slack        42 of 42 items passed, 262 s
    PASS  gatesim      18 of 18 items passed, 347 s
    PASS  mutants      2 of 2 items passed, 289 s
    PASS  drc          3 of 3 items passed, 1183 s
    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF PASS pfb-eco: 30 passed; not applicable: rebuilt, levels, faults, record

==============================  ==========================  ==========================
figure                          release 1.1 (run 016)       release 1.2 (ECO)
==============================  ==========================  ==========================
cells added (goal at most 4)    n/a                         4
nets rerouted (at most 18)      n/a                         18; the stage itself
                                                            rerouted 4 release nets
                                                            whose pins changed, and
                                                            the router moved others
release cells moved, removed,   n/a                         0, 0, 0; ports, pins, pin
resized                                                     order, outline and clock
                                                            tree unchanged
setup, func, slow               +0.102 ns (lane 1 issue     +0.091 ns (``meas_valid``
                                to multiplier input)        to ``aid_ready``)
hold, all modes and corners     +0.063 ns                   +0.063 ns
setup with fill, flow           +0.047 ns                   +0.037 ns
accumulate lanes 0 to 3         0.747 / 0.836 / 0.987 /     0.747 / 0.836 / 0.987 /
                                0.709 ns                    0.709 ns
power                           102.87 mW                   102.87 mW
synthesized cells               97,140                      97,044 (the patched RTL's
                                                            own synthesis)
mutants, all and control        30/30, 16/20                30/30, 15/20
==============================  ==========================  ==========================

The ``aid_ready`` path from ``meas_valid`` lost 0.16 ns: its flop now waits
for the new gate. The ECO's netlist passes all nine bench runs, the
``bist_pulse`` case among them, at gate level from four start states
(``gatesim``).

The ``bist_pulse`` case fails on release 1.1 at 14 of its 15 pulses, on the
RTL and on release 1.1's final netlist (sign-off's flattened copy of the
build of run 016, run from all ones), with 17 errors such as::

    ERROR cycle 4732 (32120.8 ns): ready output high while bist_en is high
    ERROR cycle 18056 (122564.1 ns): ready output high at edge 0 after bist_en fell, before the logic is released

The project's own checks on the ECO's layout all passed: floorplan and
scan, density over the L, fill in timing, scan shift through the eight
chains, the four-state check of the patched RTL, every view's read-back
with the route from the notch, and the unit proof of the C/N0 estimator.

How it got there
================

The first clean build of these sources (commit 39b4ce6) ended the ECO's
sign-off in SIGNOFF FAIL on ``power`` and ``ir`` alone: the ECO's design
description gave every bench run a ``+cases=`` folder, so no run matched
the power check's workload (``case=workload,seed=1``). Since c03b906 only
the added ``bist_pulse`` run reads the patched case folder, and the release's
eight runs read the release's cases, which the patched generator writes
unchanged (the description's generator checks that). ``--only
design,bench,power,ir`` on that build then passed, with 102.87 mW.

Not checked
===========

- Mutants: none of the draw falls on the changed lines but 105 (a term of
  ``meas_ready``'s next state) and 9 (``res_valid`` stuck at 1), both
  caught. Mutant 93 (``issue`` of lane 0 never reset) survives in the ECO's
  draw, where sign-off did not prove it equivalent; in the release's draw of
  the unpatched RTL it was proved equivalent, and the patch leaves the lane
  alone. 102, 103, 104 and 109 survive as in run 007; the ``bist_pulse``
  case, whose pulses are one to five cycles, does not catch 102 either.
- The ECO's figures for the aiding pulses come without measurement or
  result traffic at the same time, which the interface rules out, and a
  register write inside a pulse only writes back the value it holds.
- As for release 1.1: the kit's density deck (chip level), its extra DRC
  rules, SRAM insides, the fill in sign-off's own extraction, glitch power.

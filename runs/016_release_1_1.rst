=====================================================
Run 016: make signoff on a clean checkout of 7daefef
=====================================================

A fresh clone of commit 7daefef, with ``build/`` linked to an empty folder,
ran ``make signoff SIGNOFF_FLAGS=--record THREADS=8``. It synthesized the
RTL, built the layout, the fill keep-out lists, fill, GDS and views, ran the
project's own checks on the final layout and then ``signoff run
signoff/pfb.toml --record``, in 37.8 minutes on 15 cores (about 18.5 for
synthesis, layout, fill, views and own checks, 19.3 for sign-off). The
verdict is SIGNOFF PASS. ``make release`` on the same build then passed the
release bars (run 017), so commit 7daefef is release 1.1.

Three things changed since release 1.0 (run 012). The kit's density deck is
left to the chip level (``[decks] density = false``), because TopMetal2
belongs to the top level and the 800 um windows reach over the notch; the
seven open density items went with it. The metal fill keeps away from the
clock nets and from the nets of paths under 0.5 ns of setup slack, since the
fill as drawn before cost 0.306 ns of setup when extracted as grounded metal
(run 015). And the C/N0 estimator's 34 compare points that sign-off's RTL
check leaves to random runs are proved on the unit alone (run 014). The
routed database is the same: the final DEF is byte for byte that of run 012.

::

    PASS  slack        42 of 42 items passed, 321 s
    PASS  rtl          7 of 7 items passed, 837 s
    PASS  routing      6 of 6 items passed, 906 s
    PASS  ir           2 of 2 items passed, 943 s
    PASS  lvs          11 of 11 items passed, 1099 s
    PASS  drc          3 of 3 items passed, 1160 s
            note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
            note: density was not checked
    PASS  goals        3 of 3 items passed, 0 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS pfb: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The recorded figures equal those of run 012, so ``runs/signoff.csv`` did not
change: setup slack +0.102 ns and hold slack +0.063 ns over both modes and
three corners, 102.87 mW, die area 6,009,563 um2, 97,140 synthesized cells,
a window of 14,157 cycles with 128 channels served.

The project's own checks
========================

=======================  ================================================================
check                    result
=======================  ================================================================
floorplan and scan       pass: 52.0% utilization, 1.299:1, notch 35.0% x 40.1%, 8 chains
                         of 2,613 to 2,618 flops
fill density over the L  pass: lowest global Metal3 38.50%, lowest window Metal4 28.26%,
                         highest window Metal4 68.38%, TopMetal1 28.32%
fill in timing           pass: func slow setup +0.052 without fill, +0.047 with it; every
                         hold slack positive (lowest +0.072, shift fast)
scan shift               pass: 8 chains, 20,939 flops, lockup latch in chain 7
four-state               pass: every control output known through reset
views                    every view read back; abstract check; 195 of 195 notch pins
                         routed from the notch with 0 markers
unit equivalence         ``u_cn0`` equal to its RTL, register by register, on the
                         synthesized and the final netlist
=======================  ================================================================

The fill keep-out lists hold 4,516 clock nets (720 mm) and 2,698 nets under
0.5 ns of slack (197 mm) in func mode, and no slack net in shift mode. The
accumulate report of the views gives lanes 0 to 3 at 0.747, 0.836, 0.987
and 0.709 ns (loops 0.988, 0.873, 1.025, 1.177), as in release 1.0. With the
fill taken as grounded metal they lose 0.10 to 0.13 ns (run 015).

Not checked
===========

- The kit's density deck, which the chip level runs (integration notes,
  "Fill and density"); the kit's extra DRC rules (left out above 10,000
  cells); the SRAMs' insides (black boxes in DRC and LVS).
- Sign-off extracts the unfilled DEF. The fill enters timing only through
  the flow's extraction of the filled layout as grounded metal; floating
  fill is not modelled.
- Sign-off's RTL check still reports the 34 points of the C/N0 estimator
  as resting on random runs; the unit proof stands beside it. Its border
  lines restate the RTL between the unit and its neighbours.
- Glitch power; the abstract at a chip level beyond the notch trial.
- Four control mutants survive within the bar, as in run 007.

==================================
Run 013: release run on 220929d
==================================

``make release`` ran ``signoff run signoff/pfb.toml --release`` on the build
that run 012 left in the clean clone of commit 220929d, in 23 minutes. The
release bars count mutants against the design's own bench alone and let no
item stand open. The verdict is SIGNOFF FAIL, on drc alone: the kit's
density items that ``signoff/pending`` lists as items the command cannot
serve on this block are open, and at a release an open item fails. Every
other check passed, and the record check found the run's figures within 2%
of those that run 012 wrote to ``runs/signoff.csv``.

::

    PASS  mutants      2 of 2 items passed, 296 s
    PASS  slack        42 of 42 items passed, 280 s
    PASS  lvs          11 of 11 items passed, 1067 s
    FAIL  drc          3 of 10 items passed, 1365 s
            fail rule/AFil.g2: 4 of '5.6. AFil.g2: Min. Activ coverage ratio for any 800.0 x 800.0 µm2 chip area [%]: 25.00.' ...
            fail rule/M1Fil.h to rule/M5Fil.h: 3 each, at (2000.00, 1600.00), (2000.00, 1750.82) and (2394.08, 1600.00)
            fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.'
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF FAIL pfb (not signed off): 29 passed; failed: drc; not applicable: frozen, rebuilt, levels, faults

The rule lines above are shortened (the full text is that of run 012).

Figures
=======

The figures equal those of run 012: setup +0.102 ns and hold +0.063 ns over
both modes and three corners, IR drop 0.14% at 102.9 mW, lines 99.3% and
branches 97.5%, mutants 30 of 30 and 16 of 20 in control logic (survivors
102, 103, 104 and 109, as in run 007), 20 density markers under seven rules,
and no other DRC marker.

Release 1.0
===========

Release 1.0 is commit 220929d. It is not signed off by the command: the
density windows that lie mostly over the notch, and TopMetal2's global
density, can only be met at the chip level, where the correlator bank fills
the notch and the top level's TopMetal2 covers the block. The project's own
density check, which judges every 800 um window over its part of the L and
every global range but TopMetal2's, passed in run 012 and stands in for
them. ``doc/integration.rst`` ("Fill and density") states what the chip
level must bring.

What was not checked
====================

As in run 012: the kit's extra DRC rules, the insides of the SRAM macros,
34 of 64,830 compare points of the RTL proof (64 random runs of 20,000
cycles instead), glitch power, and the fill in timing.

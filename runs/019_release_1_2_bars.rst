==============================================
Run 019: release bars on the build of run 018
==============================================

On the build that run 018 left (commit c03b906), ``signoff run
signoff/pfb_eco.toml --release`` ran first, in 20.4 minutes, and then
``signoff run signoff/pfb.toml --release``, the two commands that ``make
release`` runs, in that order. Nothing may stand open at a release, and the
recorded figures of each configuration are compared with
``runs/signoff.csv``, which run 018 wrote.

The ECO's configuration ended in SIGNOFF PASS, so release 1.2 is signed
off::

    PASS  slack        42 of 42 items passed, 250 s
    PASS  equiv        6 of 6 items passed, 253 s
    PASS  gatesim      18 of 18 items passed, 336 s
    PASS  frozen       6 of 6 items passed, 472 s
    PASS  rtl          7 of 7 items passed, 826 s
    PASS  ir           2 of 2 items passed, 900 s
    PASS  lvs          11 of 11 items passed, 1137 s
    PASS  drc          3 of 3 items passed, 1210 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS pfb-eco: 31 passed; not applicable: rebuilt, levels, faults

Release 1.1's configuration, on the same build, ended in SIGNOFF PASS as
in run 017, in 17.0 minutes::

    SIGNOFF PASS pfb: 30 passed; not applicable: frozen, rebuilt, levels, faults

The figures are those of run 018: setup +0.091 ns and hold +0.063 ns over
both modes and three corners, 102.87 mW, IR drop 0.14%, 4 cells added and
18 nets rerouted, no release cell moved.

Not checked: as run 018.

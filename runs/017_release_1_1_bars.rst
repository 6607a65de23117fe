==================================================
Run 017: release bars on the build of run 016
==================================================

``make release`` ran ``signoff run signoff/pfb.toml --release`` on the build
that run 016 left (commit 7daefef), in 19.7 minutes. Nothing may stand open
at a release, and the recorded figures are compared with
``runs/signoff.csv``. The verdict is SIGNOFF PASS, so release 1.1 is signed
off.

::

    PASS  slack        42 of 42 items passed, 314 s
    PASS  rtl          7 of 7 items passed, 834 s
    PASS  routing      6 of 6 items passed, 900 s
    PASS  ir           2 of 2 items passed, 953 s
    PASS  lvs          11 of 11 items passed, 1118 s
    PASS  drc          3 of 3 items passed, 1167 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS pfb: 30 passed; not applicable: frozen, rebuilt, levels, faults

==================================  =====================================================
figure                              value
==================================  =====================================================
setup slack, func, slow corner      +0.102 ns, ``g_lane[1].u_lane.issue[30]`` to
                                    ``a_q[7]``
hold slack, both modes and corners  +0.063 ns
IR drop                             0.127% on VDD, 0.141% on VSS (1.70 mV)
power                               102.87 mW of workload power
coverage                            99.30% of lines, 97.46% of branches
mutants                             30 of 30, and 16 of 20 in the control logic
goals                               14,157 cycles of 14,700; 128 channels; die area
                                    6,009,563 of 6,010,000 um2
==================================  =====================================================

Not checked: as run 016 (the kit's density deck, which the chip level runs;
the kit's extra DRC rules; SRAM insides; the fill in sign-off's own
extraction; glitch power). Sign-off's RTL check notes that 34 compare points
rest on random cycles; run 014 proves them on the unit alone.

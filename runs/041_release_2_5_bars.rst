============================================
Run 041: release 2.5, release bars and trial
============================================

``make release`` on run 040's build (clean clone of commit 38ba518) ran
the whole sign-off again with ``--release`` and compared its figures with
``runs/signoff.csv`` as run 040 recorded them. It ended with exit 0 after
29 minutes::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  bench        16 of 16 items passed, 31 s
    PASS  crossings    12 of 12 items passed, 308 s
    PASS  slack        42 of 42 items passed, 364 s
    PASS  mutants      2 of 2 items passed, 724 s
    PASS  drc          3 of 3 items passed, 1731 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS pfb: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every figure equals run 040's (setup +0.10989 ns, hold +0.065459 ns, busy
power 68.401 mW, 93,219 synthesized cells).

``make revision-trial THREADS=8`` on the same build set the revision field
to 0x03 in metal and via only::

    revision: 0x01 -> 0x03, bits changed: 1, 2 nets to route
    revision: no cell moved or changed, 0 antenna violations
    PASS revision field: 16 tie cells fixed at (333.60, 1512.00), pairs side by side, value 0x03
    COMPARE PASS: 10 base layers identical; metal and via layers that differ: 10/0 0.458 um2,
      19/0 0.072 um2, 29/0 0.072 um2, 30/0 0.384 um2

so the change reaches Metal2, Metal3, Via1 and Via2 only, and every base
layer of the streamed layout equals the release's.

============================================
Run 038: release 2.4, release bars and trial
============================================

``make release`` on run 037's build (clean clone of commit 3ea5702) ran
the whole sign-off again with ``--release`` and compared its figures with
``runs/signoff.csv`` as run 037 recorded them. It ended with exit 0 after
39 minutes::

    PASS  lock         3 of 3 items passed, 1 s
    PASS  bench        16 of 16 items passed, 46 s
    PASS  slack        42 of 42 items passed, 432 s
    PASS  mutants      2 of 2 items passed, 643 s
    PASS  drc          3 of 3 items passed, 2329 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS pfb: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every figure equals run 037's (setup +0.10461 ns, hold +0.059423 ns, busy
power 67.796 mW, 93,365 synthesized cells).

``make revision-trial THREADS=4`` on the same build set the revision field
to 0x03 in metal and via only::

    revision: 0x01 -> 0x03, bits changed: 1, 2 nets to route
    revision: no cell moved or changed, 0 antenna violations
    PASS revision field: 16 tie cells fixed at (381.60, 1489.32), pairs side by side, value 0x03
    COMPARE PASS: 10 base layers identical; metal and via layers that differ: 10/0 2.642 um2,
      19/0 0.072 um2, 29/0 0.072 um2, 30/0 3.295 um2, 49/0 0.072 um2, 50/0 0.464 um2,
      66/0 0.144 um2, 67/0 66.433 um2

so the change reaches Metal2 to Metal5 and Via1 to Via4 only, and every
base layer of the streamed layout equals the release's.

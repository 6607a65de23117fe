========================================
Run 034: release 2.3, the release bars
========================================

On the build that run 033 left (clean clone of commit ecc1889 beside the
locked files' reference, with the figures that run 033 recorded),
``make release THREADS=8`` ran ``signoff run signoff/pfb.toml --release``,
in which nothing may stand open and the recorded figures must hold. It
ended with exit 0 after 18 minutes::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS pfb: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every check of run 033 passed again with the same figures: setup
+0.148 ns, hold +0.027 ns (shift, fast corner, ``scan_en`` to a scan
enable), 66.725 mW busy, IR drop 0.089% on VDD (1.07 mV at a clock buffer
near (2018.64, 808.41) um) and 0.070% on VSS, 0 DRC markers over 590
rules, LVS clean (0 opens, 0 shorts, 0 port faults), coverage 99.6% of
lines and 97.9% of branches, mutants 30 of 30 and 17 of 20 (the three
control survivors of releases 2.0 to 2.2). The project lists no open item
in a pending file.

The cadence case's windows are partial runs of their own configurations
and have no release bars of their own; run 033 gives them (epoch 7.241 mW
with its goal passed, wait 1.411 mW). The kit's extra DRC rules and
density deck were not run, as in every release since 1.1.

Revision trial on the release layout
====================================

After the release bars, ``make revision-trial`` (``REVISION_VALUE`` 0x03)
ran on the same build::

    revision: 0x01 -> 0x03, bits changed: 1, 2 nets to route
    revision: no cell moved or changed, 0 antenna violations
    PASS revision field: 16 tie cells fixed at (403.20, 1523.34), pairs side by side, value 0x03
    COMPARE PASS: 10 base layers identical; metal and via layers that differ: 10/0 0.290 um2,
      19/0 0.072 um2, 29/0 0.072 um2, 30/0 0.926 um2, 49/0 0.144 um2, 50/0 0.626 um2,
      66/0 0.072 um2, 67/0 0.332 um2

The figures equal those of runs 028 and 031: the revision field's nets lie away
from ``scan_en``'s two rewired nets.

The release's own database and GDS were not changed; the trial writes a
copy.

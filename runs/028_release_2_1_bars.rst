========================================
Run 028: release 2.1, the release bars
========================================

On the build that run 027 left (clean clone of commit 9afab68 with the
figures that run 027 recorded, fresh ``build/`` link), moved beside the
locked files' reference so that ``lock`` applies, ``make release`` ran
``signoff run signoff/pfb.toml --release``, in which nothing may stand open
and the recorded figures must hold. It ended with exit 0 after 1,150 s::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS pfb: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every check of run 027 passed again with the same figures (setup +0.148 ns,
hold +0.073 ns, 66.725 mW busy, IR 0.089%, 0 DRC markers, LVS over 322,397
instances and 122,160 nets), and the record compared the figures that run
027 wrote to ``runs/signoff.csv``. The project lists no open item in a
pending file.

The cadence case's windows are partial runs of their own configurations and
have no release bars of their own; run 027 gives them (epoch 7.241 mW with
its goal passed, wait 1.411 mW). The kit's extra DRC rules and density
deck were not run, as in every release since 1.1.

Revision trial on the release layout
====================================

After the release bars, ``make revision-trial`` (``REVISION_VALUE`` 0x03)
ran on the same build, whose final layout is release 2.1's::

    revision: 0x01 -> 0x03, bits changed: 1, 2 nets to route
    revision: no cell moved or changed, 0 antenna violations
    PASS revision field: 16 tie cells fixed at (403.20, 1523.34), pairs side by side, value 0x03
    COMPARE PASS: 10 base layers identical; metal and via layers that differ: 10/0 0.290 um2,
      19/0 0.072 um2, 29/0 0.072 um2, 30/0 0.926 um2, 49/0 0.144 um2, 50/0 0.626 um2,
      66/0 0.072 um2, 67/0 0.332 um2

On the release layout the router changed less around the field than on the
development layout of run 026: under 1 um2 on each of Metal2 to Metal5.
The release's own database and GDS were not changed; the trial writes a
copy.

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

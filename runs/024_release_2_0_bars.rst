========================================
Run 024: release 2.0, the release bars
========================================

On the build that run 023 left (clean clone of commit 09ce286, fresh
``build/`` link), ``make release`` ran ``signoff run signoff/pfb.toml
--release``, in which nothing may stand open and the recorded figures must
hold. It ended with exit 0 after 1,015 s::

    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS pfb: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every check of run 023 passed again with the same figures (setup +0.125 ns,
hold +0.048 ns, 69.387 mW busy, 0 DRC markers), and the record compared the
figures that run 023 wrote to ``runs/signoff.csv``. The project lists no
open item in a pending file.

The cadence case's windows are partial runs of their own configurations and
have no release bars of their own; run 023 gives them (epoch 7.609 mW with
its goal passed, wait 1.535 mW). The kit's extra DRC rules and density
rules were not run, as in runs 016 to 019.

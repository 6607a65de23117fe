====
Runs
====

One row for each run that decided something; its record is the file named in
the last column. Timing is setup at the slow corner (1.08 V, 125 C) with 5%
derates and 200 ps uncertainty; hold, overflow and DRC figures come only
once the flow routes.

====  ==========  ========  =================  ========  ========  =====  ========  =====  ==========  ============================
run   date        commit    stage reached      WNS (ns)  TNS (ns)  hold   overflow  DRC    area (um2)  record
====  ==========  ========  =================  ========  ========  =====  ========  =====  ==========  ============================
001   2026-12-21  30cc955   synthesis          n/a       n/a       n/a    n/a       n/a    1,803,691   001_first_synthesis.rst
002   2026-12-21  d694147   RTL bench          n/a       n/a       n/a    n/a       n/a    n/a         002_window.rst
003   2026-12-21  30cc955   detailed place     -0.911    -15.48    n/a    n/a       n/a    1,803,691   003_first_placement.rst
004   2026-12-21  b004fee   detailed place     +0.350    0         n/a    n/a       n/a    1,808,210   004_placement_closure.rst
====  ==========  ========  =================  ========  ========  =====  ========  =====  ==========  ============================

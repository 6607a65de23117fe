====
Runs
====

One row for each run that decided something; its record is the file named in
the last column. Timing is setup at the slow corner (1.08 V, 125 C) with 5%
derates and 200 ps uncertainty; hold is at the fast corner. Overflow counts
global-route edges over the physical tracks, with the edges over the router's
reduced planning capacity in parentheses. Figures of runs 001 to 005 are the
flow's own; runs 006, 008, 012, 013, 016 to 020, 023 to 028, 030, 031, 033, 034, 036 to 038, 040 and 041 are sign-off's
(the ECO's configuration in 018 to 020), run 009 reads the hand-off views in OpenSTA,
and run 015 is the flow's extraction of the filled layout, the fill taken as
grounded metal. Run 022's timing is the flow's final report and its power
sign-off's; run 039's is the flow's report after the ECO stage. The DRC count of runs 010, 012 and 013 is the kit's density
items, all of them windows over the notch or TopMetal2 (see run 010); the
main rules are clean. From run 016 the kit's density deck is left to the chip
level. Area is that of the synthesized cells up to run 011 and of the placed
cells from run 012.

====  ==========  ========  =================  ========  ========  =======  ========  =====  ==========  ============================
run   date        commit    stage reached      WNS (ns)  TNS (ns)  hold     overflow  DRC    area (um2)  record
====  ==========  ========  =================  ========  ========  =======  ========  =====  ==========  ============================
001   2026-12-21  30cc955   synthesis          n/a       n/a       n/a      n/a       n/a    1,803,691   001_first_synthesis.rst
002   2026-12-21  d694147   RTL bench          n/a       n/a       n/a      n/a       n/a    n/a         002_window.rst
003   2026-12-21  30cc955   detailed place     -0.911    -15.48    n/a      n/a       n/a    1,803,691   003_first_placement.rst
004   2026-12-21  b004fee   detailed place     +0.350    0         n/a      n/a       n/a    1,808,210   004_placement_closure.rst
005   2026-12-21  ae8110f   GDS (flow)         +0.545    0         +0.082   0 (76)    n/a    1,766,393   005_back_end.rst
006   2026-12-21  e3682bd   SIGNOFF PASS       +0.095    0         +0.063   0         0      1,766,393   006_signoff.rst
007   2026-12-21  3c35df7   mutants            n/a       n/a       n/a      n/a       n/a    n/a         007_mutants.rst
008   2026-12-21  829a942   GDS, slack only    +0.102    0         +0.063   n/a       n/a    1,766,393   008_timing_correlation.rst
009   2026-12-21  447816f   hand-off views     +0.051    0         +0.066   n/a       0      1,766,393   009_handoff_views.rst
010   2026-12-21  04a3673   DRC with density   n/a       n/a       n/a      n/a       20     1,766,393   010_density.rst
011   2026-12-21  a977462   own checks         n/a       n/a       n/a      n/a       n/a    n/a         011_own_checks.rst
012   2026-12-21  220929d   SIGNOFF OPEN       +0.102    0         +0.063   0         20     2,273,639   012_closing_run.rst
013   2026-12-21  220929d   release FAIL       +0.102    0         +0.063   0         20     2,273,639   013_release.rst
014   2026-12-21  220929d   unit equivalence   n/a       n/a       n/a      n/a       n/a    n/a         014_unit_equivalence.rst
015   2026-12-22  220929d   fill in timing     +0.047    0         +0.072   n/a       n/a    n/a         015_fill_timing.rst
016   2026-12-22  7daefef   SIGNOFF PASS       +0.102    0         +0.063   0         0      2,273,639   016_release_1_1.rst
017   2026-12-22  7daefef   release PASS       +0.102    0         +0.063   0         0      2,273,639   017_release_1_1_bars.rst
018   2026-12-22  c03b906   ECO SIGNOFF PASS   +0.091    0         +0.063   0         0      2,273,685   018_release_1_2.rst
019   2026-12-22  c03b906   ECO release PASS   +0.091    0         +0.063   0         0      2,273,685   019_release_1_2_bars.rst
020   2026-12-22  c03b906   power, 3 windows   n/a       n/a       n/a      n/a       n/a    2,273,685   020_power_baseline.rst
021   2026-12-22  a1b5106   idle lockstep      n/a       n/a       n/a      n/a       n/a    n/a         021_idle_lockstep.rst
022   2026-12-22  fcd638e   power, 3 windows   +0.115    0         +0.097   n/a       n/a    2,231,041   022_power_design.rst
023   2026-12-22  09ce286   SIGNOFF PASS       +0.125    0         +0.048   0         0      2,275,395   023_release_2_0.rst
024   2026-12-22  09ce286   release PASS       +0.125    0         +0.048   0         0      2,275,395   024_release_2_0_bars.rst
025   2026-12-22  271e8d6   SIGNOFF PASS,      +0.125    0         +0.048   0         0      2,275,395   025_tree_and_shift_power.rst
                            tree, shift power
026   2026-12-22  e706711   SIGNOFF FAIL       +0.140    0         +0.014   0         0      2,277,237   026_spares_and_revision.rst
                            (electrical),
                            revision trial
027   2026-12-22  9afab68   SIGNOFF PASS       +0.148    0         +0.073   0         0      2,279,062   027_release_2_1.rst
028   2026-12-22  9afab68   release PASS       +0.148    0         +0.073   0         0      2,279,062   028_release_2_1_bars.rst
029   2026-12-22  ac6b380   tree stage,        n/a       n/a       n/a      n/a       n/a    n/a         029_models_and_tree.rst
                            model check
030   2026-12-22  ac6b380   SIGNOFF PASS       +0.148    0         +0.073   0         0      2,279,062   030_release_2_2.rst
031   2026-12-22  ac6b380   release PASS       +0.148    0         +0.073   0         0      2,279,062   031_release_2_2_bars.rst
032   2026-12-23  a405e0f   timing, crossings  +0.148    0         +0.027   n/a       n/a    2,279,062   032_models_ocv_and_scan_enable.rst
                            and electrical
                            PARTIAL, model
                            check
033   2026-12-23  ecc1889   SIGNOFF PASS       +0.148    0         +0.027   0         0      2,279,062   033_release_2_3.rst
034   2026-12-23  ecc1889   release PASS       +0.148    0         +0.027   0         0      2,279,062   034_release_2_3_bars.rst
035   2026-12-23  476cfff   RTL benches        n/a       n/a       n/a      n/a       n/a    n/a         035_interface_figures.rst
036   2026-12-23  476cfff   slack, crossings   +0.105    0         +0.059   n/a       n/a    n/a         036_configuration_crossing.rst
                            and electrical
                            PARTIAL, crossing
                            tests
037   2026-12-23  3ea5702   SIGNOFF PASS       +0.105    0         +0.059   0         0      2,312,462   037_release_2_4.rst
038   2026-12-23  3ea5702   release PASS,      +0.105    0         +0.059   0         0      2,312,462   038_release_2_4_bars.rst
                            revision trial
039   2026-12-23  e1cea64   RTL benches, ECO   +0.049    0         +0.069   n/a       n/a    n/a         039_status_crossing.rst
                            stage (flow)
040   2026-12-23  38ba518   SIGNOFF PASS       +0.110    0         +0.065   0         0      2,300,106   040_release_2_5.rst
041   2026-12-23  38ba518   release PASS,      +0.110    0         +0.065   0         0      2,300,106   041_release_2_5_bars.rst
                            revision trial
====  ==========  ========  =================  ========  ========  =======  ========  =====  ==========  ============================

Runs
====

One row for each run that decided something. Slack is at SS (0.63 V, 100 C) with
the flow's constraints, 5% derate, 10% on the SRAMs and the setup uncertainty in,
ideal clocks before the tree. "not run" means the stage that gives the figure was
not reached. Records of the runs that decided something are in this folder.

=====  =========  ==================  ========  ========  ========  ========  =====  ============================  ==============================
run    commit     stage reached       WNS ps    TNS ps    hold ps   overflow  DRC    area                          record
=====  =========  ==================  ========  ========  ========  ========  =====  ============================  ==============================
r01    c8c5ae9    synthesis           -61       n/a       not run   not run   not    39,779 cells (12 lanes),      ``r01_lanes.rst``
                  (12 and 8 lanes)                                            run    34,850 cells (8 lanes)
r02    e00b944    detailed placement  -40.0     -323.1    not run   not run   not    50,403 instances, core        ``r02_first_placement.rst``
                                                                              run    280.3 x 140.1 um, util 0.563
r03    1118565    detailed placement  +20.1     0.0       not run   not run   not    52,649 instances, core        ``r02_first_placement.rst``
                                                                              run    280.8 x 140.4 um, util 0.563
r04    8637ad1    mutation check      n/a       n/a       n/a       n/a       n/a    21 of 30 caught (bar 26)      ``r04_mutation_harness.rst``
r05    0d0cfc9    GDS and views       +75.5     0.0       +8.7      385       0      69,042 cells, 9,978 um2       ``r05_back_end.rst``
r06    0d0cfc9    whole sign-off      +73.6     0.0       +6.5      n/a       0      9,768 um2 of cells, 41,263    ``signoff.csv``,
                                                                                     um2 die                       ``r06_signoff.rst``
r07a   2953eb8    GDS; sign-off       +35.9     0.0       +4.5      764 log   0      55,770 cells, 8,895 um2,      ``r07_hold_repair.rst``
                  equiv failed                                                       626 hold buffers
                  (4 registers)
r07    2bf8bf3    GDS and views       +49.7     0.0       +5.2      624       0      55,839 cells, 8,905 um2,      ``r07_hold_repair.rst``
                                                                                     626 hold buffers
r08    2bf8bf3    pictures and path   n/a       n/a       n/a       n/a       n/a    r07 layout                    ``r08_pictures_paths.rst``
                  excerpts
r09    2bf8bf3    views against the   n/a       n/a       n/a       n/a       n/a    models within 0.9 ps of the   ``r09_views.rst``
                  block                                                              block, 1,522 pins equal
r10    2bf8bf3    whole sign-off      +50.8     0.0       +4.8      n/a       0      8,695 um2 of cells, 41,263    ``signoff.csv``,
                  (r07 layout)                                                       um2 die                       ``r07_hold_repair.rst``
r11    d57eb21    make signoff on a   +50.8     0.0       +4.8      624       0      layout identical to r07,      ``r11_clean_signoff.rst``
                  clean checkout                                                     own checks 10 of 10, 3,228 s
r12    d57eb21    release run on the  +50.8     0.0       +4.8      n/a       0      SIGNOFF PASS, nothing         ``r11_clean_signoff.rst``
                  r11 build                                                          pending
r13    2bf8bf3    findings on the     n/a       n/a       n/a       n/a       n/a    r07 layout read, nothing      ``r13_base_findings.rst``
                  r07 layout                                                         changed
r14a   9a5ba2a    ECO to the repair   -363.9    -368.5    +3.8      not run   0      ECO with a 65-bit gain        ``r14_eco_gain.rst``
                  rounds                                                             difference, 568 cells added
r14b   98fd453    ECO whole sign-off  +44.0     0.0       +4.8      n/a       0      582 cells added, 1,793 nets   ``r14_eco_gain.rst``
                  (fail: frozen,                                                     rerouted, 72.78 mW
                  clocks, goals,
                  record)
r14c   0f0d598    ECO own checks      +10.3     0.0       +5.2      not run   0      core skew 115 ps at SS        ``r14_eco_gain.rst``
                  (fail: skew)                                                       (limit 80)
r14d   0f0d598    ECO whole sign-off  +32.2     0.0       +2.8      n/a       0      575 cells added, 1,826 nets   ``r14_eco_gain.rst``,
                  --record (fail:                                                    rerouted, 72.78 mW            ``signoff.csv``
                  clock slew)
r15    0791018    make signoff on a   +50.8     0.0       +4.8      624       0      1.0: SIGNOFF PASS; ECO run    ``r14_eco_gain.rst``
                  clean checkout                                                     killed for memory; own
                                                                                     checks 10 of 10 on both
r15b   0791018    ECO sign-off on     +32.8     0.0       +4.4      n/a       0      28 passed, clock slew 66.2    ``r14_eco_gain.rst``
                  the r15 build                                                      ps (fail), 574 cells added
r16    96b5424    ECO bench,          n/a       n/a       n/a       n/a       n/a    27 of 30 and 19 of 20         ``r14_eco_gain.rst``
                  coverage, mutants                                                  mutants; seed 6: 27 and 20
r17    4bf53e9    ECO sign-off,       +35.6     0.0       +5.0      n/a       0      578 cells added, 1,859 nets   ``r14_eco_gain.rst``
                  clock-related                                                      rerouted, slew 53.2 ps, own
                  checks                                                             checks 10 of 10
r18    b3fc359    make signoff on a   +50.8     0.0       +4.8      624       0      1.0 and ECO: SIGNOFF PASS;    ``r14_eco_gain.rst``
                  clean checkout                                                     ECO +35.6 and +5.0 ps; own
                                                                                     checks 10 of 10 on both
r19    aa5fb11    ECO mutants,        n/a       n/a       n/a       n/a       n/a    seeds 1 to 6 after new        ``r14_eco_gain.rst``
                  seeds 1 to 6                                                       tests: 29, 27, 24, 27, 25,
                                                                                     30 of 30 (bar 26)
r20    aa5fb11    make signoff on a   +50.8     0.0       +4.8      624       0      1.0 and ECO: SIGNOFF PASS;    ``r14_eco_gain.rst``
                  clean checkout                                                     same layouts as r18; own
                                                                                     checks 10 of 10 on both
r20b   aa5fb11    ECO sign-off on     +35.6     0.0       +5.0      n/a       0      SIGNOFF PASS, figures         ``r14_eco_gain.rst``,
                  the r20 build,                                                     recorded in ``signoff.csv``   ``signoff.csv``
                  --record
r21    c0292a5    8K60 grade to GDS   +16.2     0.0       +5.3      725       0      55,517 cells, 8,942 um2,      ``r21_8k60_closure.rst``
                                                                                     605 hold buffers, SLVT 3.5%
r22    work tree  8K60 grade, gate    +21.6     0.0       +5.2      62        0      207 gate copies, 56,065       ``r21_8k60_closure.rst``
                  copies; sign-off    (+25.2)             (+1.4)                     cells, 870 hold buffers
                  timing (fail:
                  port buffer)
r23    work tree  8K60 grade, port    +1.8      0.0       +8.1      53        0      56,053 cells, 1,087 hold      ``r21_8k60_closure.rst``
                  repeaters kept,                                                    buffers
                  hold margin 8 ps
r24    689f8e8    8K60 grade,         +9.4      0.0       +8.1      53        0      19 cells to SLVT, 3.5%        ``r21_8k60_closure.rst``
                  threshold swap;     (+15.4)             (+3.9)                     SLVT; own checks 10 of 10;
                  whole sign-off                                                     ground drop 3.53% in a pin
                  (fail: power, ir,                                                  channel
                  record)
r25d   0044d7e    8K60 grade, read    +35.3     0.0       +7.3      47        0      171 gate copies, 56,232       ``r21_8k60_closure.rst``
                  gate out of the                                                    cells, 1,268 hold buffers;
                  pin channel (fail:                                                 ground drop 3.62%
                  ir)
r25e   8ccb845    8K60 grade, second  +31.2     0.0       +7.7      62        0      56,092 cells, 1,274 hold      ``r21_8k60_closure.rst``,
                  M5 set; sign-off    (+41.8)             (+6.8)                     buffers, SLVT 2.6%, drop      ``signoff.csv``
                  --only, --record                                                   1.39%, 80.1 mW
r26    9f04e61    make signoff on a   +51.0     0.0       +7.5      62        0      1.0, 1.1, 1.2: SIGNOFF PASS;  ``r26_release_1_2.rst``
                  clean checkout,                                                    1.0 and 1.1 identical to r20
                  three releases
r27    9f04e61    release run on the  +51.0     0.0       +7.5      n/a       0      SIGNOFF PASS, 30 passed,      ``r26_release_1_2.rst``
                  grade (r25e build,                                                 nothing pending
                  r26's DEF)
r28    r26's      hold reading at     n/a       n/a       +7.7      n/a       n/a    flow and sign-off apart by    ``r28_hold_reading.rst``
       layout     an input port                           (flow)                     extraction, margin kept 8 ps
r29    4130e5b    metal-only trial    n/a       n/a       n/a       n/a       0      0 cells added, moved or       ``r29_metal_trial.rst``
                  on r30's layout                                                    resized; frozen with
                                                                                     base_layers passed
r30    0ac2717    release 1.3 to      +22.3     0.0       +6.0      92        0      56,903 cells, 703 spares      ``r30_base_build.rst``
                  GDS, views and                                                     (1.41%), 1,485 hold cells;
                  sign-off                                                           SIGNOFF PASS, 29 passed
r31    493ed0c    make signoff on a   +22.3     0.0       +6.0      92        0      1.0 to 1.3: SIGNOFF PASS,     ``r31_release_1_3.rst``
                  clean checkout,                                                    identical to r26 and r30;
                  four releases                                                      1.3 views check fails at
                                                                                     axi_arvalid
r32    0ac2717    release run on      +22.3     0.0       +6.0      n/a       0      SIGNOFF PASS, 30 passed,      ``r31_release_1_3.rst``
                  release 1.3 (r30                                                   nothing pending
                  build)
r33    493ed0c    release run on      +22.3     0.0       +6.0      n/a       0      SIGNOFF PASS, 30 passed,      ``r31_release_1_3.rst``
                  release 1.3 (r31                                                   nothing pending
                  build)
r34    eab3111    release 1.3's       n/a       n/a       n/a       n/a       n/a    model over the block by 5.23  ``r34_views_reading.rst``
                  models at                                                          to 2.60 ps at all 64 table
                  axi_arvalid                                                        points; the writer's cause
r35    14c4fc2    release 1.4,        +22.2     0.0       +6.0      n/a       0      0 cells added, moved or       ``r35_release_1_4.rst``
                  metal-only, to                                                     resized, 26 nets rerouted,
                  GDS, views and                                                     V5 up unchanged; SIGNOFF
                  sign-off                                                           PASS, 29 passed
r36    af3114f    clean rebuild of    n/a       n/a       n/a       n/a       0      1.3 identical to r31, 1.4     ``r35_release_1_4.rst``
                  releases 1.3 and                                                   identical to r35
                  1.4 to GDS, views
r37    9c88a3d    make signoff on a   +22.2     0.0       +6.0      92        0      1.0 to 1.4: SIGNOFF PASS,     ``r37_make_signoff.rst``
                  clean checkout,                                                    DEFs identical to r31 and
                  five releases                                                      r35; exit 0, 1.3 and 1.4
                                                                                     views open at axi_arvalid
r38    9c88a3d    release run on      +22.2     0.0       +6.0      n/a       0      SIGNOFF PASS, 30 passed,      ``r37_make_signoff.rst``
                  release 1.4 (r37                                                   nothing pending
                  build)
r39    2a4d24d    release 1.5, the    +21.7     0.0       +7.6      536       0      57.15 mW (64.0), SIGNOFF      ``r39_release_1_5.rst``
                  low-power                                                          PASS, 29 passed; own slew
                  revision, to GDS,                                                  check fails, views open at
                  views, sign-off                                                    axi_awvalid, axi_wvalid
r40    101f1f2    make signoff on a   +21.7     0.0       +7.6      536       0      1.0 to 1.5: SIGNOFF PASS,     ``r40_make_signoff.rst``
                  clean checkout,                                                    DEFs equal to r37 and r39;
                  six releases                                                       exit 2 on 1.5's slew reading
r41    ae09293    release 1.5 with    +39.0     0.0       +5.7      502       0      57.71 mW (64.0), SIGNOFF      ``r41_release_1_5_repair.rst``
                  its port repairs,                                                  PASS, 29 and 30 passed
                  to GDS, views,                                                     (release run); own slew
                  sign-off                                                           check fails, views open at
                                                                                     axi_arvalid
r42    da8238b    make signoff on a   +39.0     0.0       +5.7      502       0      1.0 to 1.5: SIGNOFF PASS,     ``r42_make_signoff.rst``
                  clean checkout,                                                    DEFs equal to r37 and r41;
                  six releases                                                       exit 2 on 1.5's slew reading
=====  =========  ==================  ========  ========  ========  ========  =====  ============================  ==============================

r22 and r23 ran from the work tree between c0292a5 and 689f8e8, which
commits their flow changes with r24's. For the grade's runs, slack in
parentheses is the sign-off command's worst over both modes and all corners
(``--only``), the other the flow's own. r26's and r27's grade figures are
the sign-off command's, and the overflow is r26's own flow report.

The overflow column gives the gcell edges over the router's adjusted capacity
after global routing, summed over the layers, from the flow's congestion report of
the run's build (r13). Up to r12 it read "0 short", the router's count of edges
that needed more tracks than they had. That count was zero at the end of global
routing in the logs of r05, r07a, r07 and r11, and it is not an overflow. r05's report is in its build; r07 and r11 wrote the same report (624
edges, 540 of them over by one track, 73 by two and 11 by three). r07a's report was
overwritten when r07 was built in the same folder, so its 764 is the flow's own
count in that build's log, with no breakdown. r01 to r04 did not route.

From r05 on, slack is after extraction: r05's and r07's are the flow's own
figures at SS (setup) and FF (hold), r06's and r10's the sign-off command's
worst over both modes at SS, TT and FF. DRC in r05 is the router's marker count. r01's slack is the synthesis
tool's own figure with ideal clocks and wire loads by
fan-out. The placed picture of r03 is ``haarlem_alf_placed.png``. The pictures
of the r07 layout (``haarlem_alf_final.png``, ``haarlem_alf_clock_trees.png``
and ``haarlem_alf_congestion.png``) are drawn by ``make pictures`` and described
in ``r08_pictures_paths.rst``; they are generated files, committed with their
scripts. The pictures of release 1.5's layout
(``haarlem_alf_8k60_power_*.png``, the SRAM clock gates ringed in cyan) are
drawn by ``make power_pictures`` and described in ``r39_release_1_5.rst``.

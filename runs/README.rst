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
r05    0d0cfc9    GDS and views       +75.5     0.0       +8.7      0 short   0      69,042 cells, 9,978 um2       ``r05_back_end.rst``
r06    0d0cfc9    whole sign-off      +73.6     0.0       +6.5      n/a       0      9,768 um2 of cells, 41,263    ``signoff.csv``,
                                                                                     um2 die                       ``r06_signoff.rst``
=====  =========  ==================  ========  ========  ========  ========  =====  ============================  ==============================

From r05 on, slack is after extraction: r05's is the flow's own figure at SS
(setup) and FF (hold), r06's the sign-off command's worst over both modes at SS,
TT and FF. DRC in r05 is the router's marker count. r01's slack is the synthesis
tool's own figure with ideal clocks and wire loads by
fan-out. The placed picture of r03 is ``haarlem_alf_placed.png``.

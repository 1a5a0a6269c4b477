r11 and r12: make signoff on a clean checkout, and the release run
==================================================================

r11 is ``make signoff`` run once, as one command, on a clean clone of commit
d57eb21 with ``build/`` linked to an empty folder, at the Makefile's 8
threads. It synthesized the RTL, built the layout to GDS and every hand-off
view, ran the sign-off command, the own checks and the views check, and ended
with exit 0 after 3,228 s. The layout came out identical to r07's: the final
DEF and netlist have the same SHA-256 as those of ``build/closure``, on which
r10 had recorded ``signoff.csv``, so the sign-off command's ``record`` check
passed on this repeat (16 of 16 figures within 2%).

Wall time
---------

The layout stages time themselves (``reports/*.time``). The GDS merge, the
views, the sign-off command and the checks are timed from the files they
wrote.

==========================================  ==========
step                                        wall time
==========================================  ==========
synthesis                                   12.1 s
floorplan                                   5.9 s
power grid                                  5.6 s
scan swap                                   0.7 s
global placement                            14.6 s
scan stitch by location                     3.6 s
detailed placement                          9.9 s
clock trees                                 47.0 s
chains in tree order                        17.1 s
repair after the trees                      34.1 s
global routing with repair                  28.3 s
detailed routing                            150.2 s
ECO rounds (two)                            120.1 s
fill, netlist, parasitics                   25.2 s
GDS merge                                   74 s
views (three models, abstract, netlists,    68 s
SDC, manifest)
sign-off command                            1,949 s
own checks                                  643 s
views check                                 25 s
total                                       3,228 s
==========================================  ==========

Results
-------

The sign-off command's last line and figures::

    PASS  record       16 of 16 items passed, 0 s
    figures: bench_ctu_cycles=9496 synth_cells=40350 die_area_um2=41263 core_area_um2=39424
      cell_area_um2=8694.8 wire_length_um=6.4777e+05 power_mw=72.743 period_ns=0.943
      setup_slack_ns=0.050769 hold_slack_ns=0.004803 timed_endpoints=46697 exceptions=5
      excepted_endpoints=12 max_delays_ns=9.079
    SIGNOFF PASS haarlem_alf: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The lock check was not applicable in the clone, which has no locked copy next
to it. It ran in r12. The own checks and the views check::

    clock_tree: PASS core_clk SS skew 50 ps insertion 275 ps SRAM lead 64 to 77 ps,
      TT skew 37 ps insertion 202 ps SRAM lead 43 to 57 ps, FF skew 30 ps insertion
      161 ps SRAM lead 33 to 47 ps (extracted parasitics, derates off)
    slvt_share: PASS 2.0% SLVT (971 of 48624 logic cells), limit 28%
    clock_trunks: PASS trunk wire on M6 and M7 core_clk 98.6%, cfg_clk 98.8%, fab_clk 99.5%
    reserved_tracks: PASS 0 block shapes on reserved tracks (0 of 566 M6 tracks and 0 of 1114 M7 tracks)
    abstract_tracks: PASS 0 abstract shapes on reserved tracks (0 of 1056 M6 shapes and 0 of 1176 M7 shapes)
    padding: PASS 0 padding violations, 22751 cells need 1 free site on each side
    floorplan_utilization: PASS 52.08% ..., target 52% within 0.5%
    own_checks: 10 passed, 0 failed
    compare_timing: PASS slow: 0 findings over 2 ps and 2%, 3 explained, 0 ports not compared
    compare_timing: PASS fast: 0 findings over 2 ps and 2%, 3 explained, 0 ports not compared
    compare_abstract: PASS 1522 pins in the abstract, 1522 in the layout, 0 differences

The scan shift simulation, the reset-output simulation and the pass-through
check passed as before (24 chains of 590 to 591 flops, each shifted through).
Clock-path slew and flat timing were not applicable: no SDC sets a clock-path
slew limit, and the block is one flat level.

Release run
-----------

r12 is the sign-off command's release run on the clean build of r11, started
from the project's own checkout (so that the lock check has its locked copy)
with ``-D build=`` naming the r11 build folder and ``--release``. It took
about 36 minutes and ended::

    PASS  lock         2 of 2 items passed, 0 s
    ...
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS haarlem_alf: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its report gives the verdict PASS with the release flag set and no check left
out, and no pending list exists. The not-applicable checks are: no frozen
start database, no antenna rules in the kit, no committed view to compare
(the views are built, not committed), no hardened block inside, and no
project-specific planted fault for the command (the own checks' planted
faults run with ``make own_checks_faults``, which passed 17 of 17 on the r11
build, the new abstract case among them).

Not checked here: the views were not read by a chip router or a top-level
timing run, and the lock check of r11 was not applicable in the clone.

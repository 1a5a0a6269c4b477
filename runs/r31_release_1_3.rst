r31 to r33: release 1.3 signed off
==================================

r31 is ``make signoff`` run once on a clean clone of commit 493ed0c, with
``build/`` linked to an empty folder, at the Makefile's 8 threads. It
synthesized release 1.0's RTL, release 1.1's patched copy and release 1.3's
copy, built release 1.0's layout, the release 1.1 ECO on it, the 8K60 grade
and release 1.3 to GDS and views, and then ran the sign-off command on the
four configurations one after the other, the own checks and the views checks.
r32 and r33 are the sign-off command's release runs (``--release``) on
release 1.3, r32 on the development build of r30 and r33 on r31's build, both
from the project checkout.

Layouts
-------

The four final DEFs, against the earlier builds:

=======  ==============================  =====================================
release  SHA-256 of the final DEF        against
=======  ==============================  =====================================
1.0      ``18c45733...110511bd``         r26's, identical
1.1      ``c81b0e03...ca459cd0``         r26's, identical
1.2      ``6266be4b...f41aa2fd``         r26's, identical
1.3      ``5997d995...2e73e463``         r30's (development build), identical
=======  ==============================  =====================================

The full sums are in the README. The flow changes of release 1.3 (the spare
stage, the stacked settings folders, the stitch that keeps fixed tie cells)
stand behind the base's settings, and the equal DEFs show that releases 1.0
to 1.2 are as they were. The layouts were built in about 40 minutes (08:32
to 09:11 UTC).

Sign-off
--------

The four sign-off runs, one after the other, in the order that ``make
signoff`` gives. Figures are the sign-off command's own (``figures:`` line of
each run; the time is the run's last check's mark):

=======  ==============  ====  ======  ========  =======  ========  ======  ======
release  verdict         pass  time s  setup ps  hold ps  power mW  synth   cycles
                                                                    cells   a CTU
=======  ==============  ====  ======  ========  =======  ========  ======  ======
1.0      SIGNOFF PASS    28    2,074   +50.8     +4.8     72.74     40,350  9,496
1.1      SIGNOFF PASS    29    1,816   +35.6     +5.0     72.78     40,734  9,496
1.2      SIGNOFF PASS    29    1,635   +51.0     +7.5     80.11     39,717  9,496
1.3      SIGNOFF PASS    29    1,812   +22.3     +6.0     80.29     39,819  9,496
=======  ==============  ====  ======  ========  =======  ========  ======  ======

Lock, antenna, rebuilt, levels and faults were not applicable in each (the
clone has no locked copy beside it, the kit has no antenna rules, no view is
rebuilt, no macro is a hardened block, no fault is planted); release 1.0 also
has no frozen table. Each figure equals r26's for releases 1.0 to 1.2 and
r30's for release 1.3, as the equal DEFs lead one to expect. Release 1.3's
mutant check passed with r30's survivors (19, 22 and 28 of the whole
draw, 108 of the control draw), and its frozen check passed against release 1.2's DEF built in
the same run.

r32, the release run on r30's build, and r33, the release run on r31's
build (1,614 s), each gave **SIGNOFF PASS**: 30 checks passed, lock and
record among them, and antenna, rebuilt, levels and faults were not
applicable. Nothing is pending. Their figures equal r30's (setup
+22.3 ps, hold +6.0 ps, 80.29 mW, 9,496 cycles a CTU).

Own checks and views
--------------------

``make signoff`` then ran the own checks on each layout and the views check
on each:

=======  ===========================  =========================================
release  own checks                   views check
=======  ===========================  =========================================
1.0      10 of 10 passed              pass at SS, TT and FF, abstract 1,522 pins
1.1      10 of 10 passed              pass at SS, TT and FF, abstract 1,522 pins
1.2      10 of 10 passed              pass at SS, TT and FF, abstract 1,522 pins
1.3      11 of 11 passed, spares      fails at SS, TT and FF (one port),
         among them                   abstract 1,522 pins passed
=======  ===========================  =========================================

Clock-path slew and flat timing were not applicable on each. Release 1.3's
own figures equal r30's: 37 groups, 703 spares and ties, 1.41% of 49,688
placed cells, registers at most 21.2 um from a group (95th percentile
17.3 um), 16 revision cells in 8 pairs; chains of 596 to 597 flops; core skew
and insertion 56 and 285 ps at SS, SRAM lead 63 to 74 ps; SLVT 2.5%; trunks
99.0%, 98.5% and 98.9%; 0 shapes on reserved tracks; 0 padding violations.
Worst model-to-block differences elsewhere were 0.7 ps (release 1.0,
``axi_araddr[6]`` setup at SS) and under 0.1 ps (releases 1.2 and 1.3).

The target ended with exit 2, from release 1.3's views check alone, after
11,274 s. The views check of release 1.3 was also run by hand on the r31
build during its first sign-off run, with the same figures.

The views check of release 1.3 fails on one port. Its models ask more hold at
``axi_arvalid``'s falling edge than the block's worst path from that port:

======  =============  =============  ==========
corner  block (ps)     model (ps)     difference
======  =============  =============  ==========
SS      168.25         173.48         +5.23
TT      124.04         127.43         +3.39
FF      101.48         104.08         +2.60
======  =============  =============  ==========

The check allows 2 ps and 2%. The rising edge agrees within 0.3 ps at SS
(159.57 against 159.81 ps), and every other port within 0.9 ps. The block's
worst path is plain: the port buffer, an AO32, an AND2 and an AO32 into
``u_axil_slave.pending``'s D pin, 87.5 ps of data against a clock of 254.1 ps
at SS. No path from the port in the block, reported over every endpoint it reaches,
needs what the model asks. A probe on r31's build at FF, in the same timer
with the comparison's constraints and the FF SPEF, reported the falling edge's
hold at each of the five endpoints that the port reaches, less the 8 ps hold
uncertainty as the check counts it: ``pending`` 101.48 ps, ``read_ready``
101.17, ``req_write`` 93.29, ``req_valid`` 74.27 and the request gate's enable
35.17, against the model's 104.08 (the rising edge's worst is 94.25 ps, at
``req_write``). So the difference comes from the model writer, whose only
options name the corner. Its cause was not found. The models are the more
pessimistic side for hold, so a top that meets them meets the block. It stays
a listed miss.

Path excerpts
-------------

The excerpts below were generated by scripts/path_excerpts.py from the timing reports of sign-off run r32 and the flow's report sram_read_paths.rpt. Times are in ns.

Worst setup path, func mode at SS
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

From the sign-off report timing/func/SS/setup.rpt, slack 0.0223 ns, path group core_clk::

    Startpoint: u_decision.s2_cost[16]$_SDFF_PP0_
                (rising edge-triggered flip-flop clocked by core_clk)
    Endpoint: u_decision.s3_total[59]$_SDFF_PP0_
              (rising edge-triggered flip-flop clocked by core_clk)
    Path Group: core_clk
    Path Type: max

    Fanout       Cap      Slew     Delay      Time   Description
                                  0.0000    0.0000   clock core_clk (rise edge)
        ...
                        0.0334    0.0014    0.2798 ^ u_decision.s2_cost[16]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_L)
         3    2.4419    0.0408    0.0759    0.3558 v u_decision.s2_cost[16]$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_L)
         2    2.3427    0.0179    0.0318    0.3875 v _48709_/Y (OR2x2_ASAP7_75t_SL)
        ...
         1    0.6462    0.0165    0.0233    1.0032 ^ _48940_/Y (AND3x1_ASAP7_75t_SL)
         1    0.5450    0.0180    0.0341    1.0373 ^ hold10968/Y (HB2xp67_ASAP7_75t_L)
                        0.0180    0.0000    1.0374 ^ u_decision.s3_total[59]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L)
                                            1.0374   data arrival time

                                  0.8550    0.8550   clock core_clk (rise edge)
        ...
                        0.0165    0.0005    1.1020 ^ u_decision.s3_total[59]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_L)
                                 -0.0280    1.0740   clock uncertainty
                                  0.0103    1.0842   clock reconvergence pessimism
                                 -0.0246    1.0597   library setup time
                                            1.0597   data required time
                                            0.0223   slack (MET)

Worst hold path, func mode at FF
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

From the sign-off report timing/func/FF/hold.rpt, slack 0.0060 ns, path group core_clk::

    Startpoint: u_cand_table.table_rd_data[117]$_SDFF_PP0_
                (rising edge-triggered flip-flop clocked by core_clk)
    Endpoint: u_sequencer.row_value[117]$_SDFF_PP0_
              (rising edge-triggered flip-flop clocked by core_clk)
    Path Group: core_clk
    Path Type: min

    Fanout       Cap      Slew     Delay      Time   Description
                                  0.0000    0.0000   clock core_clk (rise edge)
        ...
                        0.0181    0.0009    0.1492 ^ u_cand_table.table_rd_data[117]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_L)
         2    2.6576    0.0220    0.0359    0.1851 ^ u_cand_table.table_rd_data[117]$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_L)
         1    0.6822    0.0110    0.0087    0.1938 v _56659_/Y (NOR2x1_ASAP7_75t_L)
                        0.0110    0.0000    0.1938 v u_sequencer.row_value[117]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L)
                                            0.1938   data arrival time

                                  0.0000    0.0000   clock core_clk (rise edge)
        ...
                        0.0197    0.0019    0.1794 ^ u_sequencer.row_value[117]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_L)
                                  0.0080    0.1874   clock uncertainty
                                 -0.0059    0.1816   clock reconvergence pessimism
                                  0.0062    0.1878   library hold time
                                            0.1878   data required time
                                            0.0060   slack (MET)

Worst hold path, shift mode at FF
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

From the sign-off report timing/shift/FF/hold.rpt, slack 0.0060 ns, path group core_clk::

    Startpoint: u_cand_table.table_rd_data[117]$_SDFF_PP0_
                (rising edge-triggered flip-flop clocked by core_clk)
    Endpoint: u_sequencer.row_value[117]$_SDFF_PP0_
              (rising edge-triggered flip-flop clocked by core_clk)
    Path Group: core_clk
    Path Type: min

    Fanout       Cap      Slew     Delay      Time   Description
                                  0.0000    0.0000   clock core_clk (rise edge)
        ...
                        0.0181    0.0009    0.1492 ^ u_cand_table.table_rd_data[117]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_L)
         2    2.6576    0.0220    0.0359    0.1851 ^ u_cand_table.table_rd_data[117]$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_L)
         1    0.6822    0.0110    0.0087    0.1938 v _56659_/Y (NOR2x1_ASAP7_75t_L)
                        0.0110    0.0000    0.1938 v u_sequencer.row_value[117]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L)
                                            0.1938   data arrival time

                                  0.0000    0.0000   clock core_clk (rise edge)
        ...
                        0.0197    0.0019    0.1794 ^ u_sequencer.row_value[117]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_L)
                                  0.0080    0.1874   clock uncertainty
                                 -0.0059    0.1816   clock reconvergence pessimism
                                  0.0062    0.1878   library hold time
                                            0.1878   data required time
                                            0.0060   slack (MET)

Worst SRAM read path, func mode at SS
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

From the flow's own timing of the final layout (slow corner, flow constraints), sram_read_paths.rpt, because the sign-off reports hold no SRAM read path, slack 0.4519 ns, path group core_clk::

    Startpoint: u_stat_store.u_stat_ram0.u_macro
                (rising edge-triggered flip-flop clocked by core_clk)
    Endpoint: u_sequencer.word[69]$_SDFF_PP0_
              (rising edge-triggered flip-flop clocked by core_clk)
    Path Group: core_clk
    Path Type: max
    Corner: slow

    Fanout       Cap      Slew     Delay      Time   Description
                                  0.0000    0.0000   clock core_clk (rise edge)
        ...
                        0.0265    0.0030    0.2127 ^ u_stat_store.u_stat_ram0.u_macro/clk (fakeram7_256x256)
         1   15.2065    0.0135    0.2398    0.4525 ^ u_stat_store.u_stat_ram0.u_macro/rd_out[69] (fakeram7_256x256)
         1    0.6482    0.0191    0.0380    0.4906 ^ _64793_/Y (AO32x1_ASAP7_75t_L)
         1   10.5295    0.0855    0.0407    0.5313 v rebuffer6552/Y (INVx1_ASAP7_75t_SL)
         1    6.4923    0.0862    0.0598    0.5911 ^ rebuffer6553/Y (INVx1_ASAP7_75t_SL)
                        0.0866    0.0032    0.5943 ^ u_sequencer.word[69]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L)
                                            0.5943   data arrival time

                                  0.8550    0.8550   clock core_clk (rise edge)
        ...
                        0.0241    0.0005    1.0907 ^ u_sequencer.word[69]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_L)
                                 -0.0280    1.0627   clock uncertainty
                                  0.0180    1.0807   clock reconvergence pessimism
                                 -0.0345    1.0462   library setup time
                                            1.0462   data required time
                                            0.4519   slack (MET)

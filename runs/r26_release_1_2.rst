r26 and r27: release 1.2 signed off
===================================

r26 is ``make signoff`` run once on a clean clone of commit 9f04e61, with
``build/`` linked to an empty folder, at the Makefile's 8 threads. It
synthesized release 1.0's RTL and release 1.1's patched copy, built release
1.0's layout, the release 1.1 ECO on it and the 8K60 grade to GDS and views,
and then ran the sign-off command on the three configurations one after the
other. r27 is the sign-off command's release run (``--release``) on the
grade.

Layouts
-------

The three final DEFs, against the earlier builds:

=======  ==============================  =====================================
release  SHA-256 of the final DEF        against
=======  ==============================  =====================================
1.0      ``18c45733...6ee110511bd``      r20's, identical
1.1      ``c81b0e03...7ee4eeebe47``      r20's, identical
1.2      ``6266be4b...fef41aa2fd``       r25e's (development build), identical
=======  ==============================  =====================================

The full sums are in the README. The scripts changed for the grade between
r20 and r26 (settings by grade, the repair and tree stages, the checks, the
grid) leave releases 1.0 and 1.1 as they were, which the equal DEFs show.

Sign-off
--------

=============  ==============================================================
configuration  verdict
=============  ==============================================================
release 1.0    **SIGNOFF PASS**, 28 passed; lock, frozen, antenna, rebuilt,
               levels and faults not applicable
release 1.1    **SIGNOFF PASS**, 29 passed (frozen, goals and record among
               them); lock, antenna, rebuilt, levels and faults not applicable
release 1.2    **SIGNOFF PASS**, 29 passed (frozen, goals and record among
               them); lock, antenna, rebuilt, levels and faults not applicable
=============  ==============================================================

The lock check is not applicable in a clone that has no locked files beside
it; in the project's own checkout it passed on the grade (r27).

The grade's main figures, from r26's sign-off run (r27 read the same):

=================================  ========================================
figure                             release 1.2
=================================  ========================================
setup slack, worst                 +51.0 ps, ``dec_ready`` to the output
                                   buffer's clock gate, func SS
hold slack, worst                  +7.5 ps, func FF
clock-pin slew at TT               29.2 ps
skew at the port registers         20.2 ps
static drop                        1.39% on each rail, at the chroma set
                                   SRAM
power on the workload at TT        80.11 mW, 58.86 mW of it in the SRAMs
placed cells, cell area            48,877, 8,814 um2
wire                               644,872 um, 565,060 vias
router markers                     0
bench                              9,496 cycles a CTU (at most 9,555)
mutants                            27 of 30 and 19 of 20 control
frozen against release 1.1         ports, pins, pin order and outline
                                   unchanged
=================================  ========================================

r27, the release run, ran on r25e's build of the grade, whose DEF is the
same as r26's. It gave **SIGNOFF PASS**: 30 checks passed,
lock, frozen, goals and record among them, and antenna, rebuilt, levels and
faults were not applicable. Nothing is pending. The path excerpts below come
from r27's timing reports, drawn by ``make grade_path_excerpts``.

Pictures
--------

``haarlem_alf_8k60_final.png``, ``haarlem_alf_8k60_clock_trees.png`` and
``haarlem_alf_8k60_congestion.png`` are drawn by ``make grade_pictures`` from
r25e's layout, whose DEF is r26's. They are generated files, committed with
their scripts.

Own checks and views
--------------------

After the three sign-off runs the target ran the own checks and the views
checks on the three layouts, all of which passed, and ended with exit 0 after
7,568 s. The same make targets had also been run on r26's build from its
clone while the target ran, with the same results:

=======  ==============================  ======================================
release  own checks                      views check
=======  ==============================  ======================================
1.0      10 of 10 passed                 SS, TT, FF and abstract pass
1.1      10 of 10 passed                 SS, TT, FF and abstract pass
1.2      10 of 10 passed: core skew 60   SS, TT, FF and abstract pass, models
         ps and insertion 294 ps at SS,  within 0.7 ps of the block at every
         SRAM lead 63 to 75 ps, SLVT     port (reset bounds aside)
         2.6%, trunk wire 99.0% on M6
         and M7, chains of 593 to 594
=======  ==============================  ======================================

Clock-path slew and flat timing are not applicable on each, as before (no
``set_max_transition -clock_path``, one flat level).

Path excerpts
-------------

Generated by scripts/path_excerpts.py from the timing reports of sign-off run r27 and the flow's report sram_read_paths.rpt. Times are in ns.

Worst setup path, func mode at SS
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

From the sign-off report timing/func/SS/setup.rpt, slack 0.0510 ns, path group core_clk::

    Startpoint: dec_ready (input port clocked by core_clk)
    Endpoint: u_decision.u_out_gate.u_icg
              (rising clock gating-check end-point clocked by core_clk)
    Path Group: core_clk
    Path Type: max

    Fanout       Cap      Slew     Delay      Time   Description
                                  0.0000    0.0000   clock core_clk (rise edge)
        ...
                                  0.4700    0.7608 v input external delay
         1    0.8211    0.0097    0.0023    0.7631 v dec_ready (in)
         2    3.0789    0.0138    0.0197    0.7828 v input6654/Y (BUFx3_ASAP7_75t_SL)
        ...
         1    4.0768    0.0332    0.0488    0.9106 v _43103_/Y (OA211x2_ASAP7_75t_L)
         1    0.4554    0.0155    0.0125    0.9230 ^ _43104_/Y (INVx1_ASAP7_75t_SL)
                        0.0155    0.0000    0.9231 ^ u_decision.u_out_gate.u_icg/ENA (ICGx1_ASAP7_75t_L)
                                            0.9231   data arrival time

                                  0.8550    0.8550   clock core_clk (rise edge)
        ...
                        0.0086    0.0001    1.0451 ^ u_decision.u_out_gate.u_icg/CLK (ICGx1_ASAP7_75t_L)
                                 -0.0280    1.0171   clock uncertainty
                                  0.0000    1.0171   clock reconvergence pessimism
                                 -0.0430    0.9741   library setup time
                                            0.9741   data required time
                                            0.0510   slack (MET)

Worst hold path, func mode at FF
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

From the sign-off report timing/func/FF/hold.rpt, slack 0.0076 ns, path group core_clk::

    Startpoint: g_lane[0].u_lane.accumulator[24]$_SDFF_PP0_
                (rising edge-triggered flip-flop clocked by core_clk)
    Endpoint: u_cost.g_hold[0].sum_q[24]$_SDFF_PP0_
              (rising edge-triggered flip-flop clocked by core_clk)
    Path Group: core_clk
    Path Type: min

    Fanout       Cap      Slew     Delay      Time   Description
                                  0.0000    0.0000   clock core_clk (rise edge)
        ...
                        0.0176    0.0008    0.1452 ^ g_lane[0].u_lane.accumulator[24]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_L)
         3    2.1664    0.0193    0.0343    0.1796 ^ g_lane[0].u_lane.accumulator[24]$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_L)
         1    1.5123    0.0141    0.0103    0.1899 v _53659_/Y (NOR2x1_ASAP7_75t_L)
                        0.0141    0.0003    0.1902 v u_cost.g_hold[0].sum_q[24]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L)
                                            0.1902   data arrival time

                                  0.0000    0.0000   clock core_clk (rise edge)
        ...
                        0.0062    0.0001    0.1839 ^ u_cost.g_hold[0].sum_q[24]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_L)
                                  0.0080    0.1919   clock uncertainty
                                 -0.0126    0.1793   clock reconvergence pessimism
                                  0.0032    0.1826   library hold time
                                            0.1826   data required time
                                            0.0076   slack (MET)

Worst hold path, shift mode at FF
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

From the sign-off report timing/shift/FF/hold.rpt, slack 0.0075 ns, path group core_clk::

    Startpoint: u_cost.g_hold[10].sum_q[1]$_SDFF_PP0_
                (rising edge-triggered flip-flop clocked by core_clk)
    Endpoint: u_cost.g_hold[2].sum_q[17]$_SDFF_PP0_
              (rising edge-triggered flip-flop clocked by core_clk)
    Path Group: core_clk
    Path Type: min

    Fanout       Cap      Slew     Delay      Time   Description
                                  0.0000    0.0000   clock core_clk (rise edge)
        ...
                        0.0106    0.0012    0.1484 ^ u_cost.g_hold[10].sum_q[1]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_L)
         2    3.1511    0.0234    0.0345    0.1829 v u_cost.g_hold[10].sum_q[1]$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_L)
                        0.0234    0.0005    0.1834 v u_cost.g_hold[2].sum_q[17]$_SDFF_PP0_/SI (SDFHx1_ASAP7_75t_L)
                                            0.1834   data arrival time

                                  0.0000    0.0000   clock core_clk (rise edge)
        ...
                        0.0088    0.0003    0.1762 ^ u_cost.g_hold[2].sum_q[17]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_L)
                                  0.0080    0.1842   clock uncertainty
                                 -0.0126    0.1716   clock reconvergence pessimism
                                  0.0043    0.1759   library hold time
                                            0.1759   data required time
                                            0.0075   slack (MET)

Worst SRAM read path, func mode at SS
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

From the flow's own timing of the final layout (slow corner, flow constraints), sram_read_paths.rpt, because the sign-off reports hold no SRAM read path, slack 0.4230 ns, path group core_clk::

    Startpoint: u_stat_store.u_stat_ram0.u_macro
                (rising edge-triggered flip-flop clocked by core_clk)
    Endpoint: u_sequencer.word[74]$_SDFF_PP0_
              (rising edge-triggered flip-flop clocked by core_clk)
    Path Group: core_clk
    Path Type: max
    Corner: slow

    Fanout       Cap      Slew     Delay      Time   Description
                                  0.0000    0.0000   clock core_clk (rise edge)
        ...
                        0.0370    0.0031    0.2163 ^ u_stat_store.u_stat_ram0.u_macro/clk (fakeram7_256x256)
         1   13.9803    0.0130    0.2398    0.4561 ^ u_stat_store.u_stat_ram0.u_macro/rd_out[74] (fakeram7_256x256)
         1    5.5700    0.0765    0.0643    0.5204 ^ _64654_/Y (AO32x1_ASAP7_75t_L)
         1    6.3038    0.0703    0.0520    0.5723 v rebuffer6194/Y (INVx1_ASAP7_75t_L)
         1    7.6508    0.0943    0.0575    0.6298 ^ rebuffer6195/Y (INVx1_ASAP7_75t_SL)
                        0.0953    0.0056    0.6354 ^ u_sequencer.word[74]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L)
                                            0.6354   data arrival time

                                  0.8550    0.8550   clock core_clk (rise edge)
        ...
                        0.0274    0.0017    1.0989 ^ u_sequencer.word[74]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_L)
                                 -0.0280    1.0709   clock uncertainty
                                  0.0220    1.0929   clock reconvergence pessimism
                                 -0.0345    1.0584   library setup time
                                            1.0584   data required time
                                            0.4230   slack (MET)

What was not run or is left open
--------------------------------

The grade's function checks (bench, coverage, mutants, gate-level runs)
ran at 855 ps on release 1.1's testbench, which is unchanged. Its caveats are
release 1.0's: typical-only SRAM views, a sampled DRC deck, no LVS deck in
the kit, and static drop with the block fed over its own M9 pins. The flow's
hold reading at input ports is about 4 ps better than the sign-off
command's, and its cause was not confirmed.

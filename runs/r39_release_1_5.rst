r39: release 1.5, the 8K60 grade's low-power revision
=====================================================

Release 1.5 is release 1.4's function at 855 ps with a clock gate in front of
each SRAM, laid out anew on release 1.4's outline, pins and pin order with
release 1.3's spare scheme and the release field 0x15 in tie pairs (plan,
Low-power revision (release 1.5)). r39 is its development build: ``make
power_final power_views`` at 8 threads on the scripts of commit 2a4d24d
(whose flow files are those of 48c6b8a and d6cd674), in a build folder that
also held releases 1.3 and 1.4 rebuilt from their committed scripts, then the
sign-off command on it with ``--record`` (29 passed, **SIGNOFF PASS**) and
``--release``, the own checks, their planted faults, the views check, the
clock gate proof and the power before routing. The layout was rebuilt once
more from the floorplan after a change of comments in the tree settings and
came out the same (its GDS stage found its inputs unchanged). Release 1.5's
layouts are counted from the first one built before the plan's second
review; this is the fifth.

Power
-----

The sign-off command's figures (``figures:`` line of the record run)::

  figures: bench_ctu_cycles=9496 synth_cells=40314 die_area_um2=41263 ... power_mw=57.152
           period_ns=0.855 setup_slack_ns=0.021719 hold_slack_ns=0.007615 ...
  PASS  power        5 of 5 items passed, 1070 s
  PASS  goals        4 of 4 items passed, 0 s
  SIGNOFF PASS haarlem_alf-8k60-power: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

power_mw is 57.15 mW against the goal of 64.0 mW (6.85 mW under it), from
80.29 mW in release 1.4 (r37), 23.14 mW less. By group, from
``scripts/power/power_table.py`` on each run's ``power/instances.tsv`` with
the registers' clock pins from ``scripts/power/clock_pins.tcl``; the groups
sum to each run's power_mw:

==================================  =========  =========  =============  ==========
group                               1.4 (r37)  1.5 (r39)  expected       measured
                                    mW         mW         change         change
==================================  =========  =========  =============  ==========
SRAM ``macro_mw``, fixed            25.94      25.94      0              0
SRAM clock pins                     31.46      8.42       -23.05         -23.04
SRAM other pins and leakage         1.44       1.44       0              0
clock tree buffers                  4.33       3.89                      -0.44
SRAM gates and their branches       n/a        0.35       +0.1 to +0.3   +0.35
(drive buffer, repeater, feed
buffer, gate, output buffer)
register clock gates                0.26       0.27                      +0.01
register clock pins                 4.13       4.13                      0
registers, data and output          4.01       4.00                      -0.01
combinational                       7.66       7.69                      +0.03
port and repair buffers             0.85       0.87                      +0.02
hold cells                          0.19       0.13                      -0.06
scan enable tree, spares            0.02       0.02                      0
total                               80.29      57.15      about -23      -23.14
==================================  =========  =========  =============  ==========

Release 1.4's clock tree buffers include its ten ungated SRAM buffers (0.19
mW); release 1.5's SRAM buffers stand behind the gates and are counted with
the branches (0.34 mW for the branch buffers, 0.01 mW for the ten gates). The
expected SRAM clock-pin power of the plan's duty table, 8.41 mW, is met
within 0.01 mW, and each macro's clock-pin figure equals the duty table's.
The sign-off command's own groups for release 1.5 are internal 20.06,
switching 9.74, leakage 1.42, clock 4.51, sequential 8.13, combinational 8.71
and macro 35.80 mW.

Power before routing (``make power_early_power``), at TT without clocks
defined, every pin annotated from the sign-off command's workload run on the
stage's own netlist, wires on placement estimates, with the specification's
25.94 mW of ``macro_mw`` added:

====================  ==========  =============  =============================================
stage                 power       pins           note
                                  annotated
====================  ==========  =============  =============================================
placed                63.16 mW    100.0% of      no clock tree: the ideal clock nets' slow
                                  192,434        edges put 16.9 mW in the registers' internal
                                                 power, about twice the routed figure
tree                  56.77 mW    100.0% of      clock tree built, gated branches in; 0.4 mW
                                  198,430        under the routed figure
final (sign-off)      57.15 mW    95% or more    the sign-off command's figure
====================  ==========  =============  =============================================

The SRAMs' internal power comes out 8.41 mW at placement, as the duty table
expects, so the saving shows before routing once the session leaves the
clocks undefined. The power session fails where fewer than 95% of the pins
are annotated; it was run once with the activity cut to its first 1,000 lines
and failed (below).

Timing
------

The sign-off command's slack check: setup +21.7 ps (SS), hold +7.6 ps (FF),
over the func and shift modes. The worst setup path runs from ``dec_ready``
to ``u_decision.out_record[32]`` and carries two hold cells: ``hold10893``
(HB3, 58.8 ps at SS) behind ``dec_ready``'s port buffer and first NAND2, on
the branch that all the decision record's paths share, and ``hold10900``
(HB2, 41.8 ps) at the register's D pin. Excerpt of the sign-off report::

  Startpoint: dec_ready (input port clocked by core_clk)
  Endpoint: u_decision.out_record[32]$_SDFF_PP0_
                                0.4700    0.7562 ^ input external delay
       2    1.6958    0.0108    0.0167    0.7755 ^ input6978/Y (BUFx3_ASAP7_75t_SL)
       2    1.2193    0.0219    0.0091    0.7846 v _43602_/Y (NAND2x1_ASAP7_75t_SL)
       1    0.5545    0.0213    0.0588    0.8434 v hold10893/Y (HB3xp67_ASAP7_75t_L)
      ...
       1    0.5719    0.0190    0.0418    1.0315 ^ hold10900/Y (HB2xp67_ASAP7_75t_L)
                                          1.0315   data arrival time
                                          1.0533   data required time
                                          0.0217   slack (MET)

The flow's report of hold cells on the 100 worst setup paths at SS (``make
power_hold_on_setup``, on the final extraction with the views' SDC) ends
``hold_on_setup: 72 of 100 worst setup paths carry a hold cell``; the worst
is the path above (5.6 ps on the flow's timing), and ``hold10893`` is on all
the decision record's paths among them. No flow step mends hold on the short
branch of such a path yet, so the cells stay, reported with their paths; hold
at every corner with the 8 ps margin came first.

The SRAM gates' enables (``make power_gate_enables``): setup slack 279 to 387
ps at SS and hold slack 131 to 154 ps at FF at the ten ICG enable pins; the
worst setup starts at ``u_cand_table.table_write`` for the table SRAMs, at
the gather's enable registers for the set-store SRAMs and at
``u_stat_ingest.beat_bank`` and ``beat_valid`` for the statistics banks.

Clock tree
----------

The tree stage printed the registers' mean at SS on placement estimates as
253.1 ps before the gated branches and 265.9 ps after them, took the target
again (206.9 ps), and put each SRAM pin within -10.1 to +13.9 ps of it with a
BUFx8 or BUFx12f; every BUFx4 pair came out over the 60 ps slew bound. The
first statistics SRAM's gate row moved 11.08 um east out of the
``pass_through_in`` fence. On the routed layout:

========================================  ===========================================
own check                                 release 1.5
========================================  ===========================================
clock tree (skew and insertion at SS,     SS skew 70 ps, insertion 298 ps, SRAM lead
80 and 350 ps; SRAM lead 40 to 100 ps)    54 to 82 ps; TT 56, 223, 40 to 60; FF 49,
                                          182, 33 to 49: PASS
clock trunks (90% on M6 and M7)           core_clk 98.7%, cfg_clk 98.6%, fab_clk
                                          99.4%: PASS
clock slew, every clock and tree pin at   FAIL: 48 pins over, worst 107 ps (SS), 101
every corner (60 ps, release 1.5 only)    (TT), 100 (FF) at the clock pins of
                                          ``u_pass_through.u_east_gate`` and
                                          ``u_west_gate``; on core_clk 12 pins over at
                                          SS only, worst 71.3 ps at
                                          ``clkbuf_0__15686__copy1/A``, 54.5 ps at TT
========================================  ===========================================

The two pass-through gates hang on the ``fab_clk`` port net, which the SDC
drives through a BUFx2, so their clock pins see that long net's edge at every
corner. Release 1.4's final DEF, read once by hand by the same check with the
same limit, has 76 pins over (worst 101 ps at SS, the same gates; on core_clk
22 at SS, among them release 1.4's own SRAM buffers at up to 85.6 ps). Before
the repeater, release 1.5's fourth layout read 95 ps at the far end of the
longest branch at SS; with it, no gate branch pin is over. The sign-off
command's clock-pin slew is 29.8 ps at TT; which pins it covers was not read.
The check stays failed on release 1.5, a listed miss.

Layout
------

Global routing ended with 536 gcell edges over the adjusted capacity
(release 1.3: 92), detailed routing and repair with 0 router markers; the
repair stage rerouted 438 and then 36 nets in two rounds and found no clock
leaf net on M6 or M7 (the second layout had one, which the new pass fixes).
57,256 cells after routing, taps included; 40,314 synthesized. The sign-off
command's frozen check against release 1.4's final DEF passed 4 of 4 (ports,
pins, pin order, outline). Static drop 0.73% (5.12 mV at 0.7 V); in the
set-store column's pin channel, where the two lower set SRAMs' gates stand,
the worst is 3.54 mV on VDD and 2.14 mV on VSS (``make power_channel_drop``).

.. image:: haarlem_alf_8k60_power_final.png
   :alt: release 1.5 routed layout, spare groups outlined in yellow, the ten SRAM clock gates with their feed and output buffers ringed in cyan, eight above the SRAM row and two in the set-store column's pin channel

.. image:: haarlem_alf_8k60_power_clock_trees.png
   :alt: release 1.5 clock trees, trunks and leaves by clock

.. image:: haarlem_alf_8k60_power_congestion.png
   :alt: release 1.5 global-route congestion by bin

The pictures are drawn by ``make power_pictures`` and committed with their
scripts; the cyan rings mark each gate's row (feed buffer, gate, output
buffer), not the drive buffers and repeaters, which stand near the root at
the north edge and half way along each branch.

Checks
------

=====================================  ============================================================
check                                  result
=====================================  ============================================================
sign-off, record run                   SIGNOFF PASS, 29 passed (1,450 s)
sign-off, release run                  SIGNOFF PASS, 30 passed, lock and record among them, nothing
                                       pending (3,005 s at ``-j 6``, other runs beside it)
own checks                             11 of 12 passed; clock_slew failed (above)
own checks' planted faults, on         18 of 18: every check fails on its planted fault
release 1.5's own files                (``make power_own_checks_faults``)
views check                            PASS at FF; OPEN at SS (setup at ``axi_awvalid``, model
                                       7.71 ps over, and ``axi_wvalid``, 9.81 ps) and TT
                                       (``axi_wvalid``, 3.67 ps), the three rows in
                                       ``signoff/pending``; abstract 1,522 pins, 0 differences
clock gate proof                       PASS (k-induction and base case of depth 4, about a minute)
proof's planted faults                 ``window_term`` fails at ``chroma_set_ram.clocked``,
                                       ``enable_high`` at ``stat_ram1.gated``, as they must
released DEFs                          releases 1.3 and 1.4 of this build match r37's checksums;
                                       a changed copy fails the check; releases 1.0 to 1.2 were
                                       not built here
channel drop                           fails on a box with no supply pins, as it must
=====================================  ============================================================

The tree and repair stages of release 1.3 were run again in this build with
the changed scripts: the tree database came out identical (the stage after it
was not redone) and so did the repair database, so its final DEF and release
1.4's stand. The views check's three open ports are on the AXI request
gate's enable, which both valid inputs drive, as ``axi_arvalid`` was in
releases 1.3 and 1.4; the model is the pessimistic side there, and the path
was not traced through the model writer. Release 1.5's ``axi_arvalid`` hold
now agrees within 2.44 ps (SS), under the 2% bound.

What is not done here
---------------------

* The clean ``make signoff`` of all six releases is r40; this build compared
  only releases 1.3 and 1.4 with their checksums.
* No assertion checks that each register reading an SRAM loads only in the
  cycle after its chip enable (design review row 113).
* The own clock-slew check fails on release 1.5 (above).

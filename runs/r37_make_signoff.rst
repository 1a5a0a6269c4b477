r37 and r38: all five releases from one clean make signoff
==========================================================

r37 is ``make signoff`` run once on a clean clone of commit 9c88a3d, with
``build/`` linked to an empty folder, an empty ``HOME`` and the Makefile's 8
threads, with nothing else running on the machine. It synthesized release
1.0's RTL and the patched copies of releases 1.1, 1.3 and 1.4, built release
1.0's layout, the release 1.1 ECO on it, the 8K60 grade, release 1.3 and
release 1.4's metal-only change on release 1.3 to GDS and views, and then ran
the sign-off command on the five configurations one after the other, the own
checks on each layout and the views check on each. The target ended with
exit 0 after 11,939 s (3 h 19 min). r38 is the sign-off command's release run
(``--release``) on release 1.4, on r37's build, from the project checkout.

Layouts
-------

The five final DEFs, against the earlier builds:

=======  ==============================  =====================================
release  SHA-256 of the final DEF        against
=======  ==============================  =====================================
1.0      ``18c45733...110511bd``         r31's, identical
1.1      ``c81b0e03...ca459cd0``         r31's, identical
1.2      ``6266be4b...f41aa2fd``         r31's, identical
1.3      ``5997d995...2e73e463``         r31's, identical
1.4      ``2b4abf47...ba18e276``         r35's (development build) and r36's
                                         (clean rebuild), identical
=======  ==============================  =====================================

The global-route congestion reports of the build hold 624, 62 and 92 edges over
capacity for releases 1.0, 1.2 and 1.3, as before. Release 1.4's proof before
routing (the sign-off command's equiv check on the edited netlist, inside the
metal-only stage) passed 6 of 6, as in r35.

Where the time went
-------------------

From the build folder's file times:

===========================================  ========  ==========
step                                         seconds   share
===========================================  ========  ==========
five layouts to GDS and views, synthesis     1,559     13%
and release 1.4's proof included
sign-off, release 1.0                        1,555
sign-off, release 1.1                        1,824
sign-off, release 1.2 (8K60 grade)           1,467
sign-off, release 1.3                        1,553
sign-off, release 1.4                        1,557
sign-off, five runs                          7,956     67%
own checks, five layouts                     2,256     19%
views checks, five layouts                   149       1%
total                                        11,939
===========================================  ========  ==========

The five sign-off runs one after the other are two thirds of the time, and
the own checks (about 7.5 minutes a layout; on release 1.4 the scan-shift
simulation took about 160 s and the clock-tree timing about 140 s of it)
most of the rest. The target stays under 5 hours, so nothing was
shortened.

Sign-off
--------

The sign-off command's own figures (``figures:`` line of each run):

=======  ==============  ====  ========  =======  ========  ======  ======
release  verdict         pass  setup ps  hold ps  power mW  synth   cycles
                                                            cells   a CTU
=======  ==============  ====  ========  =======  ========  ======  ======
1.0      SIGNOFF PASS    28    +50.8     +4.8     72.74     40,350  9,496
1.1      SIGNOFF PASS    29    +35.6     +5.0     72.78     40,734  9,496
1.2      SIGNOFF PASS    29    +51.0     +7.5     80.11     39,717  9,496
1.3      SIGNOFF PASS    29    +22.3     +6.0     80.29     39,819  9,496
1.4      SIGNOFF PASS    29    +22.2     +6.0     80.29     39,857  9,496
=======  ==============  ====  ========  =======  ========  ======  ======

Lock, antenna, rebuilt, levels and faults were not applicable in each (the
clone has no locked copy beside it, the kit has no antenna rules, no view is
rebuilt, no macro is a hardened block, no fault is planted); release 1.0 also
has no frozen table. Clock-pin slew at TT was 29.6, 53.2, 29.2, 28.8 and
28.8 ps, and the static drop 2.08%, 2.08%, 1.39%, 1.39% and 1.39%. Each
figure equals r31's for releases 1.0 to 1.3 and r35's for release 1.4.

Release 1.4's frozen check passed 13 of 13 against release 1.3's DEF built in
the same run: base layers, ports, pins, pin order and outline with 0 changes,
and V5, M6, V6, M7, V7, M8, V8 and M9 with 0 changes each; cells added,
removed, resized and moved 0, 0, 0 and 0, and 26 nets rerouted. Its goals
passed 8 of 8 (cells 0 against at most 0 each, nets rerouted 26 against at
most 29, 9,496 cycles a CTU against at most 9,555, die 41,263 um2). Its
mutant check passed with the same survivors as r35 (19, 22 and 28 of the
whole draw, 108 of the control draw), its drc check ran its own draw of 87 of
the die's 435 windows, and equiv and rtl compared with scan_en = 0 only, as
the command notes.

Release run (r38)
-----------------

The release run (``--release``, 2,019 s at ``-j 10``), on r37's release 1.3
and release 1.4 builds from the project checkout, gave::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  frozen       13 of 13 items passed, 421 s
  PASS  goals        8 of 8 items passed, 0 s
  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF PASS haarlem_alf-8k60-metal: 30 passed; not applicable: antenna, rebuilt, levels, faults

with nothing pending and the same figures as r37's run (setup +22.2 ps, hold
+6.0 ps, 80.29 mW, 39,857 synthesized cells, 9,496 cycles a CTU). It wrote
nothing to ``runs/signoff.csv``, whose release 1.4 row is r35's record run.

Own checks and views
--------------------

=======  ===========================  ==========================================
release  own checks                   views check
=======  ===========================  ==========================================
1.0      10 of 10 passed              pass at SS, TT and FF (worst 0.86 ps),
                                      abstract 1,522 pins
1.1      10 of 10 passed              pass at SS, TT and FF (worst 0.86 ps),
                                      abstract 1,522 pins
1.2      10 of 10 passed              pass at SS, TT and FF (worst 0.68 ps),
                                      abstract 1,522 pins
1.3      11 of 11 passed, spares      open at SS, TT and FF (one port, on the
         among them                   pending list), abstract 1,522 pins passed
1.4      11 of 11 passed, spares      open at SS, TT and FF (one port, on the
         among them                   pending list), abstract 1,522 pins passed
=======  ===========================  ==========================================

Clock-path slew and flat timing were not applicable on each. The own figures
equal the earlier builds': chains of 590 to 591, 593 to 594, 593 to 594, 596
to 597 and 596 to 597 flops; core skew and insertion at SS 50 and 275, 70 and
295, 60 and 294, 56 and 285, and 56 and 285 ps. On release 1.4 the spare
check found 703 spares and ties in 37 groups, 16 revision cells in 8 pairs and
11 spares wired as the edit list connects them, and the scan shift ran its 24
chains with the used spare flop in its place.

The views checks of releases 1.3 and 1.4 end OPEN with exit 0: their models
ask 5.23 (SS), 3.39 (TT) and 2.60 ps (FF) more falling-edge hold at
``axi_arvalid`` than the block (168.25, 124.04 and 101.48 ps), against 2 ps
allowed, as in r31 and r35, and the comparison finds it open on the pending
list under ``views-8k60_base`` and ``views-8k60_metal``, with no pending row
left without a finding and no port left uncompared. Every other port agrees
within 0.9 ps. The reset ports' max-delay bounds differ by 95 to 229 ps and
are explained by the check (the model's bound counts the capture clock's
latency). The cause of the ``axi_arvalid`` difference is the model writer's
(``r34_views_reading.rst``); it stays a listed miss, and the integration
notes give its size and direction.

Mask record
-----------

After r37 ended, ``make metal_figures`` on r37's build (nothing rebuilt)
wrote release 1.4's layer and mask record against release 1.3's DEF of the
same run, the same as r35's: 0 cells added, removed, moved or resized, 29
nets touched, 0 untouched nets changed, 0 router markers; wire +106.3 um on
M2, +105.6 on M3, +1.8 on M4 and +19.8 on M5 by the layer sums, and masks
changed 9 (M1, V1, M2, V2, M3, V3, M4, V4, M5), with V5 to M9 unchanged.

What was not run
----------------

r37 ran one draw of the drc check a release, as ``make signoff`` gives; the
further draws that cover every window under release 1.4's touched nets are
r35's. The own checks' planted faults (``make own_checks_faults``) are not
part of ``make signoff`` and were not run here.

r40: all six releases from one clean make signoff
=================================================

r40 is ``make signoff`` run once on a clean clone of commit 101f1f2, with
``build/`` linked to an empty folder, an empty ``HOME`` and the Makefile's 8
threads, with nothing else running on the machine. It synthesized release 1.0's RTL and the patched copies of releases
1.1, 1.3, 1.4 and 1.5, built the six layouts to GDS and views, compared the
five earlier final DEFs with r37's checksums, and then ran the sign-off
command on the six configurations one after the other, with the own checks
and views checks of the six layouts beside them. The target ended with
make's exit 2 after 10,151 s (2 h 49 min): every step ran, and the one that
failed is release 1.5's own checks, whose clock-slew reading fails as in r39
(a listed miss). Each of the six sign-off runs gave **SIGNOFF PASS**.

Layouts
-------

``scripts/released_defs.sh runs/released_defs.sha256`` printed ``OK`` for each
of the five final DEFs of releases 1.0 to 1.4 (r37's checksums), so the tree
and repair stages' new steps, which release 1.5 alone turns on, left them as
they were. Release 1.5's final DEF has SHA-256 ``09f8bd6c...4bc2f0``, the
same as its development build's (r39).

Where the time went
-------------------

From the build folder's file times:

===========================================  ========  ==========================
step                                         seconds   from
===========================================  ========  ==========================
six layouts to GDS and views, synthesis      1,990     start to the last manifest
and release 1.4's proof included
sign-off, release 1.0                        1,481
sign-off, release 1.1                        1,420
sign-off, release 1.2 (8K60 grade)           1,314
sign-off, release 1.3                        1,370
sign-off, release 1.4                        1,286
sign-off, release 1.5                        1,284
sign-off, six runs                           8,155
own checks and views checks, six layouts,    2,852     beside the sign-off runs
one after the other
total                                        10,151    the target's own time
===========================================  ========  ==========================

The own and views checks ran beside the first two sign-off runs and ended
before the third, so the target's time is the layouts and the six sign-off
runs (1,990 + 8,155 s, and 6 s between); against r37 (11,939 s for five, the
checks after the sign-off runs) they no longer add to it, and the target
stays under 5 hours.

Sign-off
--------

The sign-off command's own figures (``figures:`` line of each run):

=======  ============  ====  ========  =======  ========  ======  ======  =====
release  verdict       pass  setup ps  hold ps  power mW  synth   cycles  drop
                                                          cells   a CTU
=======  ============  ====  ========  =======  ========  ======  ======  =====
1.0      SIGNOFF PASS  28    +50.8     +4.8     72.74     40,350  9,496   2.08%
1.1      SIGNOFF PASS  29    +35.6     +5.0     72.78     40,734  9,496   2.08%
1.2      SIGNOFF PASS  29    +51.0     +7.5     80.11     39,717  9,496   1.39%
1.3      SIGNOFF PASS  29    +22.3     +6.0     80.29     39,819  9,496   1.39%
1.4      SIGNOFF PASS  29    +22.2     +6.0     80.29     39,857  9,496   1.39%
1.5      SIGNOFF PASS  29    +21.7     +7.6     57.15     40,314  9,496   0.73%
=======  ============  ====  ========  =======  ========  ======  ======  =====

Every figure of releases 1.0 to 1.4 equals r37's, and release 1.5's equals
its development build's (r39). Clock-pin slew at TT was 29.6, 53.2, 29.2,
28.8, 28.8 and 29.8 ps. Lock, antenna, rebuilt, levels and faults were not
applicable in each (the clone has no locked copy beside it, the kit has no
antenna rules, no view is rebuilt, no macro is a hardened block, no fault is
planted); release 1.0 also has no frozen table. The line ``SIGNOFF PARTIAL
haarlem_alf-8k60-metal`` early in the log is release 1.4's proof before
routing (``--only equiv``, 1 passed), as in r37.

Own checks and views
--------------------

=======  ===========================  ==========================================
release  own checks                   views check
=======  ===========================  ==========================================
1.0      10 of 10 passed              pass at SS, TT and FF, abstract 1,522 pins
1.1      10 of 10 passed              pass at SS, TT and FF, abstract 1,522 pins
1.2      10 of 10 passed              pass at SS, TT and FF, abstract 1,522 pins
1.3      11 of 11 passed              open at SS, TT and FF (``axi_arvalid``,
                                      pending), abstract 1,522 pins passed
1.4      11 of 11 passed              open at SS, TT and FF (``axi_arvalid``,
                                      pending), abstract 1,522 pins passed
1.5      11 of 12 passed, clock slew  open at SS and TT (``axi_awvalid``,
         failed at 48 pins (r39)      ``axi_wvalid``, pending), pass at FF,
                                      abstract 1,522 pins passed
=======  ===========================  ==========================================

Clock-path slew is not applicable on releases 1.0 to 1.4, whose SDC sets no
clock-path limit; release 1.5's build gives the 60 ps limit, and the reading
fails as in r39 (the pass-through gates on the ``fab_clk`` port net and 12
core_clk pins at SS). Flat timing is not applicable on each.

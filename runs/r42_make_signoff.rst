r42: all six releases from one clean make signoff, release 1.5 repaired
=======================================================================

r42 is ``make signoff`` run once on a clean clone of commit da8238b, with
``build/`` linked to an empty folder, an empty ``HOME`` and the Makefile's 8
threads. For its first hour the release run of r41 (``-j 4``) and a CI run on
another clone went beside it, so its times are not those of a quiet machine.
It synthesized release 1.0's RTL and the patched copies of releases 1.1, 1.3,
1.4 and 1.5, built the six layouts to GDS and views, compared the five earlier
final DEFs with r37's checksums, and ran the sign-off command on the six
configurations one after the other, with the own checks and views checks of
the six layouts beside them. It ended with make's exit 2 after 7,532 s: every
step ran, and the one that failed is release 1.5's own clock-slew reading, a
listed miss. Each of the six sign-off runs gave **SIGNOFF PASS**.

Layouts
-------

``scripts/released_defs.sh runs/released_defs.sha256`` printed ``OK`` for each
of the five final DEFs of releases 1.0 to 1.4. Release 1.5's final DEF has
SHA-256 ``1c2f3547...a3e9c0``, the same as its development build's (r41).
The last of the six view manifests was written 1,406 s after the start.

From the build folder's file times, in seconds from the start:

===========================================  ========
step                                         seconds
===========================================  ========
six layouts to GDS and views                 1,406
sign-off, release 1.0                        about 1,240
sign-off, release 1.1                        1,141
sign-off, release 1.2 (8K60 grade)           939
sign-off, release 1.3                        953
sign-off, release 1.4                        882
sign-off, release 1.5                        957
own checks and views checks, six layouts     ended at 3,614, beside the first two
                                             sign-off runs
total                                        7,532
===========================================  ========

Sign-off
--------

The sign-off command's own figures (``figures:`` line of each run):

=======  ============  ====  ========  =======  ========  ======  ======
release  verdict       pass  setup ps  hold ps  power mW  synth   cycles
                                                          cells   a CTU
=======  ============  ====  ========  =======  ========  ======  ======
1.0      SIGNOFF PASS  28    +50.8     +4.8     72.74     40,350  9,496
1.1      SIGNOFF PASS  29    +35.6     +5.0     72.78     40,734  9,496
1.2      SIGNOFF PASS  29    +51.0     +7.5     80.11     39,717  9,496
1.3      SIGNOFF PASS  29    +22.3     +6.0     80.29     39,819  9,496
1.4      SIGNOFF PASS  29    +22.2     +6.0     80.29     39,857  9,496
1.5      SIGNOFF PASS  29    +39.0     +5.7     57.71     39,823  9,496
=======  ============  ====  ========  =======  ========  ======  ======

Every figure of releases 1.0 to 1.4 equals r37's, and release 1.5's equals
r41's. Lock, antenna, rebuilt, levels and faults were not applicable in each
(the clone has no locked copy beside it, the kit has no antenna rules, no
view is rebuilt, no macro is a hardened block, no fault is planted); release
1.0 also has no frozen table. The line ``SIGNOFF PARTIAL
haarlem_alf-8k60-metal`` early in the log is release 1.4's proof before
routing (``--only equiv``, 1 passed), as in r37 and r40.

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
1.5      11 of 12 passed, clock slew  open at SS, TT and FF (``axi_arvalid``,
         failed at 90 pin readings    pending), abstract 1,522 pins passed
=======  ===========================  ==========================================

Clock-path slew is not applicable on releases 1.0 to 1.4, whose SDC sets no
clock-path limit. Release 1.5's build gives the 60 ps limit, and the reading
fails as in r41 (worst 99 ps on ``fab_clk`` at SS, 93 at TT, 91 at FF).
Flat timing is not applicable on each.

Not done here
-------------

The release run (``--release``) was not repeated on this build; r41's, on
the identical layout, gave **SIGNOFF PASS** with 30 passed. The pictures in
``runs/`` are r41's, drawn from the same DEF.

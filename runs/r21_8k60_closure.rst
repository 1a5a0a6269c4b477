r21 to r25: closing the 8K60 grade at 855 ps
============================================

The 8K60 grade (release 1.2) is release 1.1's patched RTL, synthesized again
at 855 ps and laid out from the floorplan on in release 1.0's outline. These
runs took it from its first layout to one that the sign-off command's timing
checks pass. Every run used 8 threads, in a build folder of its own, from the
same synthesis netlist. Slack is the flow's own at SS (setup) and FF (hold)
with the flow's constraints, unless a line names the sign-off command. The
named paths are those of the specification's closure list, read by ``make
grade_named_paths`` (``scripts/named_paths.tcl``) at SS with ideal clocks at
global placement and propagated clocks after the tree.

Synthesis
---------

The patched RTL gave 39,717 cells, 14,249 of them registers, 506 SLVT cells
and 6,838.7 um2 of standard cells (release 1.1 at 943 ps: 40,734 cells). The
synthesis tool's own estimate of the layout met 855 ps with 5 ps to spare,
inside the 60 ps that the synthesis script adds to the core uncertainty. The
floorplan took release 1.0's core of 520 rows of 5,200 sites, which put the
cells and SRAMs at 52.08% of it.

r21: first layout
-----------------

The first layout used release 1.0's settings with the tree builder allowed to
copy clock gates, and with the buffers of input ports that drive more than
one cell kept out of hold repair. Global placement ended at -19.8 ps, all of
it in five bits of one lane's product register (``g_lane[1].u_lane.product_a``),
and detailed placement at -45.1 ps on the same ends, with ideal clocks. The
repair after the tree and on the global routes closed it:

======================  ==========  ==========  ============
figure                  placement   global      routed,
                                    route       after ECO
======================  ==========  ==========  ============
setup, SS               -45.1 ps    +10.5 ps    +16.2 ps
hold, FF                not timed   +4.6 ps     +5.3 ps
gcell edges over        n/a         725         n/a
SLVT share              n/a         3.5%        3.5%
======================  ==========  ==========  ============

The tree builder made no copy of any clock gate (192 gates before and after
the tree), so the ``u_cost`` and ``u_cand_table`` gates still stood at the
middle of their units. The congestion report, summed in bins of 10 by 10
gcells (``scripts/congestion_bins.py``), put the hot spot one bin east of
release 1.0's::

    release 1.0 (r20 build)  edges 624  over by 1, 2, 3+: 540, 73, 11  tracks over 719
        bin x 153.9-159.6 y 119.7-125.4: 44 edges, 23 clock gates in the bin
    r21                      edges 725  over by 1, 2, 3+: 630, 79, 16  tracks over 840
        bin x 159.6-165.3 y 114.0-119.7: 32 edges, 17 clock gates in the bin next to it

Detailed routing took 82 s.

r22: clock gates copied by the tree stage
-----------------------------------------

The tree stage now copies each ``u_cost`` and ``u_cand_table`` gate whose
registers spread wider than 25 um, one copy per 25 um along the longer side
and at least 6 registers a copy. The registers are shared out in equal
groups sorted along that side, and each copy stands at the middle of its
group with the gate's clock, enable and scan enable. 100 gates got 207 copies
(399 gates in all). Global routing then had 62 edges over the adjusted
capacity, and the worst bin 7:

======================  ==========  ==========
figure                  r21         r22
======================  ==========  ==========
gcell edges over        725         62
tracks over             840         63
worst 5.7 um bin        32 edges    7 edges
detailed routing        82 s        28 s
setup, global route     +10.5 ps    +8.1 ps
setup, routed           +16.2 ps    +21.6 ps
hold, routed            +5.3 ps     +5.2 ps
======================  ==========  ==========

The sign-off command's timing and electrical checks on r22 (``--only
slack,electrical``) read setup +25.2 ps (``dec_ready`` to
``u_decision.out_record[33]``) and hold +1.4 ps at FF, from ``stat_data[129]``
into its beat register. The electrical check failed one item: ``stat_last``
met logic with no buffer between. Placement repair had put a repeater behind
``stat_last`` before the tree stage buffers the ports, so the port got no
buffer of its own, and the repair after the tree took the repeater out.

The port buffers kept out of hold repair were chosen by their direct loads,
which missed ``stat_valid``: its buffer drives one AND gate that all 17 of its
registers share. The rule now counts the timing endpoints behind the port.
It keeps 7 buffers (``stat_valid``, ``dec_ready``, ``axi_awvalid``,
``axi_wvalid``, ``axi_arvalid``, ``pt_in_valid`` and, before the clock ports
were left out, the three clock roots). The layout came out identical to
r22's (same DEF), because hold repair had left these buffers alone there
too. In release 1.0 and 1.1 ``stat_valid``'s buffer was an HB1xp67 delay cell,
and in every grade layout it is a BUFx3 or BUFx2 of SLVT.

r23: port repeaters kept, hold margin 8 ps
------------------------------------------

Two fixes from r22's sign-off reading:

* From the tree stage on, the repeater behind every port is kept through
  repair, by a setting that the database carries to later stages.
  ``stat_last`` keeps its repeater to the end.
* The flow read hold 3.8 ps better than the sign-off command at FF on an
  input port path (+5.2 against +1.4 ps), more than the 2.2 ps seen on
  release 1.0. The grade's repair aims 8 ps past the hold uncertainty instead
  of 5.

Hold buffers went from 870 to 1,087, and routed setup fell to +1.8 ps. The
worst path runs from ``dec_ready`` through the output buffer's load logic
into ``u_decision.out_record[34]``, whose D pin carries two HB2xp67 delay
cells (94 ps) that hold repair added for the short path from the spare
record. The output buffer's registers are clocked 51.5 ps after the mean,
behind their gate and two buffer levels, so that path needs hold delay.

r24: threshold swap by slack
----------------------------

The ECO stage now swaps, on the routed layout and before its repair rounds,
every LVT logic cell on a setup path under 40 ps at SS to the SLVT cell of the
same footprint. Registers, clock gates, latches and the cells of hold repair
keep their threshold. 19 cells on 27 paths were swapped, which took setup
from +1.8 to +9.4 ps, and one repair round restored hold at FF from +1.1 to
+8.1 ps. No wire changed for the swap itself, and the round rerouted 96 nets.

The sign-off command's timing and electrical checks on r24 passed: setup
+15.4 ps at SS (``dec_ready`` to ``u_decision.out_record[34]``) and hold
+3.9 ps at FF (``stat_data[41]`` into its beat register), with no electrical
miss. The flow read hold 4.2 ps better than the command again, so the 8 ps
margin is what keeps the port paths positive.

r24's whole sign-off run
------------------------

The whole sign-off run on r24's build failed three checks and passed 27:

* ``power`` refused the workload, which the bench ran at 943 ps while the
  grade signs off at 855 ps. The grade now has its own design.json, written
  by ``grade/design.py`` from the patched copy's, with core_clk at 855 ps and
  cfg_clk at 1,710 ps, so the bench, the gate-level runs and the workload
  run at the grade's clocks. ``ir`` had no power to work from.
* ``record`` found no row for the grade in ``runs/signoff.csv``.
* Run again on the same build with the grade's design.json, ``ir`` failed:
  ground drop 3.53% (24.7 mV) against 2.5%, at ``clkbuf_0__15732_``, the
  BUFx16f root of the ``u_cand_table.u_read_gate`` tree, in the pin channel
  between ``u_cand_ram1`` and ``u_cand_ram2`` (x 155 to 167 um). The whole
  channel read over 22 mV, where release 1.1 had 10.8 mV at most. The M5
  ground straps in the channel carried 4.0 mA against 1.2 mA in release 1.1,
  and the channel held the read gate, its root buffer and two more clock
  buffers.

Drc, lvs, equiv, rtl, gatesim, mutants, frozen (outline, pins, pin order and
ports against release 1.1's DEF), crossings, grid and goals passed.

r25: the read gate out of the pin channel
-----------------------------------------

The read gate's 192 registers reach from the SRAM pins (y 2.2 um) up to
100.7 um, and their middle (125.6, 88.1) lies on ``u_cand_ram0``'s halo. The
tree builder moves every gate to the middle of its registers, and the
legalizer then put this one 35 um away in the channel. Four runs led to the
fix:

======  ==================================================  ==========  ===============
run     change                                              global      routed setup,
                                                            route       hold (flow)
======  ==================================================  ==========  ===============
r25a    copies at the register nearest their group's        37 edges    +52.3, +8.1 ps
        middle                                                          (gate still in
                                                                        the channel)
r25b    and gates with registers in the SRAM channels       84 edges    +36.8, +8.1 ps
        left single                                                     (gate still in
                                                                        the channel)
r25c    and every gate held while the trees are built       381 edges   +5.7, +7.4 ps
r25d    and only the copied units' gates held               47 edges    +35.3, +7.3 ps
======  ==================================================  ==========  ===============

r25b first stopped at the flow's own clock cell check: setup repair had
rebuffered the scan enable tree with clock inverters (CKINVDCx16), which the
check did not count as inverters. The check now accepts inverters, clock
inverters and delay cells on the way from ``scan_en`` to each gate. Holding
every gate (r25c) left the gates outside the copied units where global
placement had put them, away from their registers, and global routing
overflowed again. In r25d the read gate stays at (98.8, 94.2), as placed, and
the channel holds two clock buffers, a BUFx12f and a BUFx6f, as in release
1.1. 87 gates got 171 copies.

The sign-off command's timing, power and drop checks on r25d passed setup
and hold, but the ground drop still failed: 3.62% (25.4 mV) at the foot of
the channel between ``u_cand_ram0`` and ``u_cand_ram1`` (x 126 to 138 um),
which now held four times release 1.1's cell area there (8.3 against
2.1 um2: table read muxes, repeaters and four clock buffers). Release 1.1's
channels read 11 mV at most. Moving cells from one channel only moved the
hot spot, and the channels need those cells next to the SRAM pins, so the
grid, not the placement, limits the grade here.

r25e: a second M5 set
---------------------

The grade's grid adds a second set of M5 straps at the same 10.24 um pitch, a
quarter period (2.56 um) east of the first and starting with ground. Each net
then has two M5 straps a period, every strap still stands on the middle free
track of a reservation period, and the M9 straps still stand over M5 straps
of their own net. Nothing else of the grid changed. The sign-off command's
checks on r25e (``--only`` bench, size, placement, routing, power, ir,
slack, electrical, sdc, constrained and exceptions, with ``--record``) all
passed:

======================  ==========  ==========
figure                  r25d        r25e
======================  ==========  ==========
ground drop, worst      3.62%       1.39%
                        (25.4 mV)   (9.7 mV)
setup, sign-off         not read    +41.8 ps
hold, sign-off          not read    +6.8 ps
power on the workload   not read    80.1 mW
gcell edges over        47          62
routed setup, hold      +35.3,      +31.2,
(flow)                  +7.3 ps     +7.7 ps
hold buffers            1,268       1,274
SLVT share              3.3%        2.6%
======================  ==========  ==========

The threshold swap found no LVT logic cell left to swap on the 307 paths
under 40 ps, which were already SLVT or hold and clock cells. At 2.6% of
cells the grade stays far under the 28% cap, because timing closed with
placement and the copies, and SLVT beyond need would spend the 7 mW of room
for closure on leakage.

The figures went into ``runs/signoff.csv`` as the grade's record. Release 1.1
read 72.8 mW, so the grade's 80.1 mW is 10% more, as the clock is.

The named paths
---------------

Slack at SS, in ps. Release 1.0 and 1.1 are the sign-off command's figures at
943 ps (r08, r20). The grade's are the flow's, at 855 ps; after the tree the
capture clock's offset from the registers' mean is given.

======================  ===========  ===========  ===========  ===============  ===============
path                    release 1.0  r21 final    r24 final    r25e global      r25e final
                        or 1.1                                 route
======================  ===========  ===========  ===========  ===============  ===============
``stat_valid`` to       +50.8        +68.5        +110.6       +75.0 (clock     +74.8 (clock
ready register                                                 +29.3)           +23.3)
``dec_ready``           +88.2        +66.3        +19.7        +61.7 (clock     +59.1 (clock
                                                               -36.8)           -45.3)
gain saturation         +35.6        +59.1        +41.2        +46.4 (clock     +52.0 (clock
compare                 (ECO)                                  +45.9)           +37.9)
======================  ===========  ===========  ===========  ===============  ===============

At global placement, with ideal clocks, every grade run read the same
figures (+51.4, +33.9 and +86.7 ps), because the runs differ only from the
tree stage on. ``stat_valid`` lost its delay cell and gained 24 to 60 ps. The
gain's compare no longer binds once it is placed with the rest of the design,
so no RTL change was needed for it. ``dec_ready`` was the grade's worst path
in r22 to r24, because of the hold delay at the output buffer's D pins (r23).
In r25e its worst end is the output buffer's clock gate, whose clock comes
45 ps before the mean.

Not done
--------

The out and spare gates' subtrees were not balanced against each other. The
flow's hold reading at input ports is still about 4 ps better than the
sign-off command's, and its cause (the reference pin of the port delays under
two corners in one session) was not confirmed. The copies split a gate's
registers in equal groups along one side, not by a clustering in two
dimensions.

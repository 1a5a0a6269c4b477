r30: release 1.3, the ECO-ready base, built and signed off
==========================================================

r30 is release 1.3's first layout, built with ``make base_final base_views``
from commit 0ac2717 in the development build folder, at 8 threads: release
1.1's patched RTL with the revision field (reads 0x13), synthesized at 855 ps,
laid out with the 8K60 grade's settings and the base's spare stage after
global placement. The flow took about 4 minutes from synthesis to GDS. The
sign-off command then ran on it in full with ``--record``, which wrote the
base's row of ``signoff.csv``. The final DEF's SHA-256 is
``5997d99506f5f60bfd54a95e85722cce02ab7e187c28004daf33b2b52e73e463``.

Spares
------

The spare stage counted 14,118 registers outside the SRAM pin channels on the
global placement, found 452 places on the 5 um lattice where a whole group
fits, and picked 37 of them, which reach every counted register within 21 um.
It placed 703 cells (37 groups of 17 spares and 2 ties) and fixed the eight
revision pairs beside the gates that read them. The picture
``haarlem_alf_8k60_base_final.png`` outlines the groups. All spare flops took
core_clk, because core_clk registers were the majority within every group's
reach, the AXI registers included.

The spare check on the final layout:

::

    spares: PASS 37 groups, 703 spares and ties, 1.41% of 49,688 placed cells,
    registers at most 21.2 um from a group (95th percentile 17.3 um, reach 25 um),
    each group the mix with its ties, none on a pin channel, halo or fence,
    16 revision cells in 8 pairs

Spares against r25e
-------------------

r25e is release 1.2's closure layout, whose DEF is r26's. The bins are 5.7 um
square, cell area over bin area after detailed placement, taps and fill left
out.

=====================================  ===============  ===============
figure                                 r25e (1.2)       r30 (1.3)
=====================================  ===============  ===============
synthesized cells                      39,717           39,819
cells after detailed placement         52,016           52,917
cell density, 99th percentile bin      0.617            0.643
cell density, densest bin              0.634            0.661
gcell edges over capacity              62               92
worst 5.7 um bin                       6 edges          10 edges
hold cells                             1,274            1,485
SLVT share                             2.6%             2.5%
cells after routing, taps included     56,092           56,903
=====================================  ===============  ===============

The densest bins of r30 lie in the east margin beside the SRAM column, where
four groups stand among the decision's output registers, and at the west
fence's edge. The worst overflow bin (x 11.4 to 17.1 um, y 102.6 to 108.3 um)
was also r25e's second worst. It lies inside the pass-through fence, next to
the column of five groups that stands just east of it at x 22 um. The router
ended detailed routing with no marker.

Paths
-----

The named paths in the flow (``make base_named_paths``), at SS, with the
capture clock's offset from the registers' mean:

=====================  ================  ================  ==========================
path                   global placement  global route      final
=====================  ================  ================  ==========================
``stat_valid`` to      +67.7 ps          +61.5 ps          +73.3 ps (r25e +74.8)
ready
``dec_ready``          +145.1 ps         +20.5 ps          +22.4 ps, gate 60.9 ps
                                                           ahead (r25e +59.1)
gain compare           +151.0 ps         +41.6 ps          +59.1 ps (r25e +52.0)
=====================  ================  ================  ==========================

At sign-off the worst setup path is ``u_decision.s2_cost[16]`` to
``s3_total[59]``, +22.3 ps, and the next is ``dec_ready`` to the output
buffer's clock gate, +31.6 ps. Both carry a hold cell that costs setup. The
``dec_ready`` path has an HB3xp67 (55.6 ps at SS) between the port and its
buffer, which hold repair put on the tree stage's estimates. The grade keeps
shared port buffers out of hold repair, and the repair then padded the port's
own net in front of the buffer. In the flow's reading of the routed layout
the path's loads meet hold by 34.6 ps at FF with the cell in, about 13 ps
without it (the cell gives 21.3 ps at FF). The ``s3_total[59]``
path ends on an HB2xp67 (34.4 ps at SS) at the register's D pin, where a
short path meets the long one. Taking such cells out where the final
extraction allows would give back up to 55 ps, but no flow step does that yet,
and both paths meet 855 ps, so r30 stands as the release layout. Excerpt from
the sign-off report (timing/func/SS/setup.rpt):

::

    Startpoint: dec_ready (input port clocked by core_clk)
    Endpoint: u_decision.u_out_gate.u_icg
              (rising clock gating-check end-point clocked by core_clk)
                                  0.4700    0.7575 v input external delay
         1    0.8041    0.0097    0.0022    0.7597 v dec_ready (in)
         1    0.5597    0.0214    0.0556    0.8153 v hold9712/Y (HB3xp67_ASAP7_75t_L)
         2    1.0837    0.0110    0.0263    0.8416 v input7000/Y (BUFx2_ASAP7_75t_L)
        ...
                        0.0273    0.0014    0.9276 v u_decision.u_out_gate.u_icg/ENA (ICGx1_ASAP7_75t_L)
                        0.0153    0.0013    1.0272 ^ u_decision.u_out_gate.u_icg/CLK (ICGx1_ASAP7_75t_L)
                                            0.0316   slack (MET)

Sign-off
--------

The sign-off command's full run on r30 gave **SIGNOFF PASS**, 29 checks
passed, with antenna, rebuilt, levels, faults and record not applicable (the
record was written, not compared).

===================================  ======================================
figure                               r30
===================================  ======================================
setup slack, worst                   +22.3 ps, func SS
hold slack, worst                    +6.0 ps, func and shift FF
clock-pin slew at TT                 28.8 ps
skew at the port registers           17.3 ps (core_clk, SS)
core skew and insertion, own check   56 and 285 ps at SS
SRAM clock lead, own check           63 to 74 ps at SS
static drop                          1.39% on each rail
power on the workload at TT          80.29 mW
synthesized cells, cell area         39,819, 8,903 um2
wire                                 648,380 um
bench                                9,496 cycles a CTU (at most 9,555)
mutants                              27 of 30 and 19 of 20 control
frozen against release 1.2           ports, pins, pin order and outline
===================================  ======================================

The structure, equivalence, RTL and gate-level checks took the spares and
revision cells without any entry. The own checks on r30 passed 11 of 11, the
spare check among them, with clock-path slew and flat timing not applicable.
The mutant survivors were three in the whole draw (the core reset
synchronizer stuck at 0 in two places, one constant in the register file's
state machine) and one in control logic (a clock gate's reset term).

Not done
--------

The two hold cells above were left in. No second closure attempt was run,
because the layout met 855 ps with its own targets. The base keeps the 8 ps
hold margin (r28). The spare flops' D pins are tied, so their scan capture is
a constant, which no own test checks beyond the chain shift.

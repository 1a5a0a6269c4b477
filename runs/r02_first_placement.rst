r02 and r03: first placement at the real clock
==============================================

r02 took the committed RTL (8637ad1) through synthesis, floorplan, grid, scan
swap, global placement, stitching into 24 chains and detailed placement, in the
clean checkout that CI uses. The core came out at 280.3 x 140.1 um from 6,747
um2 of cells and 13,692 um2 of SRAM at 52%. Every placement check passed (outline,
utilization 0.563, SRAM orientation and halos, the 56.1 um pass-through band,
fences, padding on 22,573 cells, pin sides, reserved tracks, 24 chains of 590 to
591 flops), the placed netlist was proved equal to the RTL, and the early
sign-off run passed sdc, constrained and exceptions.

Setup missed by 40 ps. Every failing endpoint was a lane's product register,
behind the 28-bit final add of the multiplier::

    Startpoint: g_lane[8].u_lane.partial_sum[2]  (SDFHx1_ASAP7_75t_L)
    Endpoint:   g_lane[8].u_lane.product_a[31]
      ... 20 FAx1 carry stages ...
      930.61   data arrival, against 943 less uncertainty and setup

Synthesis had built the adder as a ripple of full adders because its own
estimate showed the stage met with 1 ps to spare. Placement then added wire
delay, the scan multiplexers and the spread caused by padding, about 40 ps that
the estimate does not see.

Fix (r03, 1118565): the synthesis script builds the core clock 60 ps inside its
uncertainty. The margin stays in the synthesis script, not in the SDC.

=====================  ============  ============
figure                 r02           r03
=====================  ============  ============
standard cells         39,055        40,350
placed instances       50,403        52,649
setup WNS              -40.0 ps      +20.1 ps
setup TNS              -323.1 ps     0.0 ps
worst path             lane final    lane
                       add           accumulate
=====================  ============  ============

The worst path of r03 is the lane's 32-bit accumulate with its feedback and clear
multiplexer, which the specification keeps in one cycle. Hold, clock trees and
routing were not run in either.

r07: hold repair at its causes
==============================

The r05 layout needed 14,051 hold buffers, one for almost every scan flop, and
hold repair could only finish with its buffer cap raised from 10 to 30% of the
cells. We counted the buffers by the endpoint they serve and looked at the
unrepaired hold slack of each endpoint class at FF, then fixed the large
classes where they arise and ran the whole flow again (commit 2953eb8 for the
flow, build ``build/closure`` at THREADS 8).

The counts come from ``scripts/hold_classes.tcl`` (``make hold_classes``). It
times the database at FF alone, classifies every data pin of a register,
latch, clock gate or SRAM and every output, and walks back from each endpoint
through the hold buffers. "Unrepaired" is the database after the tree, with
placement estimates. A scan hop is "within one leaf" when both flops hang on
the same leaf net, "across leaf buffers" when they share their clock gates
but not the leaf, and "across clock-gate branches" otherwise.

Cause
-----

Unrepaired hold slack at FF on r05's tree (``7_cts.odb``), and the buffers
that the routed r05 layout carried for each class::

    class                                endpoints   worst buffers  <-20  <-10    <0   <10   <20  >=20
    SRAM input                              1281   -21.0       0     5    78   292   288   266   352
    functional register input              14160   -10.9       0     0    10   537   166  1488 11959
    scan SI across clock-gate branches      8591   -16.1       0     0    18  1336  5999  1085   153
    scan SI across leaf buffers             1184     4.3       0     0     0     0    44   990   150
    scan SI from a port or chain head         25    -7.2       0     0     0     3     2     0    20
    scan SI within one leaf                 4366    13.6       0     0     0     0     0  3139  1227

and, on the routed layout, 9,621 buffers on hops across clock-gate branches,
2,268 on functional register inputs, 1,190 on SRAM inputs, 62 on hops across
leaf buffers and 20 at chain heads, with 890 that sit before logic and serve
no single endpoint.

Three causes stood out:

* The chains were stitched by location before the tree, so 8,591 of the
  14,167 hops went between clock-gate branches, whose arrivals differ by up to
  the tree's skew. A hop within one leaf never needed repair: the SDFHx1's
  clock-to-QN of about 37 ps at FF covers its 7 ps SI hold and the 8 ps
  uncertainty with 13 ps to spare.
* The SRAMs were clocked at the registers' mean, but each SRAM input needs
  50 ps of hold at every corner, so 663 of the 1,281 inputs fell short of the
  margin. Their setup slack at SS was at least 314 ps.
* The hold repair padded ends that already met its margin (on global routes
  it added 1,327 buffers for 5 failing ends), it could use only buffers,
  because the ``*xp*`` rule bars the delay cells, and it aimed 10 ps past the
  8 ps hold uncertainty.

Fix
---

* A new stage after the tree (``flow/scan_order.tcl``) stitches the 24 chains
  again. Leaf groups (the registers under one clock gate, or under one buffer
  above the leaves) follow each other by distance, the leaves of a group go
  from the latest clock to the earliest, and the flops of a leaf follow the
  nearest neighbour. Lengths (590 to 591), the lockup latches (2) and the end
  rule are as before. 201 hops now cross clock-gate branches and 747 cross
  leaf buffers.
* Each SRAM is clocked 50 ps ahead of the registers' mean at SS through its
  own buffer. The tree stage picks a feed among the nets above the nearest
  leaf buffers and a buffer size, and all ten SRAM clocks landed within 2 ps
  of their target. The specification's clock section states the lead and its
  reason, and the own clock-tree check judges it apart from the register skew.
* Hold repair pads only the ends that miss its margin, may use the delay cells
  (HB1xp67 to HB4xp67, freed for hold repair alone) and aims 5 ps past the
  uncertainty. The 5 ps rest on the flow's own hold slack reading 2.2 ps
  better than the sign-off command's on the same layout (r05 against r06). The
  ECO stage now runs a second round when hold ends under the margin, which
  took the routed FF hold from +3.4 to +4.5 ps.

Before and after
----------------

Unrepaired hold slack at FF after the new stage (``7_1_scan_order.odb``)::

    class                                endpoints   worst    <0   <10   <20  >=20
    SRAM input                              1281    12.2     0     0     9  1272
    functional register input              14160   -10.9   522   193  1327 12118
    scan SI across clock-gate branches       201    -9.8    12    45    81    63
    scan SI across leaf buffers              757    10.1     0     0   273   484
    scan SI within one leaf                13183    12.5     0     0  9952  3231

The routed layout and the sign-off runs on both (r06 on r05, r10 on r07):

=================================  ==============  ==============
figure                             r05 / r06       r07 / r10
=================================  ==============  ==============
hold buffers, scan gate branches   9,621           42
hold buffers, functional inputs    2,268           546
hold buffers, SRAM inputs          1,190           0
hold buffers, other scan hops      82              14
hold buffers, not at one endpoint  890             24
hold buffers, total                14,051          626
of them delay cells                0               594
cells (flow count, with taps)      69,042          55,839
placed cells (sign-off)            61,827          48,624
cell area (sign-off)               9,768 um2       8,695 um2
wire length (sign-off)             628,455 um      647,773 um
power on the workload at TT        73.56 mW        72.74 mW
of it combinational                9.06 mW         8.26 mW
setup slack, func (SS)             +73.6 ps        +50.8 ps
setup slack, shift (SS)            +2,109.7 ps     +2,222.5 ps
hold slack, func (FF)              +6.5 ps         +5.4 ps
hold slack, shift (FF)             +6.5 ps         +4.8 ps
core skew (sign-off)               49.8 ps         32.7 ps
clock-pin slew at TT               29.8 ps         29.6 ps
IR drop, VDD                       2.08%           2.08%
=================================  ==============  ==============

The flow's own figures for r07 are +49.7 ps setup at SS and +5.2 ps hold at
FF after the second ECO round. The own clock-tree check and the scan shift
simulation ran on the same layout in the clean build of r11.

Power fell by only 0.8 mW. The SRAMs take 53.5 mW of the 72.7 mW, and the
removed buffers sat on scan and short functional paths with little activity
in the workload. Wire grew by 3%, because the chains now follow the tree's
leaves rather than the columns. Setup at SS fell from +73.6 to +50.8 ps. The
worst path is now ``stat_valid`` into the ingest's ``ready`` register (r08).
Hold repair made 225 of the 833 input port buffers delay cells, because the
inputs' hold budgets are short, and the one on ``stat_valid`` takes about 60 ps
of setup there. Every target is still met, so this was left as it is.

What failed on the way
----------------------

The first layout with the new stage (r07a, commit 2953eb8) passed the flow
and the sign-off timing, but the sign-off equivalence check failed::

    FAIL  equiv        5 of 6 items passed
      fail registers: 4 of 14169 registers' next states differ from the synthesised
      netlist: g_lane[9].u_lane.accumulator[5], g_lane[9].u_lane.accumulator[6],
      g_lane[9].u_lane.accumulator[7], u_sequencer.table_rd_addr[4]

Walking back from ``scan_out`` to find each chain's end, the stage passed
through a repair buffer that also drove functional loads and moved it to the
new last flop. The walk now stops at any buffer with other loads, and the stage
compares every input pin's driver before and after the stitch and stops if
one changed outside the scan wiring. On the old walk that comparison fails
and names the moved buffers::

    FLOW-FAIL: load_slew6866/A was driven by 'u_sequencer.s2_table_row\[4\]$_SDFF_PP0_/QN'
               and is now driven by 'g_lane\[7\].u_lane.coef_row\[6\]$_SDFF_PP0_/QN'

With the fix the equivalence and RTL checks passed, and so did the whole
sign-off run r10.

The own clock-tree check first judged the SRAM lead at a corner name that
never occurs, so its first run on r07a passed without judging it. It now
fails when that corner is missing, and on r05's layout, where the SRAMs sit
on the registers' mean, it fails as it should::

    clock_tree: FAIL core_clk SS skew 64 ps insertion 286 ps SRAM lead 1 to 25 ps, ...
    missed at SS (SRAM lead)

Not checked: the hold classes are the flow's own timing at FF alone, not the
sign-off command's, and they cover data pins of sequential cells and outputs
only (an input's hold is counted at its register).

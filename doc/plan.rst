Haarlem-ALF specification
=========================

Haarlem-ALF decides, for every 128x128 CTU, which adaptive loop filter set the
entropy coder signals for luma, Cb and Cr. It takes the CTU's correlation
statistics, evaluates the distortion of 24 luma and 2 x 8 chroma candidate
filters in parallel multiply-accumulate lanes, adds a rate term that depends on
the previous CTU's choice, and sends one 64-bit decision record per CTU. The
block is one flat level, ``haarlem_alf``, on ASAP7 at 1.06 GHz (SS, 0.63 V,
100 C). The chip holds four copies, one for each encode pipeline.

Ports, registers and the behaviour seen at them are in the interface
specification. This document covers the data flow, the number formats, the
pipeline, clocks and resets, and the physical plan.

Data flow
---------

.. code-block:: text

   stat stream --> alf_stat_ingest --> alf_stat_store (2 x 256x256, ping-pong)
                                            |
   alf_set_store --gather--> alf_cand_table |   (4 x 256x128)
        ^                         |         v
        | AXI windows          table row  alf_sequencer --term--> alf_lane x LANES
   alf_axil_slave <-> alf_regs    +-------------coefficient----->      |
                                                                 row sums
                                                                       v
                                    dec stream <-- alf_decision <-- alf_cost

   pt_in --> alf_pass_through (two fab_clk stages) --> pt_out

A CTU packet arrives on the statistics stream and is written into the free
bank of the statistics store. When the sequencer takes the CTU, it walks every
luma class, pass, row and term. Each cycle it reads one statistics word and
one candidate table row, and hands one 20-bit term to every lane together
with each lane's own coefficient. A lane multiplies and accumulates one row of
the correlation matrix against its candidate's filter. At the end of the row
it passes the 32-bit row sum, together with the filter's coefficient for that
row, to a holding register. The single outer multiply drains the holding
registers one per cycle, scales each product by the class exponent and adds it
to the candidate's 64-bit cost. After the last Cr row the decision adds the
rate terms, picks the cheapest choice for each component and pushes the
record into a two-entry output buffer.

A bank of the statistics store is freed as soon as the sequencer has read its
last word, about 15 cycles before the CTU's last cost update. What the record
and the cost update still need is therefore copied out of the header at the
CTU's start: the CTU index, picture index and picture flags go into a tag in
the decision that is kept until the record is buffered, and each row result
carries its class exponent into the outer multiply.

At the start of a picture the candidate table is refilled (the gather) from
the fixed filters, the stored sets and the new set that firmware wrote over
the AXI4-Lite port. At the end of a picture the new set becomes the newest
stored set if the picture's commit said it was present.

Number formats
--------------

============================  ===========================================
quantity                      format
============================  ===========================================
statistics mantissa           signed 20-bit
class exponent                unsigned 4-bit (0 to 15), one per luma class
                              and one each for Cb and Cr
filter coefficient            signed 8-bit, 7 fractional bits (units of 1/128)
lane row sum                  signed 32-bit
outer product                 signed 40-bit (8 x 32), shifted left by the
                              class exponent
candidate cost                signed 64-bit, two's complement
rate term                     unsigned 32-bit, added as ``rate << 16``
============================  ===========================================

Distortion
~~~~~~~~~~

For a class with autocorrelation matrix R (13x13 for luma, 7x7 for chroma,
symmetric) and cross-correlation vector y, a filter with real coefficients
c = C/128 changes the squared error by c'Rc - 2c'y. We scale by 128 x 128 so
that everything stays in integers:

.. code-block:: text

   16384 (c'Rc - 2c'y) = C'RC - 256 C'y = sum_i C_i r_i
   r_i = sum_j R_ij C_j - 256 y_i

The lane forms r_i. Its last product of a row is the cross term, the fixed
weight -2 times y_i, shifted left by 7. The outer multiply forms C_i r_i,
shifts it left by the class exponent e and adds it to the candidate's cost.
For one tap with R = 1000, y = 500 and c = 0.5 (C = 64), the lane gives
r = 64 x 1000 - 256 x 500 = -64,000 and the product is -4,096,000, which is
-250 x 16384, the true change of -250 scaled. A negative cost means the filter
helps.

Widths: ``|R_ij C_j|`` < 2^19 x 2^7 = 2^26, so 13 products and the cross term
(2^27) stay below 2^30 and fit the 32-bit row sum. The outer product is below
2^7 x 2^31 = 2^38 and, shifted by at most 15, below 2^53. A luma cost adds
25 x 13 = 325 such terms, which stays below 2^62, so the 64-bit cost cannot
overflow.

Candidates
~~~~~~~~~~

===========  =================  ===============================================
component    candidate number   filter
===========  =================  ===============================================
luma         0 to 15            fixed set 0 to 15: for each class, the fixed
                                filter that the class map names
luma         16 to 22           stored set of age 0 to 6 (16 is the newest)
luma         23                 the new set
Cb, Cr       0 to 6             stored set of age 0 to 6
Cb, Cr       7                  the new set
===========  =================  ===============================================

A stored candidate of age a is valid when a is less than the stored count (the
number of set updates since core reset, at most 7). The new-set candidate is
valid when the picture's commit had the new-set-present bit. Fixed candidates
are always valid. An invalid candidate is still evaluated but can never be
chosen. From core reset until the first gather ends, every stored and new
candidate is masked and the rate terms in use are zero.

Statistics packet
-----------------

A CTU packet is 232 beats of 256 bits: one header beat and 231 data beats,
with ``stat_last`` on beat 232.

===============  ==============================================================
header bits      contents
===============  ==============================================================
[15:0]           CTU index, returned in the record
[16]             first of picture
[17]             last of picture
[31:18]          ignored
[32+4k+3:32+4k]  exponent k: k = 0 to 24 for luma class k, 25 for Cb, 26 for Cr
[255:140]        ignored
===============  ==============================================================

Data beat b (1 to 231) is statistics word b-1. A word holds 12 signed 20-bit
mantissas, slot s in bits [20s+19:20s]; bits [255:240] are ignored. Luma
class c takes words 9c to 9c+8, Cb words 225 to 227 and Cr words 228 to 230.
Within one class the terms are numbered t in this order:

* the upper triangle of R, R_ij with i <= j, row i outer and column j inner
  (luma: t = 0 to 90, chroma: t = 0 to 27),
* then y_i (luma: t = 91 to 103, chroma: t = 28 to 34).

Term t lies in word ``base + t / 12``, slot ``t % 12``. For example luma
R_1,3 has t = 13 + 2 = 15, so it is slot 3 of the class's second word. The
sequencer reads R_ji in place of R_ij when j < i.

Decision record
---------------

============  ================================================================
bits          contents
============  ================================================================
[15:0]        CTU index from the header
[31:16]       picture index: pictures started since core reset, from 0, wraps
[32]          luma filter on
[37:33]       luma candidate (0 when off)
[38]          Cb filter on
[41:39]       Cb candidate (0 when off)
[42]          Cr filter on
[45:43]       Cr candidate (0 when off)
[46]          this CTU started a picture
[47]          this CTU ended a picture
[63:48]       luma cost gain, unsigned (release 1.1, see Luma cost gain);
              zero in release 1.0
============  ================================================================

Records leave in CTU order.

Decision
--------

Firmware programs 24 rate terms RATE[m][kind][rel]: component m (0 luma,
1 Cb, 2 Cr), choice kind (0 off, 1 fixed, 2 stored, 3 new) and relation rel
(0 when the choice equals the previous CTU's choice for that component, 1
otherwise). For each component the decision compares:

* off, at cost ``RATE[m][0][rel] << 16``,
* every valid candidate k, at ``cost_k + (RATE[m][kind(k)][rel] << 16)``,

as signed 64-bit numbers and takes the minimum. Off wins a tie, and among
candidates the lower number wins. Two choices are equal when both are off, or
both are on with the same candidate number. The previous choice is off for
every component at the first CTU of a picture, because the ring numbering
changes at the set update.

The luma and Cb minima are found while later components still run, and the
Cr minimum is kept as a running minimum while the last Cr row drains. No more
than 8 core cycles after the last Cr cost update the record enters the output
buffer and the previous-choice state is updated, whether or not ``dec_ready``
is high. The sequencer does not start a CTU whose record could not be
buffered, so the buffer never overflows.

Luma cost gain
~~~~~~~~~~~~~~

From release 1.1 the record carries how much cheaper the chosen luma choice is
than luma off, so that firmware can sum it over a slice and decide the
slice-level enable. G is the difference of the two totals that the luma
decision compared, each with its own relation:

.. code-block:: text

   G    = (RATE[0][0][rel_off] << 16) - (cost_k + (RATE[0][kind(k)][rel_k] << 16))
   gain = min(65535, floor((G + 32768) / 65536))

where k is the chosen luma candidate, ``rel_off`` is 0 when the previous luma
choice was off and ``rel_k`` is 0 when it was candidate k. When luma is off,
G is zero and so is the gain. A candidate wins only with a strictly lower
total, so G is at least 1 when luma is on. Costs stay below 2^62 in magnitude
(Distortion), so neither total wraps and G is below 2^63, computed exactly.

The gain is an unsigned 16-bit number of rate-term steps of 2^16 cost units,
the weight that the rate terms have in the compare. It is rounded to the
nearest step with halves rounded up. It reaches 65535 at G = 4,294,868,992
(65534.5 steps) and stays there for every larger G.

For example, with the previous luma choice off, ``RATE[0][0][0]`` = 100 and
a chosen fixed candidate of cost -4,096,000 with ``RATE[0][1][1]`` = 30, the
totals are 6,553,600 for off and -2,129,920 for the candidate. G is
8,683,520, exactly 132.5 steps, so the gain is 133. A candidate that beats off
by less than half a step (G below 32,768) gives a gain of 0 with luma on.

The gain belongs to its record. It is taken when the luma minimum is complete
and travels with the record through the output buffer. A core reset clears it
with the rest of the decision (Clocks and resets), so a record whose luma
minimum was complete but which was not yet buffered is lost with its gain.
Release 1.0 records carry zero in these bits. Nothing else in the record, its
order, timing or throughput, and no register, changed between the releases,
so the ID register does not tell them apart.

Pictures, commits and the set ring
----------------------------------

Picture boundaries come from the header flags. A CTU starts a picture when its
first-of-picture flag is set or when no picture is open. Two repairs keep the
engine from waiting for a flag that may not come:

* A first-of-picture CTU while a picture is still open first performs the
  open picture's set update (the missed update), then starts the new picture.
  This sets ERROR bit 1.
* A CTU that arrives with no picture open starts one even without the flag
  (the first CTU after a core reset, or a CTU after a picture that ended).
  This sets ERROR bit 2 when the flag was absent.

A picture ends after its last-of-picture CTU. The set update then happens when
that CTU's record has been buffered. Before it starts a new picture the
sequencer waits until no CTU is in flight, so the previous picture keeps its
rate terms and masks up to its last record. A CTU starts only while the CTUs
in flight and the records in the output buffer number fewer than two.

Each picture needs a commit. Firmware programs the rate terms and, if it has
one, writes the picture's new set into the new-set window, then writes the
COMMIT register with the new-set-present bit. A commit is accepted only while
the new-set window is open, so at most one commit is latched. The gather of a
picture starts on the latest of three events: its first CTU is complete in
the store, the previous picture's set update, and its own commit. Room in the
output buffer is not one of them, so while ``dec_ready`` holds two records
back the gather still runs and the window opens, and only the picture's first
CTU waits. Up to release 1.4 the gather also waited for that room. At the
gather's start the latched commit becomes the active configuration (rate terms
and new-set bit) for the whole picture, and the latch empties.

The new-set window opens at core reset and again when a gather ends, and
closes when a commit is accepted. The gather that just ended has copied every
slot it needs, so the window may already be written for the next picture
while the current picture runs.

The set ring
~~~~~~~~~~~~

Each set SRAM keeps 8 slots. A second update request before the next gather
(which the sequencer never sends) leaves the ring as it is. The new-set slot (``ns_slot``, 0 after reset)
holds the set that firmware writes. The stored set of age a (0 newest, up to
6) is in slot ``(ns_slot - 1 - a) mod 8``. At the update of a picture whose
commit had the new-set bit, the new-set slot becomes the newest stored set,
``ns_slot`` moves to the next slot (the oldest set's), and the stored count
grows by one up to 7. Without the bit the ring does not move.

The new-set window addresses the slot that will be the new-set slot after any
pending update: ``ns_slot + 1`` from the start of the gather of a picture
whose commit had the new-set bit until that picture's set update, otherwise
``ns_slot``. This slot is the same before and after the update, so a window
access and the update may meet in either order.

Example, with all slots in use: slots 0 to 6 hold stored sets, slot 0 the
oldest, and slot 7 holds picture 5's new set. Gather 5 ends, the window opens
and addresses slot 0. Firmware writes picture 6's set there and commits. At
picture 5's end, slot 7 becomes the newest stored set and slot 0 the new-set
slot, already holding picture 6's set.

Wrong packets
~~~~~~~~~~~~~

A packet whose ``stat_last`` comes before beat 232, or that has no
``stat_last`` on beat 232, is discarded through its ``stat_last``: no record,
no change to the picture state, the commit or the ring. ERROR bit 0 is set.
The beat after a ``stat_last`` is always taken as a header. The remainder of a
packet cut by a core reset is therefore discarded as a wrong-length packet.

Throughput
----------

In pass p, lane l evaluates candidate ``p x LANES + l``. Per luma class and
pass, the sequencer walks 13 rows of 14 cycles (13 terms and the cross term);
per chroma component one pass of 7 rows of 8 cycles. The outer multiply keeps
up because one row's results drain before the next row ends: 12 luma results
in 14 cycles and 8 chroma results in 8 cycles. At the change from luma to Cb
the last luma row leaves LANES results, so the sequencer waits LANES - 8
cycles before the first Cb row.

.. code-block:: text

   cycles per CTU = ceil(24 / LANES) x 25 x 182 + (LANES - 8) + 2 x 56 + fill

============  ======  =========  =================================
LANES         passes  cycles     against the 4K120 budget (17,300)
============  ======  =========  =================================
12            2       9,216      53%
8             3       13,762     80%
============  ======  =========  =================================

LANES of 9 to 11 needs three passes, as 8 does, so only 8 and 12 are built.
CTUs run back to back when the next CTU is already in the store. The gather
adds at most 6,000 cycles before the first CTU of a picture. The throughput
figure is the mean over the four CTUs of one picture, from the first beat of
its first CTU to its last record.

Pipeline
--------

The period is 943 ps. The SS corner, 5% derate and 28 ps of setup
uncertainty leave about 200 ps of logic per stage after the flop's own delay.
The SRAMs have only a typical view and carry 10% derate, and a read takes
about 218 ps, so every SRAM output is registered before use.

==========================================  =======================================
path                                        stages
==========================================  =======================================
statistics SRAM read to word register,      2
then 12:1 term select
term broadcast to the lanes                 1, one register copy per group of four
                                            lanes, kept apart in synthesis
table SRAM read to row register, then       2
per-lane candidate select
lane multiply (partial products and         2
compression, then the final add)
lane accumulate (32-bit add with feedback   1
and clear mux)
outer multiply, exponent shift, cost add    3
decision compare                            one 64-bit compare level per cycle
==========================================  =======================================

One candidate's row results are at least 8 cycles apart, so the three-cycle
cost update never reads a cost that is still being written.

Clocks and resets
-----------------

=========  ========  ========================================================
clock      period    use
=========  ========  ========================================================
core_clk   943 ps    everything but the AXI4-Lite slave and the pass-through
cfg_clk    1,886 ps  AXI4-Lite slave; core_clk divided by two from the same
                     source, rising edges aligned, timed as synchronous
fab_clk    1,250 ps  the pass-through and its reset synchronizer only,
                     asynchronous to the other two
=========  ========  ========================================================

fab_clk may stop; only the pass-through and its reset use it.

In shift mode all three clock ports are driven at 5.0 ns from one tester
source and timed together.

ASAP7's scan flops have no asynchronous reset, so every register is reset
synchronously. Each reset input (``core_rst_n``, ``cfg_rst_n``,
``fab_rst_n``, active low, asynchronous) passes through a two-flop
synchronizer in its own domain. The synchronized reset rises on the second or
third rising edge of the domain's clock after the input falls, and falls on
the second or third edge after it rises. It is a plain data input to the rest
of the domain. Every clock-gate enable is ORed with the domain's synchronized
reset, so a reset reaches every register even while its group is idle.

===========  =======================  ============================================
reset        minimum length           what a reset of this domain alone does
===========  =======================  ============================================
core_rst_n   16 core_clk cycles       clears every core register: ingest (a
                                      partial packet is dropped), sequencer,
                                      lanes, costs, decision and its output
                                      buffer, previous-choice state, registers,
                                      rate terms, commit latch, ring pointer,
                                      stored count and sticky bits; the window
                                      opens. SRAM contents are kept. The AXI
                                      slave keeps running (interface
                                      specification, Resets).
cfg_rst_n    8 cfg_clk cycles         clears the AXI slave. An access already
                                      passed to the core completes there, and
                                      its response is dropped.
fab_rst_n    8 fab_clk cycles         clears both pass-through stages. Words
                                      that arrive during the reset are dropped.
===========  =======================  ============================================

The core minimum covers the synchronizer (up to 3 cycles), one cycle of
synchronized reset that clears every register, and two cfg_clk edges (4 core
cycles) so that the AXI slave sees the core reset. The other two minimums
leave the same margin. All three resets may be asserted together in any
order.

Port windows, counted in cycles of the port's clock from the reset input's
edges, are in the interface specification.

Floorplan
---------

The outline is a 2:1 rectangle, long side east-west, sized for 52% starting
utilization (standard cells and SRAMs over the core area). The SRAMs take
13,691 um2:

===============================  =====  ================  ==========
macro                            count  size (um)         area (um2)
===============================  =====  ================  ==========
fakeram7_256x256 (statistics)    2      33.25 x 84.0      5,586
fakeram_256x128 (table, luma)    5      16.72 x 84.0      7,022
fakeram7_128x64 (chroma, fixed,  3      16.72 x 21.6      1,083
class map)
===============================  =====  ================  ==========

The plan's first estimate was about 8,000 um2 of standard cells, which gave a
core of (8,000 + 13,691) / 0.52 = 41,700 um2, about 290 x 145 um.

The outline is now fixed from the netlist of the frozen RTL (12 lanes, 40,350
cells, 6,842 um2 of standard cells before scan):

=====================  ===============================================  ===============
quantity               derivation                                       value
=====================  ===============================================  ===============
core area              (6,842 + 13,692) / 0.52                          39,488 um2
core height            sqrt(39,488 / 2), rounded to whole rows of       140.400 um
                       0.270 um                                         (520 rows)
core width             twice the height, rounded to whole sites of      280.800 um
                       0.054 um                                         (5,200 sites)
core                   280.800 x 140.400 um                             39,424 um2,
                                                                        52.1%
core margin            8 rows on every side, room for the pin channels  2.160 um
                       and the grid's outer straps
die                    285.120 x 144.720 um                             41,263 um2
=====================  ===============================================  ===============

Scan flops, the scan enable tree and placement repair raise the placed
utilization to about 56%, and the clock trees and hold repair take the routed
cell area to about 10,200 um2.

The SRAMs are 84 um tall, so two never stand above one another. Their pins
are all on one edge, on M4, with M1 to M4 blocked over them. The statistics
pair stands along the south edge in the west third with its pins facing west
towards the ingest. The four table SRAMs and the stored-luma SRAM stand along
the south edge in the centre with their pins facing the lanes. The three small
SRAMs stand stacked in one column at the east end of the south row
(3 x 21.6 um fits in 84 um), so the south row takes about 240 of the 290 um.
The lanes, the outer multiply and the costs sit between and above the two
south groups, and the decision logic lies near the east edge and the
decision pins.

The band of about 60 um between the south SRAM tops (84 um) and the north
edge (145 um) stays free of macros from west to east for the 512-bit
pass-through bus. Its first stage is fenced within 15 um of the west edge and
its second within 15 um of the east edge, so the 290 um crossing gets a whole
fab_clk cycle and each port path is short. Pin edges get channels of at least
12 um and narrow channels get soft blockages.

=========  ======================================================  ==========
edge       ports                                                   layers
=========  ======================================================  ==========
west       statistics in (259), pass-through in (513)              M4, M6
east       decision out (66), pass-through out (513)               M4, M6
north      AXI4-Lite (114), clocks, resets, scan_en, scan (48)     M5, M7
=========  ======================================================  ==========

M6 pins stand only between reserved tracks.

Manufacturability rules
~~~~~~~~~~~~~~~~~~~~~~~

The product's rules restrict the installed kit and are applied by script at
build time:

* Clock trunks, from each root to the last buffer level, are routed on M6 and
  M7 with a non-default rule; leaf nets stay below M6.
* Every cell with five or more signal pins, scan flops included, gets one
  site of placement padding on each side. Almost every flop is padded, so the
  lanes, accumulators and unpack registers place much denser than 52%
  suggests.
* Every fourth M6 and M7 track is reserved for chip routing across the block
  and carries no block shape.

Power and clock trees
---------------------

Signals use M1 to M7. The grid has M1 and M2 followpins, straps on M8 and M9,
and via stacks down to M2 that stand between reserved tracks, with extra M5
straps only where the static drop needs them. Straps on M6 and M7 are ruled
out because a strap wider than the minimum needs more room than the 0.224 um
between two reserved tracks. The block's supply pins are its M9 straps.
Static drop is held to 2.5% per rail at the typical corner, with SRAM powers
of 4 mW for a 256x256, 2.5 mW for a 256x128 and 1 mW for a 128x64.

The core tree targets 80 ps of skew and 350 ps of insertion delay over the
registers, and the SRAM clock pins join the register tree. Each SRAM is clocked
ahead of the registers' mean arrival, through a buffer of its own fed from
higher up the tree. Its inputs need 50 ps of hold at every corner, and before
any repair the worst of them missed hold by 21 ps at FF with the SRAMs on the
mean. The tree stage aims at a lead of 50 ps at SS on placement estimates,
and on the routed layout the lead must lie between 40 and 100 ps at SS. Below
40 ps (about 24 ps at FF) the worst input falls under the 5 ps hold margin
again, and above 100 ps the inputs' setup slack, over 300 ps at SS with no
lead, would drop under 200 ps. The read paths gain the same time. The lead is
not counted into the skew figure. The cfg_clk tree is built separately
and its insertion delay is matched to core_clk's so that the paths between
them hold. Clock gates (ICGx1, SE on ``scan_en``) gate every register group
with an enable: lanes, costs, ingest, table and set registers, pass-through
data stages and configuration registers. Flops and clock buffers are LVT, and
SLVT is used only where a path needs it, at most 28% of cells.

Hold repair aims 5 ps past the 8 ps hold uncertainty. On one layout the
flow's own hold slack read 2.2 ps better than the sign-off command's at FF
(r05 against r06), and the rest is left for flat timing of the block in its
parent. The kit's delay cells (HB1xp67 to HB4xp67) are barred with the other
narrow cells and are allowed for hold repair alone, where one of them does the
work of several small buffers.

Scan
----

Every register becomes a scan flop after the floorplan and is stitched into 24
chains by location after a first global placement, with lengths that differ
by at most one. Chains are ordered by clock domain, and a chain that crosses
from one domain to another gets a lockup latch. No chain ends on a
synchronizer's first stage. Once the clock trees are built, the chains are
stitched again with the same lengths and rules in the order of the tree: leaf
groups (the registers under one clock gate, or under one buffer of the level
above the leaves) follow each other by distance, the leaves of a group go
from the latest clock arrival to the earliest, and the flops of a leaf follow
the nearest neighbour. Stitched by location alone, 8,591 of the 14,167 scan
hops crossed between clock-gate branches, whose arrivals differ by up to the
tree's skew, and those hops took about 9,600 of the 14,051 hold buffers. The scan ports stand in the RTL with
``scan_out`` tied low and are rewired by the stitch. The flow's constraints
leave ``scan_en`` free, because a clock gate whose SE is held at 1 passes no
edge in the timer and the shift paths behind it would get no hold repair; the
sign-off modes hold it by case analysis (``func`` at 0, ``shift`` at 1).

Verification
------------

A reference model in Python computes each CTU's 24 luma, 8 Cb and 8 Cr costs
and the record bit for bit, with the masks, the ring and the previous-choice
state. The self-checking testbench is written from this specification and
runs under the sign-off command in Verilator: directed CTUs, random CTU
streams with back-pressure, AXI traffic in mid-stream, each reset alone and
all together at their minimum length, and the sustained workload that prints
the throughput figure and gives the activity for power. The RTL asserts the
8-cycle decision bound and that no holding register is overwritten before it
drains, and the testbench asserts the two-cycle pass-through latency.

8K60 grade
----------

Release 1.2 is a speed grade of release 1.1 for an encoder that runs one
engine at 8K and 60 pictures a second. It has release 1.1's function, RTL and
register map, the same ten SRAMs, the same outline and the same pins, so it
drops into release 1.1's place in the chip floorplan and its wires. The clock
tree is new, so the top balances its clock to the grade's own arrival (see
Port budgets below). The layout is synthesized again from release 1.1's RTL
and closed at a core period of 855 ps (1.17 GHz) at SS, 0.63 V and 100 C.
Releases 1.0 and 1.1 keep their layouts.

Throughput
~~~~~~~~~~

An 8K picture (7680 x 4320) holds 60 x 34 = 2,040 CTUs of 128x128, the last
row cut short. At 60 pictures a second one engine decides 122,400 CTUs a
second:

============================  ==========================================  ==========
quantity                      derivation                                  value
============================  ==========================================  ==========
CTUs a second                 2,040 x 60                                  122,400
cycles a CTU at 855 ps        1 / (0.855 ns x 122,400), rounded down      9,555
sustained workload            measured by the testbench (r20)             9,496
back to back                  2 x 25 x 182 + 4 + 2 x 56                   9,216
margin                        9,555 - 9,496                               59 cycles
============================  ==========================================  ==========

The function already meets 8K60 at 12 lanes, so the grade changes the clock
and nothing in the pipeline or the lane count. The margin is 0.6%, so any RTL
change that closure needs must keep the workload's figure within 9,555.

Clocks
~~~~~~

=========  ========  ========================================================
clock      period    change from release 1.1
=========  ========  ========================================================
core_clk   855 ps    88 ps shorter
cfg_clk    1,710 ps  still core_clk divided by two, rising edges aligned
fab_clk    1,250 ps  none
=========  ========  ========================================================

Uncertainty (28, 57 and 38 ps setup, 8 ps hold), derates and the 5.0 ns shift
clocks are release 1.0's. The decision bound of 8 core cycles from the last
Cr cost update to the record's entry into the output buffer is 6.84 ns at the
grade's clock, against 7.54 ns in release 1.1. The bound is counted in cycles,
so it holds as before.

Port budgets
~~~~~~~~~~~~

The port budgets stay as they are in the interface specification (statistics
380 ps, decision 470 ps, AXI4-Lite 1,040 ps, pass-through 560 ps). A budget is
the time that the outside takes, and the outside does not get faster: the
pins, the top-level wire to them and the neighbouring blocks' registers stay
where they are. A budget scaled with the period would give the top less time
than it has now. The whole cut in period therefore comes out of the block's
side, 88 ps on core_clk and 176 ps on cfg_clk, whose period is twice as long:

==========  ======  ===============  ===============  =========================
interface   budget  block's side in  block's side in  block's side less 28 ps
                    release 1.1      the grade        of uncertainty
==========  ======  ===============  ===============  =========================
stat_*      380 ps  563 ps           475 ps           447 ps
dec_*       470 ps  473 ps           385 ps           357 ps
axi_*       1,040   846 ps           670 ps           613 ps (57 ps on cfg_clk)
pt_*        560 ps  690 ps           690 ps           652 ps (38 ps on fab_clk)
==========  ======  ===============  ===============  =========================

The budgets count from the mean clock arrival at the registers of the port's
clock, while each path is timed at its own register. A capture register whose
clock comes early, or a launch register whose clock comes late, has less than
the table gives (release 1.0's earliest core register was 32 ps before the
mean at SS). The sign-off command checks skew at the port registers, and the
flow reports the offset of the registers on the named paths below.

The grade's clock tree is new, so its mean arrival differs from release 1.1's,
and the integration notes give the grade's own figure at SS, TT and FF, taken
from the grade's hand-off views, for the top to balance to.

Power
~~~~~

Dynamic power grows with the clock. The SRAM powers for the static drop are
scaled by 943 / 855 = 1.103, to 4.42 mW for a 256x256, 2.76 mW for a 256x128
and 1.10 mW for a 128x64. Release 1.1 read 2.08% and 1.94% of drop on its
rails (r06, same grid) at 72.8 mW on the workload. Scaled by the clock alone
that is about 2.3% at some 80 mW, and 2.5% allows about 87 mW in the same
pattern of current, so closure has about 7 mW for the cells it adds and for
SLVT leakage. The drop came out higher than that estimate in the pin channels
between the table SRAMs, where the logic next to the SRAM pins draws its
current through the M5 straps that also feed the SRAMs (3.6% of ground drop on
the grade's first layouts). The grade's grid therefore has a second set of M5
straps at the same 10.24 um pitch, 2.56 um east of the first and starting with
ground, so every net has two straps a period. The M9 straps still stand over
M5 straps of their own net, and every strap stays on the middle free track of
a reservation period.

What stays
~~~~~~~~~~

* Outline (285.12 x 144.72 um), SRAM row, pass-through band and fences, pin
  sides, pin order and pin places, and the power grid but for the second M5
  set.
* 24 scan chains stitched by the same rules, lockup latches between domains.
* The register map, the interface and the function, bit for bit, with the
  testbench, its cases and the reference model as they stand for release 1.1.
* The own targets: core skew at most 80 ps and insertion at most 350 ps at SS,
  SLVT at most 28% of cells, at least 90% of trunk wire on M6 and M7, no shape
  on a reserved track and no padding violation.
* The ID register reads release 1.1's value, because the RTL is release 1.1's.

Closure
~~~~~~~

Release 1.1's layout met 943 ps with 35.6 ps to spare (r20). Scaled to 855 ps
without any change, about 52 ps would be missing on its worst path. The grade
is synthesized for its own clock and placed from the start, and four known
causes are fixed in its flow, each measured at global placement and at
sign-off:

1. The ``u_cost`` and ``u_cand_table`` clock gates stack at their registers'
   common centre, which made the worst global-route hot spot of release 1.0
   (44 edges over capacity in one 5.7 um bin). Padding of a few sites would
   not move them out of that bin, because the placer still pulls each gate to
   the middle of its registers. The grade's tree stage instead copies a gate
   whose registers spread wider than 25 um, one copy per 25 um, and puts each
   copy at the register nearest the middle of its group. These gates keep
   their places while the trees are built. A gate with registers in the SRAM
   channels stays single, so no gate or root buffer stands in a channel.
2. Hold repair turned shared input port buffers into delay cells
   (``stat_valid`` lost 58 ps of setup to one). The grade keeps the buffers of
   input ports with more than one load out of hold repair, so the delay goes
   to the failing load alone.
3. Release 1.1 used SLVT for 2% of its cells. The grade lets setup repair
   swap thresholds on the critical paths, within the 28% cap, which the flow
   counts after every repair. Hold repair runs after each setup repair, so a
   register made faster by a swap gets its hold checked again.
4. Three paths are short at 855 ps: ``stat_valid`` into the ingest's ready
   register (+50.8 ps at 943 ps, 58 ps of it lost to the delay cell of item
   2), ``dec_ready`` into the output buffer's clock gate (+88.2 ps) and the
   gain's saturation compare in ``u_decision``, from ``running_min`` through
   the 64-bit compare (+35.6 ps in the ECO). The record enters its buffer 4
   cycles after the last Cr cost update, so the 8-cycle bound leaves room for
   one more register stage on the compare if placement does not close it.
   The flag feeds only the record, not ``running_min``, so a stage there is in
   no loop. Such a stage would be a patch on release 1.1's RTL. The locked
   testbench checks every record against the reference model at the ports,
   the RTL asserts the 8-cycle bound, and the sign-off command proves the
   grade's netlist against the patched RTL and runs the mutant check on it.
   The ID register would still read release 1.1's value.

``dec_ready`` had 88.2 ps at 943 ps, so it has almost nothing left at 855 ps
and none of the fixes above is aimed at it. Its capture point is the enable of
the output buffer's clock gate, whose clock pin is ahead of the registers by
the subtree below it. It is read at global placement and after the tree, and
if it misses there, the gate's place and the depth of its subtree are the
first things to change.

The screen above took 88 ps off release 1.1's slacks. It is not used to find
further short paths, because cfg_clk paths lose 176 ps. The grade is
synthesized and placed at its own clocks, so every endpoint is timed at 855,
1,710 and 1,250 ps from the first placement on.

ECO-ready base
--------------

Release 1.3 is release 1.2's layout made ready for changes of metal alone. A
fault found once the masks exist would otherwise need a new set of every mask,
because releases 1.0 to 1.2 hold no spare cell. Their ID register also reads
0x01 in all three, because the version field is a constant that synthesis
folds into the read logic. Release 1.3 keeps release 1.2's function, timing
targets, outline, pins, SRAMs, port budgets and own targets, and adds spare
cell groups and a revision field built from tie cells. The next release is
planned as a metal-only ECO on it, so the spares are chosen now for the
changes that ECO may have to make. Releases 1.0, 1.1 and 1.2 keep their
layouts.

Change classes
~~~~~~~~~~~~~~

The spares are sized for four kinds of change:

=====================  ==========================================  ==============================
change                 example in this design                      cells it takes
=====================  ==========================================  ==============================
next-state logic of a  a record field's select or a saturation     up to about ten gates: NAND2,
register, up to about  term in ``u_decision``'s record logic       NOR2, AOI21/OAI21,
ten gates                                                          AOI22/OAI22, XOR2/XNOR2,
                                                                   inverters, from one or two
                                                                   groups
new register under an  a new STATUS bit, or a record bit under     one spare flop, its clock
existing clock gate    the output buffer's gate                    moved onto the gate's leaf
                                                                   net, a few gates for its next
                                                                   state, one or two hold delay
                                                                   cells
changed read path in   a new readable bit or a changed field in    AOI22/OAI22 as a 2:1 select,
``alf_regs``           the read multiplexer                        NAND2/NOR2, inverters
revision bump          ID[15:8] to the next release                none: each changed bit moves
                                                                   from one tie cell to the
                                                                   other
=====================  ==========================================  ==============================

The record's 64 bits and the register map's fields are all in use, so a new
register reaches the ports only through an existing bit's path, and a metal
change adds no pin. A new register under the output buffer's gate needs the most hold delay. The
gate's registers are clocked about 50 ps after the registers' mean, and on one
grade layout (r23) a record bit there needed two HB2xp67 cells, 94 ps, on its
D pin. A metal-only change adds no cell, so the delay must come from the
spares: each group holds two HB2xp67, and the trial change below closes such a
bit with them.

Spare groups
~~~~~~~~~~~~

Every group holds the same cells:

==============  ================  =====  ==================================
kind            cell              count  note
==============  ================  =====  ==================================
inverter        INVx1             2
buffer          BUFx2             1
NAND2           NAND2x1           2
NOR2            NOR2x1            2
AOI21, OAI21    AOI21x1, OAI21x1  1, 1   3 inputs
AOI22, OAI22    AOI22x1, OAI22x1  1, 1   4 inputs, padded
XOR2, XNOR2     XOR2x1, XNOR2x1   1, 1
hold delay      HB2xp67           2      two gave 94 ps in r23
flip-flop       SDFHx1            2      the functional registers' scan
                                         flop, padded
tie cells       TIELOx1, TIEHIx1  1, 1   tie every input of the group
==============  ================  =====  ==================================

That is 17 spares and 2 tie cells, all LVT like the functional flops and the
cells that synthesis maps first, so they do not count against the SLVT share. A group stands in two abutting rows, 4.5
and 4.6 um long, with the padded cells inside the group and unpadded cells at
the ends, so the padding rule holds without any other cell's help. The placer
keeps the padding of two padded cells apart too, so they stand two sites
apart, and a padded cell stands one site from an unpadded one. The padding
rule counts signal pins, so the AOI22, the OAI22 and the flops (five signal
pins each) are padded like every other cell with five or more. The tie-low
cell drives the 22 inputs of the first row, the tie-high cell the 11 of the
second.

The stages run in this order: global placement, the spare stage, the scan
stitch, detailed placement, the trees and the chain order. Groups are placed
after global placement, when the registers have their places. A register may
use any group within 25 um (Manhattan, from the register's centre to the
group's outline) of it, which keeps a spare's new wires to M2 to M4 over a few
gcells. Spares may stand anywhere in the core but in an SRAM halo, an SRAM pin
channel or a pass-through fence. An SRAM's pin channel here is all of the row
west of its pin edge up to the next SRAM or the core's edge, from the bottom
of the core to the top of the SRAM row, which takes in the 12 um channel and
the sliver of lane gap beside it. A register in a pin channel is not counted,
since no group may stand there, and neither is one that global placement left
over an SRAM, because legalization moves it into the channel.

The stage lays a 5 um lattice over the core and keeps the points where a whole
group fits on free sites. It then picks points one by one, each time the one
whose group reaches the most registers still without a group within 21 um,
until every counted register has one, and it fails if any register is left.
The 4 um kept back is for the registers that detailed placement still moves.
On the grade's own global placement this gave 39 groups for 14,090 registers,
741 cells or 1.41% of the placed cells (a prototype of the stage, before
release 1.3's figures in the run records). The specification allows 0.5% to
3%, and spares count in the cell figure. A group needs about 2.5 um2, which the
placer must find beside it. The greedy pick lands in the densest register
clusters (lanes, accumulators and the statistics unpack registers), where the
padding already packs cells, so the run records give the bin density,
global-route overflow and the named paths with and without spares.

Every register has one group within reach, and a second group is mostly 25 to
45 um away. A change of ten gates fits one group (twelve logic gates), and a
larger one takes gates from the next group at the cost of longer wires.

How spares are held
~~~~~~~~~~~~~~~~~~~

The logic spares' inputs are tied through the group's own tie cells, their
outputs are open, and they and the tie cells carry ``dont_touch``. A flop with
a tied clock would be an unclocked register, which the flow's constraint
check and the sign-off command's constrained check both fail, and a flop with
``dont_touch`` stops the tree builder. Spare flops are therefore left free of
``dont_touch``, have their D pins tied and their clocks on the root net of the
clock that most registers within the group's reach use when they are created:
``core_clk`` over the band, ``cfg_clk`` beside the AXI registers. The tree
builder then hangs them on the nearest ungated leaf of that clock. The
scan stitch takes the spare flops into the 24 chains like any other scan
flop, so the chains keep their balance within one flop, and a change that
uses a spare flop leaves it in its chain.

Spares, their tie cells and the revision cells carry a name prefix
(``spare_`` for the groups, ``rev_tie_`` for the revision cells) and the
placement status FIXED, the spares from their creation and the revision
cells from the spare stage on, where they are moved beside their readers. The
flow's
clean-ups skip both: the scan stitch removes tie cells that drive nothing,
which would take the idle half of every revision pair, and the chain order
removes buffers that drive nothing, which would take every spare buffer. No
stage after their creation moves, resizes or removes a spare. The spare check
reads the final layout and fails on a missing or resized spare.

Revision field
~~~~~~~~~~~~~~

ID[15:8] holds the release, major in [15:12] and minor in [11:8]. Release 1.3
reads 0x13, so the whole ID register reads 0xA1F0130C. Releases 1.0 to 1.2
read 0x01 in the field, as released (0xA1F0010C).

Each bit comes from an ``alf_rev_bit`` wrapper, a module in a file of its own
that holds a tie-high and a tie-low cell side by side. The bit's net is on
the cell that gives its value, and the other cell's output is open. A change
of the bit moves the net from one cell's output pin to the other's. The pins
are M1 shapes inside the cells, which the router reaches with a V1 via from
M2, so the change lies on V1 and M2, with M1 only where the router adds a
patch at the pin. The two cells abut, so the bit's M2 wire can reach either
pin within the pair's own width. Synthesis keeps both cells and the bit nets
with ``dont_touch``, and stops if a revision cell is missing. Without that it
kept the eight loaded cells and read their nets as signals, but dropped the
idle eight. In the base's netlist each bit net drives one gate of the read
path to ``rsp_rdata`` (an AO32 or an inverter). The layout flow does no
constant propagation, the cells carry ``dont_touch``, and the spare stage
fixes each pair next to the gate that reads its bit. The testbench reads the
ID register, and on a copy with the revision set to 0x12 it failed ("ID reads
a1f0120c"), so the field is checked at RTL and in the gate-level runs. A bump
to 0x14 moves bits 8, 9 and 10, and to 0x20 bits 8, 9, 12 and 13, each on its
own pair. Each
tie cell has a simulation model, as the clock gate has.

Scan chains, equivalence and gate-level runs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With the spare flops in the chains, each chain is about three flops longer than in
release 1.2 and the lengths still differ by at most one. A spare flop that an
ECO moves onto a gated leaf stays in its chain, and its SI then sees a clock
up to 50 ps later than its predecessor's, so the ECO's shift-mode hold is
read by the sign-off command and mended with the group's delay cells. SDFHx1
has no reset, so a spare flop that needs one takes a gate for it. A spare flop shifts
like any other, its D is tied, so its captured value in test is a known 0 in
the inverting chain's sense. In functional mode the spare flops feed nothing
but the next flop's SI, and the logic spares feed nothing, so the equivalence
and gate-level runs see only the added registers with a constant next state.
The revision bits are constants in the RTL and in the netlist, so both
compare as constants.

Hold margin
~~~~~~~~~~~

The grade's repair aims 8 ps past the hold uncertainty, because the flow's own
hold reading at input ports was about 4 ps better than the sign-off command's.
The base keeps 8 ps unless its mended reading is shown to agree with the
sign-off command's (see the run record on the hold reading).

Output buffer's clock gate
~~~~~~~~~~~~~~~~~~~~~~~~~~

The grade's worst setup path (+51.0 ps at SS, r26) runs from ``dec_ready`` to
the enable of the output buffer's clock gate (``u_decision.u_out_gate``). The
gate is a sink of the core tree at leaf level (on a leaf buffer of its own in
r26, shared with four other sinks in release 1.3), and its gated clock drives
a subtree of one buffer level (r26) or two (release 1.3) that clocks the
output buffer's registers. The tree builder balances
those registers against the rest, so the gate's clock pin comes ahead of the
registers' mean arrival by the delay of its own subtree: 45 ps at SS in r26,
61 ps in release 1.3 (r30). Every
picosecond of that lead comes off the ``dec_ready`` path. Later layouts, this
one and the metal-only ECO's among them, keep the gate at leaf level with at
most two buffer levels below it, and its lead within 65 ps at SS. The flow
reports the path and the gate's offset from the mean at global placement,
after global route and on the final layout (``make base_named_paths``). A
metal-only ECO does not change the tree, so it keeps the lead that the base
has, and any gate it adds on the ``dec_ready`` path comes off the path's
slack (+31.6 ps at sign-off on release 1.3, r30).

Trial change
~~~~~~~~~~~~

Before release, a scratch copy of the final layout takes a trial metal-only
change, which is recorded and never released: one revision bit moves to its
other tie cell, one spare gate of each kind is wired to the nets beside it,
and one spare flop, with hold delay from the spares, joins a record bit's path
under the output buffer's gate. Only the touched nets are routed, with every
other wire held, and the sign-off command's frozen check compares the result
with the base, layer by layer. On release 1.3's layout (r29) every kind was
reached and routed from one group, the new flop closed hold with one of the
group's two HB2xp67, and nothing from V5 up changed. A touched net is routed
again whole, so its old wire on M4 and M5 goes too, and a spare taken off its
ties makes the group's tie nets touched nets as well.

Metal-only change (release 1.4)
-------------------------------

Release 1.4 adds ERROR bit 5, set by an access to an unmapped address (the
interface specification's Unmapped accesses section), and sets the release
field to 0x14. It is built as a change of metal alone on release 1.3's routed
layout: no cell is added, removed, moved or resized, and the base layers stay
as they are. Releases 1.0 to 1.3 are unchanged. Figures of release 1.3 below
are from its final layout as r31 rebuilt it, read by the change's own edit
stage (r35) on that layout's extraction.

Function in the RTL
~~~~~~~~~~~~~~~~~~~

``alf_regs`` takes each access from the AXI slave into ``StateDecode``, where
the address is decoded into one ``kind_*`` flag per register and window, and
performs it in ``StateExecute``. ``kind_window`` is the OR of the six window
flags (FIXED, CLASS_MAP, LUMA_SETS, CHROMA_SETS, NEW_LUMA and NEW_CHROMA, the
last only for classes 0 to 24) and ``kind_mapped`` the OR of ``kind_window``
and the five register flags (ID, STATUS, ERROR, COMMIT, RATE).
``register_access`` is high in ``StateExecute`` for every access that is
answered without an SRAM cycle, which is every access but an accepted window
access, so an unmapped access is one of them.

The bit is a sixth error flag on the free-running core clock, like bits 0 to
4, and the ID's release constant goes to 0x14. The flag's next state is

``error_flags[5] <= ~core_reset & ((error_flags[5] & ~clear5) | set5)``

with ``set5 = register_access & ~kind_mapped`` and ``clear5`` the clear enable
that bits 0 to 4 already use (``register_access & access_write & kind_error &
access_wstrb[0]``) ANDed with ``access_wdata[5]``. An unmapped access leaves
``StateExecute`` after one cycle, so ``set5`` is high for one cycle an access.
A cfg reset does not reach ``alf_regs``, so an access already passed to the
core still sets the bit.

The read term does not go through the register read multiplexer. That
multiplexer gives RATE priority over ERROR, and the change can only OR a term
in at the response register, so the RTL builds bit 5 of the response the same
way. Inside the response register's gated clock block (its gate opens on every
load and on core reset) it takes

``rsp_rdata[5] <= old_rdata5 | (kind_error & ~access_write & error_flags[5])``

where ``old_rdata5`` is release 1.3's D of the bit, reset included. The changed
netlist ORs the term into the same flop's D behind the same gate, so the two
agree in every state, the gate closed included. They differ from release 1.3
only where ``kind_error`` is set, which no other decode shares in a reachable
state, and in the first cycle of a core reset. A core reset lasts at least 16
core cycles (Clocks and resets) and clears ``kind_error`` and the flag at its
first edge, so the register is 0 again from the second cycle, and it is never
read without ``rsp_valid``, which is low during the reset. The equivalence
check starts from any matching state, which is why the RTL takes the term in
this form.

Cone in release 1.3's netlist
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each term of the change already exists as a net of release 1.3's final
netlist. ``eco/metal/edits.py`` finds them by evaluating every net on 512
random register states, with the decode flops and the reset mostly low,
against the RTL's expression of the term. That is a search and no proof. The
edited netlist is proved equal to the resynthesis of the patched RTL before
any routing, which settles every net in every state. Of the nets that give a
term, the script takes one whose wire stays on M5 or below, preferring M3 or
below and then the nearest. A new pin on a kept wire can be tapped on any of
the wire's layers, and a tap from V5 up would change a mask that the change
must leave alone (see Mappings tried). Names are the layout's.

======================================  ===========  ================================  ========
term                                    net          driver                            top wire
======================================  ===========  ================================  ========
``register_access``, inverted           ``_16793_``  INVx1 ``_43379_``                 M5
``kind_window``                         ``_16475_``  OR4x1 ``_43061_``                 M5
no register flag, ``~(kind_id |         ``_16548_``  AND5x1 ``_43134_`` on the five    M3
kind_status | kind_error |                           flags' QN
kind_commit | kind_rate)``
clear enable of bits 0 to 4             ``_19894_``  INVx1 ``_46480_``                 M3
``access_wdata[5]``, inverted           ``_01193_``  the flop's QN                     M4
``core_reset``                          ``net5354``  INVx1 ``rebuffer5354``, a copy    M3
                                                     of the reset tree by the group
``kind_error``                          ``_17120_``  INVx1 ``_43706_``                 M4
``access_write``, inverted              ``_16494_``  INVx1 ``_43080_``                 M2
``rsp_rdata[5]`` D                      ``_17319_``  INVx1 ``_43905_``                 M3
======================================  ===========  ================================  ========

``kind_mapped`` has no net of its own. ``access_reject``'s AO21 ANDs the
inverted window OR (``_16476_``) with ``_16548_``, which is ``~kind_mapped``,
but only inside the cell. The change therefore builds the set term from
``_16793_``, ``_16475_`` and ``_16548_``.

Spares and revision pairs
~~~~~~~~~~~~~~~~~~~~~~~~~

Spare groups are numbered as the base's spare stage placed them (the ECO-ready
base section). The next state takes six gates and a flop of group 17 (centre
at 212.6, 104.8 um), whose centre is 7.6 um from ``error_flags[3]`` and whose
flops share that flag's clock leaf. The read term takes four gates of group
27 (237.5, 125.4 um), 9.2 um from ``rsp_rdata[5]``. The two centres are 45.5 um
apart, so ``error_unmapped`` carries the bit across.

=========================  ==============================================  ===========================
spare                      function                                        output net
=========================  ==============================================  ===========================
``spare_g17_inv_0``        the bit, from the flop's QN                     ``eco14_error_unmapped``
``spare_g17_inv_1``        ``access_wdata[5]`` from ``_01193_``            ``eco14_wdata5``
``spare_g17_nand2_0``      ``~clear5 = NAND(_19894_, wdata5)``             ``eco14_clear5_n``
``spare_g17_nor2_0``       ``register_access & ~kind_window =              ``eco14_set5_part``
                           NOR(_16793_, _16475_)``
``spare_g17_aoi22_0``      ``~(error_unmapped & ~clear5 |                  ``eco14_error5_next_n``
                           set5_part & _16548_)``
``spare_g17_nor2_1``       ``NOR(net5354, error5_next_n)``                 ``eco14_error5_next``
``spare_g17_flop_0``       the bit, D from ``eco14_error5_next``           ``spare_g17_flop_0_QN``
``spare_g27_nand2_0``      ``NAND(_17120_, error_unmapped)``               ``eco14_read5_n``
``spare_g27_inv_0``        ``kind_error & error_unmapped``                 ``eco14_read5``
``spare_g27_aoi21_0``      ``~(read5 & _16494_ | _17319_)``                ``eco14_rsp_rdata5_next_n``
``spare_g27_inv_1``        release 1.3's D or the read term                ``eco14_rsp_rdata5_next``
=========================  ==============================================  ===========================

The last inverter gives ``_17319_ | (kind_error & error_unmapped &
~access_write)``, release 1.3's D ORed with the read term, and drives
``rsp_rdata[5]``'s D. ``_17319_`` leaves the flop's D for the AOI21's B.

The release field goes from 0x13 to 0x14, so three revision pairs change. Bits
8 and 9 move from their TIEHIx1 to their TIELOx1, and bit 10 from its TIELOx1
to its TIEHIx1. The pairs stand at 212.8, 115.6 um (bit 8), 213.2, 115.8 um
(bit 9) and 213.9, 116.1 um (bit 10). Each bit net moves to the other cell of
its pair, and the idle cell's own one-pin net moves to the cell that gives the
bit up, so each pair keeps one loaded and one idle output.

Spare flop
~~~~~~~~~~

``spare_g17_flop_0`` (SDFHx1) is already clocked from
``clknet_leaf_156_core_clk``, the ungated leaf that clocks ``error_flags[0]``,
``[1]``, ``[3]`` and ``[4]``. The bit updates on every cycle like the other
flags, so it needs no gate, and keeping the leaf leaves every clock net
untouched. Like every scan flop of the block it has no asynchronous reset.
Core reset comes in through the last NOR2. The flop's scan input stays on
``spare_g17_flop_1_QN`` and its output on its chain net to
``u_cand_table.gathering``, so chain lengths and order do not change. Its
output net gains the inverter's input, and its D leaves the group's tie-high
net. The equivalence check holds ``scan_en`` at 0, since the RTL has no scan
path, and pairs the flop with the resynthesized ``u_regs.error_flags[5]``
although the names differ.

Timing of the new paths
~~~~~~~~~~~~~~~~~~~~~~~

Hold is judged at FF against the grade's 8 ps hold margin, beyond the hold
uncertainty of the constraints, and setup at SS, at every pin that the change
touches. The edit stage times each one on release 1.3's extraction, with the
new nets unextracted, and the flow constraints leave ``scan_en`` free, so the
shift paths are timed too. Before routing (r35) every pin met both with room.

====================================  ==========  ========  ==========================================
pin                                   setup SS    hold FF   worst hold path
====================================  ==========  ========  ==========================================
``spare_g17_flop_0/D``                273.4 ps    46.5 ps   the flop's own loop
``spare_g17_flop_0/SI``               740.9       14.9      chain, from ``spare_g17_flop_1``
``u_cand_table.gathering/SI``         730.0       18.3      chain, from the bit's flop
``u_regs.rsp_rdata[5]/D``             55.4        58.6      release 1.3's own D cone
``spare_g17_nor2_1/A`` (reset)        583.4       58.5      core reset
``spare_g27_aoi21_0/A2``              441.1       113.3     ``access_write``
====================================  ==========  ========  ==========================================

The response register is clocked behind its gate, later than the ungated
leaf, and the new AOI21 and inverter add to its D cone, so its setup is the
figure to watch once wired. Where a pin misses hold, the edit stage puts the
nearest free HB2xp67 of the spare groups in front of it, one at a time, and no
other cell. Each delay cell adds one new net. None was needed. The sign-off
run times the routed change at SS, TT and FF in both modes.

Nets that change
~~~~~~~~~~~~~~~~

Nets that only gain a pin keep their wire, and only the new connection is
routed: ``_16793_``, ``_16475_``, ``_16548_``, ``_19894_``, ``_01193_``,
``net5354``, ``_17120_``, ``_16494_`` and ``spare_g17_flop_0_QN``. Nets that lose a
pin lose the wire that served only that pin, back to the nearest branch: the
tie nets ``spare_g17_lo`` (eight gate inputs), ``spare_g17_hi`` (the AOI22's four
inputs and the flop's D) and ``spare_g27_lo`` (seven gate inputs), ``_17319_``
(``rsp_rdata[5]``'s D, which then gains the AOI21's B) and the three revision
bit nets, which also gain the other tie cell. Their old wire lies on M2 and
M3 with V1 and V2 alone. The three idle tie cells' nets move too, with one
pin and no wire. Ten nets are new, one for each gate's output. That makes 29
touched nets, and no clock net among them.

The router keeps a loaded wire and may move it only to make way, so a net
that keeps its wire can change beside a lost pin. The edit stage's own
checks compare every kept wire with release 1.3 and every cut-back wire with
the cut, and allow the router's changes within 1 um of a lost pin alone.

Layers and masks
~~~~~~~~~~~~~~~~

The new connections' guides lie on M2 and M3 first, then up to M5 where the
router leaves markers, and the detailed router's top layer is M5 throughout,
so the masks that can change are M1 to M5 and V1 to V4. A change from V5 up
is a failed mapping, and the frozen check fails it. The goal is M2 and M3 with
V1 and V2, four masks. A new pin on a kept wire may still be tapped on M4 or
M5 where that wire runs, and the record gives wire and vias by layer against
release 1.3.

Mappings tried
~~~~~~~~~~~~~~

The first mapping took ``access_wdata[5]`` from ``_18355_`` and ``access_write``
from ``net1415``, whose wires reach M7 and M6, and ORed the read term in with
one OAI21 on ``_17318_``. The router tapped ``_18355_``'s M6 wire for the new
NAND2 input, with a new V5 via and M5 and M4 stubs, so V5 and M6 changed. The
second, as built, takes both terms inverted from nets whose wire stays low
(``_01193_`` through a spare inverter, and ``_16494_`` into an AOI21 and an
inverter). Its first route still jumped a reset copy to M7 beside the group,
because the detailed router leaves the guides where it must, so its top layer
was then held at M5. Both mappings were proved equal to the patched RTL.

Sign-off targets
~~~~~~~~~~~~~~~~

The change's sign-off configuration uses the grade's locked limits and clocks.
Its equivalence check compares the changed netlist with the resynthesis of the
patched RTL, and its frozen check starts from release 1.3's final layout,
keeping base layers, ports, pins, pin order and outline and leaving V5 to M9
unchanged. The goals are 0 cells added, removed, moved and resized, and at
most 29 nets rerouted (the touched nets above, plus one for each hold delay
cell). The goal counts touched nets, some of which end with no wire.

Low-power revision (release 1.5)
--------------------------------

Release 1.5 is the 8K60 grade's next full-mask revision. It keeps release
1.4's function (ERROR bit 5 included), the grade's clocks, port budgets and
SRAMs, and release 1.4's outline, pins and pin order, so the chip's abstract
stays the same. It holds the block to 64.0 mW on the sustained workload at TT
and 855 ps, 20% below release 1.4's 80.29 mW, and it keeps release 1.3's
spare groups and a revision field in tie pairs (release field 0x15), so it
stays ready for a change of metal alone. Releases 1.0 to 1.4 keep their
layouts.

Where the power goes
~~~~~~~~~~~~~~~~~~~~

The table splits release 1.4's sign-off power (r37, 80.29 mW) by group. It is
written by ``scripts/power/power_table.py`` from the sign-off run's
``power/instances.tsv``, with the registers' clock pins taken from
``scripts/power/clock_pins.tcl``, which repeats the run's power session with
every other pin of the registers and gates held still. The sign-off figure
adds each SRAM's ``macro_mw`` (the specification's static-drop power, 25.94 mW
in all) on top of the instances, so the macro rows carry it separately.
A cell without a unit in its name is counted in the unit of its nearest named
neighbour.

==================================  =========  ===============================================
group                               mW         made of
==================================  =========  ===============================================
SRAM ``macro_mw``                   25.94      2 x 4.42 + 5 x 2.76 + 3 x 1.10, fixed
SRAM clock pins                     31.46      10 x 1.345 pJ a clock edge x 2 x 1.17 GHz
SRAM other pins and leakage         1.44       1.29 of it leakage (128.9 uW a macro)
clock tree buffers                  4.33       1,191 buffers, 10 of them SRAM buffers (0.19)
register clock gates                0.26       356 gates
register clock pins                 4.13       14,306 flops, by their clock pin alone
registers, data and output          4.01       lanes 1.49, pass-through 0.92, costs 0.81
combinational                       7.66       lanes 4.92, top level 1.09, pass-through 0.57
port buffers and repair buffers     0.85
hold cells                          0.19       hold buffers and the kit's delay cells
scan enable tree, spares            0.02
total                               80.29      r37's power_mw
==================================  =========  ===============================================

Leakage is 1.40 mW, 1.29 of it in the SRAMs, 0.077 in LVT cells and 0.030 in
SLVT cells. The SRAM clock pins are the largest part that the design can move:
each macro's view charges 1.345 pJ on every edge of its clock pin whether
``ce_in`` is high or not, and every wrapper takes ``core_clk`` ungated.

Duty on the workload
~~~~~~~~~~~~~~~~~~~~

``make power_duty`` runs the testbench's workload case on release 1.4's RTL
copy at the grade's clocks and counts, from the first core clock edge after
reset to the end of the run, the cycles in which each SRAM's chip enable is
high, those in which it writes, and those in which any of its inputs changes.
That window is the workload as the sign-off command runs it and measures
power_mw over it: 42,820 cycles for four CTUs, boot loads, register accesses
and the gaps between CTUs included, 10,705 cycles a CTU against the 9,496 of
a CTU in a picture's steady state.

==========================  ======  =======  ==========  ==========
SRAM                        ce %    write %  inputs      clock pin
                                             change %    after (mW)
==========================  ======  =======  ==========  ==========
``u_stat_ram0``             44.1    1.08     42.7        1.39
``u_stat_ram1``             44.1    1.08     42.7        1.39
``u_cand_ram0``             67.6    0.60     85.9        2.13
``u_cand_ram1``             19.3    0.19     85.9        0.61
``u_cand_ram2``             67.6    0.60     85.9        2.13
``u_cand_ram3``             19.3    0.19     85.9        0.61
``u_luma_set_ram``          0.93    0.23     2.05        0.03
``u_chroma_set_ram``        0.06    0.01     0.83        0.00
``u_fixed_ram``             2.09    0.11     2.80        0.07
``u_class_map_ram``         2.39    0.26     3.27        0.08
sum                                                      8.41
==========================  ======  =======  ==========  ==========

The statistics bank in use is read in most cycles of a CTU and the other one
is written for 231 beats, so each bank is enabled 44% of the time over the
run. The bank 0 table pair serves 78% of the table reads. The set-store SRAMs
serve only gathers, boot loads and the register window. Their inputs change
far more often than they are enabled, because address and write data are
shared between banks.

In a picture's steady state the statistics banks are enabled about 49.7% of
the cycles each ((9,212 + 231) / 2 of 9,496), the bank 0 table pair about
75.5% and the bank 1 pair about 21.5%, so the ten clock pins would draw about
9.3 mW instead of 8.41, and the rest of the block's switching power rises in
about the share of the cycles that the boot loads and gaps take (11%). By
that reckoning the steady state draws about 2 to 4 mW more than the workload
figure. It is an estimate from the duty figures, not a run: the goal is
judged on the workload as the sign-off command measures it.

Of the 192 register clock gates in the RTL, 106 are enabled in under 1% of
the cycles, and the bits behind them are enabled 25.6% of the time on
average. The netlist holds 356 gates, because the tree stage copies the gates
of ``u_cost`` and ``u_cand_table`` near their registers (the 8K60 grade's
gate copies). Only 157 register bits stand on ungated clocks (synchronizers
and the gates' own control), so there is no large group of rarely loaded
registers left to gate.

Changes and expected savings
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

==========================================  =========  ==========================================
change                                      expected   from
==========================================  =========  ==========================================
clock gate in every SRAM wrapper, enabled   -23.05     31.46 - 8.41 mW of clock pin power
by its chip enable
the gates and the buffers of their          +0.1 to    ten gates and their branch buffers clocked
branches                                    +0.3       in every cycle, output buffers at their
                                                       macro's duty, in place of release 1.4's
                                                       ten SRAM buffers (0.19 mW)
total                                       about -23  57.2 mW expected, 6.8 mW under 64.0
==========================================  =========  ==========================================

Other changes were weighed and left out. Holding an idle SRAM's inputs still
cannot show, because the views charge 0.013 pJ a data pin toggle (about 0.16
mW over every data pin of all ten macros), and the lane and cost registers
are already gated. The hold cells draw 0.19 mW in all, so fewer of them would
save little; they stay where hold needs them. The clock tree buffers (4.33
mW) are sized for the 60 ps slew limit, and a leaner tree would trade skew and
slew for a fraction of that. Leakage in the standard cells is 0.11 mW, too
little to pay for a Vt swap. The expected total leaves a margin of about 6.8
mW for the difference between the new layout and release 1.4's. Every power
figure here rests on the SRAMs' typical views, the only ones the kit has, so
each is an estimate in that sense.

On release 1.5's final layout the sign-off command gives 57.71 mW (r41), 6.29
mW under the goal: the SRAM clock pins draw 8.42 mW against the 8.41 expected,
and the gates with their branch buffers 0.35 mW, against release 1.4's ten
SRAM buffers at 0.19 mW. The run records (r39 and r41) give the table by group
before and after.

SRAM clock gates
~~~~~~~~~~~~~~~~

Each SRAM wrapper gates its macro's clock through ``alf_clock_gate``, with
``enable`` on the wrapper's ``ce`` and ``scan_en`` on the gate's test enable,
and with the gate's reset term tied low, because an SRAM has no reset to pass.
The gate stands behind the wrapper's ports, as the RTL rules ask of every
clock gate. Its latch is open while the clock is low, so the enable that the
macro's ``ce_in`` sees at a rising edge is the one that opens the gate for
that edge. Every access kind raises its wrapper's ``ce`` in the access cycle
(ingest writes, lane reads, the gather's reads of the fixed filters, class
map and stored sets and its writes into the candidate table, boot loads, and
the register block's window reads and new-set writes), so the macro still
takes an edge in every cycle that it is accessed. Between accesses the
macro's output holds its last word instead of going unknown, and nothing
reads it then.

The clock gate proof (``make power_proof``, ``power/proof``) shows this on
release 1.5's whole RTL copy, with ``scan_en`` held at 0 and nothing else
assumed (no reset, any inputs, any start): at each of the ten macros the
clock pin rises at a rising edge of ``core_clk`` exactly when ``ce_in`` was
high before it, and at no other time. It is a k-induction proof of depth 4
with its base case, on the kit gate's behavioural model. Two planted faults
(``make power_proof_faults``) must fail it: the chroma set SRAM's gate enabled
by the gather alone, without the window term, and the statistics gates
always enabled. Release 1.5 holds no SRAM input still, so its macros see the
address, write enable and write data of release 1.4's RTL, whose units it
leaves as they are; the sign-off command's equivalence check compares the
netlist with this RTL.

In scan shift ``scan_en`` opens every gate, so the macros see every edge, as
in release 1.4, and take whatever their chip enables say while the chains
shift: their contents are lost in a scan test, as in release 1.4, and are
loaded again after it (boot load and new sets). In capture and in functional
mode the gates follow the chip enables. A fault on a gate's enable, its
gated clock or the buffer behind it is not tested by scan, because the
macros are black boxes to it.

Each chip enable is a register output or a few gates from registers (one for
the table and set SRAMs, two to three for the statistics banks), and the
gate's clock pin arrives ahead of the registers' mean by the SRAM clock lead
plus the delay of the gate and its output buffer. On release 1.5's final
layout the enables' setup slack at the gates is 201.6 to 477.7 ps at SS and
their hold slack 119.6 to 160.5 ps at FF (``make power_gate_enables``, r41): the enable
is launched by the register tree after the gate's clock edge, so its hold
holds by construction.

Gate branches in the tree
~~~~~~~~~~~~~~~~~~~~~~~~~

The gate cannot drive the macro directly. An ICGx1 on the 25 fF clock pin
would give about 270 ps of slew at SS against the 60 ps limit, and about 130
ps of delay, which would put the macro after the registers instead of 40 to
100 ps ahead of them and reopen the SRAM inputs' hold. So the tree stage, in
a step that only release 1.5's settings turn on (``cts(sram_gates)``), takes
each gate's clock pin off before the tree is built and afterwards builds a
branch for it:

* a drive buffer (BUFx12f) beside the driver of the feed, the tree net that
  puts the macro pin nearest its target, so that the feed carries one more
  buffer input and not the branch's wire; hung on the feeds straight, the
  branches slowed the root net and put 51 ps on the registers' mean
  insertion at SS, which the input ports' budgets paid for;
* a repeater of the same size half way, since the branches run 23 to 215 um
  from the upper tree near the north edge, and one buffer gave 95 ps of slew
  at the far end at SS;
* a small buffer (BUFx4) ahead of the gate's clock pin, so that the branch
  drives only buffer inputs and stays a trunk net on M6 and M7 (a gate's
  clock pin counts as a register sink, and the net that carries one is a
  leaf);
* the gate, and a buffer of the tree's sizes between the gate and its macro,
  whose size is tried with each feed; a pair whose slew at the macro pin at
  SS passes 60 ps is dropped (every BUFx4 pair was), and of the rest the
  pair whose pin arrives nearest the registers' mean less 50 ps at SS, on
  placement estimates, is kept.

The feed comes from the root or the first level of the tree for every
SRAM, since the chain from feed to pin (drive buffer, branch, repeater, feed
buffer, gate, output buffer and their wires) takes roughly 90 to 170 ps at
SS on placement estimates: the root and first-level nets arrive at about 36
and 114 ps, and the target was 206.9 ps. The lead, the
skew and insertion over the registers and the slew at every tree pin are
measured on the routed layout by the own clock checks. With the feed higher
in the tree than release 1.4's SRAM buffers took, the common path that hold
timing may credit is shorter, which adds a few ps of pessimism to the SRAM
inputs' hold; hold repair covers it with its 8 ps margin, and the lead's
lower bound of 40 ps is not changed for it.

Feed buffer, gate and output buffer stand in a row just north of their
SRAM's halo, on the pin side. A row that meets a pass-through fence moves out
of it (the first statistics SRAM's row, by 11 um towards the core's middle),
the rows are legalized before the feed is chosen, and the stage fails if a
gate or buffer stands in a fence. For the eight SRAMs whose clock pins are at
the top of the row that spot is above the row, outside the pin channels. The
two lower SRAMs of the set-store column (``u_chroma_set_ram`` and
``u_fixed_ram``) have their clock pins 60 and 30 um below the row top, inside
the column's pin channel, and their rows stand there, as release 1.4's SRAM
clock buffers did. That is an exception to the rule that keeps gates and
root buffers out of the channels: a row at the top of the column would add
that much clock wire along the channel, and the two gates are enabled in
0.06% and 2.1% of the cycles, so the gated buffers behind them draw less at
that spot than release 1.4's ungated buffers did. The sign-off command's
static drop on release 1.5 covers the channel with the rest of the die.

Flow changes for release 1.5 alone
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every change to synthesis, constraints, the tree and repair lives in files or
settings that only release 1.5 reads, or in a step that does nothing where no
release 1.5 setting or fault calls for it, so the earlier releases' netlists
and DEFs do not move; ``make released_defs`` compares the five with r37's
checksums. Release 1.5's synthesis reads the grade's port budgets and
margins, which releases 1.2 and 1.3 were synthesized without (design review
row 72), through a second SDC folder that only its build passes. The tree
step for the gated branches is turned on by ``flow/settings/power/cts.tcl``,
which only release 1.5's build reads. The repair stage's second pass over
clock leaf nets that the router took up to M6 or M7 acts only where such a
net exists, which it did on release 1.5 alone. Hold at every corner with the
8 ps margin comes first; where a hold cell stands on a path with little setup
slack it stays and is reported with its path (``make power_hold_on_setup``,
the hold cells on the 100 worst setup paths at SS).

Power before routing is judged as the sign-off command measures it, but on
placement estimates (``make power_early_power``): the command's power item
runs the workload on the placed or tree-stage netlist and writes every pin's
activity before it stops for want of routed wire, and an own session at TT
without clocks defined reads that activity, at least 95% of the pins
covered, and adds the specification's ``macro_mw``.

Haarlem-ALF integration notes
=============================

``haarlem_alf`` is one flat block of about 56,000 cells (55,839 with taps in
r07) and ten SRAMs on a die of 285.12 x 144.72 um, built for ASAP7 at
1.06 GHz (SS, 0.63 V, 100 C). The chip places four copies, one for each encode
pipeline, and these notes are for the team that integrates them. Behaviour at
the ports is in the interface specification, and the design itself in the
specification.

Unless a figure names another run, it comes from the layout of run r07, its
views (run r09) and the whole sign-off run on it (r10). The layout's inputs
are those of commit 2bf8bf3, and the clean build of r11 rebuilt the same
layout from a later commit.

Release 1.1
-----------

Release 1.1 adds the luma cost gain to bits 63 to 48 of ``dec_data``
(specification, Luma cost gain) as an ECO on the release 1.0 layout. Ports,
pins, pin order, outline, the placement of every release 1.0 cell and the
clock tree are those of release 1.0, which the ECO's sign-off proves against
the release 1.0 DEF. A top built on the release 1.0 abstract can take the
release 1.1 views without moving a wire at its boundary. What changes for the
top:

* ``dec_data[63:48]`` now leave from registers of the output buffer, through
  the same output buffers as the other bits, so they carry the 470 ps
  decision budget like every other ``dec_data`` bit. In release 1.0 they were
  tied low.
* The timing models gain arcs for those sixteen outputs. The other arcs were
  not compared with release 1.0's.
* The netlist and GDS gain about 580 cells in the decision unit and its
  clock tree, and about 1,800 nets are routed differently.

``make eco_final eco_views`` writes the release 1.1 views, with the same
files as below, into ``$(ECO_BUILD)/views`` (``build/eco/views`` by
default), and ``make eco_views_check`` compares them with the ECO layout as
``views_check`` does for release 1.0. The run record of the ECO
(``runs/r14_eco_gain.rst``) gives its figures.

8K60 grade
----------

Release 1.2 is a speed grade: release 1.1's function at a core clock of 855 ps
(1.17 GHz) for a pipeline that runs one engine at 8K and 60 pictures a
second. It is synthesized and laid out anew in release 1.0's outline, so the
top takes it into the same place as release 1.1. What stays and what changes
for the top:

=================================  ======================  ======================
item                               release 1.1             release 1.2
=================================  ======================  ======================
core_clk and cfg_clk periods       943 and 1,886 ps        855 and 1,710 ps
fab_clk, scan shift clocks         1,250 ps, 5.0 ns        the same
port budgets                       stat 380, dec 470,      the same
                                   AXI 1,040, pt 560 ps
outline, pins, pin order           release 1.0's           the same, checked by
                                                           the grade's sign-off
                                                           against release 1.1's
                                                           DEF
SRAMs, supplies, reserved tracks   as below                the same
function, register map, ID         release 1.1's           the same, so the ID
register                                                   register does not tell
                                                           the two apart
placement, clock tree, routing     release 1.0's           new
scan chains                        24, 593 to 594 flops    24, new order
=================================  ======================  ======================

The port budgets count from the mean clock arrival at the block's registers,
as below, and the grade's tree is new. The top therefore balances each copy to
the grade's own arrival, not to release 1.1's. From the grade's views
(``make grade_clock_latency``, run r26), in ps, clock port to register clock
pins, derates off:

======  =========  =========  =======  ========  =======
corner  clock      registers  mean     earliest  latest
======  =========  =========  =======  ========  =======
SS      core_clk   13,127     243.2    207.1     267.1
SS      cfg_clk    96         248.2    233.5     249.5
SS      fab_clk    1,028      169.2    151.4     172.2
TT      core_clk   13,127     181.6    155.2     202.7
TT      cfg_clk    96         178.5    168.5     181.4
TT      fab_clk    1,028      130.8    117.4     134.2
FF      core_clk   13,127     147.5    125.4     167.4
FF      cfg_clk    96         138.7    131.5     141.9
FF      fab_clk    1,028      110.4    99.1      114.0
======  =========  =========  =======  ========  =======

Against release 1.0's views the core_clk mean is 5.7 ps earlier at SS, 3.0 ps
earlier at TT and 1.5 ps earlier at FF. The SRAM clock pins lead the register
mean by 65.2 to 78.8 ps at SS. The grade's tree has 171 more clock gates than
release 1.1's, copies of the cost and candidate table gates placed among their
registers, and its grid has a second set of M5 straps inside the block. The
supply pins on M9 are release 1.0's.

``make grade_final grade_views`` writes the grade's views, with the same files
as below, into ``build/8k60/views``, and ``make grade_views_check`` compares
them with the grade's layout. The grade's run records are
``runs/r21_8k60_closure.rst`` and ``runs/releases.rst``.

Release 1.3, the ECO-ready base
-------------------------------

Release 1.3 is release 1.2's function at 855 ps, laid out again in the same
outline with the same pins, with spare cells for a later metal-only ECO and an
ID register whose release field is set in metal. The top takes it into
release 1.2's place. What changes for the top:

=================================  ======================  ======================
item                               release 1.2             release 1.3
=================================  ======================  ======================
clocks, port budgets, SRAMs,       as above                the same
supplies, reserved tracks
outline, pins, pin order           release 1.1's           the same, checked by
                                                           the base's sign-off
                                                           against release 1.2's
                                                           DEF
ID register                        0xA1F0010C              0xA1F0130C
placement, clock tree, routing     new in release 1.2      new
spare cells                        none                    37 groups, 703 cells
scan chains                        24, 593 to 594 flops    24, 596 to 597 flops
=================================  ======================  ======================

The tree is new, so the top balances each copy to release 1.3's own arrival.
From release 1.3's views (``make base_clock_latency``, run r30), in ps, clock
port to register clock pins (the spare flops among them), derates off:

======  =========  =========  =======  ========  =======
corner  clock      registers  mean     earliest  latest
======  =========  =========  =======  ========  =======
SS      core_clk   13,201     258.1    222.2     279.6
SS      cfg_clk    96         243.8    229.3     246.8
SS      fab_clk    1,028      167.4    151.6     169.7
TT      core_clk   13,201     192.9    167.1     214.0
TT      cfg_clk    96         175.5    165.4     178.2
TT      fab_clk    1,028      128.4    115.7     132.1
FF      core_clk   13,201     156.6    135.4     179.4
FF      cfg_clk    96         136.6    129.1     139.1
FF      fab_clk    1,028      107.3    96.4      110.7
======  =========  =========  =======  ========  =======

The core_clk mean is 14.9 ps later than release 1.2's at SS, 11.3 ps at TT and
9.1 ps at FF. The SRAM clock pins lead the register mean by 63.0 to 77.4 ps
at SS.

Spare cells
~~~~~~~~~~~

Every group holds the same 17 spares and two tie cells, in two abutting rows
about 4.6 um long. All are LVT and carry the placement status FIXED.

==============  ==========================  =====  ================================
kind            cell                        count  held as
==============  ==========================  =====  ================================
inverter        INVx1_ASAP7_75t_L           2      inputs tied, output open
buffer          BUFx2_ASAP7_75t_L           1      inputs tied, output open
NAND2, NOR2     NAND2x1, NOR2x1             2, 2   inputs tied, outputs open
AOI21, OAI21    AOI21x1, OAI21x1            1, 1   inputs tied, outputs open
AOI22, OAI22    AOI22x1, OAI22x1            1, 1   inputs tied, outputs open
XOR2, XNOR2     XOR2x1, XNOR2x1             1, 1   inputs tied, outputs open
hold delay      HB2xp67_ASAP7_75t_L         2      inputs tied, outputs open
flip-flop       SDFHx1_ASAP7_75t_L          2      D tied, clocked by an ungated
                                                   core_clk leaf, in a scan chain
tie             TIELOx1, TIEHIx1            1, 1   drive the group's inputs
==============  ==========================  =====  ================================

Cells are named ``spare_gNN_KIND_K`` (``spare_g07_nand2_1``), the ties
``spare_gNN_tie_lo`` and ``spare_gNN_tie_hi`` on nets ``spare_gNN_lo`` and
``spare_gNN_hi``. ``build/8k60_base/reports/spares.rpt`` lists each group's
place. The groups stand over the logic band and in the east margin beside the
SRAM column, never in an SRAM halo, pin channel or pass-through fence, so
every register outside the SRAM pin channels has a group within 25 um (21.2
um at worst on r30).

A metal-only change may take any spare's inputs off its tie net and its
output onto logic, move a spare flop's clock onto a gated leaf, and move a
revision bit (below). It adds, moves and resizes no cell. The trial change on
release 1.3's layout (r29) used one spare of every kind from one group, with
every other net held: its new wire lay on M2 and M3, the touched nets lost
their old wire on M4 and M5, and nothing from V5 up changed, so the reserved
tracks, the trunks and the M6 to M9 masks of a metal-only release stay as
release 1.3 has them. The spare flops are
in the scan chains, so one that a change uses stays where it is in its chain,
and the tester's chain lengths do not change.

Release field
~~~~~~~~~~~~~

Each bit of ID[15:8] is the output of a pair of tie cells,
``u_regs.rev_bit_N.rev_tie_hi`` and ``rev_tie_lo``, which abut in one row
beside the gate that reads the bit. The bit's net is on the cell that gives
its value. A metal-only release sets a bit by moving the net to the other
cell's pin, a change on V1 and M2. The interface specification gives the
values by release.

Timing models at axi_arvalid
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.3's timing models ask more hold at ``axi_arvalid``'s falling edge
than the block needs, by 5.23 ps at SS, 3.39 ps at TT and 2.60 ps at FF
(173.48, 127.43 and 104.08 ps against the block's 168.25, 124.04 and 101.48
ps at ``u_axil_slave.pending``, r31). The views check allows 2 ps, so the row
stays open in the pending list. The difference is the same at every point of
the model's 8 by 8 table of clock and data slew, so it is no interpolation
error. It comes from the model writer's handling of inputs that switch
together. The worst path runs from the port buffer through an AO32 whose A2
and A3 share the port's net, then an AND2 into another AO32 (``_66705_``),
whose B2 and A3 both come from ``axi_arvalid`` over different nets. The writer
takes those two as switching together, and the block's own timing does not.
With that treatment off, model and block agree exactly, but the model then
turns optimistic by up to 5.9 ps at ports whose hold is set by inputs on one
net (``req_write``), so the views keep the writer's default. The model is the
pessimistic side: a top that closes hold on it has 2.6 to 5.2 ps more margin
at ``axi_arvalid`` than it reads. The rising edge agrees within 0.24 ps, and
so does every other port within 0.01 ps.


Release 1.4, a metal-only change
--------------------------------

Release 1.4 is release 1.3 with ERROR bit 5 (an access to an unmapped address)
and the ID 0xA1F0140C, made by changing metal alone on release 1.3's layout.
Every cell, its place and its size are release 1.3's, and so are the pins,
the clock trees and every mask from V5 up. The top takes it into release
1.3's place, and release 1.3's clock arrivals stand.

=================================  ======================  ================================
item                               release 1.3             release 1.4
=================================  ======================  ================================
cells, places, pins, outline,      as above                the same (the sign-off
clock trees                                                command's frozen check)
ID register                        0xA1F0130C              0xA1F0140C
ERROR register                     bits 4:0                bits 5:0, bit 5 unmapped access
spares used                        none                    11 gates and 1 flop of groups
                                                           17 and 27, 3 revision pairs
masks that differ from 1.3         n/a                     M1 to M5 and V1 to V4 (r35)
scan chains                        24, 596 to 597 flops    the same chains and order
=================================  ======================  ================================

The used spare flop (``spare_g17_flop_0``) keeps its place in its chain, so
the tester's chain lengths and order do not change. Its capture in a scan
test is now the bit's next state rather than a tie. The timing models and the
abstract are written for release 1.4 as for release 1.3, and its models ask
the same extra hold at ``axi_arvalid`` as release 1.3's (Timing models at
axi_arvalid).

Release 1.5, the low-power revision
-----------------------------------

Release 1.5 is release 1.4's function (ERROR bit 5 included) at 855 ps, laid
out anew on release 1.4's outline with the same pins and pin order, with a
clock gate in front of each SRAM. Two port behaviours differ from release
1.4. A picture's gather does not wait for room in the output buffer, so
the new-set window opens while ``dec_ready`` holds records back, and
``stat_ready`` is low from E4 of a core reset (interface specification,
STATUS and Resets). The abstract's pins and blockages are those
of release 1.4, which the release's sign-off checks against release 1.4's
final DEF, so a top built for release 1.4 takes it without moving a wire at
its boundary. Its timing models, its clock arrivals and its power are its own.
What changes for the top:

=================================  ======================  ================================
item                               release 1.4             release 1.5
=================================  ======================  ================================
clocks, port budgets, SRAMs,       as above                the same
supplies, reserved tracks
outline, pins, pin order           release 1.3's           the same, checked by the
                                                           release's sign-off against
                                                           release 1.4's DEF
ID register                        0xA1F0140C              0xA1F0150C
power on the workload at TT        80.29 mW (r37)          57.71 mW (r41)
placement, clock tree, routing     release 1.3's           new
spare cells                        37 groups, 703 cells    39 groups, 741 cells, release
                                                           field 0x15 in tie pairs
scan chains                        24, 596 to 597 flops    24, 597 to 598 flops (new
                                                           order)
timing models                      release 1.4's           new, from release 1.5's layout
=================================  ======================  ================================

The four copies draw about 90.3 mW less than with release 1.4 on the
workload, most of it in the SRAMs' clock pins. The static power for drop that
the specification fixes for each SRAM (``macro_mw``) is unchanged, so the
top's supply grid and drop budget stand as they are.

The tree is new, so the top balances each copy to release 1.5's own arrival.
From release 1.5's views (``make power_clock_latency``, run r41), in ps, clock
port to register clock pins, derates off:

======  =========  =========  =======  ========  =======
corner  clock      registers  mean     earliest  latest
======  =========  =========  =======  ========  =======
SS      core_clk   13,207     250.3    215.2     268.0
SS      cfg_clk    96         253.4    236.5     254.8
SS      fab_clk    1,028      166.2    149.7     172.3
TT      core_clk   13,207     184.8    158.5     200.3
TT      cfg_clk    96         185.7    174.0     186.9
TT      fab_clk    1,028      127.4    113.6     135.2
FF      core_clk   13,207     149.0    126.9     163.3
FF      cfg_clk    96         147.1    138.3     148.2
FF      fab_clk    1,028      106.2    94.1      113.1
======  =========  =========  =======  ========  =======

The core_clk mean is 7.8 ps earlier than release 1.3's and 1.4's at SS, 8.1
ps at TT and 7.6 ps at FF. The SRAM clock pins lead the register mean by 49.1
to 76.6 ps at SS on the views.

A scan test still loses the SRAMs' contents, as in release 1.4: in shift the
gates open and the macros take every edge with whatever chip enable the
shifting registers give. After a scan test the SRAMs are loaded again (boot
load and new sets) before the block runs.

Views
-----

``make final views`` builds the layout to GDS and writes every view into
``$(BUILD)/views`` (``build/flow/views`` by default). The tools that run each
step are listed in ``tools/README.rst``.

=============================  ==========================================================
file                           contents and how it was made
=============================  ==========================================================
``haarlem_alf.odb``            routed database after fill, copied from the last stage
``haarlem_alf.def``            routed DEF with pins, supply straps and the blockages on
                               the reserved tracks, copied from the last stage
``haarlem_alf.gds``            GDS merged from the DEF and the kit's cell layouts. The
                               SRAMs stand as instances of their masters, which are left
                               empty because the kit gives them as abstracts only.
``haarlem_alf.v``              netlist without fill and taps (the layout has no decaps)
``haarlem_alf_physical.v``     netlist with every cell and the supply connections
``haarlem_alf_slow.spef``,     parasitics for SS, TT and FF. The kit has one set of
``_typical.spef``,             extraction rules, so one extraction after fill serves
``_fast.spef``                 every corner and the three files are the same.
``haarlem_alf_slow.lib``,      timing models at SS, TT and FF. Each is written in a
``_typical.lib``,              session with only its own corner's libraries loaded, with
``_fast.lib``                  the extracted tree, from the func constraints without the
                               ports' driving cells.
``haarlem_alf.lef``            abstract (see `Reserved tracks`_)
``haarlem_alf_func.sdc``,      func and shift constraints as the timer wrote them on the
``haarlem_alf_shift.sdc``      final layout, without driving cells, library names made
                               corner-neutral
``manifest.txt``               size, SHA-256 and commit of every file above
=============================  ==========================================================

The SRAMs have a typical view only, and it serves every corner of the models.
The budgets in the two SDC files count from a register clock pin inside the
block, the one at the mean clock arrival, so they are written for the block's
netlist in flat timing and not for the model. The database is in the router's
own schema, which OpenROAD 26Q2 refuses as a newer revision, so other tools
should read the DEF.

The views are rebuilt and checked with these targets:

======================  =====================================================================
target                  what it does
======================  =====================================================================
``make final views``    layout to GDS, then every view and the manifest
``make views_check``    each SS, TT and FF model against the block's netlist, port by port,
                        and every pin of the abstract against the DEF
``make clock_latency``  insertion delay of each clock tree at SS, TT and FF, from the views
                        (``scripts/views/clock_latency.tcl``, see `Clocks`_)
``make``                arrival and slew of ``scan_en`` at the scan flops and clock gates at
``scan_enable_timing``  SS and FF, from the views (``scripts/views/scan_enable_timing.tcl``,
                        see `Scan`_)
``make signoff``        layout and views from a clean checkout, then the sign-off command,
                        the own checks and ``views_check``
======================  =====================================================================

The views check compared the SS and FF models up to r12. In r13 it compared
the TT model too, on the r09 views: every port within 0.6 ps of the block
(worst +0.41 ps in setup, +0.58 ps in clock-to-output), with only the three
reset bounds differing, as at SS and FF. At TT the model allows 169.6 ps more
on ``core_rst_n`` (see `Resets`_).

Pins
----

Signal pins stand on three edges of the die. Each group fills its span of the
edge in the order of ``flow/settings/floorplan.tcl``, with bus bits ascending
from south to north or from west to east. Pins take every second free track
of their layers, and M6 pins stand only between reserved tracks. The spans are
those of the pin centres in the r09 DEF, and the abstract gives every pin's
exact place.

=====  ======  ==================================================  ===================  ====
edge   layers  ports, in order                                     span (um)            pins
=====  ======  ==================================================  ===================  ====
west   M4, M6  ``stat_valid``, ``stat_ready``, ``stat_last``,      y 2.27 to 85.98      259
               ``stat_data[0:255]``
west   M4, M6  ``pt_in_valid``, ``pt_in_data[0:511]``              y 88.33 to 142.48    513
east   M4, M6  ``dec_valid``, ``dec_ready``, ``dec_data[0:63]``    y 2.75 to 85.50      66
east   M4, M6  ``pt_out_valid``, ``pt_out_data[0:511]``            y 88.33 to 142.48    513
north  M5, M7  see below                                           x 2.94 to 282.11     169
=====  ======  ==================================================  ===================  ====

The north edge runs, from west to east, ``scan_in[0:23]``, the AXI write
address, data and response ports, ``cfg_clk``, ``cfg_rst_n``, ``core_clk``,
``core_rst_n``, ``scan_en``, ``fab_clk`` and ``fab_rst_n`` (x 142.5 to
152.5 um), the AXI read ports and ``scan_out[0:23]``. Buses that share a group
are interleaved by bit (``axi_wdata[0]``, ``axi_wstrb[0]``, ``axi_wdata[1]``
and so on).

Pass-through bit n leaves the east edge at the same height and on the same
layer as it enters the west edge. This holds for all 512 data bits and the
valid bit in the r09 DEF, so copies placed in R0 side by side at one height
can join ``pt_out_data`` of one to ``pt_in_data`` of the next with straight
wires.

=====  =====  ====  =====================================
edge   layer  pins  pin shape, width x depth (um)
=====  =====  ====  =====================================
west   M4     492   0.024 x 0.084
west   M6     280   0.032 x 0.070
east   M4     369   0.024 x 0.084
east   M6     210   0.032 x 0.070
north  M5     107   0.024 x 0.084
north  M7     62    0.032 x 0.070
=====  =====  ====  =====================================

Supplies
--------

The block's supply pins are its M9 straps, 27 for VDD and 28 for VSS. Each is
1.6 um wide and runs north to south over the core (y 2.15 to 142.57 um).
Straps of one net are 10.24 um apart and the two nets alternate every
5.12 um, with centre lines from VSS at x 3.22 um to VSS at x 279.70 um. M9
holds nothing else, so the abstract has no obstruction on it. The top's grid
must connect to every strap.

The static IR drop of r10 was 2.08% on VDD and 1.94% on VSS at the typical
corner, against 2.5% per rail. It was computed with the block fed at its own
M9 pins, so the drop in the top's grid up to those pins is not in the figure,
and the top's share of the 2.5% is left to the top. The SRAM power in it is the
specification's estimate (see `Estimates`_).

Reserved tracks
---------------

Every fourth M6 and M7 track is reserved for chip routing across the block
(the specification's Manufacturability rules section). In the block's own
coordinates M6 runs east to west on tracks at y = 0.016 + 0.064 n um, and M7
north to south at x = 0.016 + 0.064 n um. The reserved tracks are those with
n a multiple of four, 0.256 um apart, 566 on M6 and 1,114 on M7. The own check
``reserved_tracks``, which ``make signoff`` runs, fails on any block shape on
them.

The abstract leaves these tracks open. Instead of one obstruction over the die
it has, on M6 and M7, strips between the reserved tracks that keep 0.048 um
free on each side of every reserved track's centre line (half the 0.032 um
wire plus its spacing). The strips carry ``DESIGNRULEWIDTH 0.032``, because
the spacing to a wide shape (0.072 um) would otherwise close the track again.
M1 to M5 and M8 are covered whole.

The top may route wires of minimum width (0.032 um) along the reserved tracks
in the layer's own direction across the whole block. A wider wire does not
fit, and a wire can't change layer over the block, because M5 and M8 are
covered. If the top's M6 and M7 tracks have the kit's pitch and offset, as
the block's do, a copy in R0 must have its origin on a multiple of 0.064 um. A
mirrored copy puts its tracks at another offset from its origin (0.048 um
instead of 0.016 um on M7 when mirrored east to west), so its origin must be
shifted to match. No chip router has read the abstract yet (r09), so the
strips have not been tried in routing.

Clocks
------

The three clocks and their relation are in the specification's Clocks and
resets section. ``cfg_clk`` must come from the same source as ``core_clk`` at
half its rate, with rising edges aligned at the block's ports, because the
paths between the two domains are timed as synchronous. ``fab_clk`` is
asynchronous to both. The cfg_clk tree is matched to the core_clk tree inside
the block, so the top only has to deliver the two edges aligned.

For balancing at the top, the table gives the insertion delay of each tree
from the clock port to the register clock pins (flops and the two lockup
latches), measured on the r09 views with ``make clock_latency``. Each corner
is timed with the kit's libraries of that corner, the views' DEF, SPEF and
func constraints, clocks propagated and derates off. The clock ports have no
driving cell, so the delay of the top's last buffer and the slew it gives are
not included.

======  =========  =========  =======  ========  =======
corner  clock      registers  mean     earliest  latest
                              (ps)     (ps)      (ps)
======  =========  =========  =======  ========  =======
SS      core_clk   13,045     248.9    216.7     267.9
SS      cfg_clk    96         246.4    230.3     247.3
SS      fab_clk    1,028      171.3    150.0     176.5
TT      core_clk   13,045     184.6    160.6     199.1
TT      cfg_clk    96         179.7    169.2     180.6
TT      fab_clk    1,028      132.7    116.5     138.2
FF      core_clk   13,045     149.0    129.0     161.2
FF      cfg_clk    96         141.9    134.3     143.2
FF      fab_clk    1,028      112.2    97.9      118.3
======  =========  =========  =======  ========  =======

The port budgets of the interface specification's Ports section count from
the mean arrival of the port's clock at the block's registers. The top should
therefore balance each copy so that this mean matches the clock arrival at the
registers on the other end of the paths through its ports.

The ten SRAM clock pins hang on core_clk through buffers of their own, and
the tree aims them 50 ps ahead of the registers' mean at SS, which gives
their inputs hold margin without delay cells. The range that the routed lead
must keep is in the specification's Power and clock trees section. The lead
stays inside the block and needs nothing from the top. On the r09 views the
SRAM clock pins arrive at 169.5 to 183.1 ps at SS, a lead of 65.8 to 79.4 ps.
At TT the lead is 45.4 to 60.2 ps and at FF 34.6 to 49.9 ps.

Hold repair aims 5 ps past the 8 ps hold uncertainty at FF. What the block
keeps beyond the uncertainty is the margin left for flat timing of the block
in its parent.

In the sign-off run r10 the worst hold slack at FF was +5.4 ps in func and
+4.8 ps in shift, beyond the 8 ps uncertainty. That is the margin left for
flat timing of the block in its parent. A parent that times the block flat
and sees more than about 5 ps of extra hold pessimism at the block's
registers must repair hold in its own netlist.

Resets
------

Each of ``core_rst_n``, ``cfg_rst_n`` and ``fab_rst_n`` is active low and
asynchronous, and resets its own domain alone through a two-flop synchronizer
in that domain. They may be asserted in any order, alone or together. A reset
must last at least 16 core_clk cycles for ``core_rst_n`` and 8 cycles of its
own clock for the other two. The specification's Clocks and resets section
says what each reset clears. The wire from each reset pin to its synchronizer
is bounded to one period of its clock and has no hold check. The timing
models can't hold a bound that leaves the clock latency out, so they turn it
into a setup arc with the capture latency counted in, which allows the top
about that much more (229 ps for ``core_rst_n`` at SS in r09). The top should
keep the block's own bound from the SDC view on those wires.

A port's valid and ready outputs fall within the windows of the interface
specification's Resets section. That section also gives the beats and words
that may be lost, and how the AXI slave behaves during a core reset alone.
After a core reset the configuration must be written again, while the SRAM
contents are kept.

================  ============================================================
output            during its domain's reset
================  ============================================================
``stat_ready``    low, and a partial packet is dropped
``dec_valid``     low, and buffered records are lost
``pt_out_valid``  low, and words in the two stages are dropped
AXI ready         low in a cfg reset. In a core reset alone no access is taken
                  (interface specification, Resets).
AXI valid         low in a cfg reset. In a core reset alone a response already
                  presented stays until it is taken.
================  ============================================================

Scan
----

Every register is a scan flop on one of 24 chains, stitched after the clock
trees in the order of the tree (the specification's Scan section). Chain n
runs from ``scan_in[n]`` to ``scan_out[n]``. A scan flop shifts SI to QN
inverted, so a bit is inverted at every flop it passes. The chains, from
``results/scan_chains.txt`` of r07:

=========  ===========================================================  ========
chains     clock domains in shift order                                 flops
=========  ===========================================================  ========
0 to 6     core_clk                                                     591 each
7 to 21    core_clk                                                     590 each
22         core_clk (57), lockup latch, cfg_clk (95), lockup latch,     590
           fab_clk (438)
23         fab_clk                                                      590
=========  ===========================================================  ========

That makes 14,167 flops and two lockup latches (DLLx1, ``scan_lockup_0`` on
core_clk and ``scan_lockup_1`` on cfg_clk, each clocked like the flop before
it). A full load takes 591 shift cycles.

In shift mode the tester drives all three clock ports at 5.0 ns (200 MHz)
from one source, and the three clocks are timed together across the lockup
latches. The top's path to a ``scan_in`` pin and from a ``scan_out`` pin may
each take a fifth of the period (1.0 ns), counted from the mean arrival of the
clock of the flop behind the pin. ``scan_in[23]``, ``scan_out[22]`` and
``scan_out[23]`` are on fab_clk, and the other scan pins on core_clk.

``scan_en`` is held by case analysis in both hand-off modes (0 in func, 1 in
shift), so no path from it is timed at sign-off. It drives a buffer tree to
the SE pin of every scan flop and every clock gate. ``make
scan_enable_timing`` times that tree on the views without the case analysis,
with ``scan_en`` driven by a BUFx2_ASAP7_75t_L like the other inputs and its
edge at the port at 0 ps, the views' derates in. On the r09 views (run r13),
the latest arrival and worst slew over both edges were:

======  ============  ======  ========  ========  ==========
corner  pins          count   earliest  latest    worst slew
                              (ps)      (ps)      (ps)
======  ============  ======  ========  ========  ==========
SS      scan flop SE  14,167  118.7     268.4     111.0
SS      clock gate    191     124.8     256.2     107.1
FF      scan flop SE  14,167  77.5      172.6     68.6
FF      clock gate    191     79.5      159.8     63.2
======  ============  ======  ========  ========  ==========

Against the 5.0 ns shift period, the latest arrival is 5.4% of a cycle at SS
and 3.5% at FF. The figures count from the port. They leave out the top's or
the tester's wire before the port and the setup time of the SE pins, and they
count no clock insertion delay. A tester that plans the switch from shift to
capture should therefore allow 268.4 ps at SS from the port, plus its own
delay and the pins' setup time. The top should still switch ``scan_en`` only
while the clocks are stopped, because these figures come from the shift
constraints and no path from ``scan_en`` is signed off.

Pass-through
------------

The 512-bit pass-through and its valid bit take exactly two fab_clk stages of
513 flops each, with no back-pressure (the interface specification's
Pass-through section). The first stage is fenced within 15 um of the west edge
and the second within 15 um of the east edge. Each port path is therefore
short, and the crossing of the block has a whole fab_clk cycle.

Estimates
---------

The kit's SRAMs have typical views only. Their timing arcs carry 10% derate
instead of 5% to stand in for SS and FF, and the SS and FF models and the
sign-off timing use the typical view. Setup and hold at the SRAM pins are
therefore estimates. So are the power (72.7 mW on the workload at TT in r10)
and the static IR drop, which take the SRAM power from the specification.

Rule checks
-----------

The DRC and LVS figures are from the sign-off run r10 on the layout of r07.
The DRC deck ran on 87 of the die's 435 windows and found nothing in the
rules it judges. It left 35,389 markers in 13 rules that the kit's stock
blocks also break, and these were not judged. ASAP7 has no LVS
deck, so LVS traced the metal to the cells' pins without extracting devices.
The kit has no antenna rules, so no antenna check was made. The router ended
r07 with no rule marker after detailed routing and after the ECO round.

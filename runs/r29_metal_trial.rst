r29: a metal-only trial change on release 1.3's layout
======================================================

Release 1.3 is built so that the next release can be a change of metal
alone. r29 makes one such change on a scratch copy of its final layout,
routes only the nets that the change touches and judges the result against
the base. The copy is never released, and ``make signoff`` does not build it.
The base is the development build of release 1.3 whose final DEF has SHA-256
``5997d995...b6e463``. Its DEF, SPEFs, netlists and chain file were copied
to the run's folder before the trial started, and ``make base_trial`` ran
from that copy at 4 threads, with ``TRIAL_BASE`` and ``TRIAL_BUILD`` pointing
outside ``build/``. The whole target took 2 min 52 s, and run again from the
committed scripts (557b117) into a second folder it gave the same final DEF
(SHA-256 ``47c92461...cbf6ad5``).

The change
----------

Every spare comes from group ``spare_g01``, which stands at the east edge
about 23 um above the south edge, beside the decision's tag registers and the
output buffer:

============  =====================  ===============================================  ==========================================
kind          cell                   what it does now                                 inputs
============  =====================  ===============================================  ==========================================
revision      ``rev_bit_8`` pair     ID[8] moves from ``rev_tie_hi`` to               net ``u_regs.rev_bit_8.tie_high``,
                                     ``rev_tie_lo``, so ID reads 0x12                 which keeps its name
flop          ``spare_g01_flop_1``   shadow of ``u_decision.out_record[32]`` on       D from the bit's next-state net
                                     the output buffer's gate                         ``_20559_`` through one HB2xp67
hold          ``spare_g01_hold_0``   delay on the shadow's D                          ``_20559_``
inv           ``spare_g01_inv_0``    ``_47324_/A1`` takes NOT N                       N = ``_20740_``
buf           ``spare_g01_buf_0``    ``_47328_/A1`` takes N through a buffer          N = ``_01736_``
nand2         ``spare_g01_nand2_0``  ``_47455_/B`` takes NAND(N, q1)                  ``g_tag[0].picture_q[9]``
nor2          ``spare_g01_nor2_0``   ``_47334_/A`` takes NOR(N, q1)                   ``g_tag[0].picture_q[7]``
aoi21         ``spare_g01_aoi21_0``  ``_47335_/B`` takes NOT(N.q1 + q2)               ``g_tag[1].picture_q[9]``, ``[8]``
oai21         ``spare_g01_oai21_0``  ``_47334_/B`` takes NOT((N + q1).q2)             ``g_tag[0].picture_q[8]``,
                                                                                      ``g_tag[1].picture_q[10]``
aoi22         ``spare_g01_aoi22_0``  ``_47327_/A`` takes NOT(N.q1 + q2.q3)            ``u_sequencer.picture_index[7]``,
                                                                                      ``[9]``, ``[10]``
oai22         ``spare_g01_oai22_0``  ``_47337_/A2`` takes NOT((N + q1).(q2 + q3))     ``picture_index[5]``,
                                                                                      ``g_tag[1].picture_q[1]``,
                                                                                      ``g_tag[0].picture_q[1]``
xor2          ``spare_g01_xor2_0``   ``_47115_/A2`` takes N XOR q1                    the shadow flop's QN
xnor2         ``spare_g01_xnor2_0``  ``_47248_/B`` takes N XNOR q1                    ``u_decision.spare_record[24]``
============  =====================  ===============================================  ==========================================

Each gate takes one load pin off its net N and drives that pin instead. Its
first input is N and the others are register outputs beside it (q1 to q3 in
the table, each a QN), so no gate can close a loop. Read as logic, the
change rewrites the next state of the tag's picture index (``g_tag[0]`` and
``g_tag[1]``, which the record carries), of
``u_sequencer.picture_index[7]`` and of the record bits
``out_record[23]`` and ``spare_record[24]``, the last one fed its own output
(a toggle). The XOR2 is the shadow's new load. ``base/trial/select.tcl``
picks these from the layout: load pins within 10 um of the spare with 100 ps
of setup slack, register outputs within 10 um with room for one more load,
nets of at most 8 pins and 40 um, core_clk paths only. It keeps a gate only
if the timer, on the base's extraction with estimated wires on the changed
nets, still meets setup and the 8 ps hold margin at every pin the gate
touched, and writes the edit list with a comment line per change.

The shadow copies record bit 32, one of the eight record bits whose D the
base pads for hold. Its clock moves from the ungated leaf
``clknet_leaf_165_core_clk`` to ``clknet_leaf_1__15631_``, the leaf below
``u_decision.u_out_gate`` that clocks bit 32. Without delay its D met hold by
only 3.5 ps at FF, under the 8 ps margin, and one HB2xp67 of the group gave
22.6 ps (21.8 ps on the extracted layout), at 36.5 ps of setup slack at SS.
On r23's layout such a bit needed two cells (94 ps). Here the bit's next
state comes late enough that one serves, so the group's second HB2xp67 stays
free. The scan input keeps its chain net and meets hold by 18.6 ps at FF
although its clock now comes later.

Method
------

``select.tcl`` writes the edit list, ``edit.tcl`` applies it to a copy of
the final DEF and drops the whole wire of every net whose pins changed (a pin
taken off a net would otherwise keep its old wire and short to the new one),
and ``route_held.tcl`` routes those nets in a scratch session read from that
patched DEF. There every other net becomes special, each segment, router
patch and via of its wire a special box, so the router neither routes nor
rips it and still keeps its spacing. The reserved M6 and M7 tracks come in
as the DEF's blockages, the trunk rule as its non-default rule, and the flow's
``kit_rules.tcl`` and ``keep_clock_layers`` give the layers. The touched nets
are routed on M2 and M3 first, and on M2 to M5 only if the router leaves
markers there (it left none). ``splice.py`` replaces the touched nets'
entries of the patched DEF with the routed ones, so every other entry stays
byte for byte. ``finish.tcl`` writes the netlist and one SPEF a corner and
times SS and FF as ``flow/finish.tcl`` does, and ``flow/gds.py`` writes the
GDS as the Makefile's target does. Global and detailed routing of the 41
nets with pins took 9 s, and the whole session, which reads the DEF and holds
52,623 nets, 20 s.

Figures
-------

The base's and the trial's DEFs compared by ``base/trial/figures.py``, with
the flow's own timing of each on its extraction:

===============================  ==================  ==================
figure                           release 1.3 (base)  r29b (trial)
===============================  ==================  ==================
cells added, removed, moved,     n/a                 0, 0, 0, 0
resized
nets with other pins             n/a                 31, one of them the
                                                     idle tie's one-pin
                                                     net
nets routed again                n/a                 30, and 11 new
other nets changed               n/a                 0
router markers                   0                   0
wire on M2                       87,423.0 um         87,459.1 um (+36.0)
wire on M3                       105,301.9 um        105,365.6 um (+63.7)
wire on M4                       170,825.9 um        170,806.4 um (-19.5)
wire on M5                       88,401.8 um         88,362.5 um (-39.3)
wire on M6, M7                   157,411.8 um,       unchanged
                                 39,019.9 um
setup, worst at SS (flow)        +17.1 ps            +17.1 ps
hold, worst at FF (flow)         +8.2 ps             +8.2 ps
edited cells' worst pins (flow)  n/a                 +36.5 ps setup at SS
                                                     (shadow's D), +13.0
                                                     ps hold at FF
                                                     (shadow's clock)
===============================  ==================  ==================

All new wire is on M2 and M3. The M4 and M5 figures drop because 11 of the
touched nets had wire there in the base (the two clock leaves, the group's
tie-high net and eight signal nets, 19.5 um on M4 and 39.3 um on M5), and it
went with the rest of their wire. No other net changed on any layer, and
nothing from V5 up changed at all.

Sign-off
--------

r29b's sign-off run (``--only frozen,routing,drc,slack,clocks,electrical``,
SS, TT and FF in the func and shift modes) and the own checks on the trial's
DEF and netlist, with the base's chain file, which the change keeps::

    PASS  frozen       13 of 13 items passed, 240 s
    PASS  electrical   13 of 13 items passed, 302 s
    PASS  slack        36 of 36 items passed, 308 s
    PASS  routing      5 of 5 items passed, 840 s
    PASS  drc          3 of 3 items passed, 1184 s
            note: the deck ran on 87 of the die's 435 windows; --seed draws others
    PASS  clocks       22 of 22 items passed, 1776 s
    figures: wire_length_um=6.4843e+05 period_ns=0.855 setup_slack_ns=0.022305 hold_slack_ns=0.006038
    SIGNOFF PARTIAL haarlem_alf-8k60-trial (not signed off): 6 passed; not run: lock, design, [...]

    reserved_tracks: PASS 0 block shapes on reserved tracks (0 of 566 M6 tracks and 0 of 1114 M7 tracks), 107070 shapes on those layers checked
    clock_trunks: PASS trunk wire on M6 and M7 core_clk 99.0%, cfg_clk 98.5%, fab_clk 98.9%, at least 90% each
    scan_shift: PASS 24 of 24 chains shift with their length and order, 14323 flops in chains of 596 to 597

===============================  ==========================================
sign-off figure                  r29b
===============================  ==========================================
cells added, removed, resized,   0, 0, 0, 0
moved (frozen)
nets rerouted (frozen)           41
setup slack, worst               +22.3 ps, func SS, ``u_decision.s2_cost``
                                 to ``s3_total``, outside the change
setup slack at the shadow's D    +26.3 ps, func SS, from ``dec_ready``
hold slack, worst                +6.0 ps, func and shift FF,
                                 ``u_cand_table.table_rd_data[117]`` to
                                 ``u_sequencer.row_value[117]``, outside
                                 the change
clock-pin slew at TT             28.8 ps
port register skew at SS         17.3 ps (core_clk)
router markers, DRC markers      0, 0
===============================  ==========================================

The ``[frozen]`` table of ``signoff/haarlem_alf_8k60_trial.toml`` starts
from the base's final DEF and keeps ``base_layers``, ``ports``, ``pins``,
``pin_order`` and ``outline``. Its ``layers`` list names V5 to M9, because
the check holds every layer it lists unchanged.

What failed or went unchecked
-----------------------------

r29a, the first build, routed the touched nets on M2 to M5, and its
configuration listed the layers that the change may touch (M1 to M5 with V1
to V4). Its routing, DRC, slack, clocks and electrical checks passed. Frozen
failed on every listed layer, each with the changes on it (38 on M1 and V1,
41 on M2, 18 on V3 and M4, 2 on V4 and M5), and counted one removed cell,
the ID[8] tie-high cell, which the edit had left with no net at all. The
list now names V5 to M9, the tie-high cell takes over the idle tie-low
cell's one-pin net (``_41749_``) as the base has it, and the route tries M2
and M3 first. The first sign-off run on r29b was killed by the kernel for
memory 5 minutes in, while two other sign-off runs and their gate-level
builds ran on the machine, and it was run again.

The trial changes the function on purpose, so the function and logic checks
(bench, gate-level runs, equivalence, RTL match, structure, crossings) were
not run, nor were placement, grid, power, drop, antenna, LVS and the project
checks, the other own checks or the views.

The DRC deck runs on a fifth of the die's windows, and the run's own draw
missed group g01. Three more draws of the drc check alone (``--seed`` 2, 3
and 4) passed as well. Together the four covered the revision pair at (213,
116) um and the change around the group but for a strip at x 276 to 284 um,
y 10 to 19 um, which three of the rerouted nets cross (the two clock leaves
and ``_01737_``). That strip was checked by the router's checker in the
routing check only.

Every spare was reached, routed and closed for hold within its own group, so
r29 gives no reason to change the pitch, the group's shape or its mix. Two
findings concern the method rather than the base. A touched net is routed
again whole, so the change still alters M4, V3, V4 and M5 where those nets
had wire, and taking a spare's inputs off the ties makes the group's tie
nets touched nets too (23 pins on ``spare_g01_lo``, 12 on ``spare_g01_hi``).
Keeping M4 and M5 as they are would need a route that keeps the unchanged
part of each touched net and rewires only the branch to a moved pin. A tie
cell for each spare, or tie nets drawn on M2 alone, would keep the tie side
of a change on M2 and below, at the cost of area in every group.

Releases
========

Each release is built from its commit by ``make signoff`` on a clean checkout,
which rebuilds every earlier release too. The README's table gives the main
figures of each. This file keeps the longer account of each release, newest
first.

Release 1.5
-----------

Release 1.5 is the 8K60 grade's low-power revision: release 1.4's function
with a clock gate in each SRAM wrapper, enabled by the wrapper's chip enable
with ``scan_en`` on its test enable, laid out anew on release 1.4's outline,
pins and pin order with release 1.3's spare scheme and the release field 0x15
in tie pairs (plan, Low-power revision (release 1.5)). Its function is
release 1.4's patched copy with a power patch and an ID patch (``power/``),
its layout the grade's flow with a tree step for the gated branches and a
synthesis that reads the port budgets, both behind settings that only it
reads. Its sign-off configuration is ``signoff/haarlem_alf_8k60_power.toml``,
with the locked power limits (power_mw at most 64.0) and a frozen table that
holds ports, pins, pin order and outline to release 1.4's final DEF. ``make
power_final power_views`` builds it into ``build/8k60_power``.

Its plan was reviewed twice, the second time after the RTL and first layout
(design review rows 101 to 116), and rows 117 and 118 were found while
building. On its fifth layout (r39, development build) the sign-off command
gave **SIGNOFF PASS** (29 passed) with 57.15 mW on the workload, 23.14 mW
less than release 1.4, setup +21.7 ps and hold +7.6 ps; the clock gate proof
passed and its two planted faults failed it. The own checks passed but for
the new clock-slew reading, which fails at the pass-through gates and at 12
core_clk pins at SS, as release 1.4's layout does; the views check ends open
at ``axi_awvalid`` and ``axi_wvalid`` with their rows listed. One clean
``make signoff`` of the six releases (r40, 10,151 s) rebuilt it to the same
DEF and gave the same figures, with **SIGNOFF PASS** on all six
configurations and the five earlier DEFs equal to r37's; the target ends
with make's exit 2 on release 1.5's clock-slew reading. That layout is built
at commit 101f1f2, the commit r40 was cloned from.

Two faults were then found at its ports: with ``dec_ready`` low the next
picture's gather waited for room in the output buffer, and ``stat_ready``
took a beat at E3 of a core reset, which the ingest dropped. A third RTL
patch (``power/repair.patch``) mends both, release 1.5's bench gained the
``gather_stall`` and ``reset_stream`` cases and a check in every run, and the
release was laid out again by the same flow (r41). Its record run gave
**SIGNOFF PASS** (29 passed) with 57.71 mW, setup +39.0 ps and hold +5.7 ps;
the own checks pass but for the clock-slew reading (90 pin readings over), and
the views check ends open at ``axi_arvalid``'s hold, as in releases 1.3 and
1.4, with its rows listed. One clean ``make signoff`` of the six releases
(r42, 7,532 s) rebuilt it to the same DEF (``1c2f3547...``) with the same
figures, with **SIGNOFF PASS** on all six configurations and the five
earlier DEFs equal to r37's; the target ends with make's exit 2 on release
1.5's clock-slew reading. Release 1.5 is commit da8238b, the commit r42 was
cloned from.

Release 1.4
-----------

Release 1.4 is release 1.3 with ERROR bit 5, set by an access to an unmapped
address, and the release field 0x14, made by changing metal alone on release
1.3's final layout (specification, Metal-only change). Its function is three
patches on release 1.3's patched copy (``eco/metal/``), and its layout is a
scripted stage on release 1.3's final DEF: an edit list found by function in
release 1.3's netlist, the edits timed on release 1.3's extraction, a proof
against the resynthesis of the patched RTL before routing, the nets that lost
pins cut back, and the touched nets routed with every other wire held and
their old wires kept. Its sign-off configuration is
``signoff/haarlem_alf_8k60_metal.toml``, whose frozen table holds base layers,
ports, pins, pin order and outline to release 1.3's DEF and V5 to M9
unchanged. ``make metal_final metal_views`` builds it into
``build/8k60_metal``.

Its plan was reviewed once and its section and the interface text once more
before the RTL patch (design review rows 73 to 96), and rows 97 to 100 were
found while building. The first mapping tapped an M6 wire and was dropped. The
second (r35) rewired 11 spares of two groups and three revision pairs, 29
touched nets, with no cell added, removed, moved or resized and nothing from
V5 up changed, and nine masks differ from release 1.3 (M1 to M5, V1 to V4).
The sign-off command gave **SIGNOFF PASS** (29 passed) on the development
build, the own checks passed 11 of 11, and the views check leaves release
1.3's ``axi_arvalid`` row open. One clean ``make signoff`` of all five
releases (r37, 11,939 s, exit 0) rebuilt release 1.4 to the development
build's DEF and gave the same: **SIGNOFF PASS** on all five configurations,
the own checks passed on each layout, and the views checks of releases 1.3
and 1.4 end open at ``axi_arvalid`` with their rows listed
(``runs/r37_make_signoff.rst``). Release 1.4 is commit 9c88a3d, the commit
r37 was cloned from. Its release run on r37's build (``--release``, r38) gave
**SIGNOFF PASS** with nothing pending (30 passed, lock and record among
them).

Release 1.3
-----------

Release 1.3 is the 8K60 grade laid out again as the base of a metal-only
ECO: release 1.1's function at 855 ps with release 1.2's outline, pins,
SRAMs, budgets and own targets, 37 groups of spare cells and an ID register
whose release field (0x13) comes from pairs of tie cells (specification,
ECO-ready base). Its RTL is release 1.1's patched copy with one more patch
(``base/rtl.patch``), and the bench and model carry the new ID value as
patches of their own. It is laid out with the grade's settings and those of
``flow/settings/base/``, whose spare stage runs after global placement. Its
sign-off configuration is ``signoff/haarlem_alf_8k60_base.toml``, whose frozen
table holds the outline, pins, pin order and ports to release 1.2's DEF.
``make base_final base_views`` builds it into ``build/8k60_base``.

The base's section was reviewed twice before layout work (design review rows
47 to 68), and rows 69 to 72 answer the findings from reading release 1.2.
Its first layout (r30) met 855 ps and its own targets, with the spares taking
1.41% of the placed cells and every register within 21.2 um of a group. The
spares raised the densest bins' cell density by about 3 points and the
global-route overflow from 62 to 92 edges. Setup fell from +51.0 to +22.3 ps,
the two worst paths each carrying a hold cell that the tree stage's repair
put there. A trial metal-only change on it (r29) used one spare of each kind,
a spare flop with one of its group's delay cells and a revision bit, routed
41 nets with every other wire held, and passed the frozen check with
base_layers and nothing from V5 up changed.

Release 1.3 is commit 493ed0c. ``make signoff`` on a clean clone of it (r31)
rebuilt all four layouts, releases 1.0 to 1.2 identical to r26's and release
1.3 identical to r30's, and gave **SIGNOFF PASS** on each of the four
configurations (release 1.3: 29 passed, frozen, goals and record among them).
The own checks passed on each layout (11 of 11 on release 1.3, the spare check
among them). The views check passed on releases 1.0 to 1.2; on release 1.3
its timing models ask 2.6 to 5.2 ps more hold at ``axi_arvalid``'s falling
edge than the block, against 2 ps allowed, which stays a listed miss
(``runs/r31_release_1_3.rst``). The sign-off command's release run on r31's
build (``--release``, r33) gave **SIGNOFF PASS** with nothing pending (30
passed, lock and record among them).

Release 1.2
-----------

Release 1.2 is the 8K60 grade: release 1.1's function, RTL, register map,
SRAMs, outline and pins at a core clock of 855 ps (1.17 GHz), for an encoder
that runs one engine at 8K and 60 pictures a second (specification, 8K60
grade). It is synthesized again from release 1.1's patched RTL under its own
constraints (``constraints/8k60/``) and laid out from the floorplan on with
release 1.0's scripts and the grade's settings (``flow/settings/8k60/``).
Its sign-off configuration is ``signoff/haarlem_alf_8k60.toml``, whose frozen
table holds the outline, the pins, their order and the ports to release 1.1's
DEF. ``make grade_final grade_views`` builds it into ``build/8k60``.

The plan of the grade was reviewed before any layout work (design review
rows 32 to 46). Its closure, from the first layout to the one released, is
in ``r21_8k60_closure.rst``. The causes that release 1.0's records named were
fixed in the grade's flow:

* the ``u_cost`` and ``u_cand_table`` clock gates are copied per group of
  nearby registers, which took global routing from 725 to 62 gcell edges over
  capacity, and its worst 5.7 um bin from 32 to 6 edges;
* the buffers of input ports whose fanout reaches several registers are kept
  out of hold repair, so ``stat_valid``'s buffer stays a BUFx3 and its path to
  the ready register reads +74.8 ps at 855 ps, against +50.8 ps at 943 ps;
* setup repair and a swap by slack on the routed layout put SLVT where the
  paths need it, 2.6% of cells at the end;
* ``dec_ready`` and the gain's saturation compare close by placement, with no
  RTL change (+59.1 and +52.0 ps in the flow's timing).

Two further changes came from the grade's own sign-off runs. The repeaters
behind ports are kept through repair (``stat_last`` had lost its buffer), and
the grid has a second set of M5 straps, because the ground drop in the pin
channels between the table SRAMs reached 3.6% at the grade's power.

Release 1.2 is commit 9f04e61. One ``make signoff`` on a clean clone of it
(r26) rebuilt releases 1.0 and 1.1 identical to r20's layouts and gave
**SIGNOFF PASS** on releases 1.0 and 1.1 and **SIGNOFF PASS** on release
1.2. The own checks and views checks passed on the three layouts of r26's
build, and the release run on the grade (r27) gave **SIGNOFF PASS** with
nothing pending. The target ended with exit 0 after 7,568 s. The figures and
path excerpts are in
``r26_release_1_2.rst``.

Release 1.1
-----------

Release 1.1 puts the luma cost gain into bits 63 to 48 of the decision record
(specification, Luma cost gain) as a functional ECO on the release 1.0
layout. Release 1.0's RTL, testbench, model and scripts are unchanged, and
make still rebuilds its database from them. The change is a set of patches
in ``eco/`` that make applies to a copy, and the layout change is a chain of
scripted stages on the release 1.0 routed database (``make eco_final
eco_views``): the cones of the new registers are taken over by name from the
resynthesized copy, placed with every old cell locked, clocked from their
gates' trees, stitched into the chains and routed, and the repair, fill,
extraction, GDS and views follow as for release 1.0. The ECO has its own
sign-off configuration, ``signoff/haarlem_alf_eco.toml``, with the locked
limits, a frozen table against release 1.0 and goals set before its runs.
The run record is ``r14_eco_gain.rst``.

Release 1.1 is commit aa5fb11. Its layout scripts are those of 4bf53e9, and
the later commits up to it add bench tests in the testbench patch and
change documents. It was signed off by one run of ``make signoff`` on a clean
clone of that commit with ``build/`` linked to an empty folder (r20). The
run rebuilt release 1.0 identical to its closure layout (same DEF) and the
ECO on it identical to r17's layout, and gave **SIGNOFF PASS** on both
configurations: 28 checks passed for release 1.0 and 29 for release 1.1
(frozen and goals included), with lock, antenna, rebuilt, levels and faults
not applicable. The own checks passed 10 of 10 on both layouts, and the
views check passed at SS, TT and FF on both. The target took 4,937 s at 8
threads. The same run on b3fc359, before the new bench tests (r18), gave the
same verdicts and figures, and the sign-off command's release run on the ECO
(``--release``) gave **SIGNOFF PASS** on the builds of r18 and r20. Nothing is pending at
the sign-off command for either configuration. The commits after aa5fb11
change documents and CI only. The earlier clean run (r15),
whose ECO sign-off was killed for memory, and the clock slew miss found when
that sign-off was repeated (r15b) are in the run record.

The ECO's figures beside release 1.0's, from the sign-off runs (own checks
where marked):

=================================  ==================  ==================  ==========================
figure                             release 1.0 (r20)   release 1.1 (r20)   target
=================================  ==================  ==================  ==========================
setup slack, func SS               +50.8 ps            +35.6 ps            0 or more
hold slack, worst (shift FF)       +4.8 ps             +5.0 ps             0 or more
clock-pin slew at TT               29.6 ps             53.2 ps             60 ps
core skew and insertion at SS      50 and 275 ps       70 and 295 ps       80 ps, 350 ps
(own check)
power on the workload at TT        72.74 mW            72.78 mW            none
cell area                          8,694.8 um2         8,772.9 um2         none
cells added, removed, moved        none                578, 2, 0           at most 660, 2, 0
nets rerouted                      none                1,859               at most 2,000
scan chains (own check)            590 to 591 flops    593 to 594 flops    balanced, 24 chains
throughput per CTU (bench)         9,496 cycles        9,496 cycles        unchanged from 1.0
=================================  ==================  ==================  ==========================

Release 1.0
-----------

Release 1.0's layout is built from commit d57eb21: a
clean checkout with ``build/`` linked to an empty folder ran ``make signoff``
as one command (r11), which rebuilt the layout to GDS and every hand-off view,
ran the sign-off command and gave **SIGNOFF PASS** (28 checks passed, 6 not
applicable), passed the own checks (10 passed, with clock-path slew and flat timing not applicable), and passed the views check. The
sign-off command's release run on that build (``--release``, r12) gave
**SIGNOFF PASS** with nothing pending. The layout is identical to r07's (same
DEF and netlist), on which r10 recorded ``runs/signoff.csv``. The hand-off
views and how the chip team uses them are described in the integration notes
(``doc/integration.rst``).

Targets and results
~~~~~~~~~~~~~~~~~~~

Figures come from r11 (own checks, views check) and from the sign-off runs
r10 to r12, which agree, unless the last column names another run.

======================================  ===================  ============================================  ==========
target                                  specification        measured                                      from
======================================  ===================  ============================================  ==========
core clock at SS, 0.63 V, 100 C         1.06 GHz (943 ps)    setup slack +50.8 ps, worst over func and     sign-off
                                                             shift at SS, TT and FF, extracted
hold                                    8 ps uncertainty     hold slack +4.8 ps (shift, FF), +5.4 ps in    sign-off
                                                             func, worst over all corners
port budgets, uncertainty, derates      as specified         sdc, constrained and exceptions checks        sign-off
core clock skew and insertion delay     80 ps, 350 ps        SS 50 ps and 275 ps, TT 37 and 202, FF 30     own check
                                                             and 161 (registers; SRAMs apart)
SRAM clock lead at SS                   40 to 100 ps         64 to 77 ps (TT 43 to 57, FF 33 to 47)        own check
clock-pin slew                          60 ps at TT          29.6 ps                                       sign-off
SLVT share                              at most 28%          2.0% (971 of 48,624 logic cells)              own check
static IR drop                          2.5% per rail        VDD 2.08%, VSS 1.94% (fed over the M9 pins,   sign-off
                                                             SRAM power as specified)
clock trunk wire on M6 and M7           at least 90%         core 98.6%, cfg 98.8%, fab 99.5%              own check
shapes on reserved M6/M7 tracks         zero                 zero in the layout and zero in the abstract   own checks
placement padding after routing         zero violations      zero (22,751 padded cells)                    own check
starting utilization                    52%, 2:1 outline     52.08%, core 280.8 x 140.4 um, die            own check,
                                                             285.12 x 144.72 um (41,263 um2)               sign-off
size                                    about 51,000 cells   40,350 synthesized cells, 48,624 placed       sign-off,
                                        and 10 SRAMs         cells, 55,839 with taps after the trees and   r07
                                                             hold repair (626 hold buffers), 10 SRAMs
throughput per CTU                      at most 17,300       9,496 cycles (workload, 4 CTUs with the       bench
                                        cycles               picture's gather), 9,216 back to back
pass-through latency                    two fab_clk stages   two stages of 513 flops in their fences,      own check,
                                                             exactly two cycles asserted at the ports      bench
scan                                    24 balanced chains   24 chains of 590 to 591 flops in tree order,  own check
                                                             each shifted through on the final netlist
routing                                 M1 to M7, no DRC     0 router markers, no open or short; the       sign-off
                                                             deck's DRC and LVS pass
hand-off timing models                  equal to the block   within 0.9 ps at SS, TT and FF at every port  views
                                                             (the reset bounds aside, r09, r13)            check
======================================  ===================  ============================================  ==========

Power on the workload at TT is 72.7 mW, 53.5 mW of it in the SRAMs. Caveats,
each stated by the sign-off run: the SRAMs have typical views only, so paths
through them and the power and drop figures are estimates; the drop is static
with the block fed over its own M9 pins, so the top level's share of the 2.5%
is not included; the DRC deck ran on 87 of the die's 435 windows, and 35,389
markers in 13 rules that stock blocks also break are not judged; ASAP7 has no
LVS deck, so LVS traced the metal to the cells' pins without extracting
devices.

Status at release 1.1
~~~~~~~~~~~~~~~~~~~~~

RTL freeze is declared at commit 9931c7e (the RTL last changed in 8637ad1).
The outline derived from the frozen netlist is in the specification's
Floorplan section, and the locked limits carry it as a goal.

Closed: the specification, the RTL at 12 lanes, the reference model and the
self-checking testbench (12 runs, line and branch coverage, 27 of 30 mutants and
19 of 20 control mutants caught), constraints for both modes, the flow from
synthesis to GDS, the hand-off views with their manifest and checks, the
integration notes, and the own checks.

The last round of layout work (r07 to r12) took hold repair from 14,051 to
626 buffers by fixing its causes: the chains are stitched again after the
clock tree in leaf order, the SRAMs are clocked ahead of the registers, and
the repair may use the kit's delay cells and pads only the ends that miss its
5 ps margin (``runs/r07_hold_repair.rst``). The abstract now leaves the
reserved M6 and M7 tracks free, with an own check on the written LEF
(``runs/r09_views.rst``). The pictures of the final layout, its clock trees
and its congestion, and the worst paths of the sign-off run, are in
``runs/r08_pictures_paths.rst``.

Open: nothing is pending at the sign-off command. Noted and left as they
are: the three surviving mutants and one control survivor are lost resets or
reset codes on registers that are rewritten before they are read, and no
port shows them (testbench README); 225 input port buffers became delay cells
in hold repair, which costs the ``stat_valid`` path about 60 ps of its
setup slack (r08; the cause and the fix for a rebuilt base are in r13); no
chip router has read the abstract yet. For release 1.1: the ECO reroutes
about 900 nets that it did not touch, because the router moves neighbours;
the ID register does not tell the releases apart (design review row 29); and
of the other mutant draws (r19, seeds 1 to 6), one survivor that a port can
show has no test yet, one is undecided, and seeds 3 and 5 stay under the bar
(24 and 25 of 30), most of their survivors argued to be invisible at the
ports (``runs/r14_eco_gain.rst``).

The block is a single flat level, so there is no flat timing across a
hierarchy to run.


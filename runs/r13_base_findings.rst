r13: four findings on the base of release 1.0
=============================================

r13 reads the r07 layout (build of 2bf8bf3), the layout of release 1.0, and
changes nothing in it. It answers four findings: the overflow column of the
run table, the input port buffers that hold repair turned into delay cells,
the typical timing model that the views check did not compare, and the
arrival of ``scan_en`` at the pins it drives. Each is fixed here where it is a
report or a note, and recorded for a release that rebuilds the base where it
needs the layout changed. Every timing run here used 4 threads. The scripts
that only served this record were kept out of the repository, and their
outputs are not committed.

Global route overflow and its hot spot
--------------------------------------

The overflow column of the run table read "0 short" for r05 to r11. That is
the router's count of gcell edges that needed more tracks than they had, which
was zero at the end of global routing in every build log found. The flow's
congestion report lists the edges over the adjusted capacity, and the column
now gives that count:

======  ==========================  =====  ===============  ============
run     report                      edges  over by 1, 2, 3  tracks over
======  ==========================  =====  ===============  ============
r05     its build's report          385    348, 32, 5       427
r07a    overwritten by r07's build  764    not known        not known
r07     its build's report          624    540, 73, 11      719
r11     same report as r07's        624    540, 73, 11      719
======  ==========================  =====  ===============  ============

r07a's figure is the flow's own line in its build's log
(``global_route: 764 gcell edges over the adjusted capacity``). All but one
of r07's edges are horizontal. The edges were counted in bins of 10 by 10
gcells (5.7 um), as the congestion picture draws them. The five worst bins
form one column at x 153.9 to 159.6 um::

    bin x 153.9-159.6 y 119.7-125.4: 44 edges
    bin x 153.9-159.6 y 114.0-119.7: 40 edges
    bin x 153.9-159.6 y 108.3-114.0: 34 edges
    bin x 233.7-239.4 y 91.2-96.9: 23 edges
    bin x 153.9-159.6 y 102.6-108.3: 21 edges

The hot bin (x 153.9 to 159.6, y 119.7 to 125.4 um) was read on the final DEF.
It holds 135 cells covering 92% of its area, while the bins of the logic band
average 54%. By instance name, or for unnamed cells by the named cells on
their nets, 107 are in ``u_cost``, 8 in ``u_decision`` and 20 are not
attributed. 20 clock gates (``ICGx1``) have their centre in the bin and 3
more stand on its north edge, all of them ``u_cost.g_cost[k].u_cost_gate.u_icg``.
Each gates 24 to 30 ``u_cost`` registers spread over about x 121 to 199 and
y 107 to 142 um::

    u_cost.g_cost[10].u_cost_gate.u_icg  ICGx1 @(155.0,122.0) gated 30 regs x 122-199 y 108-132
    u_cost.g_cost[15].u_cost_gate.u_icg  ICGx1 @(156.9,125.0) gated 30 regs x 121-199 y 107-142
    u_cost.g_cost[27].u_cost_gate.u_icg  ICGx1 @(154.0,125.3) gated 24 regs x 124-188 y 112-138

Placement puts each gate near the middle of its registers. Those middles all
fall on the centre of ``u_cost``, so the unit's gates stack in one spot. From
there their gated clock trunks leave in every direction on M6 and M7. They use
the trunk rule with double spacing, and the gates' enable and scan-enable
nets also come in there. The bin below the column (y 96.9 to 102.6 um) shows
the same pattern with 13 gates of ``u_cand_table.g_fixed_buffer[k]``.

The wires that cross the bin's gcell boundaries, mean over the ten boundaries
across it, on the horizontal layers of the final DEF:

=====  =========  ==========================================================
layer  crossings  of them
=====  =========  ==========================================================
M2     58.5       37.8 local signals, 11.8 signals spanning over 50 um, 3.4
                  scan enable, 3.1 clock-gate leaves, 1.4 clock-gate trunks
M4     87.6       50.6 local signals, 19.4 signals spanning over 50 um, 7.4
                  clock-gate leaves, 7.3 scan enable, 1.4 clock-gate trunks
M6     20.4       18.3 clock-gate trunks, 0.6 core_clk trunk, 1.5 signals
=====  =========  ==========================================================

The report names 245 nets on the bin's 44 edges: 180 signal nets, 36
clock-gate trunks, 13 clock-gate leaves, 12 scan-enable nets and 4 core_clk
leaves. Of these nets, 179 touch ``u_cost`` and 32 reach a pass-through flop (the
east stage's inputs, which cross the band). What crowds the spot is the
stacked clock gates with their trunks, on top of a cell density of 92%:

* SRAM pins do not. The nearest SRAM (``u_cand_table.u_cand_ram1``, x 138.3 to
  155.1 um) ends at y 86.2 um, 33 um below the bin.
* The reserved tracks take 22 of the 89 M6 tracks across the bin, as they do
  everywhere. Here the clock-gate trunks fill most of what M6 has left, so
  signals go to M4 and M2.
* The core_clk trunks do not. They give 0.6 crossings on M6, and the core
  root buffer stands west of the bin at x 145.2 um.
* Padding does not stand out. 14 of the 135 cells have five or more signal
  nets and get a padding site.

The hot spot is older than r07's changes. On r05's layout the same bin has
28 edges, 20 clock gates and a cell share of 96%. Detailed
routing ended both layouts with no marker, so the overflow cost wire length
and detours, not rule checks.

Fix, for a release that rebuilds the base: place the ``u_cost`` and
``u_cand_table`` clock gates among their registers rather than at their
common middle. One way is for the tree stage to copy a gate per group of
nearby registers, since the tree settings keep every gate a single cell.
Another is to cap the placement density around the gates. Neither was tried.

Delay cells on input port buffers
---------------------------------

Input port buffers were read in every stage database of the build, and each
port's hold ends were timed at FF with the flow's constraints. The ends were
timed on placement estimates before the repair after the trees
(``7_1_scan_order.odb``), and on the extraction of the routed layout before
the ECO rounds (``10_detail_route.odb`` with its extraction). The 225 delay
cells were made in three stages:

===================  =====  ==========================  ================================
stage                ports  ports                       their hold ends before the stage
===================  =====  ==========================  ================================
repair after trees   167    106 ``pt_in_data``, 60      one end each. 166 missed the
                            ``stat_data``, 1            5 ps margin, by 0.12 to 15.64
                            ``scan_in``                 ps (median 7.24), 165 of them
                                                        at a D pin
global routing       9      ``stat_data``               not timed here
ECO rounds           49     47 ``stat_data``, 1         45 ports had one end under the
                            ``axi_wdata``,              margin, by 0.10 to 8.60 ps
                            ``stat_valid``              (median 2.52). 4 had none
===================  =====  ==========================  ================================

A port with one load has no other path through its buffer, so a delay cell
there does what a delay cell at the load would do. The input setup budgets
leave those ports hundreds of ps of setup (``stat_data[0]`` had 384 ps at SS
on placement estimates).
The ends are short because the ports' minimum input delay is 0 from the mean
clock arrival at the registers. A register on a leaf that is later than the
mean then has less hold than the 8 ps uncertainty and the 5 ps margin need.

``stat_valid`` is the one port whose shared buffer cost setup. It has 17 ends,
all in ``u_stat_ingest``. Before the ECO only one missed the margin:
``u_stat_ingest.beat_valid`` D at +4.12 ps, 0.88 ps short. Its clock arrives
at 171.4 ps at FF, 38.5 ps after the mean (132.9 ps) from which the input
delay counts. The path runs from the port buffer ``input7731`` through
``_43825_`` (an AND2x4 that all 17 ends share) and ``_67916_`` (beat_valid's
alone) to the D pin. The ECO stage resized ``input7731`` from BUFx3 to
HB1xp67. In the flow's timing of the routed layout:

=============================================  ===========  ===========
figure                                         before ECO   after ECO
=============================================  ===========  ===========
``input7731``                                  BUFx3        HB1xp67
hold at ``beat_valid`` D, FF                   +4.12 ps     +26.02 ps
``input7731`` delay on the setup path, SS      30.66 ps     78.78 ps
its output slew, SS                            40.4 ps      149.4 ps
``_43825_`` delay on the setup path, SS        46.73 ps     57.39 ps
setup, ``stat_valid`` to ``ready`` D, SS       +121.55 ps   +63.48 ps
setup, ``stat_valid`` to ``beat_valid`` D, SS  +373.06 ps   +315.00 ps
=============================================  ===========  ===========

That is 58.1 ps taken from the ingest's ``ready`` register, which r08 names
as the worst sign-off path (+50.8 ps in r10), to mend 0.88 ps at one other
end. The repair chose the shared buffer because its hold repair resizes cells
on the failing path where setup slack allows it, and a resize adds no cell.
The port buffer is the first cell on the path, and the worst setup slack
through it (+121.55 ps) was far above the ECO's setup margin of 0 ps. So the
move was allowed, and the slack that it took from the other 16 ends was not
weighed. A delay cell at the D pin of ``beat_valid``, behind ``_67916_``,
would have left ``ready`` alone.

Fix, for a release that rebuilds the base: the hold repair hook keeps the
buffers of ports with more than one load out of the cells that hold repair
may resize (dont-touch for the call), so that the repair pads the failing
loads. A margin per port does not exist in the repair, which takes one margin
for all ends. A minimum input delay above 0 on ``stat_valid`` and
``stat_data`` would also remove most of these repairs. It changes the port
budgets of the interface specification, though, so it needs the chip team's
agreement. Neither was tried. The sign-off setup that the fix would give is
not known until a rebuild, because the next worst path then sets it (r06 had
+73.6 ps).

Typical timing model
--------------------

``scripts/views/compare_timing.py`` already took the typical corner. It finds
the TT libraries in the corner table of the flow's loader, and the views have
a typical SPEF (the same extraction as the others). So only the views check's
loop changed, to every corner of the views. It was run as ``make
views_check`` on a scratch build folder whose views are the r07 views, and it
passed at SS, TT and FF with the abstract equal::

    compare_timing: typical setup: 825 ports, worst +0.41 ps at axi_araddr[6] (block -69.97, model -69.56), mean +0.00 ps, 0 findings
    compare_timing: typical hold: 825 ports, worst -0.01 ps at pt_in_data[218] (block 85.96, model 85.95), mean +0.00 ps, 0 findings
    compare_timing: typical late: 628 ports, worst +0.58 ps at axi_wready (block 414.11, model 414.69), mean +0.19 ps, 0 findings
    compare_timing: typical early: 628 ports, worst -0.26 ps at axi_bresp[0] (block 315.70, model 315.44), mean -0.07 ps, 0 findings
    compare_timing: PASS typical: 0 findings over 2 ps and 2%, 3 explained, 0 ports not compared

The three explained ports are the reset bounds, as at SS and FF: at TT the
model allows 169.6 ps more on ``core_rst_n``, 164.2 ps on ``cfg_rst_n`` and
111.4 ps on ``fab_rst_n``.

scan_en at its pins
-------------------

``make scan_enable_timing`` runs ``scripts/views/scan_enable_timing.tcl`` at SS
and at FF, one corner a session. It reads the views' DEF, SPEF and shift
constraints, takes ``scan_en`` off its case analysis and drives it with a
BUFx2_ASAP7_75t_L, with its edge at the port at 0 ps. It then takes the
latest arrival and the worst slew over both edges at the SE pin of every scan
flop and every clock gate, and fails if any of those pins is not reached.
The views' derates (5% late) stay in. Run on a scratch build folder whose
views are the r07 views:

======  ============  =====  ========  ========  ==========
corner  pins          count  earliest  latest    worst slew
                             (ps)      (ps)      (ps)
======  ============  =====  ========  ========  ==========
SS      scan flop SE  14167  118.7     268.4     111.0
SS      clock gate    191    124.8     256.2     107.1
FF      scan flop SE  14167  77.5      172.6     68.6
FF      clock gate    191    79.5      159.8     63.2
======  ============  =====  ========  ========  ==========

The latest arrival is 268.4 ps at SS, 5.4% of the 5.0 ns shift period. The
latest pins are ``u_cand_table.g_set_buffer[3].set_value[17]`` (flops) and
``u_decision.g_result[0].u_result_gate.u_icg`` (gates). The worst slew is
at ``u_cand_table.g_fixed_buffer[6].low_value[27]`` and
``u_cand_table.g_fixed_buffer[14].u_low_gate.u_icg``. The integration notes
give the table to the chip team.

What failed or went unchecked
-----------------------------

* The hot spot's nets and layers come from the final DEF. The congestion
  report gives each edge summed over the layers, so which layer of an edge
  was over its capacity at global routing is not known. The cause was not
  tried in a layout.
* The 9 port buffers resized during global routing were not timed at that
  stage. Four ports resized in the ECO stage had no end under the margin at
  the start of the first round. They may have been resized in the second
  round, whose start was not timed.
* The hold and setup figures of the second finding are the flow's own timing
  (flow constraints, derates and estimates of that stage), not the sign-off
  command's. Neither fix was applied, so their effect is not measured.
* The scan_en figures include no tester or top-level wire before the port.
  They use the views' SPEF, one extraction that serves every corner, and
  were not compared with any other timer.
* The first timing script here multiplied slacks that were already in ps by
  10^12. Its figures were thrown away and the script was run again.

r08: pictures of the final layout and path excerpts
===================================================

The final layout of r07 (``build/closure``, the flow of commit 2bf8bf3) now has
three pictures besides the placed one, and this record gives short excerpts of
its worst timing paths from the whole sign-off run r10. The pictures were drawn
by ``make BUILD=build/closure pictures`` from the final DEF that r10 read (r10's
report names its SHA-256, 18c45733...), and the congestion picture uses the flow's
own congestion report of that build.

Pictures
--------

==================================  ==============================================  ===============================
file                                shows                                           made by
==================================  ==============================================  ===============================
``haarlem_alf_final.png``           routed block, 640 pixels across: cells, SRAMs   ``flow/picture_layout.py``
                                    and signal wire density                         (KLayout), final DEF
``haarlem_alf_clock_trees.png``     core_clk, cfg_clk and fab_clk nets and their    ``flow/picture_clocks.tcl``
                                    tree cells over the placed cells, 800 pixels    (OpenROAD GUI, offscreen),
                                                                                    final DEF
``haarlem_alf_congestion.png``      gcell edges over the adjusted capacity after    ``flow/picture_layout.py``
                                    global routing, counted in bins, 800 pixels     (KLayout), final DEF and the
                                                                                    flow's congestion report
==================================  ==============================================  ===============================

In the final picture the cells are grey and the SRAMs dark blue with a light
frame. Signal wire is drawn as a tint, orange for M2 to M4 and pale green for M5
to M7, whose strength follows the share of each pixel that the wire covers
(43% and 51% of the pixels on average). Drawn as plain lines, either group
would cover the whole cell area at 640 pixels. Power wiring and fill are left
out. The ten SRAMs stand in one row along the south edge, the two statistics
RAMs at the west, then the four candidate RAMs and the luma set RAM, with the
three small set RAMs stacked at the east. The logic band above them carries the
densest lower-layer wiring, which shows as darker orange patches, and the M5 to
M7 wires cross the SRAMs and the gaps between them. The pass-through fences
take the west and east ends of the band.

The clock picture uses the GUI's highlight groups over the placed cells, with
all wire layers hidden. core_clk trunks and tree cells are blue, core_clk leaf
nets dark green, cfg_clk cyan and fab_clk magenta. A highlight is drawn only
when OpenROAD runs with its GUI, so this rule runs ``openroad -gui`` under
``QT_QPA_PLATFORM=offscreen``. The nets are found by the flow's own
``clock_nets``. We counted them again on the r07 final DEF with the same
procedure, in OpenROAD without the GUI, and got the counts that the picture
rule printed:

=========  ===========  =========  ============  ===========
clock      trunk nets   leaf nets  buffers       clock gates
=========  ===========  =========  ============  ===========
core_clk   409          968        1,189         187
cfg_clk    14           11         22            2
fab_clk    9            53         59            2
=========  ===========  =========  ============  ===========

The buffer counts include the port buffers, the cfg_clk insertion-match
buffers and the SRAMs' own buffers. fab_clk stays in the two fences and
cfg_clk in a small area at the north edge. The core_clk trunks are densest in
the middle and east of the logic band, and single trunks drop from the band
into the gaps of the SRAM row to reach every SRAM, the three small ones at the
east included.

The congestion picture is drawn from the flow's congestion report, not from
OpenROAD's heat map. OpenROAD does not read the layout tool's databases (their
schema revision is 0.139, OpenROAD reads up to 0.129), and the layout tool has
no command that writes its congestion grid. OpenROAD's own global router, tried
on the r05 layout, had not converged after 15 minutes and would have been
another router's map in any case. The report lists every gcell edge whose usage
is over the adjusted capacity. On r07 these are 624 edges, all horizontal but
one, of which 540 are over by one track, 73 by two and 11 by three (r05 had
385). A gcell is 0.57 um, about one pixel, so the picture counts the edges in
bins of 10 by 10 gcells (5.7 um). Bins with 1 to 2 edges are pale yellow, 3 to
5 orange, 6 to 10 red-orange and more than 10 crimson, over dimmed cells and
SRAMs.

=====================  ======
edges in a bin         bins
=====================  ======
1 to 2                 62
3 to 5                 25
6 to 10                21
over 10                13
=====================  ======

Nearly all of the crowding is in the logic band above the SRAM row, whose tops
are at y = 86 um. The worst bin (44 edges, r05 had 28) is at x = 154 to 160 um,
y = 120 to 125 um, in a column of crowded bins from y = 91 to 131 um. A second
cluster sits at x = 228 to 239 um, y = 91 to 103 um, just above the luma set
RAM. Both fences have a run of bins along the edge, at x = 11 um from y = 91 to
137 um and at x = 268 um from y = 108 to 143 um. 14 edges lie over an SRAM, 13
of them over the two statistics RAMs and one at the top of the luma set RAM.
r07's wire is 3% longer than r05's, because the scan chains now follow the
clock tree's leaves. Where the extra edges come from was not looked into.

Path excerpts
-------------

The sign-off command writes its path reports per mode and corner, as
``timing/<mode>/<corner>/setup.rpt`` and ``hold.rpt`` in its output folder,
with five paths for each path group. No path from an SRAM clock pin is among
them, so the SRAM read path comes from the flow's own timing of the final
layout instead. ``scripts/sram_read_paths.tcl`` loads ``12_finish.odb`` with
the final SPEF and the flow constraints (5% derate, 10% on the SRAMs), and
reports the worst path from each SRAM's ``clk`` pin at the slow corner and the
worst one in full.

``make path_excerpts`` was not run. Its dry run (``make -n``) on
``build/closure`` lists every stage from synthesis on, because the content
stamps are remade only when make really runs, so it cannot show that the layout
would be left alone. We ran the two recipes by hand instead, with the
environment that make exports for ``BUILD=build/closure``, except that the
report folder and both outputs went to ``build/refresh_dev``.
``scripts/sram_read_paths.tcl`` read the r07 database and SPEF (4 threads,
20 s), and ``scripts/path_excerpts.py`` read the reports of r10
(``--signoff build/closure/signoff --run r10``). The section below is the
script's output as written.

Generated by scripts/path_excerpts.py from the timing reports of sign-off run r10 and the flow's report sram_read_paths.rpt. Times are in ns.

Worst setup path, func mode at SS
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

From the sign-off report timing/func/SS/setup.rpt, slack 0.0508 ns, path group core_clk::

    Startpoint: stat_valid (input port clocked by core_clk)
    Endpoint: u_stat_ingest.ready$_SDFF_PP0_
              (rising edge-triggered flip-flop clocked by core_clk)
    Path Group: core_clk
    Path Type: max

    Fanout       Cap      Slew     Delay      Time   Description
                                  0.0000    0.0000   clock core_clk (rise edge)
        ...
                                  0.3800    0.6589 ^ input external delay
         1    0.4674    0.0085    0.0015    0.6603 ^ stat_valid (in)
         1    8.3482    0.1570    0.0821    0.7424 ^ input7731/Y (HB1xp67_ASAP7_75t_L)
        ...
         1    0.5325    0.0188    0.0362    1.0622 v _67934_/Y (OR5x1_ASAP7_75t_SL)
         1    0.5882    0.0120    0.0248    1.0870 v _67935_/Y (AND2x2_ASAP7_75t_L)
                        0.0120    0.0000    1.0870 v u_stat_ingest.ready$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L)
                                            1.0870   data arrival time

                                  0.9430    0.9430   clock core_clk (rise edge)
        ...
                        0.0146    0.0001    1.1847 ^ u_stat_ingest.ready$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_L)
                                 -0.0280    1.1567   clock uncertainty
                                  0.0000    1.1567   clock reconvergence pessimism
                                 -0.0189    1.1378   library setup time
                                            1.1378   data required time
                                            0.0508   slack (MET)

Worst hold path, func mode at FF
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

From the sign-off report timing/func/FF/hold.rpt, slack 0.0054 ns, path group fab_clk::

    Startpoint: pt_in_data[221] (input port clocked by fab_clk)
    Endpoint: u_pass_through.west_data[221]$_SDFF_PP0_
              (rising edge-triggered flip-flop clocked by fab_clk)
    Path Group: fab_clk
    Path Type: min

    Fanout       Cap      Slew     Delay      Time   Description
                                  0.0000    0.0000   clock fab_clk (rise edge)
        ...
                                  0.0000    0.1106 v input external delay
         1    2.5562    0.0092    0.0038    0.1144 v pt_in_data[221] (in)
         1    0.6887    0.0076    0.0120    0.1263 v hold9732/Y (HB1xp67_ASAP7_75t_L)
         1    0.5661    0.0045    0.0103    0.1367 v input7107/Y (BUFx2_ASAP7_75t_L)
         1    1.2583    0.0060    0.0107    0.1474 v _48957_/Y (AND2x2_ASAP7_75t_L)
                        0.0061    0.0002    0.1475 v u_pass_through.west_data[221]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L)
                                            0.1475   data arrival time

                                  0.0000    0.0000   clock fab_clk (rise edge)
        ...
                        0.0159    0.0018    0.1282 ^ u_pass_through.west_data[221]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_L)
                                  0.0080    0.1362   clock uncertainty
                                  0.0000    0.1362   clock reconvergence pessimism
                                  0.0059    0.1421   library hold time
                                            0.1421   data required time
                                            0.0054   slack (MET)

Worst hold path, shift mode at FF
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

From the sign-off report timing/shift/FF/hold.rpt, slack 0.0048 ns, path group core_clk::

    Startpoint: u_cand_table.g_set_buffer[1].set_value[79]$_SDFF_PP0_
                (rising edge-triggered flip-flop clocked by core_clk)
    Endpoint: u_cand_table.g_set_buffer[5].set_value[29]$_SDFF_PP0_
              (rising edge-triggered flip-flop clocked by core_clk)
    Path Group: core_clk
    Path Type: min

    Fanout       Cap      Slew     Delay      Time   Description
                                  0.0000    0.0000   clock core_clk (rise edge)
        ...
                        0.0127    0.0009    0.1455 ^ u_cand_table.g_set_buffer[1].set_value[79]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_L)
         2    3.2835    0.0242    0.0351    0.1806 v u_cand_table.g_set_buffer[1].set_value[79]$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_L)
                        0.0244    0.0009    0.1814 v u_cand_table.g_set_buffer[5].set_value[29]$_SDFF_PP0_/SI (SDFHx1_ASAP7_75t_L)
                                            0.1814   data arrival time

                                  0.0000    0.0000   clock core_clk (rise edge)
        ...
                        0.0147    0.0006    0.1760 ^ u_cand_table.g_set_buffer[5].set_value[29]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_L)
                                  0.0080    0.1840   clock uncertainty
                                 -0.0129    0.1711   clock reconvergence pessimism
                                  0.0056    0.1766   library hold time
                                            0.1766   data required time
                                            0.0048   slack (MET)

Worst SRAM read path, func mode at SS
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

From the flow's own timing of the final layout (slow corner, flow constraints), sram_read_paths.rpt, because the sign-off reports hold no SRAM read path, slack 0.5677 ns, path group core_clk::

    Startpoint: u_cand_table.u_cand_ram1.u_macro
                (rising edge-triggered flip-flop clocked by core_clk)
    Endpoint: u_cand_table.table_rd_data[1]$_SDFF_PP0_
              (rising edge-triggered flip-flop clocked by core_clk)
    Path Group: core_clk
    Path Type: max
    Corner: slow

    Fanout       Cap      Slew     Delay      Time   Description
                                  0.0000    0.0000   clock core_clk (rise edge)
        ...
                        0.0440    0.0033    0.2032 ^ u_cand_table.u_cand_ram1.u_macro/clk (fakeram_256x128)
         1    4.8901    0.0090    0.2398    0.4430 ^ u_cand_table.u_cand_ram1.u_macro/rd_out[1] (fakeram_256x128)
         1   18.8391    0.1287    0.0795    0.5226 ^ _50597_/Y (AO32x2_ASAP7_75t_L)
                        0.1364    0.0177    0.5403 ^ u_cand_table.table_rd_data[1]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L)
                                            0.5403   data arrival time

                                  0.9430    0.9430   clock core_clk (rise edge)
        ...
                        0.0265    0.0024    1.1639 ^ u_cand_table.table_rd_data[1]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_L)
                                 -0.0280    1.1359   clock uncertainty
                                  0.0100    1.1459   clock reconvergence pessimism
                                 -0.0379    1.1079   library setup time
                                            1.1079   data required time
                                            0.5677   slack (MET)

What the paths show
-------------------

The worst setup path of the block is the statistics input ``stat_valid``
into the ingest's ``ready`` register. The port budget takes 380 ps of the 943 ps
period, counted from the clock at the reference register (0.279 ns), so the
signal is at the pin at 0.659 ns. Its input buffer is a delay cell (HB1xp67)
that drives 8.3 fF with a 157 ps slew and takes 82 ps, where the BUFx2 on r06's
worst path took 21 ps. Eleven gates of the ready logic follow, to 1.087 ns at
the register. The register's clock arrives 37 ps earlier than the reference,
at 1.185 ns, less 28 ps of uncertainty and 19 ps of setup. The limit is the port
budget with the depth of the ready logic, and the slow input buffer takes about
60 ps of it. 225 of the 833 port input buffers of r07 are delay cells (HB1xp67
or HB2xp67), against none on r05, which points at the hold repair. Why they
were put on setup-critical inputs was not looked into. The ``dec_ready`` path
into the output clock gate, r06's worst, follows at +88.2 ps.

The worst hold path in func mode at FF is a fab_clk input of the pass-through
(``pt_in_data[221]``) into the west fence register ``west_data[221]``, at
5.4 ps. Its input delay counts from a register in the east fence (0.111 ns),
while the west register's clock arrives 18 ps later. One HB1xp67 of the hold
repair (12 ps), the input buffer and the reset AND bring the data to 0.148 ns.
The limit is the hold repair's own aim of 5 ps past the 8 ps uncertainty, which
it met with one delay cell.

In shift mode the worst hold path (4.8 ps, the block's worst) is a scan hop
between two candidate set buffers, from ``g_set_buffer[1].set_value[79]`` to
the SI pin of ``g_set_buffer[5].set_value[29]``. The two flops sit under
different clock gates, whose branches part at ``clkbuf_4_12__f_core_clk``, and
the capture clock arrives 30 ps after the launch clock, of which 13 ps are
given back as reconvergence pessimism. The flop's 35 ps clock-to-QN covers the
rest with no hold cell on the hop. It is one of the 201 hops that r07's scan
order stage still leaves across clock-gate branches. The hold repair pads an
end only when the flow's own timing puts it under 5 ps past the uncertainty,
and that timing reads hold about 2 ps better than the sign-off command's (see
the r07 record), so a hop at 4.8 ps can stay unpadded. The flow's figure for
this hop was not read.

The worst SRAM read path goes from candidate RAM 1 to the candidate table's
read register ``table_rd_data[1]``. The SRAM's clock arrives at 0.203 ns, 18 ps
ahead of the capture register's, because since r07 the SRAMs are clocked ahead
of the registers' mean. The read takes 240 ps, and one AO32x2 gate driving
18.8 fF with a 129 ps output slew adds 80 ps. The slack is 568 ps (r05 had
490 ps), and the other nine SRAMs lie between 568 and 665 ps, so the SRAM
reads are far from limiting. The read time is the typical view's, derated by
10% in the flow constraints, not a characterized SS figure.

Not checked
-----------

* ``make path_excerpts`` itself did not run on ``build/closure``, as said
  above, so ``build/closure`` holds no SRAM path report and no excerpt file.
* The SRAM read path is from the flow's timing (flow constraints, slow corner),
  not from the sign-off command's timing, and nothing here compares the two.
* The congestion picture shows the router's edges over the adjusted capacity,
  not its usage everywhere. Gcells under the adjusted capacity are not drawn,
  and the edges are summed over the layers, as the report gives them.
* The clock picture's colours rely on the GUI's fixed highlight colours, which
  were read off the picture, not from documentation.
* The PNG files carry no text that names the script that made them. This record
  and the make rules do.

r28: the flow's hold reading at input ports against the sign-off command's
==========================================================================

The 8K60 grade repairs hold 8 ps past the hold uncertainty, where release 1.0
repairs 5 ps past it, because on r22 and r24 the flow read hold at an input
port 3.8 to 4.2 ps better than the sign-off command did (r21 to r25). r28
times one such path both ways on the same layout and changes one difference
at a time until the two agree. Nothing was rebuilt and no flow file was
changed. Every run read r26's grade build (final DEF SHA-256 ``6266be4b...``)
or r22's (``371e7f55...``, the development build whose sign-off timing run
read +1.4 ps), with r26's flow scripts and constraints, at 4 threads.

Cause
-----

Most of the gap is extraction. The flow extracts its SPEF with the router's
own extractor, and the sign-off command extracts afresh with OpenROAD, with
a resistance on every cut layer (17.2 ohm on V1 to V3, 11.8 on V4 and V5,
8.2 on V6 and V7, 6.3 on V8 and V9). On r22 the flow's SPEF made the core_clk
tree about 5 ps faster at the capture register and the reference arrival
2.4 ps earlier, so hold read 4.0 ps better. On r26 the same step moves
the reading by 1.3 ps. The router's extractor gave the very same SPEF with
and without those cut resistances and with ``define_process_corner``, and
``-lef_res`` moved it further away (+7.9 against +5.8 ps on r22), so no
extraction setting of the flow was found that brings it to the sign-off's
wires.

The rest comes from the port delays' reference register. The port budgets
count from ``-reference_pin`` of the register nearest the mean clock
arrival, and that register is chosen when the SDC is read. ``eco.tcl`` and
``finish.tcl`` read the SDC before any parasitics are loaded, so the choice is
made on bare pin loads, and with both corners loaded it is the register
nearest the mean at SS and FF together. The sign-off command reads its SPEF
first and has one corner a session. Which register wins is close to a draw,
so this part changes sign from layout to layout (-2.7 ps on r26, +0.3 ps on
r22). Once the SPEF is the sign-off's, reading it before the SDC brings the
two-corner flow session within 0.4 ps of the command on both layouts.

Libraries (the command also loads RVT and its own SEQ views without the clock
gates' ``when``), the mode's SDC (``func.sdc`` against ``flow.sdc``), the
driving cell (the same BUFx2 line in both SDCs), CRPR (0 in both, since the launch clock comes in
through the reference pin), derates and uncertainty made no difference on
these paths.

The path
--------

The worst input-port hold endpoint of func mode at FF in r26's sign-off run is
``stat_data[85]`` into ``u_stat_ingest.beat_data[85]$_SDFF_PP0_/D``. Key lines
of the two reports (ps)::

    flow (finish.tcl reading, slow and fast loaded, flow.sdc, corner fast)
      143.1758 ^ u_regs.g_rate_program[2].rate_value[0]$_SDFFE_PP0P_/CLK
      160.2445 v input7398/Y (BUFx2_ASAP7_75t_L)      cap 10.50 fF
      190.3858   data arrival time
      169.0336 ^ u_stat_ingest.beat_data[85]$_SDFF_PP0_/CLK
        5.6788   library hold time
        7.6735   slack (MET)

    sign-off command's session (FF alone, func.sdc, its FF.spef)
      144.9256 ^ u_cand_table.g_set_buffer[7].set_value[21]$_SDFF_PP0_/CLK
      161.1623 v input7398/Y (BUFx2_ASAP7_75t_L)      cap 9.67 fF
      190.8444   data arrival time
      168.6513 ^ u_stat_ingest.beat_data[85]$_SDFF_PP0_/CLK
        5.6635   library hold time
        8.5296   slack (MET)

Both reproduce their own tools' figures (the flow's finish report read
+7.67 ps, and the command's ``sta.tsv`` +8.530 ps). On r26's final layout the
flow therefore reads this path 0.86 ps worse than the command, not better.

One difference at a time, slack at FF in ps:

====  ==============================================  =========  =========
step  change                                          r26        r22
====  ==============================================  =========  =========
0     flow's reading as in ``finish.tcl``             +7.67      +5.60
1     SPEF read before the SDC                        +10.40     +5.32
2     and FF alone                                    +9.79      +5.78
3     and ``func.sdc`` in place of ``flow.sdc``       +9.79      not run
4     and the command's SPEF                          +8.53      +1.78
5     and the command's libraries                     +8.53      not run
6     and OpenROAD with the command's database        +8.53      not run
\-    the command's own session                       +8.53      +1.42
\-    step 1 with the command's SPEF (both corners)   +8.79      +1.80
====  ==============================================  =========  =========

r22's path is ``stat_data[129]`` into ``u_stat_ingest.beat_data[129]``. The
router cannot read OpenROAD's database, so step 6 ran in OpenROAD. On r22 the
last 0.36 ps between step 4 and the command's session is the reference
register again: the router's and OpenROAD's versions of the reference
procedure picked registers 0.36 ps apart.

The parts of r22's gap, from step 2 against step 4 (ps, positive where the
flow reads better):

=================================  ==========  ==========  ======
part                               flow SPEF   command's   gap
=================================  ==========  ==========  ======
reference register, early arrival  144.21      146.64      +2.43
port to D                          43.09       41.53       +1.56
capture register clock             167.41      172.37      -4.96
library hold time                  6.11        6.02        -0.09
uncertainty, CRPR                  8.00, 0     8.00, 0     0
slack                              +5.78       +1.78       +4.00
=================================  ==========  ==========  ======

The whole design at FF on r26, 8k60 settings, counting hold endpoints under
8 ps:

===========================================  ===========  ============
reading                                      worst hold   ends under
                                                          8 ps
===========================================  ===========  ============
flow as in ``finish.tcl``                    +7.67 ps     1
SPEF before the SDC, flow's SPEF             +8.12 ps     0
SPEF before the SDC, the command's SPEF      +7.47 ps     9
sign-off command, func FF                    +7.63 ps     6
===========================================  ===========  ============

What would mend it
------------------

Reading the constraints after the first extraction in the routed stages is
needed for the flow to choose the reference register as the command does,
but alone it moved r26's path away from the command (+10.40 against
+8.53 ps). The flow's reading agrees within 0.5 ps only on the command's own
SPEF, so the extraction has to match first. Until a setting of the router's
extractor is found that gives the sign-off's wires, the 8 ps hold margin
stays. A change that reads the constraints after the first extraction in
``eco.tcl`` and ``finish.tcl``, behind a setting of the ECO-ready base, was
written out but not applied or committed, because it does not meet the
0.5 ps agreement by itself.

Not done
--------

No layout was rebuilt, so the hold buffers that a matched reading would save
are not known. Releases 1.0 to 1.2 were not read with the changed order. The
TT and SS corners, shift mode and the cfg_clk and fab_clk ports were not
compared path by path. r24's layout was not read. The router's extractor was
tried only with cut resistances, ``define_process_corner`` and ``-lef_res``,
and not with its coupling, context or effort options.

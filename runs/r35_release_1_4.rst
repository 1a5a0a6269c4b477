r35: release 1.4, a metal-only change on release 1.3's layout
=============================================================

Release 1.4 adds ERROR bit 5 for accesses to unmapped addresses and sets the
release field to 0x14 by a change of metal alone on release 1.3's routed
layout (specification, Metal-only change). r35 is its development build:
``make metal_final metal_views`` on the scripts of 958700a, from release
1.3's final DEF as r31 built it (``build/8k60_base``, SHA-256
``5997d995...``), at 8 threads, then the sign-off command on it with
``--record`` and ``--release``, the own checks and the views check. The final
DEF has SHA-256 ``2b4abf47...``. From the edit list to the GDS the stage took
4 min 23 s.

The change
----------

``eco/metal/edits.py`` found each term of the new logic in release 1.3's
netlist by evaluating all nets on random register states, and wrote 37
connections with a reason on each line. Eleven spares are used: six gates and
a flop of group 17, beside the error flags and on their clock leaf, and four
gates of group 27, beside the response register. Three revision pairs move
their bit nets (ID[8] and ID[9] to their tie-low cells, ID[10] to its
tie-high cell). The edit stage timed every touched pin on release 1.3's
extraction and needed no hold delay cell. The edited DEF was then proved
equal to the resynthesis of the patched RTL before any routing, by the
sign-off command's equiv check (6 of 6, 68 s), because the team's
equivalence tool gave no answer on a final netlist (tools README).

Nets that only gained pins kept their wire (9 of 9). Nets that lost pins were
cut back to the wire that their remaining pins needed, none had to go
whole, and the router then added the new connections with every other net
held::

  route_held: 12 touched nets keep their wire
  route_held: 52635 nets held, 29 nets to route
  route_held: touched nets on M2 to M3, 0 router markers
  kept_wires: 2 dropped patches of old wires put back
  kept_wires: PASS 9 nets kept their old wire
  kept_wires: PASS 10 nets kept their old wire   (the cut-back nets; 14 shapes rewired within 1 um of a lost pin)

The kept-wire check failed on the first route of the first mapping, where
the router had dropped two min-area patches of old wires; since then the
stage puts such patches back and checks again.

Mappings
--------

The first mapping took ``access_wdata[5]`` and ``access_write`` from nets whose
wire reaches M7 and M6. The router tapped the first one's M6 trunk for the
new NAND2 input, through new V5, V4 and V3 vias, so V5 and M6 changed, a
failed mapping. The second mapping takes both inverted from nets whose wire
stays low, through a spare inverter and an AOI21 with an inverter. Its first
route took a reset copy up to M7 beside group 17, because the detailed router
left its M2 and M3 guides, so its top layer is now held at M5. That route is
the release: nothing from V5 up changed.

Wire, vias and masks
--------------------

Against release 1.3 (``build/8k60_metal/masks.txt``; a via counts on its cut
and on both its metals, so a mask counts as changed where any via on it was
added or removed):

======  ==========  ==========  ==============  =========  =======
layer   wire added  wire gone   vias added/     patches    mask
        (um)        (um)        removed         +/-
======  ==========  ==========  ==============  =========  =======
M1      0           0           34/24           0/0        changed
V1      0           0           34/24           0/0        changed
M2      109.1       3.1         224/30          10/1       changed
V2      0           0           190/6           0/0        changed
M3      106.3       0.6         200/6           8/0        changed
V3      0           0           10/0            0/0        changed
M4      1.8         0           18/0            7/0        changed
V4      0           0           8/0             0/0        changed
M5      19.8        0           8/0             0/0        changed
V5-M9   0           0           0/0             0/0        unchanged
======  ==========  ==========  ==============  =========  =======

Nine masks differ (M1 to M5, V1 to V4), against a goal of four. The M4 and
M5 wire is the new branches of two nets whose old wire is on M2 and M3 alone:
``_16494_`` (``access_write``, inverted) reaches its far driver with 16.1 um on
M5, and the reset copy ``net5354`` hops over group 17 on M5. The router left
their M2 and M3 guides for these, within its M5 top layer.

Timing
------

On the change's own extraction, through every touched pin (``make
metal_pin_timing``), in ps:

====================================  ==========  =======  ==========  =======
pin                                   func setup  func     shift       shift
                                      SS          hold FF  setup SS    hold FF
====================================  ==========  =======  ==========  =======
``spare_g17_flop_0/D``                267.2       48.8     4412.2      48.8
``spare_g17_flop_0/SI``               not timed   -        4885.8      14.9
``u_cand_table.gathering/SI``         not timed   -        4873.2      18.9
``u_regs.rsp_rdata[5]/D``             39.3        61.7     4184.3      61.7
``spare_g17_nor2_1/A`` (reset)        583.2       58.7     4728.2      58.7
``spare_g27_aoi21_0/A2``              437.7       114.4    4582.7      114.4
====================================  ==========  =======  ==========  =======

Functional mode disables the scan inputs' checks, so SI is timed in shift
mode alone. The response register's worst setup path (``make
metal_pin_timing``, ``reports/metal_paths_func.rpt``, trimmed) runs through
release 1.3's read multiplexer and then the two new cells::

  Startpoint: u_regs.kind_error$_SDFF_PP0_
  Endpoint: u_regs.rsp_rdata[5]$_SDFF_PP0_
     Cap   Slew  Delay   Time   Description
           28.0    3.1  289.8 ^ u_regs.kind_error$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_L)
    11.2  145.3  125.1  414.9 ^ u_regs.kind_error$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_L)
    13.9  146.5  103.7  518.7 v _43706_/Y (INVx1_ASAP7_75t_L)
     6.3   39.0   60.0  578.7 v _43707_/Y (OR2x2_ASAP7_75t_L)
    ...
     0.8   18.3   38.3  959.5 v _43904_/Y (OA211x2_ASAP7_75t_L)
     3.2   42.6   25.7  985.2 ^ _43905_/Y (INVx1_ASAP7_75t_L)
     1.2   36.1   18.6 1003.8 v spare_g27_aoi21_0/Y (AOI21x1_ASAP7_75t_L)
     1.9   32.0   23.7 1027.5 ^ spare_g27_inv_1/Y (INVx1_ASAP7_75t_L)
                       1067.3   data required time
                         39.3   slack (MET)

Most of the loss is not the two new cells (42 ps) but the load that the
change hung on ``_17120_``: the INVx1 ``_43706_`` now also drives the 45 um
branch to group 27's NAND2 (13.9 fF, 146 ps of slew at SS). A spare buffer
near ``_43706_`` would have taken that branch off it; it was not needed for
the 8 ps hold margin or for setup, so it was left out. The response register's setup went from 55.4 ps before routing
to 39.3 ps, the AOI21 and the inverter now being on its D cone. The block's
worst paths are release 1.3's: setup +22.2 ps (``s2_cost[16]`` to
``s3_total[59]``), hold +6.0 ps at FF.

Sign-off
--------

``signoff run signoff/haarlem_alf_8k60_metal.toml --record`` on the build
(1,814 s) gave::

  PASS  frozen       13 of 13 items passed
  PASS  equiv        6 of 6 items passed
  PASS  lvs          7 of 7 items passed
  PASS  mutants      2 of 2 items passed
  PASS  drc          3 of 3 items passed
  PASS  goals        8 of 8 items passed
  SIGNOFF PASS haarlem_alf-8k60-metal: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

with cells added, removed, resized and moved all 0, 26 nets rerouted against
the goal of 29 (the three idle tie nets have one pin and no wire), V5 to M9
unchanged, setup +22.2 ps and hold +6.0 ps, clock slew 28.8 ps, static drop
1.39%, 80.29 mW, mutants 27 of 30 and 19 of 20, and 9,496 cycles a CTU. Its
figures are the row in ``runs/signoff.csv``. The release run that followed
(``--release``, 1,922 s at ``-j 10``) gave::

  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF PASS haarlem_alf-8k60-metal: 30 passed; not applicable: antenna, rebuilt, levels, faults

with nothing pending.

The own checks passed 11 of 11 on the change's layout, with release 1.3's
chain file and floorplan database: the 24 chains shift with their length and
order (596 to 597 flops, the used spare flop in its place), and the spare
check found the 11 used spares wired as the edit list connects them and every
other spare as before. Planted into the edit list, a connection of a spare
that the layout leaves tied fails it (``edits faults``). The views check
passed the abstract (1,522 pins) and left the timing models open at
``axi_arvalid``'s falling hold, 5.23, 3.39 and 2.60 ps over the block at SS,
TT and FF, the same as release 1.3 (r34), under the pending list's
``views-8k60_metal`` rows.

DRC windows
-----------

The drc check runs its deck on 87 of the die's 435 windows. The touched nets'
bounding boxes cover 21 windows (``eco/metal/drc_windows.py``), and the run's
own draw checked 11 of them. Four more draws of the drc check alone
(``--only drc --seed`` 2, 3, 4 and 5, each about 25 minutes at ``-j 4``)
passed with no violation, and together the five covered all 21::

  window corner (um) draws                nets
   196.6,   96.5    3,5                  2
   196.6,  106.1    3                    2
   196.6,  115.8    3                    2
   206.5,   96.5    2,default            15
   216.3,  115.8    2                    2
   226.1,  106.1    4                    2
   236.0,  115.8    4                    9
  drc_windows: 21 of 21 windows checked by 5 draws; not checked: none

(rows of windows checked by two draws or more left out; the full table is
``build/8k60_metal/drc_windows.txt``). A window counts as checked when a draw's
window GDS centres on it; the draws ran 206 of the die's 435 windows in all.

Clean rebuild (r36)
-------------------

On a clean clone (113e922, with af3114f), ``build/`` linked to an empty
folder, ``make metal_final metal_views`` built release 1.3 from its committed
scripts and then release 1.4 on it, at 8 threads. The first try stopped
after release 1.3's layout (322 s), because the edit stage's stamp named the
patched copy's ``alf_regs.sv`` before any rule made it. With that rule added
(af3114f) the rest took 379 s. Release 1.3's final DEF came out identical to
r31's (``5997d995...``) and release 1.4's to r35's (``2b4abf47...``). The two
GDS files differ only in the date fields of their library and structure
records. No sign-off run was made on r36, since its DEF is r35's.

What was not run or not met
---------------------------

The team's equivalence tool was not used for the proof (above). The four-mask
goal was missed (nine masks). The own checks' planted faults were run for the
spare check's edit list alone (``edits faults`` on r35's layout), not the whole
``own_checks_faults`` set. ``make signoff`` on a clean clone, with all five
configurations, has not run yet, so release 1.4's sign-off figures are those
of this development build, whose DEF the clean rebuild r36 reproduced.

r21 to r24: closing the 8K60 grade at 855 ps
============================================

The 8K60 grade (release 1.2) is release 1.1's patched RTL, synthesized again
at 855 ps and laid out from the floorplan on in release 1.0's outline. These
runs took it from its first layout to one that the sign-off command's timing
checks pass. Every run used 8 threads, in a build folder of its own, from the
same synthesis netlist. Slack is the flow's own at SS (setup) and FF (hold)
with the flow's constraints, unless a line names the sign-off command. The
named paths are those of the specification's closure list, read by ``make
grade_named_paths`` (``scripts/named_paths.tcl``) at SS with ideal clocks at
global placement and propagated clocks after the tree.

Synthesis
---------

The patched RTL gave 39,717 cells, 14,249 of them registers, 506 SLVT cells
and 6,838.7 um2 of standard cells (release 1.1 at 943 ps: 40,734 cells). The
synthesis tool's own estimate of the layout met 855 ps with 5 ps to spare,
inside the 60 ps that the synthesis script adds to the core uncertainty. The
floorplan took release 1.0's core of 520 rows of 5,200 sites, which put the
cells and SRAMs at 52.08% of it.

r21: first layout
-----------------

The first layout used release 1.0's settings with the tree builder allowed to
copy clock gates, and with the buffers of input ports that drive more than
one cell kept out of hold repair. Global placement ended at -19.8 ps, all of
it in five bits of one lane's product register (``g_lane[1].u_lane.product_a``),
and detailed placement at -45.1 ps on the same ends, with ideal clocks. The
repair after the tree and on the global routes closed it:

======================  ==========  ==========  ============
figure                  placement   global      routed,
                                    route       after ECO
======================  ==========  ==========  ============
setup, SS               -45.1 ps    +10.5 ps    +16.2 ps
hold, FF                not timed   +4.6 ps     +5.3 ps
gcell edges over        n/a         725         n/a
SLVT share              n/a         3.5%        3.5%
======================  ==========  ==========  ============

The tree builder made no copy of any clock gate (192 gates before and after
the tree), so the ``u_cost`` and ``u_cand_table`` gates still stood at the
middle of their units. The congestion report, summed in bins of 10 by 10
gcells (``scripts/congestion_bins.py``), put the hot spot one bin east of
release 1.0's::

    release 1.0 (r20 build)  edges 624  over by 1, 2, 3+: 540, 73, 11  tracks over 719
        bin x 153.9-159.6 y 119.7-125.4: 44 edges, 23 clock gates in the bin
    r21                      edges 725  over by 1, 2, 3+: 630, 79, 16  tracks over 840
        bin x 159.6-165.3 y 114.0-119.7: 32 edges, 17 clock gates in the bin next to it

Detailed routing took 82 s.

r22: clock gates copied by the tree stage
-----------------------------------------

The tree stage now copies each ``u_cost`` and ``u_cand_table`` gate whose
registers spread wider than 25 um, one copy per 25 um along the longer side
and at least 6 registers a copy. The registers are shared out in equal
groups sorted along that side, and each copy stands at the middle of its
group with the gate's clock, enable and scan enable. 100 gates got 207 copies
(399 gates in all). Global routing then had 62 edges over the adjusted
capacity, and the worst bin 7:

======================  ==========  ==========
figure                  r21         r22
======================  ==========  ==========
gcell edges over        725         62
tracks over             840         63
worst 5.7 um bin        32 edges    7 edges
detailed routing        82 s        28 s
setup, global route     +10.5 ps    +8.1 ps
setup, routed           +16.2 ps    +21.6 ps
hold, routed            +5.3 ps     +5.2 ps
======================  ==========  ==========

The sign-off command's timing and electrical checks on r22 (``--only
slack,electrical``) read setup +25.2 ps (``dec_ready`` to
``u_decision.out_record[33]``) and hold +1.4 ps at FF, from ``stat_data[129]``
into its beat register. The electrical check failed one item: ``stat_last``
met logic with no buffer between. Placement repair had put a repeater behind
``stat_last`` before the tree stage buffers the ports, so the port got no
buffer of its own, and the repair after the tree took the repeater out.

The port buffers kept out of hold repair were chosen by their direct loads,
which missed ``stat_valid``: its buffer drives one AND gate that all 17 of its
registers share. The rule now counts the timing endpoints behind the port.
It keeps 7 buffers (``stat_valid``, ``dec_ready``, ``axi_awvalid``,
``axi_wvalid``, ``axi_arvalid``, ``pt_in_valid`` and, before the clock ports
were left out, the three clock roots). The layout came out identical to
r22's (same DEF), because hold repair had left these buffers alone there
too. In release 1.0 and 1.1 ``stat_valid``'s buffer was an HB1xp67 delay cell,
and in every grade layout it is a BUFx3 or BUFx2 of SLVT.

r23: port repeaters kept, hold margin 8 ps
------------------------------------------

Two fixes from r22's sign-off reading:

* From the tree stage on, the repeater behind every port is kept through
  repair, by a setting that the database carries to later stages.
  ``stat_last`` keeps its repeater to the end.
* The flow read hold 3.8 ps better than the sign-off command at FF on an
  input port path (+5.2 against +1.4 ps), more than the 2.2 ps seen on
  release 1.0. The grade's repair aims 8 ps past the hold uncertainty instead
  of 5.

Hold buffers went from 870 to 1,087, and routed setup fell to +1.8 ps. The
worst path runs from ``dec_ready`` through the output buffer's load logic
into ``u_decision.out_record[34]``, whose D pin carries two HB2xp67 delay
cells (94 ps) that hold repair added for the short path from the spare
record. The output buffer's registers are clocked 51.5 ps after the mean,
behind their gate and two buffer levels, so that path needs hold delay.

r24: threshold swap by slack
----------------------------

The ECO stage now swaps, on the routed layout and before its repair rounds,
every LVT logic cell on a setup path under 40 ps at SS to the SLVT cell of the
same footprint. Registers, clock gates, latches and the cells of hold repair
keep their threshold. 19 cells on 27 paths were swapped, which took setup
from +1.8 to +9.4 ps, and one repair round restored hold at FF from +1.1 to
+8.1 ps. No wire changed for the swap itself, and the round rerouted 96 nets.

The sign-off command's timing and electrical checks on r24 passed: setup
+15.4 ps at SS (``dec_ready`` to ``u_decision.out_record[34]``) and hold
+3.9 ps at FF (``stat_data[41]`` into its beat register), with no electrical
miss. The flow read hold 4.2 ps better than the command again, so the 8 ps
margin is what keeps the port paths positive.

The named paths
---------------

Slack at SS, in ps. Release 1.0 and 1.1 are the sign-off command's figures at
943 ps (r08, r20). The grade's are the flow's, at 855 ps; after the tree the
capture clock's offset from the registers' mean is given.

======================  ===========  ===========  ===========  ==============  ===============
path                    release 1.0  r21 global   r21 final    r24 global      r24 final
                        or 1.1       placement                 placement
======================  ===========  ===========  ===========  ==============  ===============
``stat_valid`` to       +50.8        +51.4        +68.5        +51.4           +110.6 (clock
ready register                                                                 +20.8)
``dec_ready``           +88.2        +33.9        +66.3        +33.9           +19.7 (clock
                                                                               +51.5)
gain saturation         +35.6        +86.7        +59.1        +86.7           +41.2 (clock
compare                 (ECO)                                                  +20.7)
======================  ===========  ===========  ===========  ==============  ===============

``stat_valid`` lost its delay cell and gained about 60 ps. The gain's compare
no longer binds once it is placed with the rest of the design, so no RTL
change was needed for it. ``dec_ready`` is the grade's worst path, because of
the hold delay at the output buffer's D pins (r23). Its global placement
figure ends at the spare buffer's clock gate, and the final one at a record
bit.

Not done
--------

The out and spare gates' subtrees were not balanced against each other,
which would take the hold delay off ``dec_ready``'s path. The flow's hold
reading at input ports is still about 4 ps better than the sign-off
command's, and its cause (the reference pin of the port delays under two
corners in one session) was not confirmed.

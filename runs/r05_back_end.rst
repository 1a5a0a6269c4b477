r05: first pass to GDS
======================

These runs took the placed design of r03 through the clock trees, timing repair
with the SDC read again after the tree, hold repair at the fast corner, global
and detailed routing, an ECO round, fill, the final netlist, DEF and GDS, and the
views. Each took 6 to 9 minutes from the clock tree on, with detailed routing
taking 130 to 180 s at 8 threads. Slack is the flow's own figure after
extraction.

=====  ==============================  ===========  ==========  =======  =====================  =====  ===========
run    change                          reached      SS WNS/TNS  FF hold  overflow               DRC    cell area
                                                    (ps)        (ps)                                   (um2)
=====  ==============================  ===========  ==========  =======  =====================  =====  ===========
1      first pass, r02 netlist         detail       +20.2 / 0   +8.1     0 edges short          0      9,926
                                       route        (global                                            
                                                    route)                                             
1b     clock leaves held to M2 to M5   GDS, views   +80.3 / 0   +8.2     0 edges short          0      10,050
3      r03 netlist, port buffers       finish       +71.7 / 0   +5.7     0 edges short          0      10,192
4      trunks held to M6 and M7        finish       +72.9 / 0   +0.4     0 edges short          0      n/a
5      each SRAM on its own buffer     finish       +73.5 / 0   +5.2     0 edges short          0      10,179
7, 8   SRAM buffer feed and size       GDS, views   +75.5 / 0   +8.7     0 edges short (385     0      9,978
                                                                         over the adjusted
                                                                         capacity)
=====  ==============================  ===========  ==========  =======  =====================  =====  ===========

What failed on the way, and the fix in the next run:

* Run 1 left 915 clock leaf wires on M6 and M7, against the rule that leaves
  stay below M6. The router now gets a layer range for every clock net (trunks
  M6 to M7, leaves M2 to M5).
* Run 1b failed the sign-off command's port buffer item (759 ports without a
  buffer) and its clock slew at TT (19 pins at 101 ps, against 60 ps). Every
  slow pin was on a leaf net that also carried an SRAM clock pin. Port buffers
  are now inserted with the tree.
* Run 3 put only 84.9% of the core trunk wire on M6 and M7 (own check, at least
  90%). The trunk nets are now held to M6 and M7.
* Run 5 missed the core skew in the own check (93 ps at SS), with an SRAM clock
  pin arriving last. Each SRAM now hangs on its own buffer of the register tree,
  with the buffer's feed and size chosen by trial in runs 7 and 8.

Hold repair adds about 15,000 buffers, mostly on scan hops between
neighbouring flops. A first try with a 10% cap on added buffers stopped the
repair, so the cap is 30%.

On run 8 the sign-off command's slack, electrical, clocks and routing checks
passed (setup slack 73.6 ps and hold slack 6.5 ps, worst over both modes at SS,
TT and FF; skew 49.8 ps; clock-pin slew 29.8 ps at TT; no open, short or rule
marker), and power and IR drop passed (73.6 mW on the workload, drop 2.08% on
VDD and 1.94% on VSS against 2.5%). The own checks passed 9 of 9 with clock-path
slew not applicable: core skew 72 ps and insertion 286 ps at SS, trunk wire on
M6 and M7 95.2%, 96.2% and 97.7% for core, cfg and fab, SLVT 1.5%, no shape on a
reserved track, no padding violation.

r06: first whole sign-off run
=============================

The sign-off command ran every check on the final layout of r05 (run 8 of the
back end), in func and shift mode at SS, TT and FF, in 32 minutes. 27 checks
passed, and one failed::

    FAIL  structure    3 of 6 items passed
      fail latch: 2 latches not listed under [[allow]] what = "latch": scan_lockup_0, scan_lockup_1
      fail constant_output: 16 constant outputs not listed ...: dec_data[48], dec_data[49], ...
      fail unread_input: 20 unread inputs not listed ...: axi_araddr[0], axi_araddr[1], axi_awaddr[0], ...

None of these is a fault. The two latches are the lockup latches where a scan
chain passes from one clock domain to the next. Record bits 63 to 48 are zero
by the specification, and AXI address bits 1:0 and statistics bits 255:240 are
ignored by the interface specification. Each is now listed under [[allow]] with
its reason, and the whole run was repeated on the same layout. The repeat
passed every check, in 23 minutes::

    PASS  structure    7 of 7 items passed
    ...
    SIGNOFF PASS haarlem_alf: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

and gave the same figures.

Figures of both runs, which ``signoff.csv`` holds:

=====================  ===================================
figure                 value
=====================  ===================================
setup slack            +73.6 ps (worst of func and shift)
hold slack             +6.5 ps
clock-pin slew at TT   29.8 ps (at most 60)
core skew (command)    49.8 ps
IR drop                VDD 2.08%, VSS 1.94%
power (workload, TT)   73.6 mW
synthesized cells      40,350
cell area              9,768 um2
wire length            628,455 um
=====================  ===================================

The checks' own notes: SRAM paths, power and drop are estimates because the
SRAMs have typical views only; the DRC deck ran on 87 of 435 windows and left
34,589 markers in 13 rules that stock blocks also break unjudged; LVS traced
metal to cell pins, since ASAP7 has no LVS deck; the mutation check's survivors
are three lost resets or reset codes that no port shows.

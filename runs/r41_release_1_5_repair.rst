r41: release 1.5 with the gather and stat_ready repairs, laid out again
=======================================================================

Two faults were found at the ports of release 1.5's RTL, at 12 and at 8
lanes. Neither loses a record or hangs the engine, but each breaks a rule of
the specification or the requirements.

* With ``dec_ready`` held low, the next picture's gather waited for room in
  the output buffer. After boot, picture 0 in two CTUs, picture 1 committed
  without a new set and its first CTU stored, STATUS read 0x912 from core
  cycle 26,707 (commit latched, ``ns_slot`` 1, stored count 1) and still at
  48,199, so the new-set window stayed closed until the entropy coder moved.
  The sequencer's picture start required ``bank_pending[read_bank] &
  record_space``, and room in the buffer is a condition of a CTU's start only.
* ``stat_ready`` was the ingest's ready register alone, which the synchronized
  reset clears only at the end of the reset's first cycle. With ``stat_valid``
  high and ``core_rst_n`` falling between E0 and E1, a beat transferred at E3,
  after the ingest was already in reset, and was dropped.

The fix is ``power/repair.patch``, applied to release 1.5's copy after its
clock gate and ID patches. The sequencer requests the gather on the first
CTU in the store with no CTU in flight, and the first CTU waits for
``record_space`` after the gather (a flag set at ``gather_done``). The
picture index, STATUS bit 2 and ERROR bit 2 move with that CTU's start. With
room in the buffer the start still falls in the gather's last cycle, so the
workload keeps 9,496 cycles a CTU. ``stat_ready`` is now masked by the
synchronized core reset. The AXI ready outputs keep their behaviour in a core
reset alone (design review row 83).

Tests
-----

``power/repair_tb.patch`` and ``power/repair_model.patch`` add two cases to
release 1.5's bench, a poll bounded in core cycles, and a port check in every
run: no statistics beat may transfer at E3 to R2 of a core reset, and
``stat_ready`` must be low at E4 to R3. ``gather_stall`` repeats the sequence
above and requires STATUS bit 0 within 6,108 core cycles of the update (24 to
start the gather, 6,000 for it, 24 to open the window, two STATUS reads of at
most 30). ``reset_stream`` asserts ``core_rst_n`` with ``stat_valid`` high at
beats 1, 116 and 200 of a packet.

==========================  ====================================  ==================================
case                        copy without ``repair.patch``         release 1.5
==========================  ====================================  ==================================
``gather_stall``,           BENCH FAIL: 0x0004 did not read       PASS, window open 852 core cycles
12 and 8 lanes              00000001 under mask 00000001 within   after the update (864 at 8 lanes)
                            6108 core cycles (last 00000912)
``reset_stream``,           BENCH FAIL: stat beat taken at E3 of  PASS
12 and 8 lanes              a core reset, while the ingest is in
                            reset (E3 to R2)
sign-off bench (12 runs)    15 of 17 (``reset_core`` also fails   17 of 17, 9,496 cycles a CTU
                            the new check)
==========================  ====================================  ==================================

The earlier cases are generated exactly as before. The 8-lane runs used
``tests/run_bench.sh --lanes 8 --copy``. On release 1.5's copy three older
runs fail at 8 lanes, as they do on release 1.4's copy: ``directed`` waits a
fixed 11,000 cycles for two records, and ``axi_traffic,unmapped`` and
``reset_cfg_fab`` expect the 12-lane ID. They were never run at 8 lanes on a
patched copy before, and they are left as they are.

The mutant check caught 28 of 30 and 19 of 20 control mutants. The three
survivors are the classes that release 1.3 had (r30): the core reset
synchronizer stuck at 0 on ``u_cand_table.luma_read_valid[0]``, a constant of
``u_regs.state``'s reset value and a clock gate's reset term in
``u_cost.g_cost[37]``. By reading the RTL, the first is rewritten by the next
gather before any read, the second delays the first access after a core reset
by a few core cycles within its bound, and the third holds a cost register
that its first row overwrites. No test was written for them.

Layout and sign-off
-------------------

``make power_final power_views`` at 8 threads rebuilt release 1.5 from
synthesis in 254 s, on the work tree of commit 90aa2dc with
``power/repair.patch`` added as bc95fee then committed it; the flow itself is
unchanged. The sign-off command then ran on it with ``--record``, with the
bench and cases of commit ae09293 (the layout does not depend on them).

=====================================  =====================  =====================
figure                                 r39 (before)           r41
=====================================  =====================  =====================
sign-off                               PASS, 29 passed        PASS, 29 passed
setup slack, SS (sign-off)             +21.7 ps               +39.0 ps
hold slack, FF (sign-off)              +7.6 ps                +5.7 ps
power on the workload, TT (64.0 mW)    57.15 mW               57.71 mW
synthesized cells                      40,314                 39,823
cells after routing (flow)             57,256                 57,282
gcell edges over at global routing     536                    502 (436 by one track,
                                                              58 by two, 8 by three)
router markers                         0                      0
static drop, worst rail                0.73%                  0.80% (VDD, 5.59 mV)
clock-pin slew at TT (sign-off)        29.8 ps                27.4 ps
core skew and insertion at SS          70 and 298 ps          50 and 275 ps
SRAM clock lead at SS                  54 to 82 ps            46 to 74 ps
SLVT share                             3.4%                   3.5%
trunk wire on M6 and M7, core_clk      98.7%                  98.4%
spares and ties, share                 665, 1.33%             741, 1.48%, 39 groups
scan chains                            596 to 597 flops       597 to 598 flops
bench cycles a CTU                     9,496                  9,496
=====================================  =====================  =====================

The worst setup path now runs from ``dec_ready`` to the enable of
``u_decision.u_spare_gate`` and carries two hold buffers on the port's
shared branch::

  Startpoint: dec_ready (input port clocked by core_clk)
  Endpoint: u_decision.u_spare_gate.u_icg
                                0.4700    0.7514 v input external delay
       1    0.5680    0.0083    0.0173    0.7707 v input7363/Y (BUFx2_ASAP7_75t_SL)
       1    0.5919    0.0089    0.0208    0.7915 v hold10930/Y (BUFx2_ASAP7_75t_L)
       1    1.0093    0.0105    0.0221    0.8137 v hold10931/Y (BUFx2_ASAP7_75t_L)
      ...
                                          0.8979   data arrival time
                                          0.9369   data required time
                                          0.0390   slack (MET)

``make power_hold_on_setup`` ends ``hold_on_setup: 67 of 100 worst setup
paths carry a hold cell`` (r39: 72). The SRAM gates' enables
(``make power_gate_enables``) have 201.6 to 477.7 ps of setup slack at SS and
119.6 to 160.5 ps of hold slack at FF. Power before routing (``make
power_early_power``) is 63.32 mW placed and 57.36 mW after the tree, each
with 100.0% of the pins annotated.

By group (``scripts/power/power_table.py`` on the record run), against r39:
SRAM clock pins 8.42 mW (8.42), SRAM other pins and leakage 1.43 (1.44),
clock tree buffers 4.42 (3.89), SRAM gate branches and gates 0.35 (0.35),
register clock gates and pins 4.41 (4.40), registers 4.01 (4.00),
combinational 7.75 (7.69), added by the flow 1.00 (1.02). The 0.56 mW rise is
almost all in the tree buffers of the new layout.

Checks
------

=====================================  ============================================================
check                                  result
=====================================  ============================================================
sign-off, record run                   SIGNOFF PASS, 29 passed (1,056 s)
sign-off, release run                  SIGNOFF PASS, 30 passed, lock and record among them, nothing
                                       pending (3,404 s at ``-j 4``, other runs beside it)
own checks                             11 of 12 passed; clock_slew failed (below)
views check                            OPEN at SS, TT and FF on the three listed rows: the models
                                       ask 5.14, 3.39 and 2.61 ps more hold at ``axi_arvalid``
                                       (``u_axil_slave.pending``) than the block, as releases 1.3
                                       and 1.4; no setup difference at ``axi_awvalid`` or
                                       ``axi_wvalid`` any more, so r39's rows are removed;
                                       abstract 1,522 pins, 0 differences
clock gate proof                       PASS; ``enable_high`` fails at ``stat_ram0.gated`` and
                                       ``stat_ram1.gated``, ``window_term`` at
                                       ``chroma_set_ram.clocked``, as they must
releases 1.3 and 1.4                   rebuilt in this build folder, final DEFs equal to r37's
                                       checksums (release 1.4's is the frozen check's start)
=====================================  ============================================================

The own clock-slew check (every clock and tree pin, both modes, three
corners, 60 ps) reads 90 pins over, counted at each mode and corner. On
``fab_clk`` the two pass-through gates and two branch buffers hang on the
root buffer's net at 71 to 99 ps at SS (93 ps at TT, 91 at FF). On
``core_clk`` 30 pins are over at SS, up to 77.8 ps, most of them register
clock gates (ICGx1) driving their leaf buffers, and two trunk buffer inputs
(``clkbuf_3_2__f_core_clk/A`` 72.7 ps, ``clkbuf_3_3__f_core_clk/A`` 70.1 ps);
two pins each at TT (65.8 ps) and FF (64.3 ps). r39 read 48 such pins, up to
107 ps on ``fab_clk`` and 71 ps on ``core_clk``. The sign-off command's
clock-pin slew covers the 14,331 register clock pins, which is why it reads
27.4 ps. The miss stands in ``signoff/pending`` under
``clock-slew-8k60_power``; the tree was not changed for it.

What is not done here
---------------------

* The clean ``make signoff`` of all six releases is r42.
* No assertion checks that each register reading an SRAM loads only in the
  cycle after its chip enable (design review row 113).
* The three older 8-lane failures on the patched copies, and the three mutant
  survivors, are listed above and not mended.

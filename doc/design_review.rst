Design review
=============

The plan was reviewed twice before design work, each time by reading the
requirements and the plan alone and working concrete cases through them. Every
finding below is a failing case of the plan as it then stood. The fix is now
in the specification, and the last column names the testbench run, assertion
or flow run that covers it. Run names are the testbench's ``+test`` values (see the testbench's README).

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - At 12 lanes the last luma row leaves 12 results at cycle T, and Cb rows
       end at T+8 and T+16, so 20 results meet one outer multiply in 16
       cycles and four Cb results are overwritten in every CTU.
     - serious
     - The sequencer waits LANES - 8 cycles before the first Cb row, and Cb
       and Cr have their own 16 cost accumulators.
     - ``ring`` (all 16 chroma candidates valid with distinct costs, checked
       against the model), run at 12 lanes under sign-off and at 8 lanes by
       ``tests/run_bench.sh``; the holding-register assertion in the RTL.
   * - 2
     - The new-set window opened only at the set update, a few cycles before
       the next gather, so a new set of 85 or more writes was masked in every
       picture, and after reset the first new-set write was held for a whole
       picture.
     - serious
     - The window opens at reset and at each gather's end, closes at the
       commit, and a write while it is closed gets SLVERR at once. Commits
       are latched one picture ahead and each gather waits for its own.
     - ``ring`` (eleven pictures back to back with a new set written while
       the previous picture runs) and ``window`` (a new set in the first
       picture after reset, closed-window writes answered SLVERR at once,
       also during a gather).
   * - 3
     - A picture committed without a new set still moved the ring, listing a
       never-written slot as the newest set or evicting a valid one.
     - serious
     - The ring moves only after a picture whose commit had the new-set bit.
     - ``ring`` (no new set after reset and in mid-stream) and ``directed``
       (a picture without a new set), records against the model.
   * - 4
     - Registers behind idle clock gates missed a synchronous reset, leaving
       stale pointers and commits; a pass-through stage gated by its own
       valid repeated its last word for ever.
     - serious
     - Every gate enable is ORed with the synchronized reset, and the
       pass-through valid flops are not gated.
     - ``reset_core``, ``reset_cfg_fab`` and ``reset_sweep`` (each reset
       alone while its domain is idle and in mid-traffic, from a random
       start, then an access in the first cycle after the window);
       ``reset_cfg_fab`` also sends a single-word pass-through burst.
   * - 5
     - Picture boundaries rested on the header flags alone, so a missing
       first flag after power-up ran with a power-up table, and a missing
       last flag skipped the set update.
     - serious
     - A CTU with no picture open starts one, a first flag while a picture is
       open performs the missed update, wrong lengths and repairs set sticky
       bits, and the engine never waits for a beat or flag.
     - ``boundaries`` (each flag missing, stat_last early and late, a lone
       header; ERROR bits, records against the model, watchdog).
   * - 6
     - A flow SDC that held scan_en at 1 stopped every gated clock in the
       timer, so no shift hold was repaired behind a gate.
     - serious
     - The flow's SDC leaves scan_en free; only the sign-off modes hold it.
     - Sign-off in shift mode, hold at the fast corner: +4.8 ps on release
       1.0's routed layout and +5.0 ps on release 1.1's (r18).
   * - 7
     - The exponents and last flag were needed about 15 cycles after the
       CTU's bank was freed.
     - minor
     - A header register per bank, released at the last cost update, and the
       exponent carried with each row result.
     - ``random_a`` and ``random_b`` (back-to-back CTUs with random
       exponents in every class).
   * - 8
     - After the ring moved, the previous CTU's "new set" was the new stored
       set 0, so the rate relation was wrong.
     - minor
     - The previous choice is off at the first CTU of each picture.
     - ``ring`` (the previous choice cleared at a picture start, with rates
       that favour repeating it).
   * - 9
     - The two-flop synchronizer lets handshakes complete after a reset
       input falls and drops words just after it rises.
     - minor
     - The interface specification states each port's window in edges of its
       clock around the reset input.
     - ``reset_core``, ``reset_cfg_fab`` and ``reset_sweep`` (window checks
       on every port).
   * - 10
     - Small SRAMs above the table group left only 27 to 39 um for 513 wires
       and the lanes.
     - minor
     - The three 128x64 SRAMs stand in one column in the south row, leaving a
       band of about 60 um.
     - Global-route congestion picture of the routed layout (r08) and its
       overflow counted in bins (r13).
   * - 11
     - Extra M7 straps would break the track reservation, since a wide strap
       needs 0.072 um spacing.
     - minor
     - Extra straps only on M5; no straps on M6 or M7.
     - Reserved-track own checks on the routed layout and on the abstract:
       0 shapes on reserved tracks on both releases (r18).
   * - 12
     - With dec_ready low a record cannot leave within 8 cycles.
     - minor
     - The 8 cycles run from the last Cr cost to the record entering its
       buffer.
     - The decision-latency assertion in the RTL, with dec_ready held low in
       ``random_a``.
   * - 13
     - Flat synthesis merges the term register copies, so one flop drives
       all 12 lanes.
     - minor
     - The copies are kept apart in synthesis.
     - The synthesis script stops when a term copy is missing (60 copy flops
       at 12 lanes).
   * - 14
     - 256 data bits, three statistics control pins and 513 pass-through
       pins make 772 west pins, not 771.
     - minor
     - Corrected in the plan.
     - Pin-side check of the placed design (``scripts/check_placement.tcl``).

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 15
     - Coefficients are in units of 1/128, but the plan weighted the cross
       term by -2, so C'RC - 2C'y had the wrong scale and a good filter (one
       tap, R = 1000, y = 500, c = 0.5) lost to off.
     - serious
     - Coefficients have 7 fractional bits and the cross term weight is
       -256, the -2 product shifted left by 7.
     - ``directed`` (a weak but good filter beating off) and the model's own
       test of the worked example (``model/test_model.py``).
   * - 16
     - Writing picture N+1's new set "into the new-set slot" while picture N
       was still open overwrote picture N's set before it was stored.
     - serious
     - The window addresses the slot that will be the new-set slot after any
       pending update.
     - ``window`` (the window target after a pending update) and ``ring``
       (the running picture's slot intact).
   * - 17
     - A second early commit could replace the latched one, so a picture ran
       with the next one's rates and a later gather waited for ever.
     - serious
     - A commit is accepted only while the window is open, else SLVERR with
       nothing changed.
     - ``window`` (commit while one is latched).
   * - 18
     - A core reset alone pulled BVALID low before its handshake, and an
       accepted read was never answered.
     - serious
     - During a core reset alone only the ready outputs are held low; a
       presented response stays, and an accepted, unfinished access is
       answered SLVERR.
     - ``reset_core`` (a response held across the reset, a read and a write
       held by a gather and ended by it).
   * - 19
     - The outcome of a wrong-length packet, such as the rest of a packet cut
       by a core reset, was undefined, and a CTU with no picture open could
       use the previous picture's table.
     - serious
     - A wrong-length packet is discarded through its stat_last with no
       effect; any valid CTU with no picture open starts one.
     - ``boundaries`` (wrong lengths, a CTU after a picture ended) and
       ``reset_core`` (a packet cut by a core reset).

Layout findings
---------------

These came from measuring the first complete layout (r05) and its abstract,
not from a review of the plan. Each changed the plan, and the run record
named in the last column gives the figures before and after.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 20
     - Chains stitched by location before the tree crossed between clock-gate
       branches in 8,591 of 14,167 hops, and hold repair put about 9,600
       buffers on them. The buffers sit on the flops' QN nets, so they also
       switch with the functional data.
     - serious
     - The chains are stitched again after the tree in leaf order, with the
       same lengths, lockup latches and end rule.
     - ``r07`` (hold buffers by endpoint class before and after) and the scan
       shift simulation through every chain on the final netlist.
   * - 21
     - The SRAMs were clocked at the registers' mean, so about 660 SRAM inputs
       fell short of their 50 ps hold at FF and took about 1,200 buffers.
     - moderate
     - Each SRAM is clocked 40 to 100 ps ahead of the registers' mean at SS
       (50 ps aimed at on placement estimates), through its own buffer. The
       inputs keep over 200 ps of setup slack.
     - ``r07`` and the own clock-tree check, which judges the SRAM lead apart
       from the register skew.
   * - 22
     - Hold repair padded ends that already met its margin (over 1,300
       buffers for 5 failing ends on global routes) and used only small
       buffers, because the delay cells were barred.
     - moderate
     - Repair pads only the ends that miss a margin of 5 ps, set from the
       flow's measured 2.2 ps optimism against the sign-off command, and may
       use the delay cells.
     - ``r07``.
   * - 23
     - The abstract covered every occupied layer, M6 and M7 included, with one
       obstruction, so a chip router could not use the reserved tracks.
     - serious
     - The abstract's M6 and M7 obstructions leave every reserved track free.
     - The own abstract check on the written LEF, and ``r09``.

Release 1.1 review
------------------

The luma cost gain of release 1.1 was reviewed before its RTL patch was
final, by reading the requirements and the changed sections alone (Decision
record, Decision and its Luma cost gain subsection, and the interface's
Decision stream). Rows 24 to 31 are its findings. Cases are the testbench's
runs on the patched copy, with the CTU indices of the directed run; the model's
unit tests are in its own test file.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 24
     - The first text wrote G with one relation for off and the candidate,
       but off and a candidate are compared under their own relations. At
       the first CTU of a picture (off at rel 0, candidates at rel 1) with
       ``RATE[0][0][0]`` = 2, ``RATE[0][0][1]`` = 40, ``RATE[0][1][0]`` = 5,
       ``RATE[0][1][1]`` = 30 and a fixed candidate of cost -4,096,000, the
       true gain is 35 and the text gave 73 or 60.
     - serious
     - G is the difference of the two totals that the decision compared,
       each with its own relation. The RTL keeps the off rate that started
       the luma minimum.
     - ``directed`` CTU 0x400 (off at rel 0) and 0x401 to 0x414 (off at
       rel 1), ``ties`` (off rates differ by relation), and the model's
       relation rule in the sensitivity run.
   * - 25
     - By the same fault, with the previous choice off, ``RATE[0][0][0]`` =
       200, ``RATE[0][0][1]`` = 0, ``RATE[0][1][1]`` = 10 and a cost of
       -100,000, the text's G was -555,360 and the field would read 0xFFF8.
     - serious
     - Fixed with row 24: G is at least 1 whenever luma is on, and the field
       is stated as unsigned.
     - As row 24, and the testbench's check that the gain is zero whenever
       luma is off.
   * - 26
     - The text put saturation at G = 4,294,934,528, but the field is
       already 65535 from G = 4,294,868,992 (65534.5 steps), so a testbench
       following it would place the edge wrongly.
     - minor
     - The text gives 4,294,868,992 as the first G that reads 65535.
     - Model unit tests at the threshold and one step either side, and
       ``directed`` CTUs 0x410 to 0x412.
   * - 27
     - The width of G was not stated. With a signed 64-bit cost and 32-bit
       rate terms G can exceed 2^63, and a 64-bit difference could wrap.
     - minor
     - The text states that costs stay below 2^62 in magnitude, so the
       totals never wrap and G is exact below 2^63. The RTL takes G's bits
       31 to 15 from a 32-bit difference and the saturation from a 64-bit
       compare with the cost of off less 2^32.
     - Model unit test of the largest G, and ``directed`` CTU 0x413 (G above
       2^60, where a G kept in 48 bits would read 101).
   * - 28
     - What a core reset does to a gain that is computed but not yet
       buffered was not stated.
     - moderate
     - The text says that a core reset clears the gain with the rest of the
       decision and that such a record is lost with its gain.
     - ``directed`` CTU 0x414 (core reset after the luma minimum, before the
       record) and 0x420 (the next CTU's gain), ``reset_sweep``.
   * - 29
     - A release 1.1 record with a gain of 0 looks like a release 1.0 record,
       and no register tells the releases apart.
     - note
     - None in release 1.1, because the change keeps every register. The
       text says so. A release that rebuilds the base should raise the ID
       register's version.
     - Open.
   * - 30
     - The record table said "see below" and did not call the field
       unsigned.
     - note
     - The table names the Luma cost gain subsection and says unsigned.
     - Text only.
   * - 31
     - The requirements bound the time until a decision leaves, and the
       text counts to the record's entry into the output buffer. Not
       introduced by release 1.1.
     - note
     - None. The bound serves the next CTU's rate terms, which read the
       previous-choice state updated at buffer entry, and the text already
       says so.
     - The RTL's assertion of the 8-cycle bound, in every run.

Two faults of the change were found while building it rather than by the
review. The first RTL patch took the saturation flag from a 65-bit difference,
which left the new cone 350 ps short of the clock in the frozen placement,
so the patch now uses the compare of row 27. Chain 23 holds only fab_clk
flops, so its three new core_clk flops come at its head with a lockup latch,
by the rule that gave chain 22 its two. Both are in the ECO's run record.

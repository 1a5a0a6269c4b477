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

8K60 grade review
-----------------

The 8K60 grade (release 1.2) had two reviews. The first read its limits
before they were locked, with the requirements and release 1.1's records, and
gave rows 32 to 34. The second read the grade's section of the specification
and the locked limits before any layout work, from the requirements and
release 1.1's measured figures alone, and gave rows 35 to 46. The cases are
worked at SS with 5% derate and 28 ps of setup uncertainty unless a row says
otherwise.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 32
     - The first limits scaled the port budgets with the period (stat 380 to
       345 ps, dec 470 to 426 ps, AXI 1,040 to 943 ps), which gives the top
       less time than it has, while its pins and wires stay where they are.
     - serious
     - The budgets stay as they are, and the whole cut in period is the
       block's. With them ``stat_valid`` to ready is about -37 ps as built
       and about +21 ps once the port buffer's 58 ps return, ``dec_ready``
       about 0 ps.
     - ``stat_valid`` to ready in r21 to r25 (+74.8 ps on the released layout, its register's clock 23.3 ps after the mean, no delay cell on its buffer), and the port register skew and timing checks of the grade's sign-off run (r26).
   * - 33
     - The budgets count from the block's mean clock arrival, and the grade's
       tree is new (release 1.1 already moved it from 275 to 295 ps at SS by
       the flow's measure). A chip balanced to release 1.1's arrival loses
       the difference at the ports.
     - serious
     - The drop-in claim is physical (outline, pins, budgets). The
       integration notes give the grade's own mean arrival at SS, TT and FF
       from its hand-off views, for the top to balance to.
     - The grade's clock insertion table in the integration notes, from its r26 views (``make grade_clock_latency``), and the views check of the grade (r26).
   * - 34
     - Release 1.1's own worst path, the gain's saturation compare in
       ``u_decision`` (+35.6 ps at 943 ps, about -52 ps at 855 ps), is
       register to register, so neither the budgets nor the three known
       layout causes touch it.
     - serious
     - The path is named in the closure list. The 8-cycle bound leaves room
       for one more register stage on it if placement does not close it.
     - The compare's slack at global placement and on the final layout in r21 to r25 (+86.7 ps at global placement, +52.0 ps on the released layout), with no RTL change.
   * - 35
     - ``dec_ready`` had +88.2 ps at 943 ps, so +0.2 ps at 855 ps, and the
       plan gave it no fix. Its capture point is a clock gate's enable, timed
       at the gate's clock pin, which leads the registers by the subtree
       below it.
     - serious
     - The specification names the path with its capture point, and it is
       read at global placement and after the tree. The gate's place and
       subtree depth are the first things to change if it misses.
     - ``dec_ready`` in r21 to r25 (the grade's worst path in r22 to r24, +59.1 ps on the released layout), and the grade's sign-off run (r26).
   * - 36
     - ``stat_valid`` closes only if the ready register's clock stays where
       release 1.1 had it. Release 1.0's earliest core register was 32.2 ps
       before the mean, and a move of 21 ps the wrong way fails the path
       even with the port buffer's 58 ps back.
     - serious
     - The specification states that a port path is timed at its own
       register and the flow reports the offsets of the named paths'
       registers. The sign-off command checks skew at the port registers.
     - ``stat_valid`` to ready in r21 to r25 (+74.8 ps on the released layout, its register's clock 23.3 ps after the mean, no delay cell on its buffer), and the port register skew and timing checks of the grade's sign-off run (r26).
   * - 37
     - The block-side column of the budget table left out the port
       registers' skew. With release 1.0's spread, an input caught by the
       earliest register has 414.8 ps (stat) and 324.8 ps (dec), not 447
       and 357 ps.
     - moderate
     - The specification says so under the table. No fixed window is put on
       the tree, because the sign-off skew check at the port registers
       already bounds it.
     - ``stat_valid`` to ready in r21 to r25 (+74.8 ps on the released layout, its register's clock 23.3 ps after the mean, no delay cell on its buffer), and the port register skew and timing checks of the grade's sign-off run (r26).
   * - 38
     - The plan said the whole 88 ps comes out of the block's side, but
       cfg_clk loses 176 ps (846 to 670 ps for AXI), so a cfg_clk path with
       88 to 176 ps of slack at 943 ps escaped the screen that found the
       three short paths.
     - moderate
     - The specification gives both figures, and the screen is not used to
       find further paths. The grade is timed at its own clocks from its
       first placement.
     - Every endpoint timed at the grade's clocks from r21's first placement on, and the grade's sign-off runs.
   * - 39
     - The limits name the 256x128 SRAM ``fakeram_256x128``, without the 7
       of the other two. If no macro matched, five SRAMs (13.8 of 25.9 mW)
       would drop out of the static drop.
     - none
     - None. The kit's cell is ``fakeram_256x128`` (the floorplan places it
       by that name), so the key matches.
     - The sign-off command's power grid check on the grade.
   * - 40
     - The 2.3% drop estimate holds only for release 1.1's netlist. 2.5%
       allows about 87.5 mW in the same pattern of current, the clock alone
       takes 80.3 mW, so closure has about 7 mW.
     - moderate
     - The specification states the 7 mW of room. The grade's power and drop
       are read at sign-off and recorded. The drop did limit the grade, in
       the pin channels, and the grid gained a second M5 set for it.
     - The power and static drop figures of the grade's sign-off runs: the drop failed at 3.6% in a pin channel (r24, r25d) until the grid gained a second M5 set (r25e), and r26 gives the released figures.
   * - 41
     - The optional compare stage was said to be proved by the testbench and
       the mutant check, which prove nothing. It would be in a loop if the
       flag fed ``running_min``, and the ID register would not tell it from
       release 1.1.
     - moderate
     - The flag feeds only the record, so the stage is in no loop. The
       specification now lists what would check such a patch (the locked
       testbench against the model, the 8-cycle assertion, equivalence of
       the grade's netlist with the patched RTL, mutants). The ID register
       stays release 1.1's, as row 29 already says.
     - The compare's slack at global placement and on the final layout in r21 to r25 (+86.7 ps at global placement, +52.0 ps on the released layout), with no RTL change.
   * - 42
     - The plan said the chip takes the grade unchanged, but its mean clock
       arrival moves. For release 1.0 the flow read 275 ps at SS and the
       views 248.9 ps, 26 ps apart, more than the short paths' margins.
     - moderate
     - The claim is now the physical drop-in, with the top balancing to the
       grade's arrival. The integration notes take that figure from the
       hand-off views alone.
     - The grade's clock insertion table in the integration notes, from its r26 views (``make grade_clock_latency``), and the views check of the grade (r26).
   * - 43
     - SLVT swaps on registers shorten clock-to-output at FF and eat the
       thin shift hold margin (+5.0 ps in release 1.1). The plan did not say
       how the 28% cap is held.
     - minor
     - Hold repair runs after each setup repair in the flow, and the share
       is counted after every repair stage and by the own check.
     - The SLVT share after each stage of r21 to r25 and the own check on r26 (``slvt_share``), the hold checks of the grade's sign-off run (r26).
   * - 44
     - Padding a clock gate by a few sites does not move it out of the 5.7
       um hot bin, because the placer still pulls it to the middle of its
       registers.
     - note
     - The grade copies clock gates in the tree builder instead of padding
       them.
     - r21 (no copies by the tree builder, 725 edges over) against r22 (207 copies, 62 edges).
   * - 45
     - The 59-cycle throughput margin rests on the workload's mean, whose
       picture size and stalls the plan does not give.
     - note
     - None in this release. The testbench and its workload are locked for
       it, and the workload's figure is the one the goal names.
     - The sign-off command's bench figure on the grade (bench_ctu_cycles).
   * - 46
     - The limits' header ties 9,555 cycles to 1.17 GHz, which gives 9,558.
       The die area is a maximum, so a smaller outline would pass it.
     - minor
     - None to the locked limits (the goal of 9,555 is right for 855 ps).
       The outline is held exactly by the grade's [frozen] check.
     - The sign-off command's frozen check (outline, pins, pin order).

ECO-ready base review
---------------------

Release 1.3's section of the specification had two reviews. The first read the
plan for the base with the requirements, release 1.2's records and the sign-off
command's notes on spares and metal-only changes, and gave rows 64 to 68. The
second read the base's section alone, with the requirements, before any layout
work of the base, and gave rows 47 to 63. Rows 69 to 71 answer the findings
from reading release 1.2, and row 72 was found while building the base.
Figures are at SS unless a row says otherwise.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 47
     - The plan did not say how synthesis is kept from folding the revision
       bits. If it simplified the read path for a constant, moving a bit's
       connection would change nothing that firmware reads.
     - serious
     - Synthesis keeps both cells of each pair and the bit nets, and stops if
       a revision cell is missing. Each bit net drives one gate of the read
       path. The testbench reads the ID register.
     - The base's synthesis (16 cells kept, each bit net read by an AO32 or an
       inverter on the way to ``rsp_rdata``), the testbench on a copy with the
       field set to 0x12 (fails with "ID reads a1f0120c"), the sign-off
       command's bench, equivalence and gate-level runs on the base (r30), and
       the trial's moved bit (r29).
   * - 48
     - A new record bit has no port, and a metal change adds no pin.
     - minor
     - The specification says that the record and the register map have no
       free bit, so a new register reaches the ports only through an existing
       bit's path.
     - The trial (r29), whose spare flop joins a record bit's path.
   * - 49
     - A spare flop moved onto a gated leaf stays in its chain, and its SI
       then sees a clock up to 50 ps later than its predecessor's, so shift
       hold may fail there.
     - serious
     - The specification says so. The ECO's shift-mode hold is read by the
       sign-off command and mended with the group's delay cells.
     - Shift-mode hold at FF on the trial (r29).
   * - 50
     - The hold delay for a new register under the output gate (94 ps in r23)
       was taken from another layout, with no margin and no threshold flavour
       for the spares.
     - moderate
     - Spares are LVT. The trial measures the need on the base's own layout
       at FF with the 8 ps margin, and closes it with spares.
     - The trial's hold at FF in both modes (r29).
   * - 51
     - The greedy pick puts groups into the densest register clusters, where
       padding already packs the cells, and nothing measured the cost.
     - moderate
     - The run record compares bin density, global-route overflow and the
       named paths with and without spares.
     - r30 against r25e: cell density of the 5.7 um bins p99 0.617 to 0.643,
       worst 0.634 to 0.661; global-route overflow 62 to 92 edges (release
       1.0: 624); setup at sign-off +51.0 to +22.3 ps.
   * - 52
     - The cover gives each register one group within reach, while a change
       of more than one group's gates needs a second.
     - note
     - The specification says that a larger change takes the next group, at
       25 to 45 um, at the cost of longer wires.
     - The spare check's distances (r30).
   * - 53
     - The cover might never end, the north edge seemed left out, and reach
       was not judged on the final layout.
     - moderate
     - Groups may stand anywhere in the core but halos, pin channels and
       fences. The stage fails on any register it cannot reach, and the spare
       check judges 25 um on the final layout.
     - The spare stage's log (37 groups, no register left), the spare check
       on r30 (worst 21.2 um, 95th percentile 17.3 um).
   * - 54
     - A spare flop's tied D pin might be an unconstrained endpoint, 700 spare
       outputs are open, and each tie cell drives many inputs.
     - moderate
     - Tied pins are constants to the timer, not endpoints. The tie-low cell
       drives 22 inputs and the tie-high cell 11.
     - The flow's constraint check after the spare stage, the sign-off
       command's constrained, structure and electrical checks on r30 (no
       fanout limit in Liberty or the SDC).
   * - 55
     - Spare flops carry no ``dont_touch``, so repair could resize them.
     - minor
     - The spare check fails on any spare that is missing, moved out of its
       group or of another size.
     - The spare check on r30 and r31, and its planted fault.
   * - 56
     - The order of the spare stage, the stitch and detailed placement was
       not given.
     - minor
     - The specification gives the order: global placement, spares, scan
       stitch, detailed placement, trees, chain order.
     - The own scan check on r30 (24 chains of 596 to 597 flops shift).
   * - 57
     - The layers of a revision change were not fixed, and a bump may move
       several bits.
     - moderate
     - The specification names V1 and M2, with M1 where the router patches a
       pin, and the bits that the next bumps move.
     - The trial's layer list in its frozen check (r29).
   * - 58
     - An ECO wire of 25 um may climb onto M6 or M7, where the reserved
       tracks and trunks are.
     - moderate
     - The trial routes the touched nets with every other wire held and the
       reserved tracks loaded.
     - The own reserved-track and trunk checks on the trial (r29).
   * - 59
     - The trial had no pass criteria and no make target.
     - minor
     - ``make base_trial`` runs it, and its sign-off configuration names the
       checks. It changes function, so equivalence and the testbench are not
       run on it.
     - r29.
   * - 60
     - SDFHx1 has no reset, and the ID values by release were not given.
     - minor
     - The specification says that a spare flop that needs a reset takes a
       gate for it, and the interface specification gives the ID value of
       every release.
     - The testbench's ID check on the base's copy (0xA1F0130C).
   * - 61
     - Group counts and shares in the specification were estimates, some
       wrong.
     - minor
     - The specification gives the prototype's figures and the run records
       the base's.
     - r30 (37 groups, 703 spares and ties, 1.41% of the placed cells).
   * - 62
     - The rule for keeping the 8 ps hold margin could not be checked.
     - minor
     - The margin stays 8 ps, because the flow's and the sign-off command's
       extraction still differ (row 69).
     - r28, and hold at sign-off on r30 (+6.0 ps at FF).
   * - 63
     - The output gate's lead was reported but never bounded.
     - moderate
     - The specification bounds the lead at 65 ps and the subtree at two
       levels, and the flow prints the gate's offset with the path.
     - The named paths on r30 (gate 60.9 ps ahead of the mean, path +22.4 ps
       in the flow, +31.6 ps at sign-off).
   * - 64
     - Spares as first planned would stop or vanish in the flow: a tied clock
       is an unclocked register, the stitch removes unloaded tie cells, the
       chain order removes unloaded buffers.
     - serious
     - Spare flops are clocked and chained, spares and revision cells are
       fixed and named, and the clean-ups skip fixed cells.
     - The flow's checks, the sign-off command's constrained check and the
       own scan and spare checks on r30.
   * - 65
     - A new register under a clock gate needs hold delay that the mix
       lacked.
     - serious
     - Each group holds two HB2xp67.
     - The trial (r29).
   * - 66
     - The trial's route would not hold the other wires, and base_layers
       would not see it.
     - serious
     - Only the touched nets are routed, with every other net held, and the
       frozen check lists layers.
     - r29.
   * - 67
     - Answers to release 1.2's findings could change the released layouts.
     - serious
     - Every flow change of the base stands behind a setting that releases
       1.0 to 1.2 leave unset.
     - The DEFs of releases 1.0 to 1.2 against r26 on the clean run (r31).
   * - 68
     - CI time was last measured under load.
     - minor
     - CI adds only the base's model tests and design and bench checks, and
       is timed on a quiet machine.
     - The CI timing in the README.
   * - 69
     - The flow reads hold at input ports about 4 ps better than the sign-off
       command, and the 8 ps margin rests on that unexplained gap.
     - moderate
     - The gap is mostly extraction (4.0 ps of r22's 4.2 ps on one path) and
       partly the choice of the input delays' reference register before the
       parasitics are read. No flow setting brought the two within 0.5 ps, so
       the margin stays 8 ps.
     - r28.
   * - 70
     - The clock gate hook's copy branch is set by no configuration.
     - note
     - The tools README says so. Every release builds its trees with single
       gates.
     - The tools README.
   * - 71
     - The grade's worst path ends at the output buffer's gate, and nothing
       said how much lead the gate may take.
     - moderate
     - The specification places the gate and bounds its lead (row 63).
     - The named paths on r30.
   * - 72
     - The grade's synthesis reads constraints/8k60/flow.sdc, whose port,
       margin and scan files synthesis may not read from that folder, so
       release 1.2 and the base were synthesized without port budgets.
     - minor
     - Left as is for releases 1.2 to 1.4: reading them would change
       release 1.2's netlist, and the base is synthesized as the grade is, so
       the two compare. The layout flow and the sign-off command read the
       whole SDC. Answered for release 1.5 alone: its synthesis reads the
       shared constraint folder as well, which only its build passes.
     - The synthesis logs of releases 1.2 and 1.3 (four warnings that a
       sourced file was not read) and release 1.5's, which has none of
       them (r39).

Metal-only change review
------------------------

Release 1.4's plan, a metal-only change on release 1.3's layout for ERROR bit 5
and the release field 0x14, was reviewed once by one reviewer who had the
requirements, the plan and release 1.3's documents, register RTL, trial record
and sign-off configurations, and gave rows 73 to 78. The specification's
section on the change and the interface text were then reviewed once more,
before the RTL patch, with the requirements and those texts alone, working the
cases through them, and gave rows 79 to 96. A first try of the edit and
routing scripts on a scratch copy of release 1.3's layout ran while the review
was under way; the release's own layout was built after it.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 73
     - An unmapped access passed to the core just before a cfg reset alone is
       performed there and its answer dropped, so a bit defined by the SLVERR
       answer would disagree with the hardware, and only a core reset was
       tested.
     - serious
     - The bit is set when the core performs an unmapped access. The interface
       gives its outcome under each reset, and the new case resets cfg alone
       with an unmapped access already passed to the core and reads ERROR in
       the first cycle after the window.
     - The ``unmapped`` case on the patched copy, at RTL and on the changed
       netlist (the sign-off command's bench and gate-level checks).
   * - 74
     - A net that loses a pin and keeps its old wire shorts the pin to its new
       net (a revision bit's via on the idle tie cell, a tie wire on a used
       spare's input).
     - serious
     - A net that loses a pin loses the wire that served only that pin, or is
       routed again whole. Only nets that gain pins and lose none keep their
       wire.
     - The sign-off command's routing and LVS checks on release 1.4, and the
       edit stage's kept-wire check.
   * - 75
     - A spare term ORed into the response differs from an RTL that reads bit
       5 through the read multiplexer, which gives RATE priority over ERROR,
       in states where two decodes are set. The equivalence check starts from
       such states.
     - serious
     - The RTL patch ORs the term in at the response register, as the edit
       does, and the edited netlist is proved equal to the patched RTL before
       any routing.
     - The edit stage's proof before routing and the sign-off command's
       equiv check on release 1.4.
   * - 76
     - The DRC deck checks a sample of the windows, so the new metal can go
       unchecked, as a strip of the trial did.
     - moderate
     - Further draws of the drc check run until every window under a touched
       net's bounding box has been checked, and the seeds and windows are
       recorded.
     - Release 1.4's run record.
   * - 77
     - A rerouted-nets goal taken from the edit list's lines is too low,
       because the group tie nets and other nets that lose pins are routed
       too.
     - moderate
     - The goal is the edit step's touched nets, those that gain or lose a pin
       and the new ones.
     - The frozen check's nets_rerouted figure against the goal.
   * - 78
     - Lesser points: hold at every touched pin, the bench's first-cycle ID read
       after a reset, the review ahead of the RTL patch, the patches in eco/,
       CI near 20 minutes, the record row before the release run, the
       floorplan check's file that an ECO build does not write, sign-off runs
       one after another, a change from V5 up as a failed mapping, the edits
       on the routed DEF and the grade's clocks.
     - minor
     - Each is taken into the plan and the build as stated.
     - The plan's section on the change, the make include of the change and
       release 1.4's run record.
   * - 79
     - The first unmapped range ended at a word address while the others end
       at a byte, and the sentence on gaps could be read as placing the gaps
       inside the windows.
     - minor
     - Ranges end at the last byte and the sentence names the one gap inside
       a window.
     - The interface specification's Unmapped accesses section.
   * - 80
     - The texts did not say how 0x6190 to 0x61FF behaves, inside the new-set
       window's address range but past NEW_LUMA's last class, for reads, for
       writes while the window is closed and during a gather.
     - moderate
     - The range is unmapped in every respect: SLVERR at once with zero data,
       bit 5 alone, never bit 3 and no wait. NEW_LUMA decodes classes 0 to 24
       only, so ``kind_window`` is 0 there.
     - The ``unmapped`` case's read at 0x6190 with the window closed and its
       write at 0x61A4 during a gather, and the proof of the edited netlist,
       which settles ``kind_window``'s net in every state.
   * - 81
     - A write to a read-only window during a gather had two readings, a wait
       or an answer at once.
     - minor
     - The interface says such a write is answered SLVERR at once, also while
       a gather runs, as the RTL performs every rejected access as a register
       access.
     - The interface text. No case writes a read-only window during a gather.
   * - 82
     - The first cycle after a core reset's window was given in prose, and the
       outcomes for both resets together and for a fab reset alone were
       missing.
     - minor
     - The bit 5 table gives both. The core reset's AXI window stays as the
       Resets section gives it since release 1.0.
     - The testbench's first-cycle access after each reset, extended to
       ERROR.
   * - 83
     - A handshake can still complete at E1 to E4 of a reset window while the
       logic behind the port is already in reset, against the requirement
       that no port accepts a transfer then. ``stat_ready`` is a register
       that the synchronized reset clears only at the end of the reset's
       first cycle, so a beat transfers at E3 and the ingest drops it.
     - moderate
     - From release 1.5 ``stat_ready`` is masked by the synchronized core
       reset, so a beat may transfer at E1 and E2 only (E3 when the
       synchronizer takes three edges). The AXI ready outputs are masked by
       the cfg reset in every release. In a core reset alone the slave itself
       is not in reset and answers an access taken as the core reset begins
       with SLVERR. A mask by the core reset would time a core_clk edge half a
       cfg_clk cycle before the port's edge onto an AXI output, which the
       1,040 ps budget does not allow. Releases 1.0 to 1.4 keep the E1 to E4
       window.
     - ``reset_stream`` (release 1.5's bench): a core reset in mid-packet
       with ``stat_valid`` held high. In every run of release 1.5's bench a
       beat that transfers at E3 to R2 of a core reset fails, and
       ``stat_ready`` must be low at E4 to R3.
   * - 84
     - Nothing at the ports tells whether an access whose handshake falls in a
       cfg reset's window reached the core, so bit 5's outcome there was not
       predictable.
     - moderate
     - The interface says bit 5 may end either way for such an access. The
       case resets cfg only once its unmapped access has been passed to the
       core.
     - The ``unmapped`` case.
   * - 85
     - The claim that the response register is clear after a core reset rested
       on a reset length, an open gate and ``rsp_valid`` low, none of them
       stated.
     - minor
     - The plan states all three (16 cycles at least, the gate's enable takes
       the reset, ``rsp_valid`` is reset).
     - The equivalence proof of the edited netlist and the bench's reset
       cases.
   * - 86
     - A clear and a set of bit 5 in the same cycle could not be made, and the
       texts did not say so.
     - minor
     - The interface says the two can never meet.
     - The interface text.
   * - 87
     - The equivalence check must hold ``scan_en`` at 0, since the RTL has no
       scan path through the spare flop.
     - minor
     - The plan says so. Both the edit stage's proof and the sign-off
       command's checks hold it at 0.
     - The equivalence runs.
   * - 88
     - Hold and setup of the new paths were estimated for two pins only, from
       a neighbour's figure, and the reset and ``access_write`` paths were left
       out.
     - moderate
     - The edit stage times every touched pin at SS and FF on release 1.3's
       extraction, and the plan gives the figures.
     - The edit stage's timing report (r35) and the sign-off slack check.
   * - 89
     - Each hold delay cell adds a net, so the rerouted-nets goal of 27 would
       fail if one were used.
     - minor
     - The goal is the touched nets plus one for each delay cell (29 for the
       mapping as built). The edit stage needed none.
     - The frozen check's nets_rerouted figure.
   * - 90
     - The cone's nets were matched on biased random states, where a net with
       a RATE priority term could look like ``kind_error`` or the clear
       enable.
     - serious
     - The search only proposes nets. The edited netlist is proved equal to
       the resynthesis of the patched RTL from any matching state before any
       routing.
     - The edit stage's proof before routing.
   * - 91
     - The response register is clocked behind a gate, so a term ORed in after
       the gate in the RTL would differ from the edit while the gate is
       closed.
     - serious
     - The RTL ORs the term into the same gated register's next state, as the
       edit does, so the two agree with the gate closed too.
     - The edit stage's proof and the sign-off command's equiv check.
   * - 92
     - The plan left out the ID constant's change and named the AO21's product
       wrongly.
     - minor
     - The RTL patch sets the constant to 0x14, and the plan names the AO21's
       inputs.
     - The RTL patch and the equivalence runs, which compare the ID bits.
   * - 93
     - The plan did not say whether the mask target was a limit, nor on which
       layers the removed wire lies.
     - minor
     - A change from V5 up fails the frozen check. Fewer masks is a goal,
       recorded by layer. The removed wire lies on M2 and M3 with V1 and V2.
     - The frozen check and the run record's table of wire and vias by layer.
   * - 94
     - The release field's description called releases 1.0 to 1.2 release
       0.1, and the decision record's table stopped at release 1.1.
     - minor
     - The field is described from release 1.3 on, and the record's row reads
       1.1 on.
     - The interface text.
   * - 95
     - Terms were used before they were defined, and several figures had no
       source.
     - minor
     - The plan defines the decodes, the states and the groups, and names the
       run of each figure.
     - The plan's section on the change.
   * - 96
     - The unmapped ranges came before the sections they refer to, some rows
       joined facts with semicolons, and the plan used "exactly" twice.
     - note
     - The section follows Memory windows, the rows are split and the words
       are dropped.
     - The interface text.

Rows 97 to 100 were found while building release 1.4.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 97
     - The team's equivalence tool gave no answer on the edited netlist after
       12 minutes, and none on release 1.3's own final netlist either: it
       found no relation between the registers and asked for the reset to be
       named.
     - moderate
     - The edit stage proves the edited DEF against the resynthesis of the
       patched RTL with the sign-off command's equiv check before routing,
       and the sign-off run repeats it on the routed layout. A run of the tool
       with the resets named is recorded with its outcome.
     - The edit stage's proof (r35) and the tools README.
   * - 98
     - The first mapping took two terms from nets with wire on M6 and M7, and
       the router tapped one of them on M6 for the new connection, which
       changed V5 and M6.
     - serious
     - Terms come from nets whose wire stays on M5 or below, inverted where
       only such a net gives them, with a spare inverter.
     - The frozen check's layers V5 to M9 on release 1.4, and the mask table
       of its record.
   * - 99
     - With its guides on M2 and M3, the router still took a reset copy up to
       M7 beside the group.
     - serious
     - The detailed router's top layer is M5 throughout the change's route.
     - The same frozen check and mask table.
   * - 100
     - The router keeps a loaded wire but may move it to make way, so the
       cut-back tie nets changed beside their lost pins.
     - minor
     - The edit stage's check allows changes to a kept or cut-back wire only
       within 1 um of a lost pin, and counts them.
     - The edit stage's kept-wire reports (r35).

Checked and found sound by the second review: the unmapped ranges between
registers, after RATE and after each window; the answers to writes of
read-only words and windows, of the closed window and of a commit while it is
closed; the gate mapping's algebra, term by term; the spare flop's scan
shift; and the count of 27 touched nets with no clock net among them.

Low-power revision review
-------------------------

Release 1.5's power plan (the section "Low-power revision (release 1.5)" of the
plan) was reviewed once, by one reviewer who had no part in it, with the
requirements, the plan's section and its locked limits, the project's
documents, the SRAM wrappers and their units, the tree stage and the records,
and the SRAM views. That reviewer read and ran nothing, and gave rows 101 to
105 and the lesser points below. The section was then reviewed once more, by
another reviewer with the requirements and the project's texts, the RTL
patch, the tree step and the figures of release 1.5's first layout, working
the cases that the plan lists through them; that review came after the RTL
patch and the first layout had been built, not before the RTL as the plan's
order asked, and gave rows 106 to 116. Rows 117 and 118 were found while
building release 1.5. Figures are at SS unless a row says otherwise; r39 is
the run record of release 1.5's first signed-off layout, and r41 that of its
layout after the gather and ``stat_ready`` repairs, where the same checks
were run again.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 101
     - With a clock gate in each SRAM wrapper the grade's tree stage stops,
       because an SRAM clock pin is no longer on ``core_clk``; relaxed, the
       tree builder leaves the gate's one-sink net unbuffered, so an ICGx1
       drives the 25 fF SRAM pin with about 270 ps of slew and the pin
       arrives about 130 ps after the registers instead of 40 to 100 ps
       ahead, which reopens the SRAM inputs' hold.
     - serious
     - A tree step behind ``cts(sram_gates)``, which only release 1.5's
       settings set: each gate's clock pin comes off before the tree, and
       after it each gate gets a branch of tree buffers and a buffer of the
       tree's sizes at its macro, fed from the tree net that puts the macro
       pin nearest its lead; lead and slew are measured at each macro pin.
       The gates' places are stated against the pin-channel rule (row 112).
     - The own clock-tree check (SRAM lead at SS at each macro pin) and the
       own clock-slew check on release 1.5, the sign-off command's slack and
       clock checks on its record run (r39).
   * - 102
     - A power estimate with the clocks defined gives every clock-network
       pin the clock's full rate whatever the annotated activity, so a gated
       SRAM clock shows no saving before routing.
     - moderate
     - Power before routing is judged in a session without clocks defined,
       every pin annotated from a zero-delay workload run on the placed or
       tree netlist, at least 95% covered; the sign-off command's figure on
       the final layout decides.
     - The expected against measured table of r39.
   * - 103
     - The plan's first duty figures were wrong: the statistics bank being
       read is enabled in about 9,212 of 9,496 cycles a CTU, the bank 0 table
       pair serves about 78% of the table reads, and the set-store SRAMs
       serve boot loads and window accesses while the set update at picture
       end touches none.
     - moderate
     - The savings rest on a duty table measured over the whole workload,
       boot loads included (``make power_duty``).
     - The plan's duty table and its window (row 109).
   * - 104
     - Reading the port budgets at synthesis, or a new tree or repair rule,
       in files that the grade and release 1.3 also read would move release
       1.2's and 1.3's netlists, and release 1.4's metal-only stage would run
       on another base.
     - serious
     - Every release 1.5 change lives in files or settings that only
       release 1.5 reads, or in a step that does nothing where no release
       1.5 setting or fault calls for it; row 72 is answered for release 1.5
       alone; make signoff compares the five earlier final DEFs with r37's
       checksums.
     - ``make released_defs`` in the clean make signoff (r40): all five DEFs
       equal r37's checksums; a changed copy fails the compare (r39).
   * - 105
     - A hold rule keyed on setup slack would forbid a delay cell that hold
       needs: release 1.3's worst setup path ends at a register whose D pin
       carries one where a short path meets the long one.
     - moderate
     - Hold at every corner with its 8 ps margin comes first; a cell that
       stays on a path with little setup slack is reported with its path
       (``make power_hold_on_setup``, the hold cells on the 100 worst setup
       paths at SS).
     - That report in r39, and the sign-off command's slack check.
   * - 106
     - Hung straight on a tree net, a gate's clock pin makes that net a leaf
       (a clock gate's clock pin counts as a register sink), so an upper
       trunk net loses the trunk rule and M6 and M7, and the short net from
       gate to buffer is taken for a trunk.
     - serious
     - A small buffer stands ahead of each gate's clock pin, so that the net
       feeding it keeps only buffer inputs and stays a trunk; the gate's own
       net to the output buffer is a trunk of 1.5 um.
     - The own trunk check and the tree stage's count of trunk nets on
       release 1.5 (r39).
   * - 107
     - The output buffer's size was chosen for arrival alone; a BUFx4 on the
       25 fF pin gives about 86 ps of slew at SS, and the plan stated the
       slew limit as if the own slew check read it, which it did not (no
       clock-path limit in the SDC).
     - moderate
     - A pair of feed and size whose slew at the macro pin at SS passes 60
       ps is dropped (every BUFx4 pair was, on each layout). The own
       clock-slew check takes the specification's 60 ps on every clock pin
       and tree pin at every corner for release 1.5 (``--limit``).
     - The tree stage's log and the own clock-slew check (r39).
   * - 108
     - The first statistics SRAM's gate spot fell inside the
       ``pass_through_in`` fence.
     - moderate
     - A gate row that meets a fence moves out of it (down where the rows
       under the fence hold it, otherwise towards the core's middle); the
       rows are legalized before the feed is chosen and the stage fails if
       a gate or buffer stands in a fence.
     - The tree stage's log and check on release 1.5 (r39, the row moved
       11.08 um east).
   * - 109
     - The duty window includes the boot loads and the runs between CTUs
       (42,820 cycles for four CTUs, 10,705 a CTU against 9,496), so the
       saving is judged on a lighter mix than a picture's steady state.
     - moderate
     - The plan names the window, which is the workload as the sign-off
       command runs it and measures power_mw, and adds an estimate for the
       steady state.
     - The plan's duty section.
   * - 110
     - The changes table gave 57.3 mW expected and 6.7 mW of margin, where
       its own figures give 57.2 and 6.8, and it charged the gates' clock
       pins at their macro's duty, although a gate's clock pin switches in
       every cycle.
     - minor
     - The figures corrected; the gates' clock pins and the branch buffers
       before them are charged at the full rate.
     - The plan's changes table.
   * - 111
     - The enable's setup figure took each chip enable as one gate from a
       register, while the statistics enables are two to three gate levels
       deep.
     - minor
     - The plan gives the enables' worst setup slack at the gates from the
       final layout.
     - The gate enable paths in r39.
   * - 112
     - The gates of the two lower set-store SRAMs stand in the column's pin
       channel, against the rule that keeps gates and root buffers out of
       the channels, and the tree stage's comment said every gate stands
       outside them.
     - minor
     - An exception stated in the plan, with its reason (the clock pins
       are 30 and 60 um below the row top; a gate there draws less than
       release 1.4's ungated SRAM buffers at the same spot) and the
       channel's drop from the sign-off run; the comment corrected.
     - The sign-off command's drop check on release 1.5 (r39).
   * - 113
     - The bench no longer catches a stale SRAM output: its macro model
       makes the output unknown after a clock edge without ``ce_in``, and a
       gated macro takes no such edge, so a read of an old word would pass.
     - moderate
     - The clock gate proof (``make power_proof``) shows that every macro
       is clocked exactly in its chip enable's cycles, and its planted
       faults (``make power_proof_faults``) fail. The units that read the
       SRAMs are release 1.4's, whose bench ran with the unknown-output
       model. No assertion yet checks that each output register loads only
       in the cycle after its SRAM's chip enable; this stays open.
     - The proof and its faults (r39); the open item in the README.
   * - 114
     - A mutant that forces a gate's enable high is caught only by the
       proof, and the sign-off command's equivalence and RTL checks compare
       with ``scan_en`` at 0 only.
     - minor
     - Stated; the proof's ``enable_high`` fault is that mutant.
     - The proof's faults (r39).
   * - 115
     - In scan shift the gates open and the macros take every edge with
       whatever chip enable the shifting registers give, so their contents
       are lost, as in release 1.4; faults on a gate's enable, its gated
       clock and the output buffer cannot be tested by scan, since the
       macros are black boxes to it.
     - minor
     - Stated in the plan and the integration notes: the SRAMs are loaded
       again after a scan test (boot load and new sets).
     - The integration notes.
   * - 116
     - Texts: the ID table lacked 0x15 and 0xA1F0150C; the count of 192
       gates in the RTL against 356 in the netlist was not explained; the
       abstract's pins stay but its timing and clock arrival change; the
       figures that rest on typical-only SRAM views were not marked as
       estimates; the gather's writes into the candidate table were missing
       from the access list.
     - minor
     - Each text corrected: the interface's ID table, the plan's power
       section and the integration notes.
     - Those texts.
   * - 117
     - Hung on the root net, the ten gate branches' wire slowed it and put
       51 ps on the registers' mean insertion at SS (253 to 304 ps), which
       took 41 ps from the input ports' budgets and left the third layout
       9.8 ps short of setup at ``scan_en`` and ``dec_ready``.
     - serious
     - Each branch leaves its feed through a drive buffer beside the feed's
       driver, so the feed carries one buffer input; the tree stage prints
       the mean before and after the branches and takes its target again
       after them.
     - The tree stage's log (mean 253.1 ps before the branches and 265.9
       after, release 1.5's final layout) and the finish timing (r39).
   * - 118
     - The detailed router took a clock leaf net that it routed again
       during the repair rounds up to M6, past the leaf nets' layer range.
     - moderate
     - The repair stage routes a stray leaf net again alone, at most twice;
       where none strays it changes nothing (release 1.3's repair database
       came out identical with the step in).
     - The repair stage's check of leaf layers on release 1.5 (r39).

Lesser points of the first review, taken into the plan: holding idle SRAM
inputs still and isolating idle operands cannot show in the figure (0.013 pJ a
pin toggle; the lane and cost registers are already gated), so they left the
list; power/instances.tsv folds ``macro_mw`` into each macro's total, so the
split by pin is computed from the activity and the Liberty energies; a goal
missed after three attempts gives a SIGNOFF OPEN release, since a
``--release`` run allows nothing open; CI's last clean figure is 654 s.

Checked and found sound by the first review: 31.5 mW of SRAM clock-pin
energy, 25.94 mW of fixed ``macro_mw`` and 1.29 mW of macro leakage; every
SRAM access kind raises its wrapper's chip enable in the access cycle, around
both resets and in scan shift; the enables are registered or a few gates from
a register, so their setup holds with the gate clocked well ahead of the
registers; a six-configuration make signoff comes to about 4 hours; the ID
value 0xA1F0150C. Checked and found sound by the second review: every access
kind of each SRAM, the first access after a long idle, accesses back to back
across banks, a core reset in mid-access and an access in the first cycle
after it, a cfg reset alone with a window access passed to the core, the
enables' setup (over 590 ps of slack on the first layout) and hold, and the
lead as the own clock-tree check measures it.

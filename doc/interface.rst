Haarlem-ALF interface specification
===================================

This is what an integrator and a testbench see of ``haarlem_alf``: its ports,
their protocols and reset windows, and the AXI4-Lite register map. Formats of
the statistics packet and the decision record, and the rules for pictures,
commits and the set ring, are in the specification's sections of those names.
Where no figure is given, an event follows its cause within 24 core cycles.

Ports
-----

==========================  ====== ========  =====  ==========================================
port                        dir    clock     edge   use
==========================  ====== ========  =====  ==========================================
stat_valid                  in     core_clk  west   statistics beat valid
stat_ready                  out    core_clk  west   statistics beat accepted
stat_data[255:0]            in     core_clk  west   header or data beat
stat_last                   in     core_clk  west   last beat of a packet
dec_valid                   out    core_clk  east   decision record valid
dec_ready                   in     core_clk  east   decision record accepted
dec_data[63:0]              out    core_clk  east   decision record
pt_in_valid                 in     fab_clk   west   pass-through word valid
pt_in_data[511:0]           in     fab_clk   west   pass-through word
pt_out_valid                out    fab_clk   east   pass-through word valid
pt_out_data[511:0]          out    fab_clk   east   pass-through word
axi_awaddr[15:0]            in     cfg_clk   north  write address (byte)
axi_awvalid, axi_awready    in/out cfg_clk   north  write address handshake
axi_wdata[31:0]             in     cfg_clk   north  write data
axi_wstrb[3:0]              in     cfg_clk   north  write byte strobes
axi_wvalid, axi_wready      in/out cfg_clk   north  write data handshake
axi_bresp[1:0]              out    cfg_clk   north  write response
axi_bvalid, axi_bready      out/in cfg_clk   north  write response handshake
axi_araddr[15:0]            in     cfg_clk   north  read address (byte)
axi_arvalid, axi_arready    in/out cfg_clk   north  read address handshake
axi_rdata[31:0]             out    cfg_clk   north  read data
axi_rresp[1:0]              out    cfg_clk   north  read response
axi_rvalid, axi_rready      out/in cfg_clk   north  read data handshake
core_clk                    in               north  943 ps
cfg_clk                     in               north  1,886 ps, core_clk / 2, rising edges aligned
fab_clk                     in               north  1,250 ps, asynchronous
core_rst_n                  in     async     north  core reset, active low
cfg_rst_n                   in     async     north  configuration reset, active low
fab_rst_n                   in     async     north  fabric reset, active low
scan_en                     in               north  scan shift enable, 0 in functional mode
scan_in[23:0]               in               north  scan chain inputs
scan_out[23:0]              out              north  scan chain outputs (low in the RTL)
==========================  ====== ========  =====  ==========================================

Every input is timed as driven by a BUFx2_ASAP7_75t_L and every output loaded
with 5 fF. Each interface shares its budget between its inputs and outputs,
counted from the mean clock arrival at the block's registers: statistics
380 ps, decision 470 ps, pass-through 560 ps, AXI4-Lite 1,040 ps.

Statistics stream
-----------------

A beat transfers at a rising core_clk edge where ``stat_valid`` and
``stat_ready`` are both high. ``stat_ready`` is high while the ingest has a
bank to write into: a packet is written into the free bank of the ping-pong
store, and a bank is freed when the sequencer has read its last statistics
word. With two banks the ingest takes the next CTU while the current one
runs, so ``stat_ready`` is low only while both banks hold CTUs. A beat's
``stat_data`` and ``stat_last`` are sampled with the transfer only.
``stat_valid`` may fall again before its beat transfers.

Decision stream
---------------

A record transfers at a rising core_clk edge where ``dec_valid`` and
``dec_ready`` are both high. ``dec_data`` is stable while ``dec_valid`` is
high and ``dec_ready`` low. ``dec_ready`` may stay low for any time: the
engine buffers two records and then stops before the next CTU.

The record format is in the specification's Decision record section. Its bits
63 to 48 differ by release:

=========  ====================================================================
release    ``dec_data[63:48]``
=========  ====================================================================
1.0        zero
1.1 on     luma cost gain, in rate-term steps, rounded half up, saturated at
           65535 (specification, Luma cost gain)
=========  ====================================================================


Pass-through
------------

A word presented with ``pt_in_valid`` high is sampled at a rising fab_clk
edge and appears on ``pt_out_valid`` and ``pt_out_data`` exactly two fab_clk
cycles later: sampled at edge n, it is on the outputs from just after edge
n+1 until edge n+2. There is no back-pressure. ``pt_out_data`` keeps the last
word while ``pt_out_valid`` is low. A fab reset clears it to zero.

AXI4-Lite
---------

The slave handles one access at a time. A write is taken when
``axi_awvalid`` and ``axi_wvalid`` are both high, with ``axi_awready`` and
``axi_wready`` high together for one cycle. A read is taken on
``axi_arvalid``. When a write and a read are offered in the same cycle, the
write is taken first. ``axi_bvalid`` or ``axi_rvalid`` rises when the access
has been performed and stays high until taken, and no other access is taken
until then.

Responses are OKAY (00) or SLVERR (10). SLVERR answers an unmapped address, a
write to a read-only word or window, a write to the new-set window while it
is closed, and a commit while the new-set window is closed. An unmapped or
failed read returns zero data. From release 1.4 on, an unmapped access also
sets ERROR bit 5 (see Unmapped accesses).

Registers are 32 bits wide at byte addresses; WSTRB selects the bytes
written, on registers and memory windows alike. Addresses are word aligned
(bits [1:0] are ignored).

Resets
------

Each reset is described in the specification's Clocks and resets section.
The windows below count rising edges of the port's clock. The reset input
falls between edges E0 and E1 and rises between edges R0 and R1.

============================  ========================================================
port                          behaviour around its domain's reset
============================  ========================================================
stat_ready                    A beat may transfer at E1 and E2, or at E3 when the
                              synchronizer takes three edges, and is then lost. Low
                              at E4 to R3. High again by R6 (both banks are free).
                              Up to release 1.4 a beat may transfer at E1 to E4, and
                              the port is low at E5 to R3.
dec_valid                     Low at E5 to R3. Buffered records are lost.
pt_out_valid                  Low at E5 to R4. A word sampled at E1 passes, at E2 or
                              R3 it may be dropped, at E3 to R2 it is dropped, and
                              from R4 on it passes.
AXI ready outputs             cfg reset: low at E5 to R3. An access offered from R1
                              on is taken by R6.
AXI valid outputs             cfg reset: low at E5 to R3. An access in flight is
                              dropped, and one already passed to the core completes
                              there with its response discarded.
============================  ========================================================

The ranges allow for the synchronizer, which takes two or three edges
depending on where the input changes.

A core reset alone leaves the AXI slave running. While the core is in reset
the slave takes no access: no access is taken (no address or write-data
handshake) from the fourth cfg_clk edge after ``core_rst_n`` falls up to and
including the first cfg_clk edge after it rises. Response handshakes complete
as usual. An access offered then is taken within five cfg_clk cycles. A
response already presented (``axi_bvalid`` or ``axi_rvalid`` high) stays until
it is taken. An access that was taken but not yet answered is answered SLVERR.
Such an access may or may not have been performed. All
core registers return to their reset values, so the configuration must be
written again (the SRAM contents, including the fixed filters, class map and
stored sets, are kept, but the stored count is 0 after reset).

The first access after a reset may be offered in the first cycle after the
window and is performed normally. Two details follow from registered ready
outputs. An access taken at the edge at which the core reset begins is
answered SLVERR. After a cfg reset alone, an access that the reset dropped
but that the core still holds behind a gather is completed first, so the next
access is taken on the bus within the window but answered only after it (at
most the length of one gather).

Register map
------------

===============  ==============  ======  =======================================================
address          name            access  contents
===============  ==============  ======  =======================================================
0x0000           ID              RO      [31:16] 0xA1F0, [15:8] release (see below), [7:0] LANES
0x0004           STATUS          RO      see below
0x0008           ERROR           RW1C    sticky error bits, see below
0x000C           COMMIT          WO      [0] new-set present; reads return 0
0x0040 + 4n      RATE[n]         RW      rate term n = 8m + 2kind + rel, n = 0 to 23
0x1000-0x13FF    FIXED           RW      fixed-filter SRAM window
0x2000-0x23FF    CLASS_MAP       RW      class-map SRAM window
0x4000-0x4FFF    LUMA_SETS       RO      stored luma set SRAM window
0x5000-0x53FF    CHROMA_SETS     RO      stored chroma set SRAM window
0x6000-0x618F    NEW_LUMA        RW      new-set window, luma
0x6200-0x620F    NEW_CHROMA      RW      new-set window, chroma
===============  ==============  ======  =======================================================

From release 1.3 on, the ID register's release field holds the release's
major number in [15:12] and its minor number in [11:8], and releases 1.0 to
1.2 read 0x01 there. Each bit of the field comes from a pair of tie cells in
the layout, so a metal-only release sets it by moving the bit's connection.
With 12 lanes the ID reads as follows.

=============  ==============  ==========
release        ID[15:8]        ID
=============  ==============  ==========
1.0, 1.1, 1.2  0x01            0xA1F0010C
1.3            0x13            0xA1F0130C
1.4            0x14            0xA1F0140C
1.5            0x15            0xA1F0150C
=============  ==============  ==========

All registers reset to zero on core reset except as noted.

STATUS
~~~~~~

=====  ==================================================================
bit    meaning
=====  ==================================================================
0      new-set window open (1 after reset)
1      a commit is latched
2      a picture is open
3      a gather is running
6:4    new-set slot (``ns_slot``)
10:8   stored count, 0 to 7
11     the active picture's commit had the new-set bit
=====  ==================================================================

Bits 7 and 31:12 read zero.

Bit 2 rises when the picture's first CTU starts. That is at the end of its
gather, or later when the output buffer already holds two records. It falls
at the picture's set update, or at the missed set update. Up to release 1.4
it rises at the end of the gather, which waits for room in the output buffer
itself.

ERROR
~~~~~

Each bit is set by the event and cleared by writing 1 to it. A set by the
hardware in the same cycle as a clearing write wins.

=====  ==================================================================
bit    event
=====  ==================================================================
0      a packet of the wrong length was discarded
1      a first-of-picture CTU arrived while a picture was open, and the
       missed set update was performed
2      a CTU started a picture without its first-of-picture flag
3      the new-set window was written while closed
4      COMMIT was written while the new-set window was closed
5      an access to an unmapped address was performed (release 1.4 on)
=====  ==================================================================

Bits 31:6 read zero, and bits 31:5 read zero up to release 1.3. Bit 5 is
cleared like the others, by a write of 1 to it with WSTRB[0] set, and by core
reset. Bits 3 to 5 are set whatever the access's WSTRB. Bit 2 is set when the
CTU starts, which up to release 1.4 is always at the end of its gather.

COMMIT
~~~~~~

A write to COMMIT is accepted only while the new-set window is open. It
latches the 24 programmed rate terms and the new-set-present bit for the next
picture whose gather starts, and closes the window. Otherwise it is answered
SLVERR at once and nothing changes. Any accepted write commits, whatever its
strobes, but the new-set-present bit is taken only when WSTRB[0] is set;
without it the bit is 0.

Memory windows
~~~~~~~~~~~~~~

A 64-bit SRAM row takes two words (bits [31:0] at the lower address) and a
128-bit row four. A write is a read-modify-write of the row, so it needs no
order between words. Every byte of a row is stored and read back, the unused
ones included. Reads and writes of a window wait while a gather reads
that SRAM (see Concurrent requests).

==============  ===================================  =============================================
window          SRAM row                             address of row word w
==============  ===================================  =============================================
FIXED           fixed filter f, coefficients 0 to 7  0x1000 + 16f + 4w (row 2f, w = 0, 1)
                in bytes 0 to 7; coefficients 8 to   0x1000 + 16f + 8 + 4w (row 2f+1)
                12 in bytes 0 to 4 of the next row
CLASS_MAP       filter number (0 to 63) of fixed     row 4s + c/8 at 0x2000 + 8 row + 4w,
                set s, class c in byte c % 8         byte c % 8 of the row
LUMA_SETS       slot q, class c, coefficient j in    row 32q + c at 0x4000 + 16 row + 4w
                byte j (0 to 12)
CHROMA_SETS     slot q, component m (0 Cb, 1 Cr),    row 2q + m at 0x5000 + 8 row + 4w
                coefficient j in byte j (0 to 6)
NEW_LUMA        class c of the window's target slot  0x6000 + 16c + 4w
NEW_CHROMA      component m of the target slot       0x6200 + 8m + 4w
==============  ===================================  =============================================

The fixed filters and the class map are loaded once after power-up. They are
read only by the gather. Only bits [5:0] of a class-map byte are used as the
filter number.

The new-set window is open after core reset and after each gather ends, and
closes when a commit is accepted. A write to NEW_LUMA or NEW_CHROMA while it
is closed is answered SLVERR at once, without waiting, and writes nothing.
Reads of the window are always allowed. The window's target slot is the slot
that will be the new-set slot after any pending set update (the
specification's section on the set ring).

Unmapped accesses
~~~~~~~~~~~~~~~~~

An address is unmapped when the register map gives it neither a register nor
a window row. The table lists every unmapped range, the gap inside the new-set
window included.

===============  ==========================================================
address          range
===============  ==========================================================
0x0010-0x003F    between COMMIT and RATE[0]
0x00A0-0x0FFF    after RATE[23]
0x1400-0x1FFF    after the FIXED window, which fills 0x1000-0x13FF
0x2400-0x3FFF    after the CLASS_MAP window, which fills 0x2000-0x23FF
0x5400-0x5FFF    after the CHROMA_SETS window, which fills 0x5000-0x53FF
0x6190-0x61FF    inside the new-set window, after NEW_LUMA's class 24
0x6210-0xFFFF    after NEW_CHROMA
===============  ==========================================================

LUMA_SETS fills 0x4000-0x4FFF and CHROMA_SETS starts right after it, so no
gap lies between them. The FIXED, CLASS_MAP, LUMA_SETS and CHROMA_SETS windows
decode every row of their SRAMs and have no gap inside.

An unmapped access is answered SLVERR at once, also while a gather runs, and a
read returns zero data. It sets ERROR bit 5 and no other bit. This holds for
0x6190-0x61FF too, which is not part of NEW_LUMA, so a write there never sets
bit 3 and never waits, whether the new-set window is open or closed.

A write to a read-only word or window (ID, STATUS, LUMA_SETS, CHROMA_SETS) is
mapped. It is answered SLVERR at once, also while a gather runs, and does not
set bit 5. Neither does a write to the closed new-set window, a commit while
it is closed (these set bits 3 and 4), nor an access that the slave answers
SLVERR because a core reset began.

Bit 5 is set when the core performs the access, not when the SLVERR answer
reaches the bus. A clearing write of ERROR and an unmapped access can never
meet, because the slave passes one access at a time, so bit 5 has no case of a
set and a clear in the same cycle. Around the resets this gives the following.

===========================================  ===========================================
case                                         bit 5
===========================================  ===========================================
unmapped read or write, answered SLVERR      set in the cycle the access is performed
core reset while an unmapped access is       0 after the reset. The access is answered
in flight                                    SLVERR by the slave, and core reset clears
                                             the bit even if it was set just before.
cfg reset alone, with an unmapped access     set. The core still performs the access,
already passed to the core                   and its answer is dropped with the reset.
cfg reset alone, with the access not yet     unchanged. The access is dropped before
passed to the core                           the core sees it. An access whose handshake
                                             falls in the reset's window (E1 to E4) may
                                             end either way.
core and cfg reset together                  0
fab reset alone                              unchanged
ERROR read in the first cycle after a        0 after a core reset. After a cfg reset
reset window                                 alone the bit keeps its value, set by any
                                             unmapped access that was passed on.
clearing write of ERROR with bit 5 and       0
WSTRB[0] set
write of 1 to bit 5 without WSTRB[0]         unchanged
===========================================  ===========================================

Concurrent requests
-------------------

=====================================================  ===========================================
requests that meet                                     outcome
=====================================================  ===========================================
AXI access to FIXED, CLASS_MAP, LUMA_SETS,             The access waits, with its response
CHROMA_SETS or a new-set window while a gather runs    withheld and no other access taken, until
                                                       the gather ends, and is then performed.
AXI register access (ID, STATUS, ERROR, COMMIT,        Performed at once; registers are not
RATE) while a gather runs                              SRAMs. Accesses answered SLVERR (unmapped,
                                                       read-only, closed window) are answered at
                                                       once too.
A gather due to start and a waiting window access      The gather goes first. It waits at most 3
                                                       cycles for a window access that already
                                                       has an SRAM cycle in flight.
AXI write to FIXED or CLASS_MAP while a picture runs   Performed at once. The running picture's
with no gather                                         table is already built, so it affects the
                                                       next gather only.
AXI write to RATE while a picture runs                 Changes the programmed value only. The
                                                       running picture keeps its active terms
                                                       and the next commit latches the new ones.
COMMIT while a picture runs                            Accepted if the window is open and latched
                                                       for the next picture; SLVERR otherwise.
COMMIT while a commit is latched                       The window is closed, so SLVERR; the
                                                       latched commit stays.
New-set window write and the set update                Either order gives the same result,
                                                       because the target slot does not change
                                                       at the update.
New-set window write while closed                      SLVERR at once; other accesses are not
                                                       delayed.
AXI write and read offered in the same cycle           The write is taken first.
ERROR clearing write and a hardware set of the         The bit stays set.
same bit
Candidate table and statistics store                   No AXI window, so the lanes, the ingest and
                                                       the gather are the only users. The gather
                                                       runs only between the previous picture's
                                                       last CTU and the new picture's first.
Ingest and sequencer on the statistics store           Always on different banks.
=====================================================  ===========================================

Firmware sequence
-----------------

After power-up and core reset:

#. Load FIXED and CLASS_MAP.
#. Write the RATE terms, write the first picture's new set into NEW_LUMA and
   NEW_CHROMA if there is one, and write COMMIT.
#. Start the statistics stream. The gather of the first picture starts when
   its first CTU is in the store.
#. For every later picture, wait for STATUS bit 0 (the window opens when the
   running picture's gather ends), then write its rate terms and new set and
   COMMIT, before or while the previous picture runs.

A picture whose commit never comes stops the engine before that picture's
first CTU, with ``stat_ready`` low once both banks are full.

r04: first mutation check
=========================

The first run of the sign-off mutation check stopped before drawing any mutant:
with no mutant on, every bench run failed on the RTL as the mutation flow reads
it, although all eleven pass on the RTL itself. Two of the failures::

    AXI read of 0x1280 returned 00000066, expected 99887766 under mask ffffffff
    record 0 is 0000400000000100, expected 000043ef00000100

Only the lowest byte of a memory-window write reached the SRAM. The window's
read-modify-write wrote each byte at an offset that depends on the addressed word
(``merged[32 * word + 8 * byte +: 8]``). The mutation flow rewrites that as a
select of 128 bits from an 8-bit value at a negative offset, which the simulator
then reads as zero for every byte but the first (it warns SELRANGE). We rewrote
the merge with both offsets constant inside two loops, which is the same logic.
No other part-select in the RTL is written at a signal-dependent offset.

After the change the check ran: the control-logic bar passed, and 21 of 30
mutants over all modules were caught against a bar of 26 (22 of 30 in a later
run). The survivors are listed in the check's report (a rate register never
written, a rate register's byte strobe, one bit of a Cr cost, two multiplier
bits in single lanes, the reset value of one pass-through data bit, and lost
resets on registers that are rewritten before use). They are answered with
better tests, not design changes.

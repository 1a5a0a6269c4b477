r01: first synthesis and the lane count
=======================================

The specification leaves LANES at 8 or 12, set to whichever comes nearer
51,000 cells as placed. We synthesized the whole RTL at both values with the
flow's constraints (LVT with SLVT allowed, registers kept, the term copies kept
apart).

==========================  ===========  ===========
figure                      LANES 12     LANES 8
==========================  ===========  ===========
standard cells              39,779       34,850
flops                       14,167       13,384
term copy flops             60           40
SLVT cells                  1,036        464
standard cell area (um2)    6,795.8      6,164.1
SRAM area (um2)             13,415.4     13,415.4
==========================  ===========  ===========

Scan, the scan enable tree, repair buffers and taps added about 29% to the
instance count at placement (r02: 50,403 instances from 39,055 cells), so
12 lanes places at about 50,400 and 8 lanes would place at about 45,000. LANES
stays at 12, which also gives 9,216 cycles per CTU against 13,762.

The cell figures are from the synthesis summaries of both runs on the RTL as it
stood at commit c8c5ae9 plus the working copy of the datapath at that time; the
committed RTL of 8637ad1 gives 39,055 cells at 12 lanes.

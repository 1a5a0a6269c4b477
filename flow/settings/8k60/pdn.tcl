# Power grid of the 8K60 grade

# Second M5 set
# At 855 ps the ground drop in the pin channels between the table SRAMs reached 25 mV
# (3.6%, r25) against 17.5 mV allowed, where release 1.1 had 11 mV, so every net gets a
# second M5 strap a period, a quarter period east of the first set.
set pdn(m5_second_shift) 2.56

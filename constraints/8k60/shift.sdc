# 8K60 grade, scan shift mode

# Shift runs from the tester at 5.0 ns on every clock in each grade, so the grade takes
# release 1.0's shift constraints as they are.
source [file join [file dirname [file dirname [info script]]] shift.sdc]

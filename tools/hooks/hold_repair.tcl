# Hold repair in the router's own command

# Only the ends that miss the margin get delay. Left to its default, the repair also
# pads ends that meet it narrowly, which added over 1,300 buffers for 5 failing ends.
proc repair_hold {margin buffer_percent} {
    repair_timing -hold -hold_margin $margin -max_buffer_percent $buffer_percent -hold_missed_only
}

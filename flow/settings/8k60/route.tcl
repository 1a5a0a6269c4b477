# Routing of the 8K60 grade

# Hold margin
# As after the trees, 8 ps past the uncertainty.
set route(hold_margin) 8

# Threshold swap by slack
# The logic cells on every setup path under 40 ps at SS take SLVT on the routed layout,
# ahead of the repair rounds (release 1.1 used SLVT for 2% of its cells).
set route(vt_swap_slack) 40

# Routing

# Global routing
# Capacity cuts on M2 to M4 leave room for pin access under the dense flop rows.
set route(layer_adjustments) {M2 0.5 M3 0.3 M4 0.2 M5 0.15 M6 0.15 M7 0.15}
set route(congestion_iterations) 100

# Detailed routing
set route(end_iteration) 64

# Repair on global routes and after detailed routing
set route(setup_margin) 0
set route(hold_margin) 5
set route(eco_rounds) 2

# Fill
# Fill goes in after detailed routing, so only the plain fillers are used, because decap
# cells added then can break spacing to the wires. Each row segment takes the fillers of
# its own threshold implant.
set route(fillers) {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# Extraction
set route(extraction_rules) rcx_patterns.rules

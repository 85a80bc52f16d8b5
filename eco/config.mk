# I/O ECO settings

# East-edge pins of the pulse-shaper link: on met3 like the west edge's, one row apart
export ECO_PIN_LAYER = met3
export ECO_PIN_PITCH = 2.72
export ECO_PIN_DEPTH = 0.8

# Margins of the repair on the ports' paths
# The flow's own extraction reads the links' paths up to 0.25 ns slower than the global routes, so
# 0.1 ns left its routed report negative at release 1.4.
export ECO_SETUP_MARGIN = 0.3
export ECO_HOLD_MARGIN = 0.05

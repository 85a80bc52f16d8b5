# Repair on the global routes

# Change the cells of failing paths alone
# By then the tree's repair has sized the whole design, and a second pass over every cell on the
# global routes bought area on paths that met.
repair_design
repair_timing -setup -skip_last_gasp -few_cells -setup_margin $::env(ROUTE_SETUP_SLACK_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)

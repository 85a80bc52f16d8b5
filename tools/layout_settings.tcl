# Layout settings of the place-and-route tool

# Repair at high effort
# At the default effort, setup repair on the placement, the tree and the global routes keeps the
# lanes' rebuilt arithmetic larger than synthesis made it; at high effort it rebuilds those cones
# smaller and places again around the new logic, in about twice the time.
set_effort high

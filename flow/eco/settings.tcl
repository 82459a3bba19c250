# detailed route calls, each going on from the last one's wires
set eco_route_calls 3
# target density of the placement that spreads new cells among the locked ones
set eco_place_density 0.6
# sites kept free on each side of a new cell for the wires of its pins
set eco_padding 1

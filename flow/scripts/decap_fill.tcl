# Decap and fill cells in the gaps of the rows

# Place them ahead of detailed routing
# The router then keeps its wires clear of their Metal1, which decap cells placed after
# routing can break (M1.b). They also carry the Activ that the density rules need, and
# fill cells take the gaps too narrow for them.
filler_placement -prefix DECAP_ $::env(DECAP_CELLS)

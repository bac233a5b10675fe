# bislig_dtl ECO settings at 128 lags

# Thin the buffer chain from rst_n to the reset bypass first
# Timed flat with sign-off's slow parasitics, the bypass from rst_n into u_corr0 missed its
# one-period bound in shift mode by 0.064 ns, with nineteen buffers from the pin to the bypass
# multiplexer, as the released top's did before its own thinning.
export ECO_BYPASS_PORT = rst_n

# Setup repair by sizing, against the corner extraction rules with the fill in place
# Timed flat with the hand-off's slow parasitics, the routed and filled top missed setup by
# 0.042 ns, from the APB's address register into the loop filter's products, where sign-off's
# extraction gave +0.23 ns. With the spare islands it read +0.092 ns there. The margin keeps
# the margin rule's 0.25 ns for the hand-off's parasitics, with 0.05 ns for the new
# routes of the resized cells' nets and the fill that the final stage puts around them.
export ECO_SETUP_MARGIN = 0.30

# Hold at the fast corner may not fall below this by the sizing, nor below where it starts
export ECO_HOLD_MARGIN = 0.05

# Most rounds of sizing, one cell a round
export ECO_ROUNDS = 100

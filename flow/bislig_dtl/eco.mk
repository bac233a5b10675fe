# bislig_dtl ECO settings

# Thin the buffer chain from rst_n to the reset bypass
# Timed flat with the hand-off's slow parasitics, the bypass into u_corr0 missed its one-period
# bound in shift mode by 0.147 ns, and the chain from the pin to the bypass multiplexer held
# thirteen buffers about 120 um apart.
export ECO_BYPASS_PORT = rst_n

# Setup repair by sizing, against the corner extraction rules with the fill in place
# Timed flat with the hand-off's slow parasitics, the routed and filled top with its spare
# islands read +0.201 ns from the loop's delay register into the address of delay SRAM 0. The
# margin keeps the margin rule's 0.25 ns for the hand-off's parasitics, with 0.05 ns for the
# new routes of the resized cells' nets and the fill that the final stage puts around them.
export ECO_SETUP_MARGIN = 0.30

# Hold at the fast corner may not fall below this by the sizing, nor below where it starts
export ECO_HOLD_MARGIN = 0.05

# Most rounds of sizing, one cell a round
export ECO_ROUNDS = 100

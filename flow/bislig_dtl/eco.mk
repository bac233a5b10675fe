# bislig_dtl ECO settings

# Thin the buffer chain from rst_n to the reset bypass
# Timed flat with the hand-off's slow parasitics, the bypass into u_corr0 missed its one-period
# bound in shift mode by 0.147 ns, and the chain from the pin to the bypass multiplexer held
# thirteen buffers about 120 um apart.
export ECO_BYPASS_PORT = rst_n

# ----------------------------------------------------------------------
# ajman_agg_eco.limits.toml : SPI-4.2 budgets of the ECO revision
# ----------------------------------------------------------------------

# Included ahead of the base limits, so that these entries bind first for
# the SPI-4.2 ports, and every other port keeps the base budgets. Limits
# files bind ahead of all other included files, in the order given, so
# this file carries the limits suffix.

[[timing.port]]
name      = ["spi_tdat*", "spi_tctl*"]
modes     = ["func"]
output_ns = [0.0, 6.7]

[[timing.port]]
name     = ["spi_tstat*"]
modes    = ["func"]
input_ns = [0.0, 6.4]

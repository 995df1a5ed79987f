# ----------------------------------------------------------------------
# ajman_agg_eco.sdc : constraints of the ECO revision, both modes
# ----------------------------------------------------------------------

# The ECO revision keeps every constraint of the base revision. Only the
# SPI-4.2 budgets change, and the base SDC takes them from these variables.
set ::SPI_OUTPUT_BUDGET_NS 6.7
set ::SPI_INPUT_BUDGET_NS  6.4

source [file join [file dirname [file normalize [info script]]] .. constraints ajman_agg.sdc]

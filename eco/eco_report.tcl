# ----------------------------------------------------------------------
# eco_report.tcl : SPI-4.2 port slack of one database and corner
# ----------------------------------------------------------------------

source $::env(FLOW_DIR)/late_common.tcl
source $::env(ECO_SCRIPTS)/eco_common.tcl

set corner $::env(REPORT_CORNER)
set label  $::env(REPORT_LABEL)

read_corner_views [list $corner]
read_db $::env(REPORT_DB)
read_tree_constraints

# The corner's own extraction rules, as at sign-off
set spef $::env(REPORT_OUT).spef
extract_parasitics -ext_model_file $::env(REPORT_RC_RULES)
write_spef $spef
read_spef $spef
file delete $spef

# ----------------------------------------------------------------------
# Worst paths of each port group
# ----------------------------------------------------------------------

set outputs [get_ports {spi_tdat[*] spi_tctl[*]}]
set inputs [get_ports {spi_tstat[*]}]

set out [open $::env(REPORT_OUT) w]
puts $out [format "%-8s %-14s %-8s %-6s %9s  %s" database corner ports check slack_ns endpoint]
foreach {group direction ports} [list outputs -to $outputs inputs -from $inputs] {
  foreach {check delay} {setup max hold min} {
    lassign [spi_slack $corner $delay $ports $direction] slack endpoint
    puts $out [format "%-8s %-14s %-8s %-6s %9s  %s" $label $corner $group $check $slack $endpoint]
  }
}
puts $out ""
close $out

foreach {direction ports} [list -to $outputs -from $inputs] {
  foreach delay {max min} {
    report_checks -scene $corner -path_delay $delay $direction $ports -digits 3 >> $::env(REPORT_OUT)
  }
}

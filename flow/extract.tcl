# ----------------------------------------------------------------------
# extract.tcl : parasitics of a routed stage at one corner
# ----------------------------------------------------------------------

source $::env(FLOW_DIR)/common.tcl

load_stage $::env(EXTRACT_STAGE)

set tech [[ord::get_db] getTech]
foreach {layer ohms} $cut_resistance {
  [$tech findLayer $layer] setResistance $ohms
}

define_process_corner -ext_model_index 0 $::env(EXTRACT_CORNER)
extract_parasitics -ext_model_file $::env(EXTRACT_RULES)
write_spef $::env(EXTRACT_SPEF)

# ----------------------------------------------------------------------
# views.tcl : hand-off views of the routed block, one corner a session
# ----------------------------------------------------------------------

source $::env(FLOW_DIR)/late_common.tcl

set corner $::env(VIEW_CORNER)
set out_dir $::env(HANDOFF_DIR)
file mkdir $out_dir

# A session with several corners would give every view the slow
# clock-to-output, so each corner is written alone
read_liberty $::env(CELL_LIB_DIR)/sky130_fd_sc_hd__$corner.lib
foreach lib $::env(MACRO_LIBS) {
  read_liberty $lib
}
load_stage 6_final

# ----------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------

# The parent drives the ports itself, so the views are made without the
# block's own driving cells, which would count into every arc
set source [open $::env(FLOW_SDC)]
set kept {}
foreach line [split [read $source] "\n"] {
  if {![regexp {^\s*set_driving_cell\s} $line]} {
    lappend kept $line
  }
}
close $source
set view_sdc $build_dir/views_$corner.sdc
set target [open $view_sdc w]
puts $target [join $kept "\n"]
close $target

set ::env(FLOW_SDC) $view_sdc
read_tree_constraints

# ----------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------

# The platform's rules give one extraction, so one SPEF serves all views
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
set spef $build_dir/views_$corner.spef
write_spef $spef
read_spef $spef

# ----------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------

write_timing_model -library_name ajman_agg_$corner $out_dir/ajman_agg_$corner.lib

if {[info exists ::env(VIEW_SHARED)] && $::env(VIEW_SHARED)} {
  write_abstract_lef -bloat_occupied_layers $out_dir/ajman_agg.lef
  write_sdc $out_dir/ajman_agg.sdc
  file copy -force $spef $out_dir/ajman_agg.spef
}

# ----------------------------------------------------------------------
# taps.tcl : well taps in every row piece
# ----------------------------------------------------------------------

source $::env(FLOW_DIR)/common.tcl

load_stage 2_4_grid

# Taps every 28 um, staggered by row, leave every cell within 15 um of one
tapcell -tapcell_master $tap_master -distance $tap_distance \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

global_connect

save_stage 2_5_taps

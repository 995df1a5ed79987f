# ----------------------------------------------------------------------
# eco_settings.tcl : layout settings for the ECO check cases
# ----------------------------------------------------------------------

set clock_ports             {core_clk}
set fill_cells              {sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4
                             sky130_fd_sc_hd__fill_8}

# ----------------------------------------------------------------------
# synth.tcl : gatesyn synthesis at the slow corner
# ----------------------------------------------------------------------

set top      $::env(SYNTH_TOP)
set sources  $::env(SYNTH_SOURCES)
set sdc      $::env(SYNTH_SDC)
set out      $::env(SYNTH_OUT)
set threads  $::env(SYNTH_THREADS)
set params   [expr {[info exists ::env(SYNTH_PARAMS)] ? $::env(SYNTH_PARAMS) : ""}]
set defines  [expr {[info exists ::env(SYNTH_DEFINES)] ? $::env(SYNTH_DEFINES) : ""}]

set kit      $::env(PDK_ROOT)/sky130A/libs.ref
set platform $::env(FLOW_HOME)/platforms/sky130hd

# ----------------------------------------------------------------------
# Libraries and views
# ----------------------------------------------------------------------

# The first library sets the units, so the macros come last.
read_liberty $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty $kit/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
read_liberty $kit/sky130_sram_macros/lib/sky130_sram_1kbyte_1rw1r_8x1024_8_TT_1p8V_25C.lib

# Wire loads come from the layers, not from the library's wire load model.
read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
read_lef $kit/sky130_sram_macros/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef
read_lef $kit/sky130_sram_macros/lef/sky130_sram_1kbyte_1rw1r_8x1024_8.lef

# Probe and low-power cells are not for this flow. Enable and scan flops
# are barred so that every register is a plain dfxtp, which the layout
# swaps for its scan twin.
set_dont_use {
    sky130_fd_sc_hd__probe_p_*  sky130_fd_sc_hd__probec_p_*
    sky130_fd_sc_hd__lpflow_*
    sky130_fd_sc_hd__edfxtp_*   sky130_fd_sc_hd__edfxbp_*
    sky130_fd_sc_hd__sdf*       sky130_fd_sc_hd__sedf*
    sky130_fd_sc_hd__dfr*       sky130_fd_sc_hd__dfs*       sky130_fd_sc_hd__dfb*
    sky130_fd_sc_hd__dlx*       sky130_fd_sc_hd__dlr*
}

set_thread_count $threads

# ----------------------------------------------------------------------
# Sources and register rules
# ----------------------------------------------------------------------

set options {}
foreach param $params {
    lappend options -parameter $param
}
foreach define $defines {
    lappend options -define $define
}
read_rtl -top $top {*}$options {*}$sources

# Registers keep their names and values, so that the sign-off's register
# check and the equivalence check pair them with the RTL one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir /opt/signoff $sdc

# ----------------------------------------------------------------------
# Synthesis and results
# ----------------------------------------------------------------------

synthesize -stages $out/stages

report_results                  > $out/results.txt
report_cell_usage               > $out/cells.txt
report_estimate -path_count 4   > $out/estimate.txt
report_checks -path_count 20    > $out/paths.txt
write_register_record           $out/registers.tsv
write_netlist                   $out/$top.v

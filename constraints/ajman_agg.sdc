# ----------------------------------------------------------------------
# ajman_agg.sdc : timing constraints of the aggregator, both modes
# ----------------------------------------------------------------------

# ----------------------------------------------------------------------
# Mode and budgets
# ----------------------------------------------------------------------

# A setting comes from a Tcl variable, else from the environment.
proc ajman_setting {name default} {
    if {[info exists ::$name]} { return [set ::$name] }
    if {[info exists ::env($name)]} { return $::env($name) }
    return $default
}

set timing_mode     [ajman_setting SIGNOFF_MODE func]
# The core clock period of the speed grade: 12.8 ns (78.125 MHz) or
# 10.0 ns (100 MHz). Nothing else differs between the grades.
set core_grade      [ajman_setting CORE_PERIOD_NS 12.8]
set ingress_budget  [ajman_setting INGRESS_BUDGET_NS 5.1]
set spi_out_budget  [ajman_setting SPI_OUTPUT_BUDGET_NS 5.1]
set spi_in_budget   [ajman_setting SPI_INPUT_BUDGET_NS 5.1]
set ring_budget     20.0
set shift_budget    20.0

if {$timing_mode ni {func shift}} {
    error "ajman_agg.sdc: mode $timing_mode is neither func nor shift"
}
if {$core_grade ni {12.8 10.0}} {
    error "ajman_agg.sdc: core period $core_grade ns is neither grade (12.8, 10.0)"
}

# ----------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------

if {$timing_mode eq "func"} {
    set core_period $core_grade
    set ing_period  12.86
    set ring_period 50.0
} else {
    set core_period 50.0
    set ing_period  50.0
    set ring_period 50.0
}

create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name ing_clk  -period $ing_period  [get_ports ing_clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]

set_clock_uncertainty -setup 0.40 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

# ----------------------------------------------------------------------
# Test controls
# ----------------------------------------------------------------------

if {$timing_mode eq "func"} {
    # Functional mode: the reset bypass and every scan mux are held off.
    set_case_analysis 0 [get_ports test_mode]
    set_case_analysis 0 [get_ports scan_en]
    # Scan data is ignored while scan_en is low, so it is held to keep
    # the first flop of each chain out of functional timing.
    set_case_analysis 0 [get_ports {scan_in[*]}]
} else {
    # Shift mode: the tester holds test_mode and scan_en high, which
    # opens every clock gate and selects the raw reset pins.
    set_case_analysis 1 [get_ports test_mode]
    set_case_analysis 1 [get_ports scan_en]
    # The resets stay released for the whole shift sequence.
    set_case_analysis 1 [get_ports {core_rst_n ing_rst_n ring_rst_n}]
}

# ----------------------------------------------------------------------
# Drivers, loads and derates
# ----------------------------------------------------------------------

set clock_ports [get_ports {core_clk ing_clk ring_clk}]
set data_inputs [all_inputs -no_clocks]

set_driving_cell -lib_cell sky130_fd_sc_hd__clkbuf_8 -pin X $clock_ports
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4    -pin X $data_inputs
set_load 0.020 [all_outputs]

# The SRAM address and mask pins carry a 0.04 ns limit that no cell
# meets, so the design limit stands in for it there. 0.5 ns cost some
# 1,700 cells in synthesis against 260 for 0.75 ns.
set_max_transition 0.75 [current_design]

set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The SRAMs have a typical view only, so their own delays get 10%.
set sram_cells [get_lib_cells */sky130_sram_*]
set_timing_derate -cell_delay -early 0.90 $sram_cells
set_timing_derate -cell_delay -late  1.10 $sram_cells

# ----------------------------------------------------------------------
# Port budgets against the mean clock arrival
# ----------------------------------------------------------------------

source /opt/signoff/sdc.tcl

# Ports grouped by interface, each against its own clock
proc ajman_budget {clock inputs in_budget outputs out_budget} {
    set outside [at_mean_arrival $clock]
    if {[llength $inputs]} {
        set_input_delay  {*}$outside -max $in_budget  $inputs
        set_input_delay  {*}$outside -min 0.0         $inputs
    }
    if {[llength $outputs]} {
        set_output_delay {*}$outside -max $out_budget $outputs
        set_output_delay {*}$outside -min 0.0         $outputs
    }
}

# Clocks of the registers at a chain's end, traced from a scan port
# through the buffers and the output gate on its way. Before the chains
# are stitched a scan port reaches no register, and is then timed against
# every clock.
proc ajman_scan_clocks {clock_of_cell port toward} {
    if {$toward eq "loads"} {
        set ahead input
        set behind output
    } else {
        set ahead output
        set behind input
    }
    set clocks {}
    set nets [get_nets [get_full_name $port]]
    for {set level 0} {$level < 8 && [llength $nets] > 0} {incr level} {
        set next {}
        foreach net $nets {
            foreach pin [get_pins -quiet -of_objects $net -filter "direction == $ahead"] {
                set cell [get_cells -of_objects $pin]
                set name [get_full_name $cell]
                if {[dict exists $clock_of_cell $name]} {
                    lappend clocks [dict get $clock_of_cell $name]
                    continue
                }
                foreach other [get_pins -quiet -of_objects $cell -filter "direction == $behind"] {
                    set other_net [get_nets -quiet -of_objects $other]
                    if {[llength $other_net] > 0} {
                        lappend next $other_net
                    }
                }
            }
        }
        set nets $next
    }
    set clocks [lsort -unique $clocks]
    if {[llength $clocks] == 0} {
        set clocks {core_clk ing_clk ring_clk}
    }
    return $clocks
}

proc ajman_scan_budget {port clocks direction budget} {
    set add {}
    foreach clock $clocks {
        set outside [at_mean_arrival $clock]
        if {$direction eq "input"} {
            set_input_delay  {*}$outside -max $budget {*}$add $port
            set_input_delay  {*}$outside -min 0.0           -add_delay $port
        } else {
            set_output_delay {*}$outside -max $budget {*}$add $port
            set_output_delay {*}$outside -min 0.0           -add_delay $port
        }
        set add -add_delay
    }
}

set ingress_inputs  [get_ports {ing_pav ing_val ing_sop ing_eop ing_err ing_mod[*] ing_prty ing_data[*]}]
set ingress_outputs [get_ports {ing_addr[*] ing_sel ing_enb_n}]
set spi_inputs      [get_ports {spi_tstat[*]}]
set spi_outputs     [get_ports {spi_tdat[*] spi_tctl[*]}]
set ring_inputs     [get_ports {ring_din[*] ring_fin}]
set ring_outputs    [get_ports {ring_dout[*] ring_fout}]

if {$timing_mode eq "func"} {
    ajman_budget ing_clk  $ingress_inputs $ingress_budget $ingress_outputs $ingress_budget
    ajman_budget core_clk $spi_inputs     $spi_in_budget  $spi_outputs     $spi_out_budget
    ajman_budget ring_clk $ring_inputs    $ring_budget    $ring_outputs    $ring_budget
} else {
    ajman_budget ing_clk  $ingress_inputs $shift_budget $ingress_outputs $shift_budget
    ajman_budget core_clk $spi_inputs     $shift_budget $spi_outputs     $shift_budget
    ajman_budget ring_clk $ring_inputs    $shift_budget $ring_outputs    $shift_budget

    # Each chain lies in one clock domain, so its scan ports are timed
    # against that clock alone. The domain is read from the register
    # behind each scan_in and the register ahead of each scan_out. Against
    # the other clocks' arrivals, some 3.8 ns apart, every chain start would
    # show a hold miss that the tester never sees.
    set clock_of_cell [dict create]
    foreach clock {core_clk ing_clk ring_clk} {
        foreach cell [all_registers -clock $clock -cells] {
            dict set clock_of_cell [get_full_name $cell] $clock
        }
    }

    foreach port [get_ports {scan_in[*]}] {
        set clocks [ajman_scan_clocks $clock_of_cell $port loads]
        ajman_scan_budget $port $clocks input $shift_budget
    }
    foreach port [get_ports {scan_out[*]}] {
        set clocks [ajman_scan_clocks $clock_of_cell $port drivers]
        ajman_scan_budget $port $clocks output $shift_budget
    }
}

# ----------------------------------------------------------------------
# Asynchronous inputs and crossings
# ----------------------------------------------------------------------

# Each crossing is bounded by one period of its source clock, with the
# clock trees left out, and its hold check is dropped because the clocks
# have no phase relation. No clock groups are set, so a path between
# clocks that is missing here is timed as synchronous and shows as a miss.

if {$timing_mode eq "func"} {
    # Reset pins are asynchronous and reach only the first stage of their
    # own synchronizer, within one period of that domain's clock.
    set_max_delay $core_period -ignore_clock_latency -from [get_ports core_rst_n]
    set_false_path -hold -from [get_ports core_rst_n]
    set_max_delay $ing_period -ignore_clock_latency -from [get_ports ing_rst_n]
    set_false_path -hold -from [get_ports ing_rst_n]
    set_max_delay $ring_period -ignore_clock_latency -from [get_ports ring_rst_n]
    set_false_path -hold -from [get_ports ring_rst_n]
}

# Ingress FIFO, ing_clk to core_clk
set write_gray     [get_cells {u_ing_fifo.wr_gray*}]
set write_gray_in  [get_cells {u_ing_fifo.g_ptr_sync*.u_wr_sync.meta*}]
set fifo_storage   [get_cells {u_ing_fifo.storage*}]
set fifo_read_word [get_cells {u_ing_fifo.rd_entry*}]

# Gray write pointer into its synchronizer: one bit moves per push, so a
# bound of one ingress period keeps the core from seeing two moves at once.
set_max_delay $ing_period -ignore_clock_latency -from $write_gray -to $write_gray_in
set_false_path -hold -from $write_gray -to $write_gray_in

# A FIFO word is written on the edge that moves the Gray pointer, and the
# core reads it two core edges after its synchronizer samples the pointer,
# so one ingress period bounds the storage to read register path.
set_max_delay $ing_period -ignore_clock_latency -from $fifo_storage -to $fifo_read_word
set_false_path -hold -from $fifo_storage -to $fifo_read_word

# Ingress FIFO, core_clk to ing_clk
set read_gray      [get_cells {u_ing_fifo.rd_gray*}]
set read_gray_in   [get_cells {u_ing_fifo.g_ptr_sync*.u_rd_sync.meta*}]

# Gray read pointer into its synchronizer, for the fill level on ing_clk.
set_max_delay $core_period -ignore_clock_latency -from $read_gray -to $read_gray_in
set_false_path -hold -from $read_gray -to $read_gray_in

# Room flags, core_clk to ing_clk
set room_flags     [get_cells {u_fifo_mgr.room_all*}]
set room_flags_in  [get_cells {u_room_sync.g_channel*.u_sync.meta*}]

# Room flags are levels, each with its own synchronizer.
set_max_delay $core_period -ignore_clock_latency -from $room_flags -to $room_flags_in
set_false_path -hold -from $room_flags -to $room_flags_in

# Reset state seen by the other domain
set ing_reset_state   [get_cells {u_ing_reset.in_reset*}]
set ing_reset_in      [get_cells {u_core_sees_ing.meta*}]
set core_reset_state  [get_cells {u_core_reset.in_reset*}]
set core_reset_in     [get_cells {u_ing_sees_core.meta* u_ring_sees_core.meta*}]

# Ingress reset state into the core, a level through a synchronizer.
set_max_delay $ing_period -ignore_clock_latency -from $ing_reset_state -to $ing_reset_in
set_false_path -hold -from $ing_reset_state -to $ing_reset_in

# Core reset state into the ingress and ring domains, a level through a synchronizer each.
set_max_delay $core_period -ignore_clock_latency -from $core_reset_state -to $core_reset_in
set_false_path -hold -from $core_reset_state -to $core_reset_in

# Register access, ring_clk and core_clk
set request        [get_cells {u_reg_cdc.req$*}]
set request_in     [get_cells {u_reg_cdc.u_req_sync.meta*}]
set acknowledge    [get_cells {u_reg_cdc.ack$*}]
set acknowledge_in [get_cells {u_reg_cdc.u_ack_sync.meta*}]
set held_command   [get_cells {u_ring_node.hold_we* u_ring_node.hold_addr* u_ring_node.hold_data*}]
set core_command   [get_cells {u_reg_cdc.acc_we* u_reg_cdc.acc_addr* u_reg_cdc.acc_wdata*}]
set core_read_data [get_cells {u_reg_file.acc_rdata*}]
set ring_read_data [get_cells {u_reg_cdc.read_data*}]

# Four-phase request into the core, through a synchronizer.
set_max_delay $ring_period -ignore_clock_latency -from $request -to $request_in
set_false_path -hold -from $request -to $request_in

# Acknowledge back to the ring, through a synchronizer.
set_max_delay $core_period -ignore_clock_latency -from $acknowledge -to $acknowledge_in
set_false_path -hold -from $acknowledge -to $acknowledge_in

# The holding register loads on the ring edge that raises the request, and
# the core takes it two core edges after its synchronizer samples the
# request. So the bound is one core period, well under the ring period.
set_max_delay $core_period -ignore_clock_latency -from $held_command -to $core_command
set_false_path -hold -from $held_command -to $core_command

# Read data leaves the core on the edge that raises the acknowledge and
# stays until the next access, and the ring loads it two ring edges after
# its synchronizer samples the acknowledge.
set_max_delay $core_period -ignore_clock_latency -from $core_read_data -to $ring_read_data
set_false_path -hold -from $core_read_data -to $ring_read_data

# CLOCKS
# Both clock ports carry the tester's shift clock.
create_clock -name clk -period 10000 -waveform {0 5000} [get_ports clk]
create_clock -name clk_reg -period 10000 -waveform {0 5000} [get_ports clk_reg]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# MODE
# In scan shift every flop takes SI and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]
# test_mode stays high through the whole scan test, so the resets reach the flops
# straight from their ports and no synchronizer stage holds them.
set_case_analysis 1 [get_ports test_mode]
# The tester holds both resets inactive while it shifts.
set_case_analysis 1 [get_ports {core_rst_n reg_rst_n}]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports {clk clk_reg}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs -no_clocks]
set_load 4 [all_outputs]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM macros have a typical view only, so they carry twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_2048x39 */fakeram7_64x21}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_2048x39 */fakeram7_64x21}]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set register [at_mean_arrival clk_reg]

# HOST AXI4 MASTER
set_input_delay {*}$core -max 450 [get_ports m_axi_* -filter "direction == input"]
set_input_delay {*}$core -min 0 [get_ports m_axi_* -filter "direction == input"]
set_output_delay {*}$core -max 450 [get_ports m_axi_* -filter "direction == output"]
set_output_delay {*}$core -min 0 [get_ports m_axi_* -filter "direction == output"]

# CLIENT PORTS
set_input_delay {*}$core -max 400 [get_ports client* -filter "direction == input"]
set_input_delay {*}$core -min 0 [get_ports client* -filter "direction == input"]
set_output_delay {*}$core -max 400 [get_ports client* -filter "direction == output"]
set_output_delay {*}$core -min 0 [get_ports client* -filter "direction == output"]

# AXI4-LITE SLAVE AND INTERRUPT
set_input_delay {*}$register -max 1000 [get_ports s_axil_* -filter "direction == input"]
set_input_delay {*}$register -min 0 [get_ports s_axil_* -filter "direction == input"]
set_output_delay {*}$register -max 1000 [get_ports {s_axil_* irq} -filter "direction == output"]
set_output_delay {*}$register -min 0 [get_ports {s_axil_* irq} -filter "direction == output"]

# SCAN
# The tester's scan channels get a fifth of the shift period. Chain 7 holds the
# clk_reg flops.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core -max 2000 $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max 2000 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_input_delay {*}$register -max 2000 [get_ports {scan_in[7]}]
set_input_delay {*}$register -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$register -max 2000 [get_ports {scan_out[7]}]
set_output_delay {*}$register -min 0 [get_ports {scan_out[7]}]

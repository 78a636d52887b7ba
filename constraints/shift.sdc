# CLOCKS
source constraints/grade.tcl
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_clock_uncertainty -setup 300 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# Ideal clocks until the tree is built, then the SDC is sourced again with clock_tree_built set.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# MODE
# Every flop takes its scan input and every clock gate is open while the chains shift.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# PORT ELECTRICAL
set_load 10 [all_outputs]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAMs have one timing view for every corner, so their own delays take 10% each way.
set sram_cells [get_lib_cells {*/fakeram7_128x64 */fakeregfile_32x46}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# CLOCK DOMAIN CROSSINGS
# Both clocks come from separate tester pins, so they stay asynchronous in shift. No chain
# crosses, and the functional crossings keep the bound of functional mode.
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks clk] -to [get_clocks reg_clk]
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]

source /opt/signoff/sdc.tcl
set core_arrival [at_mean_arrival clk]
set register_arrival [at_mean_arrival reg_clk]

# CORE DOMAIN PORTS
# The tester drives and samples every port a quarter of the shift period from the clock.
set core_inputs [get_ports {s_axis_tvalid s_axis_tdata[*] s_axis_tdest[*] s_axis_tlast m_axis_tready
    scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]
    scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_outputs [get_ports {s_axis_tready m_axis_tvalid m_axis_tdata[*] m_axis_tdest[*] m_axis_tlast
    scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]
    scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$core_arrival -max 2500 $core_inputs
set_input_delay {*}$core_arrival -min 0 $core_inputs
set_output_delay {*}$core_arrival -max 2500 $core_outputs
set_output_delay {*}$core_arrival -min 0 $core_outputs

# REGISTER DOMAIN PORTS
set register_inputs [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*] scan_in[15]}]
set register_outputs [get_ports {reg_ack reg_rdata[*] scan_out[15]}]
set_input_delay {*}$register_arrival -max 2500 $register_inputs
set_input_delay {*}$register_arrival -min 0 $register_inputs
set_output_delay {*}$register_arrival -max 2500 $register_outputs
set_output_delay {*}$register_arrival -min 0 $register_outputs

# RESETS
# The reset pins stay asynchronous in shift, since the tester holds them inactive while the
# chains shift. They keep the functional one-period bound without a hold check.
set_input_delay {*}$core_arrival -max 0 [get_ports rst_n]
set_input_delay {*}$core_arrival -min 0 [get_ports rst_n]
set_input_delay {*}$register_arrival -max 0 [get_ports reg_rst_n]
set_input_delay {*}$register_arrival -min 0 [get_ports reg_rst_n]
set_max_delay -ignore_clock_latency $crossing_bound -from [get_ports {rst_n reg_rst_n}]
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]

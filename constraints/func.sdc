# CLOCKS
source constraints/grade.tcl
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name reg_clk -period 5000 [get_ports reg_clk]
set_clock_uncertainty -setup $core_setup_uncertainty [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]
set_clock_uncertainty -setup 150 [get_clocks reg_clk]
set_clock_uncertainty -hold 10 [get_clocks reg_clk]

# Ideal clocks until the tree is built, then the SDC is sourced again with clock_tree_built set.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# MODE
# Scan shift and the clock gates' test enable are held off in functional mode.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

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
# clk and reg_clk are asynchronous. The handshake synchronizers take one core period of wire
# and logic at most, which bounds the delay without a hold check across the crossing.
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks clk] -to [get_clocks reg_clk]
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]

source /opt/signoff/sdc.tcl
set core_arrival [at_mean_arrival clk]
set register_arrival [at_mean_arrival reg_clk]

# INPUT STREAM
set input_stream [get_ports {s_axis_tvalid s_axis_tdata[*] s_axis_tdest[*] s_axis_tlast}]
set_input_delay {*}$core_arrival -max 500 $input_stream
set_input_delay {*}$core_arrival -min 0 $input_stream
set_output_delay {*}$core_arrival -max 500 [get_ports s_axis_tready]
set_output_delay {*}$core_arrival -min 0 [get_ports s_axis_tready]

# OUTPUT STREAM
set output_stream [get_ports {m_axis_tvalid m_axis_tdata[*] m_axis_tdest[*] m_axis_tlast}]
set_input_delay {*}$core_arrival -max 560 [get_ports m_axis_tready]
set_input_delay {*}$core_arrival -min 0 [get_ports m_axis_tready]
set_output_delay {*}$core_arrival -max 560 $output_stream
set_output_delay {*}$core_arrival -min 0 $output_stream

# REGISTER PORT
set register_inputs [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$register_arrival -max 2500 $register_inputs
set_input_delay {*}$register_arrival -min 0 $register_inputs
set_output_delay {*}$register_arrival -max 2500 $register_outputs
set_output_delay {*}$register_arrival -min 0 $register_outputs

# SCAN PORTS
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]
    scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]
    scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$core_arrival -max 500 $core_scan_inputs
set_input_delay {*}$core_arrival -min 0 $core_scan_inputs
set_output_delay {*}$core_arrival -max 500 $core_scan_outputs
set_output_delay {*}$core_arrival -min 0 $core_scan_outputs
set_input_delay {*}$register_arrival -max 500 [get_ports {scan_in[15]}]
set_input_delay {*}$register_arrival -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$register_arrival -max 500 [get_ports {scan_out[15]}]
set_output_delay {*}$register_arrival -min 0 [get_ports {scan_out[15]}]

# RESETS
# rst_n and reg_rst_n are asynchronous at the pins and go straight into reset synchronizers.
# Each gets a zero delay on its own clock, so that the bound below has a start, and the same
# one-period bound as the crossings, without a hold check.
set_input_delay {*}$core_arrival -max 0 [get_ports rst_n]
set_input_delay {*}$core_arrival -min 0 [get_ports rst_n]
set_input_delay {*}$register_arrival -max 0 [get_ports reg_rst_n]
set_input_delay {*}$register_arrival -min 0 [get_ports reg_rst_n]
set_max_delay -ignore_clock_latency $crossing_bound -from [get_ports {rst_n reg_rst_n}]
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]

# Wight-DPD scan interface

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports {scan_en scan_in*}]
set_load 8 [get_ports scan_out*]

# Clock references for the scan budgets
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set apb_edge [at_mean_arrival pclk]

# Chains 0 to 7 on clk
# Scan pins get a fifth of their clock period outside the block.
set core_scan_budget [expr {0.2 * $clk_period}]
set core_scan_inputs [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core_edge -max $core_scan_budget $core_scan_inputs
set_input_delay {*}$core_edge -min 0 $core_scan_inputs
set_output_delay {*}$core_edge -max $core_scan_budget $core_scan_outputs
set_output_delay {*}$core_edge -min 0 $core_scan_outputs

# Chain 8 on pclk
set apb_scan_budget [expr {0.2 * $pclk_period}]
set_input_delay {*}$apb_edge -max $apb_scan_budget [get_ports {scan_in[8]}]
set_input_delay {*}$apb_edge -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$apb_edge -max $apb_scan_budget [get_ports {scan_out[8]}]
set_output_delay {*}$apb_edge -min 0 [get_ports {scan_out[8]}]

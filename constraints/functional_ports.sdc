# Wight-DPD functional interfaces

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {sample_in* obs_in*}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set_load 4 [get_ports dac_out*]
set_load 8 [get_ports {apb_prdata* apb_pready apb_pslverr apb_irq}]

# Clock references for the port budgets
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set apb_edge [at_mean_arrival pclk]

# Sample and observation inputs
set_input_delay {*}$core_edge -max 360 [get_ports sample_in*]
set_input_delay {*}$core_edge -min 0 [get_ports sample_in*]
set_input_delay {*}$core_edge -max 400 [get_ports obs_in*]
set_input_delay {*}$core_edge -min 0 [get_ports obs_in*]

# DAC output
set_output_delay {*}$core_edge -max 360 [get_ports dac_out*]
set_output_delay {*}$core_edge -min 0 [get_ports dac_out*]

# APB
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr apb_irq}]
set_input_delay {*}$apb_edge -max 2000 $apb_inputs
set_input_delay {*}$apb_edge -min 0 $apb_inputs
set_output_delay {*}$apb_edge -max 2000 $apb_outputs
set_output_delay {*}$apb_edge -min 0 $apb_outputs

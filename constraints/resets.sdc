# Wight-DPD asynchronous resets

# Reset drivers
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports {rst_n presetn}]

# Clock references
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set apb_edge [at_mean_arrival pclk]

# Pin resets
# Both pin resets reach only the first stage of their reset synchronizer. They
# get an input delay so that the timer keeps them as clocked endpoints, are
# bounded by one period of their own clock, and carry no hold check.
set_input_delay {*}$core_edge 0 [get_ports rst_n]
set_max_delay -ignore_clock_latency -from [get_ports rst_n] $clk_period
set_false_path -hold -from [get_ports rst_n]
set_input_delay {*}$apb_edge 0 [get_ports presetn]
set_max_delay -ignore_clock_latency -from [get_ports presetn] $pclk_period
set_false_path -hold -from [get_ports presetn]

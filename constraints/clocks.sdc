# Wight-DPD clocks and crossings

# Core clock
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# APB clock
create_clock -name pclk -period $pclk_period [get_ports pclk]
set_clock_uncertainty -setup 27 [get_clocks pclk]
set_clock_uncertainty -hold 8 [get_clocks pclk]

# Clock drivers
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports clk]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports pclk]

# Crossings between clk and pclk
# The APB request, acknowledge, reset status and interrupt pass through
# two-flop synchronizers, and the held address and data are stable while they
# cross. Each direction is bounded by one period of the receiving clock, and
# hold is not checked because the receiving flops sample asynchronously.
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk] $pclk_period
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk] $clk_period
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# Derates
# The SRAM macros have a typical view only, so they get 10% in place of 5%.
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram*]

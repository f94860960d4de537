# Wight-DPD scan shift mode

set clk_period 10000.0
set pclk_period 10000.0

source constraints/clocks.sdc

# Scan enable
# Shift mode holds every scan flop on its scan input and every clock gate open.
set_case_analysis 1 [get_ports scan_en]

source constraints/functional_ports.sdc
source constraints/scan_ports.sdc
source constraints/resets.sdc

# Wight-DPD functional mode

set clk_period 888.9
set pclk_period 5000.0

source constraints/clocks.sdc

# Scan enable
# Functional mode holds the scan flops and clock gates out of test.
set_case_analysis 0 [get_ports scan_en]

source constraints/functional_ports.sdc
source constraints/scan_ports.sdc
source constraints/resets.sdc

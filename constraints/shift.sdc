# Karri-CMP scan shift mode

# The crossing bounds of the shared constraints stay at the 120 MHz core
# period in the test modes, which both grades share
set core_period 8.333

create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]

# Hold scan shift on: every clock gate is open and every flop takes its scan input
set_case_analysis 1 [get_ports scan_en]
# Hold test mode on: resets come straight from their pins
set_case_analysis 1 [get_ports test_mode]

source constraints/common.sdc
source constraints/scan.sdc

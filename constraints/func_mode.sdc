# Karri-CMP functional mode, either grade: the grade's file (func.sdc for
# 120 MHz, func-140.sdc for 140 MHz) sets core_period and sources this one

create_clock -name clk -period $core_period [get_ports clk]
create_clock -name ring_clk -period 50.0 [get_ports ring_clk]

# Hold scan shift off: the clock gates open on their enables and the scan muxes pass D
set_case_analysis 0 [get_ports scan_en]
# Hold test mode off: resets come from their synchronizers
set_case_analysis 0 [get_ports test_mode]

source constraints/common.sdc
source constraints/scan.sdc

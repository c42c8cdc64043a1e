# Karri-CMP flow constraints

# The flow repairs to the faster grade, 140 MHz, so that one routed database
# serves both grades (func.sdc and func-140.sdc)
set core_period 7.143
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name ring_clk -period 50.0 [get_ports ring_clk]

source constraints/common.sdc
source constraints/scan.sdc

# Bound the test controls, which the sign-off modes fix by case analysis.
# Leaving them free here times the shift paths at the functional period, so
# the flow repairs their hold, and buffers both nets for one core period.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports {scan_en test_mode}]
# Hold is not checked on the test controls: they are static while a clock runs
set_false_path -hold -from [get_ports {scan_en test_mode}]

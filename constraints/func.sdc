# Karri-CMP functional mode, 120 MHz grade (the configuration karri_cmp)

set core_period 8.333
source constraints/func_mode.sdc

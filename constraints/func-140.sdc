# Karri-CMP functional mode, 140 MHz grade (the variant karri_cmp-140):
# only the core clock's period differs from the 120 MHz grade

set core_period 7.143
source constraints/func_mode.sdc

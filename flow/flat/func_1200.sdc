# bevel_mc functional mode of the 1200 MHz grade, flat

source constraints/clock_1200.sdc
source flow/flat/func.sdc

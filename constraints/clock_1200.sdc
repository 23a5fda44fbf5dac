# Core clock period of the 1200 MHz grade, in ps
# Every constraint of the grade takes the period from here: the clock in the functional mode, the pipe's share
# of each boundary path, the scan port budgets and the bound between the two clocks.
set clk_period 833

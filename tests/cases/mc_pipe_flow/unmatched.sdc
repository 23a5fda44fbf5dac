# Pipe constraints with a budget on a port that does not exist

source constraints/mc_pipe/func.sdc

# Name a port that the pipe lacks
set_input_delay -clock clk -max 180 [get_ports fill_strobe]

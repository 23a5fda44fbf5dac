# Pipe constraints with one status output left without a budget

source constraints/mc_pipe/func.sdc

# Drop the budget of sts_idle
unset_output_delay -clock clk [get_ports sts_idle]

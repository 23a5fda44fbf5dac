# mc_pipe_1200 sign-off: the prediction pipe of the 1200 MHz grade, hardened once and placed eight times
include = "signoff/mc_pipe_1200.limits.toml"
design = "designs/mc_pipe_1200.json"

# The router's databases can't be read by the open timer, so layouts pass as DEF
[files]
synth = "build/mc_pipe_1200/synth.v"
def = "build/mc_pipe_1200/final.def"
gds = "build/mc_pipe_1200/final.gds"

# The cache banks, with the project's own model of the macro
[[macro]]
name = "fakeram_256x64"
model = ["build/bevel_mc_eco/src/tb/fakeram_256x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/mc_pipe_1200/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mc_pipe/shift.sdc"]

# The layout swaps every flop for a scan flop and stitches four chains after global placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added after synthesis; the RTL ties scan_out low"

# The pipe's reset comes synchronized from the top, whose synchronizer takes test_mode; the pipe
# keeps the port so that every partition has the same scan interface
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "no reset synchronizer inside the pipe reads it"

# Port budgets (derived in constraints/mc_pipe_1200/func.sdc)
# The top keeps 550 ps of each link to its stream slices and its R data register, since the long
# wires lie on its side, and the pipe keeps 833 - 25 - 550 = 258 ps between a pin and its register
[[timing.port]]
name = ["cmd_*", "pred_*", "miss_*", "cfg_*", "sts_*", "fill_*"]
modes = ["func"]
input_ns = [0.0, 0.55]
output_ns = [-0.05, 0.55]

# The top's synchronized core reset, through its distribution tree
[[timing.port]]
name = ["rst_n"]
modes = ["func"]
input_ns = [0.0, 0.30]

# Scan chain ends, a quarter of the clock in every mode as at the top
[[timing.port]]
name = ["scan_in*", "scan_out*"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]

# Functional ports while shifting
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]

# Outside driver and load of every port, as at the top
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

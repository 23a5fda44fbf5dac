# Release 1.3 of the 1200 MHz grade: the mends of the top's RTL, an ECO on the grade's routed top
include = "signoff/bevel_mc_1200_1_3.limits.toml"
design = "designs/bevel_mc_1200_1_3.json"

# Views of the hardened partition; -D pipe_views=FOLDER points at another build of them
# The partition's own run is the grade's, whose folder is not the macro's name, so the macro names its report.
[vars]
pipe_views = "build/mc_pipe_1200/views"
pipe_gds = "build/mc_pipe_1200/final.gds"
pipe_report = "build/signoff/mc_pipe_1200/report.json"

[files]
synth = "build/bevel_mc_1200_1_3/synth.v"
def = "build/bevel_mc_1200_1_3/final.def"
gds = "build/bevel_mc_1200_1_3/final.gds"

[[macro]]
name = "fakeram_256x64"
model = ["build/bevel_mc_1_3/src/tb/fakeram_256x64.sv"]

[[macro]]
name = "mc_pipe"
lef = "$pipe_views/mc_pipe.lef"
gds = "$pipe_gds"
lib = { slow = "$pipe_views/mc_pipe_SS.lib", typical = "$pipe_views/mc_pipe_TT.lib", fast = "$pipe_views/mc_pipe_FF.lib" }
report = "$pipe_report"

[[mode]]
name = "func"
sdc = ["constraints/bevel_mc_1200/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bevel_mc_1200/shift.sdc"]

# Register access handshake between hclk and clk
[[crossing]]
scheme = "synchroniser"
from = ["u_handshake.request_toggle", "u_handshake.acknowledge_toggle", "u_handshake.down", "u_handshake.clear_open", "u_handshake.follow"]
reason = "request and acknowledge toggles of a register access, the core's down flag and the bus's clear answer of their reset exchange, and the core's flag that it follows without executing, each into a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_handshake.request_q", "u_handshake.response_q", "u_handshake.response_error_q"]
reason = "request and response words, held from their toggle until the other side has seen it through its synchronizer"

# Reset synchronizers
# The synchronized reset asserts with the raw one, because it gates the handshake outputs from the first
# moment of reset, and releases two edges after it, or three when its first stage resolves late. Its AND
# with the raw reset carries the raw reset past the synchronizer, which the reset scheme refuses, so the
# entry rests on this reason and on the testbench's core and fabric reset runs, which assert that no port
# moves during reset.
[[crossing]]
scheme = "other"
from = ["rst_n", "hresetn"]
modes = ["func"]
reason = "reset synchronizer with asynchronous assertion and release two edges later, three when its first stage resolves late; registers take the synchronized reset as a synchronous reset"

[[crossing]]
scheme = "other"
from = ["rst_n", "hresetn"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers, so the raw resets drive the registers directly in scan"

# Scan chains stitched in the layout
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chained by location after placement; the RTL ties the top's chains to 0"

# Inputs that nothing reads
[[allow]]
what = "unread_input"
names = ["ahb_hburst", "ahb_hprot"]
reason = "the register port serves single word accesses, so burst type and protection are not used"

[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]"]
reason = "registers are read and written as whole words, and an access of another size gets an ERROR response from hsize alone"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "htrans[1] alone tells an active transfer, because SEQ is taken as NONSEQ"

[[allow]]
what = "unread_input"
names = ["ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "every register field lies in bits 27 to 0, and only those bits cross to the core clock"

[[allow]]
what = "unread_input"
names = ["axi_rresp[0]"]
reason = "only RRESP[1] (SLVERR or DECERR) reaches a pipe, as fill_err, and EXOKAY cannot come back for a normal read"

# Outputs that hold one value by design
[[allow]]
what = "constant_output"
names = ["axi_arsize"]
reason = "every beat is 16 bytes (ARSIZE 4)"

[[allow]]
what = "constant_output"
names = ["axi_arburst"]
reason = "every burst is INCR"

[[allow]]
what = "constant_output"
names = ["axi_arcache"]
reason = "reads are normal non-cacheable bufferable (ARCACHE 0011)"

[[allow]]
what = "constant_output"
names = ["axi_arprot"]
reason = "reads are unprivileged secure data accesses (ARPROT 000)"

[[allow]]
what = "constant_output"
names = ["axi_arid[3]"]
reason = "ARID carries the pipe number in its low three bits, and the top bit is 0"

[[allow]]
what = "constant_output"
names = ["axi_arlen[3]", "axi_arlen[4]", "axi_arlen[5]", "axi_arlen[6]", "axi_arlen[7]"]
reason = "a block is at most five beats, so ARLEN never exceeds 4"

# Layout of the grade's release 1.2 that the ECO starts from
# The ECO rule copies the release's final DEF to start.def before it reads the release's database.
[frozen]
start = "build/bevel_mc_1200_1_3/start.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
# The list is written by flow/bevel_mc_1_3/frozen_except.py from the ECO's cones.txt and removed_cells.txt. The
# new gates (eco13_cell_*) and buffers (eco13_isolate_*, repair buffers) need no entry, since placement judges
# only the cells of the start, and the check refuses a name that matches no change.
except = [
    # New registers, each a new sink of the hclk tree
    "u_ahb_slave.early_late*",
    # Gates and repair buffers that drove only the old cones (190, removed_cells.txt of the ECO)
    "_41930_", "_41958_", "_41960_", "_41962_", "_41964_", "_41966_", "_41968_", "_41970_",
    "_41972_", "_41974_", "_41976_", "_41932_", "_41978_", "_41980_", "_41982_", "_41984_",
    "_41986_", "_41988_", "_41990_", "_41992_", "_41994_", "_41996_", "_41934_", "_41998_",
    "_42000_", "_41944_", "_41946_", "_41948_", "_41950_", "_41952_", "_41954_", "_41956_",
    "_53133_", "_53132_", "_52928_", "_52937_", "_52944_", "_38887_", "_38907_", "_38909_",
    "_38911_", "_38913_", "_38915_", "_38917_", "_38919_", "_38921_", "_38923_", "_38925_",
    "_38889_", "_38927_", "_38929_", "_38931_", "_38933_", "_38935_", "_38937_", "_38939_",
    "_38941_", "_38944_", "_38947_", "_38891_", "_38950_", "_38953_", "_38956_", "_38959_",
    "_38962_", "_38965_", "_38893_", "_38895_", "_38897_", "_38899_", "_38901_", "_38903_",
    "_38905_", "_53045_", "_53057_", "rebuffer5072", "rebuffer4718", "rebuffer4371", "load_slew17792", "_41919_",
    "rebuffer6080", "_41957_", "_41959_", "_41961_", "_41963_", "_41965_", "_41967_", "_41969_",
    "_41971_", "_41973_", "_41975_", "_41931_", "_41977_", "_41979_", "_41981_", "_41983_",
    "_41985_", "_41987_", "_41989_", "_41991_", "_41993_", "_41995_", "_41933_", "_41997_",
    "_41999_", "_41943_", "_41945_", "_41947_", "_41949_", "_41951_", "_41953_", "_41955_",
    "rebuffer6427", "_53131_", "_52927_", "_52936_", "_52943_", "rebuffer6629", "rebuffer6625", "rebuffer6664",
    "_38943_", "rebuffer6660", "_38946_", "rebuffer6665", "_38949_", "_38952_", "_38955_", "_38958_",
    "_38961_", "rebuffer4373", "rebuffer14798", "_41928_", "rebuffer7432", "_41927_", "rebuffer7153", "rebuffer7154",
    "_41929_", "_52926_", "_52935_", "_52942_", "_38886_", "rebuffer6207", "rebuffer6205", "_52920_",
    "_52922_", "_52923_", "_52929_", "_52930_", "_52934_", "_52941_", "_52939_", "_52925_",
    "_38884_", "rebuffer6206", "_41926_", "_52919_", "_52921_", "_38882_", "_38883_", "_33321_",
    "_41922_", "_52933_", "_52940_", "_52938_", "_52924_", "_38880_", "_41939_", "_41925_",
    "_52932_", "_38881_", "rebuffer6058", "rebuffer5865", "rebuffer5672", "_38878_", "_41937_", "_41938_",
    "rebuffer6057", "_41924_", "_52918_", "_40854_", "_41936_", "_38876_", "rebuffer6056", "_38964_",
    "_38879_", "_41923_", "_40853_", "_41935_", "_40851_", "_40852_",
]
reason = "the registers whose next state the patch changes (the register port's state and response, the request word and toggle that the port's start loads, and the crossing's error flag) and the pipes' enable pins take new cones, and the gates that fed only their old inputs are removed; the new register is a scan flop on a leaf of the hclk tree at the end of chain 36; every other cell, its place and every clock sink of the grade's signed-off top stay"

# ECO size, a little above the ECO's figures
# The ECO added 473 cells (261 gates of the new cones, a flop, 38 buffers that keep far new loads off the
# released nets, and the repairs' buffers, 93 of them from the repair on the global route) and removed 190.
# It routed 757 nets again, and sign-off counts 1,376 whose wires changed, neighbours that the router moved
# included (run SG1). The bars leave about 7%.
[[goal]]
figure = "cells_added"
max = 505

[[goal]]
figure = "cells_removed"
max = 205

[[goal]]
figure = "nets_rerouted"
max = 1475

# Bump sites on M9, 40 um apart on each rail
[power]
mode = "func"
# Written by flow/bevel_mc/bumps.tcl 620.352 312.12
sources.VDD = [["M9", 13.5, 9.0], ["M9", 13.5, 13.0], ["M9", 13.5, 17.0], ["M9", 13.5, 21.0], ["M9", 21.5, 9.0], ["M9", 21.5, 13.0], ["M9", 21.5, 17.0], ["M9", 21.5, 21.0], ["M9", 13.5, 49.0], ["M9", 13.5, 53.0], ["M9", 13.5, 57.0], ["M9", 13.5, 61.0], ["M9", 21.5, 49.0], ["M9", 21.5, 53.0], ["M9", 21.5, 57.0], ["M9", 21.5, 61.0], ["M9", 13.5, 89.0], ["M9", 13.5, 93.0], ["M9", 13.5, 97.0], ["M9", 13.5, 101.0], ["M9", 21.5, 89.0], ["M9", 21.5, 93.0], ["M9", 21.5, 97.0], ["M9", 21.5, 101.0], ["M9", 13.5, 129.0], ["M9", 13.5, 133.0], ["M9", 13.5, 137.0], ["M9", 13.5, 141.0], ["M9", 21.5, 129.0], ["M9", 21.5, 133.0], ["M9", 21.5, 137.0], ["M9", 21.5, 141.0], ["M9", 13.5, 169.0], ["M9", 13.5, 173.0], ["M9", 13.5, 177.0], ["M9", 13.5, 181.0], ["M9", 21.5, 169.0], ["M9", 21.5, 173.0], ["M9", 21.5, 177.0], ["M9", 21.5, 181.0], ["M9", 13.5, 209.0], ["M9", 13.5, 213.0], ["M9", 13.5, 217.0], ["M9", 13.5, 221.0], ["M9", 21.5, 209.0], ["M9", 21.5, 213.0], ["M9", 21.5, 217.0], ["M9", 21.5, 221.0], ["M9", 13.5, 249.0], ["M9", 13.5, 253.0], ["M9", 13.5, 257.0], ["M9", 13.5, 261.0], ["M9", 21.5, 249.0], ["M9", 21.5, 253.0], ["M9", 21.5, 257.0], ["M9", 21.5, 261.0], ["M9", 13.5, 289.0], ["M9", 13.5, 293.0], ["M9", 13.5, 297.0], ["M9", 13.5, 301.0], ["M9", 21.5, 289.0], ["M9", 21.5, 293.0], ["M9", 21.5, 297.0], ["M9", 21.5, 301.0], ["M9", 53.5, 9.0], ["M9", 53.5, 13.0], ["M9", 53.5, 17.0], ["M9", 53.5, 21.0], ["M9", 61.5, 9.0], ["M9", 61.5, 13.0], ["M9", 61.5, 17.0], ["M9", 61.5, 21.0], ["M9", 53.5, 49.0], ["M9", 53.5, 53.0], ["M9", 53.5, 57.0], ["M9", 53.5, 61.0], ["M9", 61.5, 49.0], ["M9", 61.5, 53.0], ["M9", 61.5, 57.0], ["M9", 61.5, 61.0], ["M9", 53.5, 89.0], ["M9", 53.5, 93.0], ["M9", 53.5, 97.0], ["M9", 53.5, 101.0], ["M9", 61.5, 89.0], ["M9", 61.5, 93.0], ["M9", 61.5, 97.0], ["M9", 61.5, 101.0], ["M9", 53.5, 129.0], ["M9", 53.5, 133.0], ["M9", 53.5, 137.0], ["M9", 53.5, 141.0], ["M9", 61.5, 129.0], ["M9", 61.5, 133.0], ["M9", 61.5, 137.0], ["M9", 61.5, 141.0], ["M9", 53.5, 169.0], ["M9", 53.5, 173.0], ["M9", 53.5, 177.0], ["M9", 53.5, 181.0], ["M9", 61.5, 169.0], ["M9", 61.5, 173.0], ["M9", 61.5, 177.0], ["M9", 61.5, 181.0], ["M9", 53.5, 209.0], ["M9", 53.5, 213.0], ["M9", 53.5, 217.0], ["M9", 53.5, 221.0], ["M9", 61.5, 209.0], ["M9", 61.5, 213.0], ["M9", 61.5, 217.0], ["M9", 61.5, 221.0], ["M9", 53.5, 249.0], ["M9", 53.5, 253.0], ["M9", 53.5, 257.0], ["M9", 53.5, 261.0], ["M9", 61.5, 249.0], ["M9", 61.5, 253.0], ["M9", 61.5, 257.0], ["M9", 61.5, 261.0], ["M9", 53.5, 289.0], ["M9", 53.5, 293.0], ["M9", 53.5, 297.0], ["M9", 53.5, 301.0], ["M9", 61.5, 289.0], ["M9", 61.5, 293.0], ["M9", 61.5, 297.0], ["M9", 61.5, 301.0], ["M9", 93.5, 9.0], ["M9", 93.5, 13.0], ["M9", 93.5, 17.0], ["M9", 93.5, 21.0], ["M9", 101.5, 9.0], ["M9", 101.5, 13.0], ["M9", 101.5, 17.0], ["M9", 101.5, 21.0], ["M9", 93.5, 49.0], ["M9", 93.5, 53.0], ["M9", 93.5, 57.0], ["M9", 93.5, 61.0], ["M9", 101.5, 49.0], ["M9", 101.5, 53.0], ["M9", 101.5, 57.0], ["M9", 101.5, 61.0], ["M9", 93.5, 89.0], ["M9", 93.5, 93.0], ["M9", 93.5, 97.0], ["M9", 93.5, 101.0], ["M9", 101.5, 89.0], ["M9", 101.5, 93.0], ["M9", 101.5, 97.0], ["M9", 101.5, 101.0], ["M9", 93.5, 129.0], ["M9", 93.5, 133.0], ["M9", 93.5, 137.0], ["M9", 93.5, 141.0], ["M9", 101.5, 129.0], ["M9", 101.5, 133.0], ["M9", 101.5, 137.0], ["M9", 101.5, 141.0], ["M9", 93.5, 169.0], ["M9", 93.5, 173.0], ["M9", 93.5, 177.0], ["M9", 93.5, 181.0], ["M9", 101.5, 169.0], ["M9", 101.5, 173.0], ["M9", 101.5, 177.0], ["M9", 101.5, 181.0], ["M9", 93.5, 209.0], ["M9", 93.5, 213.0], ["M9", 93.5, 217.0], ["M9", 93.5, 221.0], ["M9", 101.5, 209.0], ["M9", 101.5, 213.0], ["M9", 101.5, 217.0], ["M9", 101.5, 221.0], ["M9", 93.5, 249.0], ["M9", 93.5, 253.0], ["M9", 93.5, 257.0], ["M9", 93.5, 261.0], ["M9", 101.5, 249.0], ["M9", 101.5, 253.0], ["M9", 101.5, 257.0], ["M9", 101.5, 261.0], ["M9", 93.5, 289.0], ["M9", 93.5, 293.0], ["M9", 93.5, 297.0], ["M9", 93.5, 301.0], ["M9", 101.5, 289.0], ["M9", 101.5, 293.0], ["M9", 101.5, 297.0], ["M9", 101.5, 301.0], ["M9", 133.5, 9.0], ["M9", 133.5, 13.0], ["M9", 133.5, 17.0], ["M9", 133.5, 21.0], ["M9", 141.5, 9.0], ["M9", 141.5, 13.0], ["M9", 141.5, 17.0], ["M9", 141.5, 21.0], ["M9", 133.5, 49.0], ["M9", 133.5, 53.0], ["M9", 133.5, 57.0], ["M9", 133.5, 61.0], ["M9", 141.5, 49.0], ["M9", 141.5, 53.0], ["M9", 141.5, 57.0], ["M9", 141.5, 61.0], ["M9", 133.5, 89.0], ["M9", 133.5, 93.0], ["M9", 133.5, 97.0], ["M9", 133.5, 101.0], ["M9", 141.5, 89.0], ["M9", 141.5, 93.0], ["M9", 141.5, 97.0], ["M9", 141.5, 101.0], ["M9", 133.5, 129.0], ["M9", 133.5, 133.0], ["M9", 133.5, 137.0], ["M9", 133.5, 141.0], ["M9", 141.5, 129.0], ["M9", 141.5, 133.0], ["M9", 141.5, 137.0], ["M9", 141.5, 141.0], ["M9", 133.5, 169.0], ["M9", 133.5, 173.0], ["M9", 133.5, 177.0], ["M9", 133.5, 181.0], ["M9", 141.5, 169.0], ["M9", 141.5, 173.0], ["M9", 141.5, 177.0], ["M9", 141.5, 181.0], ["M9", 133.5, 209.0], ["M9", 133.5, 213.0], ["M9", 133.5, 217.0], ["M9", 133.5, 221.0], ["M9", 141.5, 209.0], ["M9", 141.5, 213.0], ["M9", 141.5, 217.0], ["M9", 141.5, 221.0], ["M9", 133.5, 249.0], ["M9", 133.5, 253.0], ["M9", 133.5, 257.0], ["M9", 133.5, 261.0], ["M9", 141.5, 249.0], ["M9", 141.5, 253.0], ["M9", 141.5, 257.0], ["M9", 141.5, 261.0], ["M9", 133.5, 289.0], ["M9", 133.5, 293.0], ["M9", 133.5, 297.0], ["M9", 133.5, 301.0], ["M9", 141.5, 289.0], ["M9", 141.5, 293.0], ["M9", 141.5, 297.0], ["M9", 141.5, 301.0], ["M9", 173.5, 9.0], ["M9", 173.5, 13.0], ["M9", 173.5, 17.0], ["M9", 173.5, 21.0], ["M9", 181.5, 9.0], ["M9", 181.5, 13.0], ["M9", 181.5, 17.0], ["M9", 181.5, 21.0], ["M9", 173.5, 49.0], ["M9", 173.5, 53.0], ["M9", 173.5, 57.0], ["M9", 173.5, 61.0], ["M9", 181.5, 49.0], ["M9", 181.5, 53.0], ["M9", 181.5, 57.0], ["M9", 181.5, 61.0], ["M9", 173.5, 89.0], ["M9", 173.5, 93.0], ["M9", 173.5, 97.0], ["M9", 173.5, 101.0], ["M9", 181.5, 89.0], ["M9", 181.5, 93.0], ["M9", 181.5, 97.0], ["M9", 181.5, 101.0], ["M9", 173.5, 129.0], ["M9", 173.5, 133.0], ["M9", 173.5, 137.0], ["M9", 173.5, 141.0], ["M9", 181.5, 129.0], ["M9", 181.5, 133.0], ["M9", 181.5, 137.0], ["M9", 181.5, 141.0], ["M9", 173.5, 169.0], ["M9", 173.5, 173.0], ["M9", 173.5, 177.0], ["M9", 173.5, 181.0], ["M9", 181.5, 169.0], ["M9", 181.5, 173.0], ["M9", 181.5, 177.0], ["M9", 181.5, 181.0], ["M9", 173.5, 209.0], ["M9", 173.5, 213.0], ["M9", 173.5, 217.0], ["M9", 173.5, 221.0], ["M9", 181.5, 209.0], ["M9", 181.5, 213.0], ["M9", 181.5, 217.0], ["M9", 181.5, 221.0], ["M9", 173.5, 249.0], ["M9", 173.5, 253.0], ["M9", 173.5, 257.0], ["M9", 173.5, 261.0], ["M9", 181.5, 249.0], ["M9", 181.5, 253.0], ["M9", 181.5, 257.0], ["M9", 181.5, 261.0], ["M9", 173.5, 289.0], ["M9", 173.5, 293.0], ["M9", 173.5, 297.0], ["M9", 173.5, 301.0], ["M9", 181.5, 289.0], ["M9", 181.5, 293.0], ["M9", 181.5, 297.0], ["M9", 181.5, 301.0], ["M9", 213.5, 9.0], ["M9", 213.5, 13.0], ["M9", 213.5, 17.0], ["M9", 213.5, 21.0], ["M9", 221.5, 9.0], ["M9", 221.5, 13.0], ["M9", 221.5, 17.0], ["M9", 221.5, 21.0], ["M9", 213.5, 49.0], ["M9", 213.5, 53.0], ["M9", 213.5, 57.0], ["M9", 213.5, 61.0], ["M9", 221.5, 49.0], ["M9", 221.5, 53.0], ["M9", 221.5, 57.0], ["M9", 221.5, 61.0], ["M9", 213.5, 89.0], ["M9", 213.5, 93.0], ["M9", 213.5, 97.0], ["M9", 213.5, 101.0], ["M9", 221.5, 89.0], ["M9", 221.5, 93.0], ["M9", 221.5, 97.0], ["M9", 221.5, 101.0], ["M9", 213.5, 129.0], ["M9", 213.5, 133.0], ["M9", 213.5, 137.0], ["M9", 213.5, 141.0], ["M9", 221.5, 129.0], ["M9", 221.5, 133.0], ["M9", 221.5, 137.0], ["M9", 221.5, 141.0], ["M9", 213.5, 169.0], ["M9", 213.5, 173.0], ["M9", 213.5, 177.0], ["M9", 213.5, 181.0], ["M9", 221.5, 169.0], ["M9", 221.5, 173.0], ["M9", 221.5, 177.0], ["M9", 221.5, 181.0], ["M9", 213.5, 209.0], ["M9", 213.5, 213.0], ["M9", 213.5, 217.0], ["M9", 213.5, 221.0], ["M9", 221.5, 209.0], ["M9", 221.5, 213.0], ["M9", 221.5, 217.0], ["M9", 221.5, 221.0], ["M9", 213.5, 249.0], ["M9", 213.5, 253.0], ["M9", 213.5, 257.0], ["M9", 213.5, 261.0], ["M9", 221.5, 249.0], ["M9", 221.5, 253.0], ["M9", 221.5, 257.0], ["M9", 221.5, 261.0], ["M9", 213.5, 289.0], ["M9", 213.5, 293.0], ["M9", 213.5, 297.0], ["M9", 213.5, 301.0], ["M9", 221.5, 289.0], ["M9", 221.5, 293.0], ["M9", 221.5, 297.0], ["M9", 221.5, 301.0], ["M9", 253.5, 9.0], ["M9", 253.5, 13.0], ["M9", 253.5, 17.0], ["M9", 253.5, 21.0], ["M9", 261.5, 9.0], ["M9", 261.5, 13.0], ["M9", 261.5, 17.0], ["M9", 261.5, 21.0], ["M9", 253.5, 49.0], ["M9", 253.5, 53.0], ["M9", 253.5, 57.0], ["M9", 253.5, 61.0], ["M9", 261.5, 49.0], ["M9", 261.5, 53.0], ["M9", 261.5, 57.0], ["M9", 261.5, 61.0], ["M9", 253.5, 89.0], ["M9", 253.5, 93.0], ["M9", 253.5, 97.0], ["M9", 253.5, 101.0], ["M9", 261.5, 89.0], ["M9", 261.5, 93.0], ["M9", 261.5, 97.0], ["M9", 261.5, 101.0], ["M9", 253.5, 129.0], ["M9", 253.5, 133.0], ["M9", 253.5, 137.0], ["M9", 253.5, 141.0], ["M9", 261.5, 129.0], ["M9", 261.5, 133.0], ["M9", 261.5, 137.0], ["M9", 261.5, 141.0], ["M9", 253.5, 169.0], ["M9", 253.5, 173.0], ["M9", 253.5, 177.0], ["M9", 253.5, 181.0], ["M9", 261.5, 169.0], ["M9", 261.5, 173.0], ["M9", 261.5, 177.0], ["M9", 261.5, 181.0], ["M9", 253.5, 209.0], ["M9", 253.5, 213.0], ["M9", 253.5, 217.0], ["M9", 253.5, 221.0], ["M9", 261.5, 209.0], ["M9", 261.5, 213.0], ["M9", 261.5, 217.0], ["M9", 261.5, 221.0], ["M9", 253.5, 249.0], ["M9", 253.5, 253.0], ["M9", 253.5, 257.0], ["M9", 253.5, 261.0], ["M9", 261.5, 249.0], ["M9", 261.5, 253.0], ["M9", 261.5, 257.0], ["M9", 261.5, 261.0], ["M9", 253.5, 289.0], ["M9", 253.5, 293.0], ["M9", 253.5, 297.0], ["M9", 253.5, 301.0], ["M9", 261.5, 289.0], ["M9", 261.5, 293.0], ["M9", 261.5, 297.0], ["M9", 261.5, 301.0], ["M9", 293.5, 9.0], ["M9", 293.5, 13.0], ["M9", 293.5, 17.0], ["M9", 293.5, 21.0], ["M9", 301.5, 9.0], ["M9", 301.5, 13.0], ["M9", 301.5, 17.0], ["M9", 301.5, 21.0], ["M9", 293.5, 49.0], ["M9", 293.5, 53.0], ["M9", 293.5, 57.0], ["M9", 293.5, 61.0], ["M9", 301.5, 49.0], ["M9", 301.5, 53.0], ["M9", 301.5, 57.0], ["M9", 301.5, 61.0], ["M9", 293.5, 89.0], ["M9", 293.5, 93.0], ["M9", 293.5, 97.0], ["M9", 293.5, 101.0], ["M9", 301.5, 89.0], ["M9", 301.5, 93.0], ["M9", 301.5, 97.0], ["M9", 301.5, 101.0], ["M9", 293.5, 129.0], ["M9", 293.5, 133.0], ["M9", 293.5, 137.0], ["M9", 293.5, 141.0], ["M9", 301.5, 129.0], ["M9", 301.5, 133.0], ["M9", 301.5, 137.0], ["M9", 301.5, 141.0], ["M9", 293.5, 169.0], ["M9", 293.5, 173.0], ["M9", 293.5, 177.0], ["M9", 293.5, 181.0], ["M9", 301.5, 169.0], ["M9", 301.5, 173.0], ["M9", 301.5, 177.0], ["M9", 301.5, 181.0], ["M9", 293.5, 209.0], ["M9", 293.5, 213.0], ["M9", 293.5, 217.0], ["M9", 293.5, 221.0], ["M9", 301.5, 209.0], ["M9", 301.5, 213.0], ["M9", 301.5, 217.0], ["M9", 301.5, 221.0], ["M9", 293.5, 249.0], ["M9", 293.5, 253.0], ["M9", 293.5, 257.0], ["M9", 293.5, 261.0], ["M9", 301.5, 249.0], ["M9", 301.5, 253.0], ["M9", 301.5, 257.0], ["M9", 301.5, 261.0], ["M9", 293.5, 289.0], ["M9", 293.5, 293.0], ["M9", 293.5, 297.0], ["M9", 293.5, 301.0], ["M9", 301.5, 289.0], ["M9", 301.5, 293.0], ["M9", 301.5, 297.0], ["M9", 301.5, 301.0], ["M9", 333.5, 9.0], ["M9", 333.5, 13.0], ["M9", 333.5, 17.0], ["M9", 333.5, 21.0], ["M9", 341.5, 9.0], ["M9", 341.5, 13.0], ["M9", 341.5, 17.0], ["M9", 341.5, 21.0], ["M9", 333.5, 49.0], ["M9", 333.5, 53.0], ["M9", 333.5, 57.0], ["M9", 333.5, 61.0], ["M9", 341.5, 49.0], ["M9", 341.5, 53.0], ["M9", 341.5, 57.0], ["M9", 341.5, 61.0], ["M9", 333.5, 89.0], ["M9", 333.5, 93.0], ["M9", 333.5, 97.0], ["M9", 333.5, 101.0], ["M9", 341.5, 89.0], ["M9", 341.5, 93.0], ["M9", 341.5, 97.0], ["M9", 341.5, 101.0], ["M9", 333.5, 129.0], ["M9", 333.5, 133.0], ["M9", 333.5, 137.0], ["M9", 333.5, 141.0], ["M9", 341.5, 129.0], ["M9", 341.5, 133.0], ["M9", 341.5, 137.0], ["M9", 341.5, 141.0], ["M9", 333.5, 169.0], ["M9", 333.5, 173.0], ["M9", 333.5, 177.0], ["M9", 333.5, 181.0], ["M9", 341.5, 169.0], ["M9", 341.5, 173.0], ["M9", 341.5, 177.0], ["M9", 341.5, 181.0], ["M9", 333.5, 209.0], ["M9", 333.5, 213.0], ["M9", 333.5, 217.0], ["M9", 333.5, 221.0], ["M9", 341.5, 209.0], ["M9", 341.5, 213.0], ["M9", 341.5, 217.0], ["M9", 341.5, 221.0], ["M9", 333.5, 249.0], ["M9", 333.5, 253.0], ["M9", 333.5, 257.0], ["M9", 333.5, 261.0], ["M9", 341.5, 249.0], ["M9", 341.5, 253.0], ["M9", 341.5, 257.0], ["M9", 341.5, 261.0], ["M9", 333.5, 289.0], ["M9", 333.5, 293.0], ["M9", 333.5, 297.0], ["M9", 333.5, 301.0], ["M9", 341.5, 289.0], ["M9", 341.5, 293.0], ["M9", 341.5, 297.0], ["M9", 341.5, 301.0], ["M9", 373.5, 9.0], ["M9", 373.5, 13.0], ["M9", 373.5, 17.0], ["M9", 373.5, 21.0], ["M9", 381.5, 9.0], ["M9", 381.5, 13.0], ["M9", 381.5, 17.0], ["M9", 381.5, 21.0], ["M9", 373.5, 49.0], ["M9", 373.5, 53.0], ["M9", 373.5, 57.0], ["M9", 373.5, 61.0], ["M9", 381.5, 49.0], ["M9", 381.5, 53.0], ["M9", 381.5, 57.0], ["M9", 381.5, 61.0], ["M9", 373.5, 89.0], ["M9", 373.5, 93.0], ["M9", 373.5, 97.0], ["M9", 373.5, 101.0], ["M9", 381.5, 89.0], ["M9", 381.5, 93.0], ["M9", 381.5, 97.0], ["M9", 381.5, 101.0], ["M9", 373.5, 129.0], ["M9", 373.5, 133.0], ["M9", 373.5, 137.0], ["M9", 373.5, 141.0], ["M9", 381.5, 129.0], ["M9", 381.5, 133.0], ["M9", 381.5, 137.0], ["M9", 381.5, 141.0], ["M9", 373.5, 169.0], ["M9", 373.5, 173.0], ["M9", 373.5, 177.0], ["M9", 373.5, 181.0], ["M9", 381.5, 169.0], ["M9", 381.5, 173.0], ["M9", 381.5, 177.0], ["M9", 381.5, 181.0], ["M9", 373.5, 209.0], ["M9", 373.5, 213.0], ["M9", 373.5, 217.0], ["M9", 373.5, 221.0], ["M9", 381.5, 209.0], ["M9", 381.5, 213.0], ["M9", 381.5, 217.0], ["M9", 381.5, 221.0], ["M9", 373.5, 249.0], ["M9", 373.5, 253.0], ["M9", 373.5, 257.0], ["M9", 373.5, 261.0], ["M9", 381.5, 249.0], ["M9", 381.5, 253.0], ["M9", 381.5, 257.0], ["M9", 381.5, 261.0], ["M9", 373.5, 289.0], ["M9", 373.5, 293.0], ["M9", 373.5, 297.0], ["M9", 373.5, 301.0], ["M9", 381.5, 289.0], ["M9", 381.5, 293.0], ["M9", 381.5, 297.0], ["M9", 381.5, 301.0], ["M9", 413.5, 9.0], ["M9", 413.5, 13.0], ["M9", 413.5, 17.0], ["M9", 413.5, 21.0], ["M9", 421.5, 9.0], ["M9", 421.5, 13.0], ["M9", 421.5, 17.0], ["M9", 421.5, 21.0], ["M9", 413.5, 49.0], ["M9", 413.5, 53.0], ["M9", 413.5, 57.0], ["M9", 413.5, 61.0], ["M9", 421.5, 49.0], ["M9", 421.5, 53.0], ["M9", 421.5, 57.0], ["M9", 421.5, 61.0], ["M9", 413.5, 89.0], ["M9", 413.5, 93.0], ["M9", 413.5, 97.0], ["M9", 413.5, 101.0], ["M9", 421.5, 89.0], ["M9", 421.5, 93.0], ["M9", 421.5, 97.0], ["M9", 421.5, 101.0], ["M9", 413.5, 129.0], ["M9", 413.5, 133.0], ["M9", 413.5, 137.0], ["M9", 413.5, 141.0], ["M9", 421.5, 129.0], ["M9", 421.5, 133.0], ["M9", 421.5, 137.0], ["M9", 421.5, 141.0], ["M9", 413.5, 169.0], ["M9", 413.5, 173.0], ["M9", 413.5, 177.0], ["M9", 413.5, 181.0], ["M9", 421.5, 169.0], ["M9", 421.5, 173.0], ["M9", 421.5, 177.0], ["M9", 421.5, 181.0], ["M9", 413.5, 209.0], ["M9", 413.5, 213.0], ["M9", 413.5, 217.0], ["M9", 413.5, 221.0], ["M9", 421.5, 209.0], ["M9", 421.5, 213.0], ["M9", 421.5, 217.0], ["M9", 421.5, 221.0], ["M9", 413.5, 249.0], ["M9", 413.5, 253.0], ["M9", 413.5, 257.0], ["M9", 413.5, 261.0], ["M9", 421.5, 249.0], ["M9", 421.5, 253.0], ["M9", 421.5, 257.0], ["M9", 421.5, 261.0], ["M9", 413.5, 289.0], ["M9", 413.5, 293.0], ["M9", 413.5, 297.0], ["M9", 413.5, 301.0], ["M9", 421.5, 289.0], ["M9", 421.5, 293.0], ["M9", 421.5, 297.0], ["M9", 421.5, 301.0], ["M9", 453.5, 9.0], ["M9", 453.5, 13.0], ["M9", 453.5, 17.0], ["M9", 453.5, 21.0], ["M9", 461.5, 9.0], ["M9", 461.5, 13.0], ["M9", 461.5, 17.0], ["M9", 461.5, 21.0], ["M9", 453.5, 49.0], ["M9", 453.5, 53.0], ["M9", 453.5, 57.0], ["M9", 453.5, 61.0], ["M9", 461.5, 49.0], ["M9", 461.5, 53.0], ["M9", 461.5, 57.0], ["M9", 461.5, 61.0], ["M9", 453.5, 89.0], ["M9", 453.5, 93.0], ["M9", 453.5, 97.0], ["M9", 453.5, 101.0], ["M9", 461.5, 89.0], ["M9", 461.5, 93.0], ["M9", 461.5, 97.0], ["M9", 461.5, 101.0], ["M9", 453.5, 129.0], ["M9", 453.5, 133.0], ["M9", 453.5, 137.0], ["M9", 453.5, 141.0], ["M9", 461.5, 129.0], ["M9", 461.5, 133.0], ["M9", 461.5, 137.0], ["M9", 461.5, 141.0], ["M9", 453.5, 169.0], ["M9", 453.5, 173.0], ["M9", 453.5, 177.0], ["M9", 453.5, 181.0], ["M9", 461.5, 169.0], ["M9", 461.5, 173.0], ["M9", 461.5, 177.0], ["M9", 461.5, 181.0], ["M9", 453.5, 209.0], ["M9", 453.5, 213.0], ["M9", 453.5, 217.0], ["M9", 453.5, 221.0], ["M9", 461.5, 209.0], ["M9", 461.5, 213.0], ["M9", 461.5, 217.0], ["M9", 461.5, 221.0], ["M9", 453.5, 249.0], ["M9", 453.5, 253.0], ["M9", 453.5, 257.0], ["M9", 453.5, 261.0], ["M9", 461.5, 249.0], ["M9", 461.5, 253.0], ["M9", 461.5, 257.0], ["M9", 461.5, 261.0], ["M9", 453.5, 289.0], ["M9", 453.5, 293.0], ["M9", 453.5, 297.0], ["M9", 453.5, 301.0], ["M9", 461.5, 289.0], ["M9", 461.5, 293.0], ["M9", 461.5, 297.0], ["M9", 461.5, 301.0], ["M9", 493.5, 9.0], ["M9", 493.5, 13.0], ["M9", 493.5, 17.0], ["M9", 493.5, 21.0], ["M9", 501.5, 9.0], ["M9", 501.5, 13.0], ["M9", 501.5, 17.0], ["M9", 501.5, 21.0], ["M9", 493.5, 49.0], ["M9", 493.5, 53.0], ["M9", 493.5, 57.0], ["M9", 493.5, 61.0], ["M9", 501.5, 49.0], ["M9", 501.5, 53.0], ["M9", 501.5, 57.0], ["M9", 501.5, 61.0], ["M9", 493.5, 89.0], ["M9", 493.5, 93.0], ["M9", 493.5, 97.0], ["M9", 493.5, 101.0], ["M9", 501.5, 89.0], ["M9", 501.5, 93.0], ["M9", 501.5, 97.0], ["M9", 501.5, 101.0], ["M9", 493.5, 129.0], ["M9", 493.5, 133.0], ["M9", 493.5, 137.0], ["M9", 493.5, 141.0], ["M9", 501.5, 129.0], ["M9", 501.5, 133.0], ["M9", 501.5, 137.0], ["M9", 501.5, 141.0], ["M9", 493.5, 169.0], ["M9", 493.5, 173.0], ["M9", 493.5, 177.0], ["M9", 493.5, 181.0], ["M9", 501.5, 169.0], ["M9", 501.5, 173.0], ["M9", 501.5, 177.0], ["M9", 501.5, 181.0], ["M9", 493.5, 209.0], ["M9", 493.5, 213.0], ["M9", 493.5, 217.0], ["M9", 493.5, 221.0], ["M9", 501.5, 209.0], ["M9", 501.5, 213.0], ["M9", 501.5, 217.0], ["M9", 501.5, 221.0], ["M9", 493.5, 249.0], ["M9", 493.5, 253.0], ["M9", 493.5, 257.0], ["M9", 493.5, 261.0], ["M9", 501.5, 249.0], ["M9", 501.5, 253.0], ["M9", 501.5, 257.0], ["M9", 501.5, 261.0], ["M9", 493.5, 289.0], ["M9", 493.5, 293.0], ["M9", 493.5, 297.0], ["M9", 493.5, 301.0], ["M9", 501.5, 289.0], ["M9", 501.5, 293.0], ["M9", 501.5, 297.0], ["M9", 501.5, 301.0], ["M9", 533.5, 9.0], ["M9", 533.5, 13.0], ["M9", 533.5, 17.0], ["M9", 533.5, 21.0], ["M9", 541.5, 9.0], ["M9", 541.5, 13.0], ["M9", 541.5, 17.0], ["M9", 541.5, 21.0], ["M9", 533.5, 49.0], ["M9", 533.5, 53.0], ["M9", 533.5, 57.0], ["M9", 533.5, 61.0], ["M9", 541.5, 49.0], ["M9", 541.5, 53.0], ["M9", 541.5, 57.0], ["M9", 541.5, 61.0], ["M9", 533.5, 89.0], ["M9", 533.5, 93.0], ["M9", 533.5, 97.0], ["M9", 533.5, 101.0], ["M9", 541.5, 89.0], ["M9", 541.5, 93.0], ["M9", 541.5, 97.0], ["M9", 541.5, 101.0], ["M9", 533.5, 129.0], ["M9", 533.5, 133.0], ["M9", 533.5, 137.0], ["M9", 533.5, 141.0], ["M9", 541.5, 129.0], ["M9", 541.5, 133.0], ["M9", 541.5, 137.0], ["M9", 541.5, 141.0], ["M9", 533.5, 169.0], ["M9", 533.5, 173.0], ["M9", 533.5, 177.0], ["M9", 533.5, 181.0], ["M9", 541.5, 169.0], ["M9", 541.5, 173.0], ["M9", 541.5, 177.0], ["M9", 541.5, 181.0], ["M9", 533.5, 209.0], ["M9", 533.5, 213.0], ["M9", 533.5, 217.0], ["M9", 533.5, 221.0], ["M9", 541.5, 209.0], ["M9", 541.5, 213.0], ["M9", 541.5, 217.0], ["M9", 541.5, 221.0], ["M9", 533.5, 249.0], ["M9", 533.5, 253.0], ["M9", 533.5, 257.0], ["M9", 533.5, 261.0], ["M9", 541.5, 249.0], ["M9", 541.5, 253.0], ["M9", 541.5, 257.0], ["M9", 541.5, 261.0], ["M9", 533.5, 289.0], ["M9", 533.5, 293.0], ["M9", 533.5, 297.0], ["M9", 533.5, 301.0], ["M9", 541.5, 289.0], ["M9", 541.5, 293.0], ["M9", 541.5, 297.0], ["M9", 541.5, 301.0], ["M9", 573.5, 9.0], ["M9", 573.5, 13.0], ["M9", 573.5, 17.0], ["M9", 573.5, 21.0], ["M9", 581.5, 9.0], ["M9", 581.5, 13.0], ["M9", 581.5, 17.0], ["M9", 581.5, 21.0], ["M9", 573.5, 49.0], ["M9", 573.5, 53.0], ["M9", 573.5, 57.0], ["M9", 573.5, 61.0], ["M9", 581.5, 49.0], ["M9", 581.5, 53.0], ["M9", 581.5, 57.0], ["M9", 581.5, 61.0], ["M9", 573.5, 89.0], ["M9", 573.5, 93.0], ["M9", 573.5, 97.0], ["M9", 573.5, 101.0], ["M9", 581.5, 89.0], ["M9", 581.5, 93.0], ["M9", 581.5, 97.0], ["M9", 581.5, 101.0], ["M9", 573.5, 129.0], ["M9", 573.5, 133.0], ["M9", 573.5, 137.0], ["M9", 573.5, 141.0], ["M9", 581.5, 129.0], ["M9", 581.5, 133.0], ["M9", 581.5, 137.0], ["M9", 581.5, 141.0], ["M9", 573.5, 169.0], ["M9", 573.5, 173.0], ["M9", 573.5, 177.0], ["M9", 573.5, 181.0], ["M9", 581.5, 169.0], ["M9", 581.5, 173.0], ["M9", 581.5, 177.0], ["M9", 581.5, 181.0], ["M9", 573.5, 209.0], ["M9", 573.5, 213.0], ["M9", 573.5, 217.0], ["M9", 573.5, 221.0], ["M9", 581.5, 209.0], ["M9", 581.5, 213.0], ["M9", 581.5, 217.0], ["M9", 581.5, 221.0], ["M9", 573.5, 249.0], ["M9", 573.5, 253.0], ["M9", 573.5, 257.0], ["M9", 573.5, 261.0], ["M9", 581.5, 249.0], ["M9", 581.5, 253.0], ["M9", 581.5, 257.0], ["M9", 581.5, 261.0], ["M9", 573.5, 289.0], ["M9", 573.5, 293.0], ["M9", 573.5, 297.0], ["M9", 573.5, 301.0], ["M9", 581.5, 289.0], ["M9", 581.5, 293.0], ["M9", 581.5, 297.0], ["M9", 581.5, 301.0]]
sources.VSS = [["M9", 33.5, 29.0], ["M9", 33.5, 33.0], ["M9", 33.5, 37.0], ["M9", 33.5, 41.0], ["M9", 41.5, 29.0], ["M9", 41.5, 33.0], ["M9", 41.5, 37.0], ["M9", 41.5, 41.0], ["M9", 33.5, 69.0], ["M9", 33.5, 73.0], ["M9", 33.5, 77.0], ["M9", 33.5, 81.0], ["M9", 41.5, 69.0], ["M9", 41.5, 73.0], ["M9", 41.5, 77.0], ["M9", 41.5, 81.0], ["M9", 33.5, 109.0], ["M9", 33.5, 113.0], ["M9", 33.5, 117.0], ["M9", 33.5, 121.0], ["M9", 41.5, 109.0], ["M9", 41.5, 113.0], ["M9", 41.5, 117.0], ["M9", 41.5, 121.0], ["M9", 33.5, 149.0], ["M9", 33.5, 153.0], ["M9", 33.5, 157.0], ["M9", 33.5, 161.0], ["M9", 41.5, 149.0], ["M9", 41.5, 153.0], ["M9", 41.5, 157.0], ["M9", 41.5, 161.0], ["M9", 33.5, 189.0], ["M9", 33.5, 193.0], ["M9", 33.5, 197.0], ["M9", 33.5, 201.0], ["M9", 41.5, 189.0], ["M9", 41.5, 193.0], ["M9", 41.5, 197.0], ["M9", 41.5, 201.0], ["M9", 33.5, 229.0], ["M9", 33.5, 233.0], ["M9", 33.5, 237.0], ["M9", 33.5, 241.0], ["M9", 41.5, 229.0], ["M9", 41.5, 233.0], ["M9", 41.5, 237.0], ["M9", 41.5, 241.0], ["M9", 33.5, 269.0], ["M9", 33.5, 273.0], ["M9", 33.5, 277.0], ["M9", 33.5, 281.0], ["M9", 41.5, 269.0], ["M9", 41.5, 273.0], ["M9", 41.5, 277.0], ["M9", 41.5, 281.0], ["M9", 73.5, 29.0], ["M9", 73.5, 33.0], ["M9", 73.5, 37.0], ["M9", 73.5, 41.0], ["M9", 81.5, 29.0], ["M9", 81.5, 33.0], ["M9", 81.5, 37.0], ["M9", 81.5, 41.0], ["M9", 73.5, 69.0], ["M9", 73.5, 73.0], ["M9", 73.5, 77.0], ["M9", 73.5, 81.0], ["M9", 81.5, 69.0], ["M9", 81.5, 73.0], ["M9", 81.5, 77.0], ["M9", 81.5, 81.0], ["M9", 73.5, 109.0], ["M9", 73.5, 113.0], ["M9", 73.5, 117.0], ["M9", 73.5, 121.0], ["M9", 81.5, 109.0], ["M9", 81.5, 113.0], ["M9", 81.5, 117.0], ["M9", 81.5, 121.0], ["M9", 73.5, 149.0], ["M9", 73.5, 153.0], ["M9", 73.5, 157.0], ["M9", 73.5, 161.0], ["M9", 81.5, 149.0], ["M9", 81.5, 153.0], ["M9", 81.5, 157.0], ["M9", 81.5, 161.0], ["M9", 73.5, 189.0], ["M9", 73.5, 193.0], ["M9", 73.5, 197.0], ["M9", 73.5, 201.0], ["M9", 81.5, 189.0], ["M9", 81.5, 193.0], ["M9", 81.5, 197.0], ["M9", 81.5, 201.0], ["M9", 73.5, 229.0], ["M9", 73.5, 233.0], ["M9", 73.5, 237.0], ["M9", 73.5, 241.0], ["M9", 81.5, 229.0], ["M9", 81.5, 233.0], ["M9", 81.5, 237.0], ["M9", 81.5, 241.0], ["M9", 73.5, 269.0], ["M9", 73.5, 273.0], ["M9", 73.5, 277.0], ["M9", 73.5, 281.0], ["M9", 81.5, 269.0], ["M9", 81.5, 273.0], ["M9", 81.5, 277.0], ["M9", 81.5, 281.0], ["M9", 113.5, 29.0], ["M9", 113.5, 33.0], ["M9", 113.5, 37.0], ["M9", 113.5, 41.0], ["M9", 121.5, 29.0], ["M9", 121.5, 33.0], ["M9", 121.5, 37.0], ["M9", 121.5, 41.0], ["M9", 113.5, 69.0], ["M9", 113.5, 73.0], ["M9", 113.5, 77.0], ["M9", 113.5, 81.0], ["M9", 121.5, 69.0], ["M9", 121.5, 73.0], ["M9", 121.5, 77.0], ["M9", 121.5, 81.0], ["M9", 113.5, 109.0], ["M9", 113.5, 113.0], ["M9", 113.5, 117.0], ["M9", 113.5, 121.0], ["M9", 121.5, 109.0], ["M9", 121.5, 113.0], ["M9", 121.5, 117.0], ["M9", 121.5, 121.0], ["M9", 113.5, 149.0], ["M9", 113.5, 153.0], ["M9", 113.5, 157.0], ["M9", 113.5, 161.0], ["M9", 121.5, 149.0], ["M9", 121.5, 153.0], ["M9", 121.5, 157.0], ["M9", 121.5, 161.0], ["M9", 113.5, 189.0], ["M9", 113.5, 193.0], ["M9", 113.5, 197.0], ["M9", 113.5, 201.0], ["M9", 121.5, 189.0], ["M9", 121.5, 193.0], ["M9", 121.5, 197.0], ["M9", 121.5, 201.0], ["M9", 113.5, 229.0], ["M9", 113.5, 233.0], ["M9", 113.5, 237.0], ["M9", 113.5, 241.0], ["M9", 121.5, 229.0], ["M9", 121.5, 233.0], ["M9", 121.5, 237.0], ["M9", 121.5, 241.0], ["M9", 113.5, 269.0], ["M9", 113.5, 273.0], ["M9", 113.5, 277.0], ["M9", 113.5, 281.0], ["M9", 121.5, 269.0], ["M9", 121.5, 273.0], ["M9", 121.5, 277.0], ["M9", 121.5, 281.0], ["M9", 153.5, 29.0], ["M9", 153.5, 33.0], ["M9", 153.5, 37.0], ["M9", 153.5, 41.0], ["M9", 161.5, 29.0], ["M9", 161.5, 33.0], ["M9", 161.5, 37.0], ["M9", 161.5, 41.0], ["M9", 153.5, 69.0], ["M9", 153.5, 73.0], ["M9", 153.5, 77.0], ["M9", 153.5, 81.0], ["M9", 161.5, 69.0], ["M9", 161.5, 73.0], ["M9", 161.5, 77.0], ["M9", 161.5, 81.0], ["M9", 153.5, 109.0], ["M9", 153.5, 113.0], ["M9", 153.5, 117.0], ["M9", 153.5, 121.0], ["M9", 161.5, 109.0], ["M9", 161.5, 113.0], ["M9", 161.5, 117.0], ["M9", 161.5, 121.0], ["M9", 153.5, 149.0], ["M9", 153.5, 153.0], ["M9", 153.5, 157.0], ["M9", 153.5, 161.0], ["M9", 161.5, 149.0], ["M9", 161.5, 153.0], ["M9", 161.5, 157.0], ["M9", 161.5, 161.0], ["M9", 153.5, 189.0], ["M9", 153.5, 193.0], ["M9", 153.5, 197.0], ["M9", 153.5, 201.0], ["M9", 161.5, 189.0], ["M9", 161.5, 193.0], ["M9", 161.5, 197.0], ["M9", 161.5, 201.0], ["M9", 153.5, 229.0], ["M9", 153.5, 233.0], ["M9", 153.5, 237.0], ["M9", 153.5, 241.0], ["M9", 161.5, 229.0], ["M9", 161.5, 233.0], ["M9", 161.5, 237.0], ["M9", 161.5, 241.0], ["M9", 153.5, 269.0], ["M9", 153.5, 273.0], ["M9", 153.5, 277.0], ["M9", 153.5, 281.0], ["M9", 161.5, 269.0], ["M9", 161.5, 273.0], ["M9", 161.5, 277.0], ["M9", 161.5, 281.0], ["M9", 193.5, 29.0], ["M9", 193.5, 33.0], ["M9", 193.5, 37.0], ["M9", 193.5, 41.0], ["M9", 201.5, 29.0], ["M9", 201.5, 33.0], ["M9", 201.5, 37.0], ["M9", 201.5, 41.0], ["M9", 193.5, 69.0], ["M9", 193.5, 73.0], ["M9", 193.5, 77.0], ["M9", 193.5, 81.0], ["M9", 201.5, 69.0], ["M9", 201.5, 73.0], ["M9", 201.5, 77.0], ["M9", 201.5, 81.0], ["M9", 193.5, 109.0], ["M9", 193.5, 113.0], ["M9", 193.5, 117.0], ["M9", 193.5, 121.0], ["M9", 201.5, 109.0], ["M9", 201.5, 113.0], ["M9", 201.5, 117.0], ["M9", 201.5, 121.0], ["M9", 193.5, 149.0], ["M9", 193.5, 153.0], ["M9", 193.5, 157.0], ["M9", 193.5, 161.0], ["M9", 201.5, 149.0], ["M9", 201.5, 153.0], ["M9", 201.5, 157.0], ["M9", 201.5, 161.0], ["M9", 193.5, 189.0], ["M9", 193.5, 193.0], ["M9", 193.5, 197.0], ["M9", 193.5, 201.0], ["M9", 201.5, 189.0], ["M9", 201.5, 193.0], ["M9", 201.5, 197.0], ["M9", 201.5, 201.0], ["M9", 193.5, 229.0], ["M9", 193.5, 233.0], ["M9", 193.5, 237.0], ["M9", 193.5, 241.0], ["M9", 201.5, 229.0], ["M9", 201.5, 233.0], ["M9", 201.5, 237.0], ["M9", 201.5, 241.0], ["M9", 193.5, 269.0], ["M9", 193.5, 273.0], ["M9", 193.5, 277.0], ["M9", 193.5, 281.0], ["M9", 201.5, 269.0], ["M9", 201.5, 273.0], ["M9", 201.5, 277.0], ["M9", 201.5, 281.0], ["M9", 233.5, 29.0], ["M9", 233.5, 33.0], ["M9", 233.5, 37.0], ["M9", 233.5, 41.0], ["M9", 241.5, 29.0], ["M9", 241.5, 33.0], ["M9", 241.5, 37.0], ["M9", 241.5, 41.0], ["M9", 233.5, 69.0], ["M9", 233.5, 73.0], ["M9", 233.5, 77.0], ["M9", 233.5, 81.0], ["M9", 241.5, 69.0], ["M9", 241.5, 73.0], ["M9", 241.5, 77.0], ["M9", 241.5, 81.0], ["M9", 233.5, 109.0], ["M9", 233.5, 113.0], ["M9", 233.5, 117.0], ["M9", 233.5, 121.0], ["M9", 241.5, 109.0], ["M9", 241.5, 113.0], ["M9", 241.5, 117.0], ["M9", 241.5, 121.0], ["M9", 233.5, 149.0], ["M9", 233.5, 153.0], ["M9", 233.5, 157.0], ["M9", 233.5, 161.0], ["M9", 241.5, 149.0], ["M9", 241.5, 153.0], ["M9", 241.5, 157.0], ["M9", 241.5, 161.0], ["M9", 233.5, 189.0], ["M9", 233.5, 193.0], ["M9", 233.5, 197.0], ["M9", 233.5, 201.0], ["M9", 241.5, 189.0], ["M9", 241.5, 193.0], ["M9", 241.5, 197.0], ["M9", 241.5, 201.0], ["M9", 233.5, 229.0], ["M9", 233.5, 233.0], ["M9", 233.5, 237.0], ["M9", 233.5, 241.0], ["M9", 241.5, 229.0], ["M9", 241.5, 233.0], ["M9", 241.5, 237.0], ["M9", 241.5, 241.0], ["M9", 233.5, 269.0], ["M9", 233.5, 273.0], ["M9", 233.5, 277.0], ["M9", 233.5, 281.0], ["M9", 241.5, 269.0], ["M9", 241.5, 273.0], ["M9", 241.5, 277.0], ["M9", 241.5, 281.0], ["M9", 273.5, 29.0], ["M9", 273.5, 33.0], ["M9", 273.5, 37.0], ["M9", 273.5, 41.0], ["M9", 281.5, 29.0], ["M9", 281.5, 33.0], ["M9", 281.5, 37.0], ["M9", 281.5, 41.0], ["M9", 273.5, 69.0], ["M9", 273.5, 73.0], ["M9", 273.5, 77.0], ["M9", 273.5, 81.0], ["M9", 281.5, 69.0], ["M9", 281.5, 73.0], ["M9", 281.5, 77.0], ["M9", 281.5, 81.0], ["M9", 273.5, 109.0], ["M9", 273.5, 113.0], ["M9", 273.5, 117.0], ["M9", 273.5, 121.0], ["M9", 281.5, 109.0], ["M9", 281.5, 113.0], ["M9", 281.5, 117.0], ["M9", 281.5, 121.0], ["M9", 273.5, 149.0], ["M9", 273.5, 153.0], ["M9", 273.5, 157.0], ["M9", 273.5, 161.0], ["M9", 281.5, 149.0], ["M9", 281.5, 153.0], ["M9", 281.5, 157.0], ["M9", 281.5, 161.0], ["M9", 273.5, 189.0], ["M9", 273.5, 193.0], ["M9", 273.5, 197.0], ["M9", 273.5, 201.0], ["M9", 281.5, 189.0], ["M9", 281.5, 193.0], ["M9", 281.5, 197.0], ["M9", 281.5, 201.0], ["M9", 273.5, 229.0], ["M9", 273.5, 233.0], ["M9", 273.5, 237.0], ["M9", 273.5, 241.0], ["M9", 281.5, 229.0], ["M9", 281.5, 233.0], ["M9", 281.5, 237.0], ["M9", 281.5, 241.0], ["M9", 273.5, 269.0], ["M9", 273.5, 273.0], ["M9", 273.5, 277.0], ["M9", 273.5, 281.0], ["M9", 281.5, 269.0], ["M9", 281.5, 273.0], ["M9", 281.5, 277.0], ["M9", 281.5, 281.0], ["M9", 313.5, 29.0], ["M9", 313.5, 33.0], ["M9", 313.5, 37.0], ["M9", 313.5, 41.0], ["M9", 321.5, 29.0], ["M9", 321.5, 33.0], ["M9", 321.5, 37.0], ["M9", 321.5, 41.0], ["M9", 313.5, 69.0], ["M9", 313.5, 73.0], ["M9", 313.5, 77.0], ["M9", 313.5, 81.0], ["M9", 321.5, 69.0], ["M9", 321.5, 73.0], ["M9", 321.5, 77.0], ["M9", 321.5, 81.0], ["M9", 313.5, 109.0], ["M9", 313.5, 113.0], ["M9", 313.5, 117.0], ["M9", 313.5, 121.0], ["M9", 321.5, 109.0], ["M9", 321.5, 113.0], ["M9", 321.5, 117.0], ["M9", 321.5, 121.0], ["M9", 313.5, 149.0], ["M9", 313.5, 153.0], ["M9", 313.5, 157.0], ["M9", 313.5, 161.0], ["M9", 321.5, 149.0], ["M9", 321.5, 153.0], ["M9", 321.5, 157.0], ["M9", 321.5, 161.0], ["M9", 313.5, 189.0], ["M9", 313.5, 193.0], ["M9", 313.5, 197.0], ["M9", 313.5, 201.0], ["M9", 321.5, 189.0], ["M9", 321.5, 193.0], ["M9", 321.5, 197.0], ["M9", 321.5, 201.0], ["M9", 313.5, 229.0], ["M9", 313.5, 233.0], ["M9", 313.5, 237.0], ["M9", 313.5, 241.0], ["M9", 321.5, 229.0], ["M9", 321.5, 233.0], ["M9", 321.5, 237.0], ["M9", 321.5, 241.0], ["M9", 313.5, 269.0], ["M9", 313.5, 273.0], ["M9", 313.5, 277.0], ["M9", 313.5, 281.0], ["M9", 321.5, 269.0], ["M9", 321.5, 273.0], ["M9", 321.5, 277.0], ["M9", 321.5, 281.0], ["M9", 353.5, 29.0], ["M9", 353.5, 33.0], ["M9", 353.5, 37.0], ["M9", 353.5, 41.0], ["M9", 361.5, 29.0], ["M9", 361.5, 33.0], ["M9", 361.5, 37.0], ["M9", 361.5, 41.0], ["M9", 353.5, 69.0], ["M9", 353.5, 73.0], ["M9", 353.5, 77.0], ["M9", 353.5, 81.0], ["M9", 361.5, 69.0], ["M9", 361.5, 73.0], ["M9", 361.5, 77.0], ["M9", 361.5, 81.0], ["M9", 353.5, 109.0], ["M9", 353.5, 113.0], ["M9", 353.5, 117.0], ["M9", 353.5, 121.0], ["M9", 361.5, 109.0], ["M9", 361.5, 113.0], ["M9", 361.5, 117.0], ["M9", 361.5, 121.0], ["M9", 353.5, 149.0], ["M9", 353.5, 153.0], ["M9", 353.5, 157.0], ["M9", 353.5, 161.0], ["M9", 361.5, 149.0], ["M9", 361.5, 153.0], ["M9", 361.5, 157.0], ["M9", 361.5, 161.0], ["M9", 353.5, 189.0], ["M9", 353.5, 193.0], ["M9", 353.5, 197.0], ["M9", 353.5, 201.0], ["M9", 361.5, 189.0], ["M9", 361.5, 193.0], ["M9", 361.5, 197.0], ["M9", 361.5, 201.0], ["M9", 353.5, 229.0], ["M9", 353.5, 233.0], ["M9", 353.5, 237.0], ["M9", 353.5, 241.0], ["M9", 361.5, 229.0], ["M9", 361.5, 233.0], ["M9", 361.5, 237.0], ["M9", 361.5, 241.0], ["M9", 353.5, 269.0], ["M9", 353.5, 273.0], ["M9", 353.5, 277.0], ["M9", 353.5, 281.0], ["M9", 361.5, 269.0], ["M9", 361.5, 273.0], ["M9", 361.5, 277.0], ["M9", 361.5, 281.0], ["M9", 393.5, 29.0], ["M9", 393.5, 33.0], ["M9", 393.5, 37.0], ["M9", 393.5, 41.0], ["M9", 401.5, 29.0], ["M9", 401.5, 33.0], ["M9", 401.5, 37.0], ["M9", 401.5, 41.0], ["M9", 393.5, 69.0], ["M9", 393.5, 73.0], ["M9", 393.5, 77.0], ["M9", 393.5, 81.0], ["M9", 401.5, 69.0], ["M9", 401.5, 73.0], ["M9", 401.5, 77.0], ["M9", 401.5, 81.0], ["M9", 393.5, 109.0], ["M9", 393.5, 113.0], ["M9", 393.5, 117.0], ["M9", 393.5, 121.0], ["M9", 401.5, 109.0], ["M9", 401.5, 113.0], ["M9", 401.5, 117.0], ["M9", 401.5, 121.0], ["M9", 393.5, 149.0], ["M9", 393.5, 153.0], ["M9", 393.5, 157.0], ["M9", 393.5, 161.0], ["M9", 401.5, 149.0], ["M9", 401.5, 153.0], ["M9", 401.5, 157.0], ["M9", 401.5, 161.0], ["M9", 393.5, 189.0], ["M9", 393.5, 193.0], ["M9", 393.5, 197.0], ["M9", 393.5, 201.0], ["M9", 401.5, 189.0], ["M9", 401.5, 193.0], ["M9", 401.5, 197.0], ["M9", 401.5, 201.0], ["M9", 393.5, 229.0], ["M9", 393.5, 233.0], ["M9", 393.5, 237.0], ["M9", 393.5, 241.0], ["M9", 401.5, 229.0], ["M9", 401.5, 233.0], ["M9", 401.5, 237.0], ["M9", 401.5, 241.0], ["M9", 393.5, 269.0], ["M9", 393.5, 273.0], ["M9", 393.5, 277.0], ["M9", 393.5, 281.0], ["M9", 401.5, 269.0], ["M9", 401.5, 273.0], ["M9", 401.5, 277.0], ["M9", 401.5, 281.0], ["M9", 433.5, 29.0], ["M9", 433.5, 33.0], ["M9", 433.5, 37.0], ["M9", 433.5, 41.0], ["M9", 441.5, 29.0], ["M9", 441.5, 33.0], ["M9", 441.5, 37.0], ["M9", 441.5, 41.0], ["M9", 433.5, 69.0], ["M9", 433.5, 73.0], ["M9", 433.5, 77.0], ["M9", 433.5, 81.0], ["M9", 441.5, 69.0], ["M9", 441.5, 73.0], ["M9", 441.5, 77.0], ["M9", 441.5, 81.0], ["M9", 433.5, 109.0], ["M9", 433.5, 113.0], ["M9", 433.5, 117.0], ["M9", 433.5, 121.0], ["M9", 441.5, 109.0], ["M9", 441.5, 113.0], ["M9", 441.5, 117.0], ["M9", 441.5, 121.0], ["M9", 433.5, 149.0], ["M9", 433.5, 153.0], ["M9", 433.5, 157.0], ["M9", 433.5, 161.0], ["M9", 441.5, 149.0], ["M9", 441.5, 153.0], ["M9", 441.5, 157.0], ["M9", 441.5, 161.0], ["M9", 433.5, 189.0], ["M9", 433.5, 193.0], ["M9", 433.5, 197.0], ["M9", 433.5, 201.0], ["M9", 441.5, 189.0], ["M9", 441.5, 193.0], ["M9", 441.5, 197.0], ["M9", 441.5, 201.0], ["M9", 433.5, 229.0], ["M9", 433.5, 233.0], ["M9", 433.5, 237.0], ["M9", 433.5, 241.0], ["M9", 441.5, 229.0], ["M9", 441.5, 233.0], ["M9", 441.5, 237.0], ["M9", 441.5, 241.0], ["M9", 433.5, 269.0], ["M9", 433.5, 273.0], ["M9", 433.5, 277.0], ["M9", 433.5, 281.0], ["M9", 441.5, 269.0], ["M9", 441.5, 273.0], ["M9", 441.5, 277.0], ["M9", 441.5, 281.0], ["M9", 473.5, 29.0], ["M9", 473.5, 33.0], ["M9", 473.5, 37.0], ["M9", 473.5, 41.0], ["M9", 481.5, 29.0], ["M9", 481.5, 33.0], ["M9", 481.5, 37.0], ["M9", 481.5, 41.0], ["M9", 473.5, 69.0], ["M9", 473.5, 73.0], ["M9", 473.5, 77.0], ["M9", 473.5, 81.0], ["M9", 481.5, 69.0], ["M9", 481.5, 73.0], ["M9", 481.5, 77.0], ["M9", 481.5, 81.0], ["M9", 473.5, 109.0], ["M9", 473.5, 113.0], ["M9", 473.5, 117.0], ["M9", 473.5, 121.0], ["M9", 481.5, 109.0], ["M9", 481.5, 113.0], ["M9", 481.5, 117.0], ["M9", 481.5, 121.0], ["M9", 473.5, 149.0], ["M9", 473.5, 153.0], ["M9", 473.5, 157.0], ["M9", 473.5, 161.0], ["M9", 481.5, 149.0], ["M9", 481.5, 153.0], ["M9", 481.5, 157.0], ["M9", 481.5, 161.0], ["M9", 473.5, 189.0], ["M9", 473.5, 193.0], ["M9", 473.5, 197.0], ["M9", 473.5, 201.0], ["M9", 481.5, 189.0], ["M9", 481.5, 193.0], ["M9", 481.5, 197.0], ["M9", 481.5, 201.0], ["M9", 473.5, 229.0], ["M9", 473.5, 233.0], ["M9", 473.5, 237.0], ["M9", 473.5, 241.0], ["M9", 481.5, 229.0], ["M9", 481.5, 233.0], ["M9", 481.5, 237.0], ["M9", 481.5, 241.0], ["M9", 473.5, 269.0], ["M9", 473.5, 273.0], ["M9", 473.5, 277.0], ["M9", 473.5, 281.0], ["M9", 481.5, 269.0], ["M9", 481.5, 273.0], ["M9", 481.5, 277.0], ["M9", 481.5, 281.0], ["M9", 513.5, 29.0], ["M9", 513.5, 33.0], ["M9", 513.5, 37.0], ["M9", 513.5, 41.0], ["M9", 521.5, 29.0], ["M9", 521.5, 33.0], ["M9", 521.5, 37.0], ["M9", 521.5, 41.0], ["M9", 513.5, 69.0], ["M9", 513.5, 73.0], ["M9", 513.5, 77.0], ["M9", 513.5, 81.0], ["M9", 521.5, 69.0], ["M9", 521.5, 73.0], ["M9", 521.5, 77.0], ["M9", 521.5, 81.0], ["M9", 513.5, 109.0], ["M9", 513.5, 113.0], ["M9", 513.5, 117.0], ["M9", 513.5, 121.0], ["M9", 521.5, 109.0], ["M9", 521.5, 113.0], ["M9", 521.5, 117.0], ["M9", 521.5, 121.0], ["M9", 513.5, 149.0], ["M9", 513.5, 153.0], ["M9", 513.5, 157.0], ["M9", 513.5, 161.0], ["M9", 521.5, 149.0], ["M9", 521.5, 153.0], ["M9", 521.5, 157.0], ["M9", 521.5, 161.0], ["M9", 513.5, 189.0], ["M9", 513.5, 193.0], ["M9", 513.5, 197.0], ["M9", 513.5, 201.0], ["M9", 521.5, 189.0], ["M9", 521.5, 193.0], ["M9", 521.5, 197.0], ["M9", 521.5, 201.0], ["M9", 513.5, 229.0], ["M9", 513.5, 233.0], ["M9", 513.5, 237.0], ["M9", 513.5, 241.0], ["M9", 521.5, 229.0], ["M9", 521.5, 233.0], ["M9", 521.5, 237.0], ["M9", 521.5, 241.0], ["M9", 513.5, 269.0], ["M9", 513.5, 273.0], ["M9", 513.5, 277.0], ["M9", 513.5, 281.0], ["M9", 521.5, 269.0], ["M9", 521.5, 273.0], ["M9", 521.5, 277.0], ["M9", 521.5, 281.0], ["M9", 553.5, 29.0], ["M9", 553.5, 33.0], ["M9", 553.5, 37.0], ["M9", 553.5, 41.0], ["M9", 561.5, 29.0], ["M9", 561.5, 33.0], ["M9", 561.5, 37.0], ["M9", 561.5, 41.0], ["M9", 553.5, 69.0], ["M9", 553.5, 73.0], ["M9", 553.5, 77.0], ["M9", 553.5, 81.0], ["M9", 561.5, 69.0], ["M9", 561.5, 73.0], ["M9", 561.5, 77.0], ["M9", 561.5, 81.0], ["M9", 553.5, 109.0], ["M9", 553.5, 113.0], ["M9", 553.5, 117.0], ["M9", 553.5, 121.0], ["M9", 561.5, 109.0], ["M9", 561.5, 113.0], ["M9", 561.5, 117.0], ["M9", 561.5, 121.0], ["M9", 553.5, 149.0], ["M9", 553.5, 153.0], ["M9", 553.5, 157.0], ["M9", 553.5, 161.0], ["M9", 561.5, 149.0], ["M9", 561.5, 153.0], ["M9", 561.5, 157.0], ["M9", 561.5, 161.0], ["M9", 553.5, 189.0], ["M9", 553.5, 193.0], ["M9", 553.5, 197.0], ["M9", 553.5, 201.0], ["M9", 561.5, 189.0], ["M9", 561.5, 193.0], ["M9", 561.5, 197.0], ["M9", 561.5, 201.0], ["M9", 553.5, 229.0], ["M9", 553.5, 233.0], ["M9", 553.5, 237.0], ["M9", 553.5, 241.0], ["M9", 561.5, 229.0], ["M9", 561.5, 233.0], ["M9", 561.5, 237.0], ["M9", 561.5, 241.0], ["M9", 553.5, 269.0], ["M9", 553.5, 273.0], ["M9", 553.5, 277.0], ["M9", 553.5, 281.0], ["M9", 561.5, 269.0], ["M9", 561.5, 273.0], ["M9", 561.5, 277.0], ["M9", 561.5, 281.0], ["M9", 593.5, 29.0], ["M9", 593.5, 33.0], ["M9", 593.5, 37.0], ["M9", 593.5, 41.0], ["M9", 601.5, 29.0], ["M9", 601.5, 33.0], ["M9", 601.5, 37.0], ["M9", 601.5, 41.0], ["M9", 593.5, 69.0], ["M9", 593.5, 73.0], ["M9", 593.5, 77.0], ["M9", 593.5, 81.0], ["M9", 601.5, 69.0], ["M9", 601.5, 73.0], ["M9", 601.5, 77.0], ["M9", 601.5, 81.0], ["M9", 593.5, 109.0], ["M9", 593.5, 113.0], ["M9", 593.5, 117.0], ["M9", 593.5, 121.0], ["M9", 601.5, 109.0], ["M9", 601.5, 113.0], ["M9", 601.5, 117.0], ["M9", 601.5, 121.0], ["M9", 593.5, 149.0], ["M9", 593.5, 153.0], ["M9", 593.5, 157.0], ["M9", 593.5, 161.0], ["M9", 601.5, 149.0], ["M9", 601.5, 153.0], ["M9", 601.5, 157.0], ["M9", 601.5, 161.0], ["M9", 593.5, 189.0], ["M9", 593.5, 193.0], ["M9", 593.5, 197.0], ["M9", 593.5, 201.0], ["M9", 601.5, 189.0], ["M9", 601.5, 193.0], ["M9", 601.5, 197.0], ["M9", 601.5, 201.0], ["M9", 593.5, 229.0], ["M9", 593.5, 233.0], ["M9", 593.5, 237.0], ["M9", 593.5, 241.0], ["M9", 601.5, 229.0], ["M9", 601.5, 233.0], ["M9", 601.5, 237.0], ["M9", 601.5, 241.0], ["M9", 593.5, 269.0], ["M9", 593.5, 273.0], ["M9", 593.5, 277.0], ["M9", 593.5, 281.0], ["M9", 601.5, 269.0], ["M9", 601.5, 273.0], ["M9", 601.5, 277.0], ["M9", 601.5, 281.0]]

# Pipe timing scenes

# Read the fast corner beside the slow one
# Setup is judged at the slow corner and hold at the fast one. The macro has a typical view only,
# which both corners share, with the wider derates that the constraints give it.
foreach lib $::env(FAST_CELL_LIBS) { read_liberty $lib }

# Functional mode at both corners
set_mode func
source flow/mc_pipe/constraints.tcl
define_scene slow -mode func -liberty [concat $::env(CELL_LIBS) $::env(MACRO_LIBS)]
define_scene fast -mode func -liberty [concat $::env(FAST_CELL_LIBS) $::env(MACRO_LIBS)]

# Shift mode at the fast corner
# The flow leaves scan_en free here, because a clock gate whose SE is held at 1 passes no edge in
# this timer, and the flops behind it would go untimed. Sign-off holds it at 1.
read_sdc -mode shift $::env(SHIFT_SDC_FILE)
set_mode shift
unset_case_analysis [get_ports {scan_en test_mode}]
define_scene shift -mode shift -liberty [concat $::env(FAST_CELL_LIBS) $::env(MACRO_LIBS)]
set_mode func

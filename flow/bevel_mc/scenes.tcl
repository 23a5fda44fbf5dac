# bevel_mc timing scenes

# Read the fast corner beside the slow one
foreach lib [concat $::env(FAST_LIB_FILES) $::env(FAST_PIPE_LIB)] {
    read_liberty $lib
}

# Keep to the cells the partition uses, in both corners
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set slow_libs [concat $::env(LIB_FILES) $::env(ADDITIONAL_LIBS)]
set fast_libs [concat $::env(FAST_LIB_FILES) $::env(FAST_PIPE_LIB)]
set ::clock_tree_built 1

# Functional mode against the partition views, at both corners
set_mode func
read_sdc $::env(SDC_FILE)
define_scene slow -mode func -liberty $slow_libs
define_scene fast -mode func -liberty $fast_libs

# Functional mode against the partition budgets, for setup at the slow corner
# The budgets cut the views' arcs at the partition pins, so this mode times no hold there.
read_sdc -mode budget $::env(SDC_FILE)
read_sdc -mode budget $::env(BUDGET_SDC_FILE)
define_scene budget -mode budget -liberty $slow_libs

# Shift mode at the fast corner
# The flow leaves scan_en free here, because a clock gate whose test enable is held at 1 passes no edge in
# this timer and the registers behind it would go untimed. Sign-off holds it at 1. test_mode stays at 1, so
# the raw resets bypass their synchronizers as in scan. The free scan_en would start setup paths that do not
# exist in shift, so only its hold is timed.
read_sdc -mode shift $::env(SHIFT_SDC_FILE)
set_mode shift
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]
define_scene shift -mode shift -liberty $fast_libs

foreach mode {func budget shift} {
    set_mode $mode
    set_propagated_clock [all_clocks]
}
set_mode func

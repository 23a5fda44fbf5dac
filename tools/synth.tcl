# Pipe synthesis

set top $::env(TOP)
set out $::env(OUT_DIR)
file mkdir $out $out/stages

# Libraries, standard cells first because the first file sets the units
foreach lib $::env(SLOW_LIBS) { read_liberty $lib }
foreach lib $::env(MACRO_LIBS) { read_liberty $lib }
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] { read_lef $lef }
set_thread_count $::env(THREADS)

# Keep out cells the layout can't use
# DFFHQx4 has no scan twin, and the scan swap only knows the DFFHQN flops.
set_dont_use $::env(DONT_USE)

# Registers as written, for equivalence and the scan swap
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs rst_n
set_reset_gates -where_needed

# Clock gates in place of hold multiplexers
# The gates come with SE tied low; the scan stage ties SE to scan_en.
set_clock_gating -cells $::env(CLOCK_GATE)

# Sources
read_rtl -top $top {*}$::env(RTL_FILES)
read_sdc -read_dir /opt/signoff $::env(SDC)

# Build
synthesize -effort $::env(EFFORT) -stages $out/stages

# Results
# The hints carry the stages and the gated registers, which the equivalence checker needs.
write_netlist $out/synth.v
file delete -force $out/hints
write_hints $out/hints
write_register_record $out/synth_registers.tsv
report_results > $out/synth_results.txt
report_estimate -path_count 4 > $out/synth_estimate.txt
report_cell_usage > $out/synth_cells.txt
report_checks -path_count 20 -format end > $out/synth_endpoints.txt
report_checks > $out/synth_worst_path.txt

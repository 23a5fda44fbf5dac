# Pipe libraries

# Physical views
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) { read_lef $lef }
foreach lef $::env(MACRO_LEFS) { read_lef $lef }

# Timing views of one corner, the slow one unless a view is written
foreach lib $::env(CELL_LIBS) { read_liberty $lib }
foreach lib $::env(MACRO_LIBS) { read_liberty $lib }

# Keep out cells the layout must not use
set_dont_use $::env(DONT_USE)

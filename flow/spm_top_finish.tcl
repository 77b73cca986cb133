# spm_top final database and DEF, then parasitics and timing as sign-off reads them
source flow/load.tcl
set build $::env(TOP_BUILD)
set final $build/final
file mkdir $final
read_db $build/eco_vt.odb
source scripts/spm_top_report.tcl

# Every row filled, every supply pin on its net
filler_placement $::env(TOP_FILL_CELLS)
global_connect
check_placement -verbose

# Database and DEF before extraction, which drops the router's patches
write_db $final/spm_top.odb
write_def $final/spm_top.def
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $final/spm_top.v

# Parasitics
# The kit has one set of rules. The platform gives M8 and M9 no resistance, so
# they get the extraction rules' values for any report of the grid.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $final/spm_top.spef

# Each corner reads the parasitics itself; read once, the fast corner's hold was off
set ::clock_tree_built 1
read_spef -corner slow $final/spm_top.spef
read_spef -corner fast $final/spm_top.spef
# The constraints are read after the routed parasitics: at_mean_arrival picks
# the port budgets' reference register when the constraints are read, and
# sign-off picks it with the parasitics loaded. Read before them, the budgets
# came from another register, and a port hold miss of 2.1 ps at sign-off
# read +15.1 ps here (closing run 2).
read_sdc $::env(TOP_SDC)

report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 > $build/reports/final_setup_paths.txt
report_checks -path_delay min -corner fast -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 > $build/reports/final_hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/final_electrical.txt
write_lines $build/reports/final.txt [concat [stage_lines] [clock_lines [clock_sinks]]]

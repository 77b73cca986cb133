# Final database and DEF, then parasitics and the sign-off view of timing
source flow/load.tcl
set_thread_count $::env(BACK_END_THREADS)
read_db $::env(ROUTED_ODB)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set final $::env(OUT)/final

# Every row filled, every supply pin on its net. The rules are given again,
# since a master swapped by odb loses its supply connections and this session
# has no rules of its own. Global connection skips dont_touch cells, such as
# the pass-through's port buffers, so their flag is cleared around it.
filler_placement $::env(FILL_CELLS)
set untouchable {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    lappend untouchable $inst
  }
}
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
foreach inst $untouchable {
  $inst setDoNotTouch 1
}
check_placement -verbose

# Database and DEF before extraction, which drops the router's patches
write_db $final/$::env(DESIGN).odb
write_def $final/$::env(DESIGN).def
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $final/$::env(DESIGN).v

# Parasitics: the kit has one set of rules, read for each corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $final/$::env(DESIGN).spef
read_spef -corner slow $final/$::env(DESIGN).spef
read_spef -corner fast $final/$::env(DESIGN).spef

set ::env(STAGE_NAME) final
source flow/report_stage.tcl

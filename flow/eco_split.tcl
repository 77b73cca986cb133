# Second fix round on the fixed database: nets whose far loads stay over the
# slew limit get a buffer placed by their loads, then hold is repaired again
source flow/load.tcl
source flow/eco_common.tcl
set_thread_count $::env(BACK_END_THREADS)
read_db $::env(OUT)/eco.odb
set ::clock_tree_built 1
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use [get_lib_cells $::env(ECO_DONT_USE)]
set block [ord::get_db_block]
set reports $::env(REPORTS)

# The constraints are read after the routed parasitics: at_mean_arrival picks
# the port budgets' reference register when the constraints are read, and
# sign-off picks it with the parasitics loaded. Read before them, the budgets
# came from another register, and a port hold miss of 2.1 ps at sign-off
# read +15.1 ps here (closing run 2).
read_spef -corner slow $::env(OUT)/eco.spef
read_spef -corner fast $::env(OUT)/eco.spef
read_sdc $::env(FLOW_SDC)
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
set_max_transition $::env(ECO_MAX_TRANSITION_PS) [current_design]
report_check_types -max_slew -max_capacitance -violators > $reports/eco_split_electrical_before.txt

proc pin_xy {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}

remove_fillers
set before [eco_net_signatures]
set masters [eco_masters]
eco_repair_layers
global_route -start_incremental

# Loads over the limit, by net. Tie cells' nets are constants and stay.
set late {}
set file [open $reports/eco_split_electrical_before.txt]
foreach line [split [read $file] "\n"] {
  if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} continue
  set pin [get_pins -quiet $name]
  if {![llength $pin] || [get_property $pin direction] ne "input"} continue
  set net [get_nets -quiet -of_objects $pin]
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {![llength $driver]} continue
  if {[regexp {^TIE} [get_property [get_cells -of_objects $driver] ref_name]]} continue
  dict lappend late [get_full_name $net] $pin
}
close $file

# One buffer a net. The router's extraction reads these long nets at up to
# twice the estimate's capacitance, so the buffer is placed from the layout
# rather than by repair_design: halfway to a single load, at the centre of
# several.
set split 0
dict for {net_name pins} $late {
  set net [get_nets $net_name]
  set driver [get_pins -of_objects $net -filter "direction == output"]
  lassign [pin_xy $driver] driver_x driver_y
  set sum_x 0
  set sum_y 0
  foreach pin $pins {
    lassign [pin_xy $pin] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set load_x [expr {$sum_x / [llength $pins]}]
  set load_y [expr {$sum_y / [llength $pins]}]
  if {[llength $pins] == 1} {
    set load_x [expr {($driver_x + $load_x) / 2}]
    set load_y [expr {($driver_y + $load_y) / 2}]
  }
  set cell [expr {[llength $pins] > 4 ? $::env(ECO_SPLIT_CELL_MANY) : $::env(ECO_SPLIT_CELL)}]
  insert_buffer -net $net_name -load_pins $pins -buffer_cell [lindex [get_lib_cells */$cell] 0] \
    -location [list [ord::dbu_to_microns $load_x] [ord::dbu_to_microns $load_y]] \
    -buffer_name split_$split -net_name split_net_$split
  puts [format "eco split: %s, %d loads, buffer at (%.1f, %.1f)" $net_name [llength $pins] \
    [ord::dbu_to_microns $load_x] [ord::dbu_to_microns $load_y]]
  incr split
}
puts "eco split: $split nets split"

# Hold again, with the delay cells
unset_dont_use [get_lib_cells $::env(ECO_FREE_CELLS)]
if {[catch {repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN_PS) -skip_buffer_removal -max_utilization 85 \
  -max_buffer_percent $::env(ECO_HOLD_BUFFER_PERCENT)} message]} {
  puts "eco split: hold repair stopped: $message"
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Only new cells move
eco_legalize $masters
check_placement -verbose

set changed [eco_changed_nets $before]
eco_destroy_wires $changed
puts "eco split: [expr {[llength [$block getInsts]] - [dict size $masters]}] cells added, [llength $changed] nets to route again"
global_route -end_incremental -congestion_report_file $reports/eco_split_congestion.rpt
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

if {[llength $changed] > 0} {
  eco_detailed_route eco_split
}

eco_finish eco_split

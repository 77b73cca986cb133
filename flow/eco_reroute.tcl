# Route of a fix stage's repaired database from its guides, in a session of
# its own. Every signal net's wires are taken out and the router lays them all
# anew from the guides, as the stage's first detailed route did; fill goes in
# first, as there. flow/fix_stage.sh runs this when the fix stage's own route
# stopped on a pin without an access point (eco_detailed_route in
# flow/eco_common.tcl). FIX_STAGE names the stage.
source flow/load.tcl
source flow/eco_common.tcl
set_thread_count $::env(BACK_END_THREADS)
set stage $::env(FIX_STAGE)
read_db $::env(OUT)/${stage}_repaired.odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]

set destroyed 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
puts "$stage reroute: wires of $destroyed nets taken out, routing every net from its guides"

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
detailed_route -output_drc $::env(REPORTS)/${stage}_drc.rpt -drc_report_iter_step 5 -verbose 1 {*}$::env(DETAIL_ROUTE_ARGS)
eco_route_violations $stage

eco_finish $stage

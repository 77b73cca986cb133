# Threshold-voltage swaps on a routed database: each cell listed in ECO_VT_LIST
# takes its new master in place. The stage stops if a listed instance is
# missing, has another master than the list says, or if the new master's size
# or pins differ, since then wires would have to change. It then times the
# result on the input's parasitics (the swap leaves every wire as it is) and
# stops if any pin is over its slew limit.
source flow/load.tcl
set_thread_count $::env(BACK_END_THREADS)
read_db $::env(ECO_VT_INPUT)
set db [ord::get_db]
set block [ord::get_db_block]
set reports $::env(REPORTS)

set swaps {}
set file [open $::env(ECO_VT_LIST)]
while {[gets $file line] >= 0} {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} continue
  if {[llength $line] != 4} {
    error "eco_vt: cannot read line '$line' of $::env(ECO_VT_LIST)"
  }
  lappend swaps $line
}
close $file

proc pin_names {master} {
  lsort [lmap term [$master getMTerms] {$term getName}]
}

set ::clock_tree_built 1
read_spef -corner slow $::env(ECO_VT_SPEF)
read_spef -corner fast $::env(ECO_VT_SPEF)
read_sdc $::env(FLOW_SDC)
puts "eco_vt: before the swaps"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

foreach swap $swaps {
  lassign $swap name old new item
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco_vt: instance $name not found"
  }
  set now [[$inst getMaster] getName]
  if {$now ne $old} {
    error "eco_vt: $name is a $now, the list expects $old"
  }
  set from [$inst getMaster]
  set to [$db findMaster $new]
  if {$to eq "NULL"} {
    error "eco_vt: master $new not found"
  }
  if {[$from getWidth] != [$to getWidth] || [$from getHeight] != [$to getHeight]
      || [pin_names $from] ne [pin_names $to]} {
    error "eco_vt: $new differs from $old in size or pins"
  }
  # Clock arrival at the cell's output's loads, for the record
  set out [lindex [get_pins -of_objects [get_cells $name] -filter "direction==output"] 0]
  set loads [get_pins -of_objects [get_nets -of_objects $out] -filter "direction==input"]
  set before [get_property $out slew_max_rise]
  $inst swapMaster $to
  puts [format "eco_vt: %s %s -> %s (%s); output slew at SS %.1f -> %.1f ps" $name $old $new $item \
    $before [get_property $out slew_max_rise]]
}

puts "eco_vt: after the swaps"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -violators > $reports/eco_vt_electrical.txt
set file [open $reports/eco_vt_electrical.txt]
set text [read $file]
close $file
if {[string match "*VIOLATED*" $text]} {
  puts $text
  error "eco_vt: pins over their slew or capacitance limit remain"
}
write_db $::env(OUT)/eco_vt.odb
puts "eco_vt: [llength $swaps] cells swapped, no wire changed"

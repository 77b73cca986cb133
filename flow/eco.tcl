# Fix on the routed database, for either level: electrical, setup and hold
# repair on the extracted parasitics, then only the nets that changed are
# routed again
source flow/load.tcl
source flow/eco_common.tcl
set_thread_count $::env(BACK_END_THREADS)
read_db $::env(OUT)/droute.odb
set ::clock_tree_built 1
# ECO_SDC_AFTER_SPEF = 1 reads the constraints after the routed parasitics:
# at_mean_arrival picks the port budgets' reference register when the
# constraints are read, and sign-off picks it with the parasitics loaded.
# Read before them, the top's budgets came from another register, and a port
# hold miss of 2.1 ps at sign-off read +15.1 ps in the flow (closing run 2).
# The top sets it; the tile keeps the earlier order until its next rebuild,
# so that its signed-off result stays as it is (with the new order its fix
# stage moved one slew driver fewer to SLVT and read hold 11.0 ps, not 12.8).
set sdc_after_spef [expr {[info exists ::env(ECO_SDC_AFTER_SPEF)] && $::env(ECO_SDC_AFTER_SPEF)}]
if {!$sdc_after_spef} {
  read_sdc $::env(FLOW_SDC)
}
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use [get_lib_cells $::env(ECO_DONT_USE)]
set block [ord::get_db_block]
set reports $::env(REPORTS)

# Parasitics of the routed wires, from the routing session
read_spef -corner slow $::env(OUT)/droute.spef
read_spef -corner fast $::env(OUT)/droute.spef
if {$sdc_after_spef} {
  read_sdc $::env(FLOW_SDC)
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -violators > $reports/eco_electrical_before.txt

# Fixed buffers kept from repair until now (the tile's pass-through) may be
# resized here, and are fixed again after legalization
set held {}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch] && [$inst getPlacementStatus] eq "FIRM"} {
    $inst setDoNotTouch 0
    $inst setPlacementStatus PLACED
    lappend held $inst
  }
}

remove_fillers
set before [eco_net_signatures]
set masters [eco_masters]

# Repair with the router's incremental mode open
eco_repair_layers
# The incremental router takes the wires off every net whose cells it sees
# change, swapped ones too, so a fix by swaps alone does not open it
set footprint_only [expr {[info exists ::env(ECO_MATCH_FOOTPRINT)] && $::env(ECO_MATCH_FOOTPRINT) eq "1"}]
if {!$footprint_only} {
  global_route -start_incremental
}

# Margins are smaller than before routing, since these parasitics are the
# extracted ones and each changed net costs a new route
if {$::env(ECO_MAX_TRANSITION_PS) ne ""} {
  set_max_transition $::env(ECO_MAX_TRANSITION_PS) [current_design]
}
# With ECO_MATCH_FOOTPRINT=1 the fix only moves cells to SLVT, which keeps their
# layout, so that no wire has to be laid again: the drivers of pins over the slew
# limit, and the cells of paths short of the setup margin, a few rounds
proc to_slvt {inst {flops 0}} {
  set master [get_property [get_cells $inst] ref_name]
  # A faster flop shortens the hold of its scan path (tile run 3: 11.3 to 3.0 ps)
  if {!$flops && [regexp {^(SDF|DFF|ICG|DHL|DLL)} $master]} {
    return 0
  }
  if {![regsub {_ASAP7_75t_(L|R)$} $master {_ASAP7_75t_SL} faster]} {
    return 0
  }
  replace_cell [get_cells $inst] [lindex [get_lib_cells $faster] 0]
  return 1
}


# Cells of paths short of the setup margin go to SLVT, a few rounds; this keeps
# their layout, so no wire is laid again
proc setup_by_slvt {} {
  set margin [expr {$::env(ECO_SETUP_MARGIN_PS) eq "" ? 0.0 : $::env(ECO_SETUP_MARGIN_PS)}]
  set swapped 0
  for {set round 0} {$round < 6} {incr round} {
    set paths [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 -slack_max $margin]
    if {![llength $paths]} break
    set count 0
    foreach path $paths {
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] ne "output"} continue
        set cell [get_cells -quiet -of_objects $pin]
        if {[llength $cell] && ![get_property $cell is_hierarchical]} {
          incr count [to_slvt [get_full_name $cell]]
        }
      }
    }
    puts "eco: setup round $round, [llength $paths] paths under the margin, $count cells moved to SLVT"
    if {$count == 0} break
    incr swapped $count
  }
  return $swapped
}

# Drivers of pins over the slew or capacitance limit get a stronger cell of the
# same function and threshold voltage. The net keeps its wires, so its routed
# parasitics still hold when the new size is judged; a buffer, by contrast,
# makes nets that have no parasitics until they are routed. Tie cells (constant
# nets), tile pins and ports are left alone.
proc upsize_drivers {} {
  set reports $::env(REPORTS)
  set resized 0
  for {set round 0} {$round < 4} {incr round} {
    report_check_types -max_slew -max_capacitance -violators > $reports/eco_upsize_$round.txt
    set file [open $reports/eco_upsize_$round.txt]
    set drivers {}
    foreach line [split [read $file] "\n"] {
      if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} continue
      set pin [get_pins -quiet $name]
      if {![llength $pin]} continue
      set net [get_nets -quiet -of_objects $pin]
      if {![llength $net]} continue
      foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
        set cell [get_cells -of_objects $driver]
        if {[get_property $cell is_hierarchical]} continue
        dict set drivers [get_full_name $cell] 1
      }
    }
    close $file
    set count 0
    foreach name [dict keys $drivers] {
      set cell [get_cells $name]
      set master [get_property $cell ref_name]
      if {[regexp {^TIE} $master]} continue
      # One family shares the name up to the drive strength: BUFx2, BUFx4f, BUFx12
      if {![regexp {^(.*?)x[0-9]+(p[0-9]+)?f?_ASAP7_75t_(L|R|SL)$} $master -> family - vt]} continue
      set lib_cell [lindex [get_lib_cells */$master] 0]
      set area [get_property $lib_cell area]
      set best ""
      set best_area 0
      foreach equiv [get_lib_cells -quiet */${family}x*_ASAP7_75t_$vt] {
        set equiv_name [get_name $equiv]
        if {![regexp "^${family}x\\d" $equiv_name]} continue
        set barred 0
        foreach pattern $::env(ECO_DONT_USE) {
          if {[string match $pattern $equiv_name]} { set barred 1 }
        }
        if {$barred} continue
        set equiv_area [get_property $equiv area]
        # The next size up
        if {$equiv_area > $area && ($best eq "" || $equiv_area < $best_area)} {
          set best $equiv
          set best_area $equiv_area
        }
      }
      if {$best ne ""} {
        replace_cell $cell $best
        incr count
      }
    }
    puts "eco: upsizing round $round, [dict size $drivers] drivers over the limits, $count resized"
    incr resized $count
    if {$count == 0} break
  }
  return $resized
}

if {$footprint_only} {
  set swapped 0
  report_check_types -max_slew -violators > $reports/eco_slew_violators.txt
  set file [open $reports/eco_slew_violators.txt]
  foreach line [split [read $file] "\n"] {
    if {![regexp {^(\S+)/(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> inst pin]} continue
    set net [get_nets -quiet -of_objects [get_pins $inst/$pin]]
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver]} {
      # A flop that drives the pin is kept in SLVT only if hold keeps its margin
      set cell [get_cells -of_objects $driver]
      set master [get_property $cell ref_name]
      if {[to_slvt [get_full_name $cell] 1]} {
        if {[regexp {^(SDF|DFF)} $master] && [sta::worst_slack -min] < $::env(ECO_HOLD_MARGIN_PS)} {
          replace_cell $cell [lindex [get_lib_cells $master] 0]
        } else {
          incr swapped
        }
      }
    }
  }
  close $file
  puts "eco: $swapped slew drivers moved to SLVT"

  incr swapped [setup_by_slvt]
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
} else {
  # Slew and capacitance by resizing first; repair_design then buffers what is
  # left. Its new nets are judged without wires (EST-0027), so the delay cells
  # stay barred until hold repair: top run 3 put an HB1xp67 on a 95 um net
  # here, 153 ps, which cost 42 ps of setup.
  puts "eco: [upsize_drivers] drivers resized for slew and capacitance"
  repair_design
  if {$::env(ECO_FREE_CELLS) ne ""} {
    unset_dont_use [get_lib_cells $::env(ECO_FREE_CELLS)]
  }
  if {[catch {repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN_PS) -skip_buffer_removal -max_utilization 85 \
    -max_buffer_percent $::env(ECO_HOLD_BUFFER_PERCENT)} message]} {
    puts "eco: hold repair stopped: $message"
  }
  if {$::env(ECO_FREE_CELLS) ne ""} {
    set_dont_use [get_lib_cells $::env(ECO_FREE_CELLS)]
  }
  # Setup last, by threshold voltage only, so that no further net changes
  puts "eco: [setup_by_slvt] cells moved to SLVT for setup"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
}

eco_legalize $masters
foreach inst $held {
  $inst setPlacementStatus FIRM
  $inst setDoNotTouch 1
}
check_placement -verbose

# Wires of changed nets are taken out, so that the router lays them anew
set changed [eco_changed_nets $before]
eco_destroy_wires $changed
puts "eco: [expr {[llength [$block getInsts]] - [dict size $masters]}] cells added, [llength $changed] nets to route again"
if {!$footprint_only} {
  global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt
}
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Nothing is routed when no net changed
if {[llength $changed] == 0} {
  puts "eco: no net changed, the routing stays as it is"
} else {
  eco_detailed_route eco
}

eco_finish eco

# Shared part of the fix stages on a routed database (eco.tcl at either level,
# eco_split.tcl at the top): the connection signatures that find the changed
# nets, the router's incremental mode, legalization of new and resized cells
# only, the new route of the changed nets, and the end of the stage.
# Each procedure takes the stage's name, which prefixes its log lines and
# names its reports.

# Connections of every net, to find the nets that a repair changes
proc eco_net_signatures {} {
  set signatures {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      # A change of threshold voltage keeps the layout, so the name goes without it
      set footprint [regsub {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] {}]
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName] $footprint [$inst getLocation] [$inst getOrient]"
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}

# Master of every instance, to find the new and resized cells
proc eco_masters {} {
  set masters {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}

# Routing layers for the repair. The top's global router needs a layer without
# capacity above its last one, as in its own stage.
proc eco_repair_layers {} {
  set grt_top_layer $::env(ECO_GRT_MAX_LAYER)
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$grt_top_layer \
    -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTE_LAYER_ADJUSTMENT)
  if {$grt_top_layer ne $::env(MAX_ROUTING_LAYER)} {
    set_global_routing_layer_adjustment $grt_top_layer 1.0
  }
}

# Only new and resized cells move in legalization. Every other cell is
# locked, since a moved neighbour would take its nets' wires with it.
proc eco_legalize {masters} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name]
        && [dict get $masters $name] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# Wires of the named nets are taken out, so that the router lays them anew
proc eco_destroy_wires {names} {
  foreach name $names {
    set net [[ord::get_db_block] findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}

# Names of the nets whose connections differ from the signatures given
proc eco_changed_nets {before} {
  set changed {}
  dict for {name pins} [eco_net_signatures] {
    if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
      lappend changed $name
    }
  }
  return $changed
}

# Detailed route of the nets without wires. The repaired database is written
# first. The router can stop on a pin without an access point (DRT-1231). In
# closing run 3 the top's fix stage stopped so on a flop's D pin beside a
# scan-enable net that the repair had buffered. Routing that pin's net, its
# neighbours and 2,581 nets around the repair again stopped on the same pin,
# and each retry in the same session began 3,673 violations worse. So the
# stage writes the pins to STAGE_reroute.txt and stops, and flow/fix_stage.sh
# routes the repaired database again from its guides in a new session
# (flow/eco_reroute.tcl). Any violation left fails the stage.
proc eco_detailed_route {stage} {
  set reports $::env(REPORTS)
  write_db $::env(OUT)/${stage}_repaired.odb
  # A stage named in ECO_ROUTE_FROM_GUIDES leaves its route to a session of its
  # own that lays every net anew from the guides (flow/fix_stage.sh)
  if {[info exists ::env(ECO_ROUTE_FROM_GUIDES)] && $stage in $::env(ECO_ROUTE_FROM_GUIDES)} {
    set marker [open $::env(OUT)/${stage}_reroute.txt w]
    puts $marker "ECO_ROUTE_FROM_GUIDES names $stage"
    close $marker
    puts "$stage: repaired database written, its route follows from the guides in a new session"
    exit 0
  }
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc $reports/${stage}_drc.rpt -verbose 1 {*}$::env(DETAIL_ROUTE_ARGS)} message]
  set lines [utl::teeStringEnd]
  if {$failed} {
    set pins [lsort -unique [regexp -all -inline {Pin \S+ does not have access point} $lines]]
    if {[llength $pins]} {
      set marker [open $::env(OUT)/${stage}_reroute.txt w]
      puts $marker [join $pins "\n"]
      close $marker
    }
    error "$stage: detailed route failed: $message"
  }
  eco_route_violations $stage
}

# Violations in the router's report fail the stage
proc eco_route_violations {stage} {
  set drc [open $::env(REPORTS)/${stage}_drc.rpt]
  set violations [regexp -all -line {^violation type} [read $drc]]
  close $drc
  if {$violations > 0} {
    error "$stage: $violations routing violations left, see $::env(REPORTS)/${stage}_drc.rpt"
  }
}

# A connected net without wires fails the stage; then fill, supplies, checks,
# the database, and the figures on the new wires from a fresh extraction
proc eco_finish {stage} {
  set block [ord::get_db_block]
  set reports $::env(REPORTS)
  set unrouted 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
      incr unrouted
    }
  }
  if {$unrouted > 0} {
    error "$stage: $unrouted connected nets have no wires"
  }

  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement -verbose
  check_antennas -report_file $reports/${stage}_antennas.txt
  write_db $::env(OUT)/${stage}.odb

  # Figures on the new wires, after the database is written
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $::env(OUT)/${stage}.spef
  read_spef -corner slow $::env(OUT)/${stage}.spef
  read_spef -corner fast $::env(OUT)/${stage}.spef
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_check_types -max_slew -max_capacitance -violators > $reports/${stage}_electrical_after.txt
}

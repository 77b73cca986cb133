# Holds the placed spm_top to its floorplan and scan targets; exits non-zero on any miss
read_db $::env(TOP_ODB)
set block [ord::get_db_block]
set failures 0

proc check {ok message} {
  if {$ok} {
    puts "pass: $message"
  } else {
    puts "FAIL: $message"
    incr ::failures
  }
}

proc um {value} {
  return [ord::dbu_to_microns $value]
}

# Tiles
set die [$block getDieArea]
set tiles {}
for {set index 0} {$index < 8} {incr index} {
  set inst [$block findInst u_tile$index]
  if {$inst eq "NULL"} {
    check 0 "u_tile$index exists"
    continue
  }
  dict set tiles $index [$inst getBBox]
  set orient [$inst getOrient]
  set wanted [expr {$index < 4 ? "R0" : "MX"}]
  check [expr {$orient eq $wanted}] "u_tile$index is in $wanted ($orient)"
}
if {[dict size $tiles] != 8} {
  puts "spm_top check: $failures failures"
  exit 1
}

# Strips, column gaps and the channel
set west [um [expr {[[dict get $tiles 0] xMin] - [$die xMin]}]]
set east [um [expr {[$die xMax] - [[dict get $tiles 3] xMax]}]]
set south [um [expr {[[dict get $tiles 0] yMin] - [$die yMin]}]]
set north [um [expr {[$die yMax] - [[dict get $tiles 4] yMax]}]]
check [expr {$west >= 16.0}] [format "west strip %.3f um, at least 16" $west]
check [expr {$east >= 16.0}] [format "east strip %.3f um, at least 16" $east]
check [expr {$south >= 14.0}] [format "south strip %.3f um, at least 14 for taps" $south]
check [expr {$north >= 14.0}] [format "north strip %.3f um, at least 14 for taps" $north]
for {set column 0} {$column < 4} {incr column} {
  set lower [dict get $tiles $column]
  set upper [dict get $tiles [expr {$column + 4}]]
  check [expr {[$lower xMin] == [$upper xMin] && [$upper yMin] > [$lower yMax]}] "u_tile[expr {$column + 4}] stands over u_tile$column"
  set channel [um [expr {[$upper yMin] - [$lower yMax]}]]
  check [expr {$channel > 0 && $channel <= 10.0}] [format "channel over column %d is %.3f um, at most 10" $column $channel]
  if {$column > 0} {
    foreach row {0 4} {
      set left [dict get $tiles [expr {$row + $column - 1}]]
      set right [dict get $tiles [expr {$row + $column}]]
      set gap [um [expr {[$right xMin] - [$left xMax]}]]
      check [expr {$gap > 0 && $gap <= 10.0}] [format "gap between u_tile%d and u_tile%d is %.3f um, at most 10" \
        [expr {$row + $column - 1}] [expr {$row + $column}] $gap]
    }
  }
}

# No rows in the column gaps
set gap_rows 0
foreach row [$block getRows] {
  set box [$row getBBox]
  for {set column 1} {$column < 4} {incr column} {
    set left [dict get $tiles [expr {$column - 1}]]
    set right [dict get $tiles $column]
    if {[$box xMin] < [$right xMin] && [$box xMax] > [$left xMax] && [$box yMin] >= [$left yMin] && [$box yMax] <= [$left yMax]} {
      incr gap_rows
    }
  }
}
check [expr {$gap_rows == 0}] "no rows in the column gaps ($gap_rows found)"

# Pin sides
proc side {bterm} {
  set die [[ord::get_db_block] getDieArea]
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[$box xMin] <= [$die xMin]} { return west }
      if {[$box xMax] >= [$die xMax]} { return east }
      if {[$box yMin] <= [$die yMin]} { return south }
      if {[$box yMax] >= [$die yMax]} { return north }
    }
  }
  return none
}

set rules {
  seg_* west
  core_clk west
  scan_clk* south
  cand_* east
  ahb_* south
  core_rst_n south
  test_mode south
  scan_en south
  scan_in* south
  scan_out* south
}
set misplaced {}
set counted 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set wanted ""
  foreach {pattern edge} $rules {
    if {[string match $pattern $name]} {
      set wanted $edge
      break
    }
  }
  incr counted
  if {$wanted eq "" || [side $bterm] ne $wanted} {
    lappend misplaced "$name ([side $bterm], wanted [expr {$wanted eq "" ? "a rule" : $wanted}])"
  }
}
check [expr {[llength $misplaced] == 0}] "$counted ports on their edges [lrange $misplaced 0 9]"

# Routing layers
set max_layer ""
set settings [open flow/top.mk]
foreach line [split [read $settings] "\n"] {
  regexp {^TOP_MAX_ROUTING_LAYER\s*:?=\s*(\S+)} $line -> max_layer
}
close $settings
check [expr {$max_layer eq "M7"}] "top routing layer setting is M7 ($max_layer)"
set top_level [[[ord::get_db_tech] findLayer M7] getRoutingLevel]
set high 0
set across 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  foreach bterm [$net getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
          incr high
        }
      }
    }
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
   while {[$paths getNextShape $path_shape]} {
    set shape [$path_shape cget -shape]
    if {[$shape isVia]} continue
    set box [$shape getBox]
    set layer [$shape getTechLayer]
    if {[$layer getRoutingLevel] > $top_level} {
      incr high
    }
    if {[$layer getName] eq "M7" && [$box dx] > [$box dy]} {
      dict for {index tile} $tiles {
        if {[$box xMin] < [$tile xMax] && [$box xMax] > [$tile xMin] && [$box yMin] < [$tile yMax] && [$box yMax] > [$tile yMin]} {
          incr across
        }
      }
    }
   }
  }
}
check [expr {$high == 0}] "no signal pin or wire above M7 ($high found)"
check [expr {$across == 0}] "no horizontal M7 signal wire over a tile ($across found)"

# Clock muxes of the tile pairs in the channel between their tiles
proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc clock_mux {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set inst [driver $net]
    if {$inst eq "NULL"} {
      return NULL
    }
    if {[string match *clk_out_cell [$inst getName]]} {
      return $inst
    }
    set next NULL
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [[$input getMTerm] getSigType] in {CLOCK SIGNAL} && [string match *CLK* [[$input getMTerm] getName]] || [[$input getMTerm] getName] eq "A"} {
        set next [$input getNet]
      }
    }
    set net $next
  }
  return NULL
}

proc scan_phase {mux} {
  # the scan port that reaches the mux through its test input
  foreach iterm [$mux getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]
    for {set depth 0} {$depth < 4 && $net ne "NULL"} {incr depth} {
      foreach bterm [$net getBTerms] {
        if {[regexp {^scan_clk(\d)$} [$bterm getName] -> phase]} {
          return $phase
        }
      }
      set inst [driver $net]
      if {$inst eq "NULL"} break
      set next NULL
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          foreach bterm [[$input getNet] getBTerms] {
            if {[string match scan_clk* [$bterm getName]]} {
              set next [$input getNet]
            }
          }
          if {$next eq "NULL"} {
            set next [$input getNet]
          }
        }
      }
      set net $next
    }
  }
  return ""
}

for {set column 0} {$column < 4} {incr column} {
  set mux [clock_mux [$block findITerm u_tile$column/clk]]
  if {$mux eq "NULL"} {
    check 0 "a clock mux drives u_tile$column"
    continue
  }
  set box [$mux getBBox]
  set lower [dict get $tiles $column]
  set upper [dict get $tiles [expr {$column + 4}]]
  set inside [expr {[$box yMin] >= [$lower yMax] && [$box yMax] <= [$upper yMin] && [$box xMin] >= [$lower xMin] && [$box xMax] <= [$lower xMax]}]
  check $inside "clock mux [$mux getName] lies in the channel between u_tile$column and u_tile[expr {$column + 4}]"
  set other [clock_mux [$block findITerm u_tile[expr {$column + 4}]/clk]]
  check [expr {$other ne "NULL" && [$other getName] eq [$mux getName]}] "u_tile$column and u_tile[expr {$column + 4}] share one mux"
}

# Chains of the top's own registers
set tile_length ""
if {[info exists ::env(TILE_CHAIN_LENGTH)]} {
  set tile_length $::env(TILE_CHAIN_LENGTH)
} elseif {[info exists ::env(TILE_CHAIN_REPORT)] && [file exists $::env(TILE_CHAIN_REPORT)]} {
  set report [open $::env(TILE_CHAIN_REPORT)]
  foreach line [split [read $report] "\n"] {
    if {[regexp {^\s*0\s+(\d+)} $line -> length]} {
      set tile_length $length
    }
  }
  close $report
}
check [expr {$tile_length ne ""}] "tile chain length known ($tile_length)"

# The next scan flop or port on a chain net, through the buffers and inverters that
# repair may have put on it
proc chain_step {net} {
  set flops {}
  set ports {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach bterm [$net getBTerms] {
      lappend ports [$bterm getName]
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend flops $inst
      } elseif {[regexp {^(BUF|INV|HB)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  if {[llength $flops] > 1} {
    error "a chain net reaches [llength $flops] scan inputs"
  }
  return [list [lindex $flops 0] $ports]
}

set phase_cache {}
set top_lengths {}
for {set chain 32} {$chain < 38} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set last ""
  set phases {}
  set ends_out 0
  while {$length < 100000} {
    lassign [chain_step $net] next ports
    if {$next eq ""} {
      set ends_out [expr {"scan_out\[$chain\]" in $ports}]
      break
    }
    incr length
    set last [$next getName]
    set clock_net [[$next findITerm CLK] getNet]
    if {![dict exists $phase_cache $clock_net]} {
      set mux [clock_mux [$next findITerm CLK]]
      dict set phase_cache $clock_net [expr {$mux eq "NULL" ? "none" : [scan_phase $mux]}]
    }
    dict set phases [dict get $phase_cache $clock_net] 1
    set net [[$next findITerm QN] getNet]
  }
  check [expr {$ends_out && $length > 0}] "chain $chain runs from scan_in\[$chain\] to scan_out\[$chain\] through $length flops"
  check [expr {[dict keys $phases] eq "0"}] "chain $chain stays in phase group 0 ([dict keys $phases])"
  check [expr {![string match *stage1_reg $last]}] "chain $chain does not end on a synchronizer's first stage ($last)"
  lappend top_lengths $length
}

# Every chain of the block, the tiles' and the top's, within 10% of each other
if {$tile_length ne ""} {
  set all [list $tile_length {*}$top_lengths]
  set longest [tcl::mathfunc::max {*}$all]
  set shortest [tcl::mathfunc::min {*}$all]
  check [expr {$shortest > 0 && $longest <= 1.1 * $shortest}] \
    "chains of $shortest to $longest flops (tiles $tile_length, top [join $top_lengths {, }]) within 10% of each other"
}

puts "spm_top check: $failures failures"
exit [expr {$failures > 0}]

# Scan chain structure of spm_tile or spm_top: path, length, phase group and end of every chain
set failures 0

proc check {ok message} {
  if {$ok} {
    puts "pass: $message"
  } else {
    puts "FAIL: $message"
    incr ::failures
  }
}

proc without {names} {
  if {[llength $names] == 0} {
    return ""
  }
  return " ([llength $names] without, such as [lrange $names 0 2])"
}

proc finish {} {
  puts "scan chains: $::failures failures"
  exit [expr {$::failures > 0}]
}

foreach name {SCAN_ODB SCAN_LIBS} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    check 0 "$name is set"
    finish
  }
}
if {![file exists $::env(SCAN_ODB)]} {
  check 0 "database $::env(SCAN_ODB) exists"
  finish
}
suppress_message STA 1212
foreach lib $::env(SCAN_LIBS) {
  read_liberty $lib
}
read_db $::env(SCAN_ODB)
set block [ord::get_db_block]
set level [$block getName]
puts "scan chains of $level from $::env(SCAN_ODB)"

# Chain elements on one net: the next scan input, a tile's scan input or a scan output,
# through the buffers and inverters that repair may have put on it
proc chain_step {net} {
  set found {}
  set queue [list [list $net 0]]
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry net parity
    if {[dict exists $seen $net]} continue
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      if {[regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> index] && [$bterm getIoType] eq "OUTPUT"} {
        lappend found [list port $index $parity]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set pin [[$iterm getMTerm] getName]
      if {[$master isBlock]} {
        if {[regexp {^scan_in\[(\d+)\]$} $pin -> index]} {
          lappend found [list block [list $inst $index] $parity]
        }
      } elseif {$pin eq "SI"} {
        lappend found [list flop $inst $parity]
      } elseif {[regexp {^(BUF|HB|INV|CKINV)} [$master getName]]} {
        set inverts [regexp {^(INV|CKINV)} [$master getName]]
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [list [$output getNet] [expr {$parity ^ $inverts}]]
          }
        }
      }
    }
  }
  return $found
}

# One chain from scan_in[index] of a block. Tiles on the way are taken from the traces
# of the tile's own database, in tile_chains.
proc trace_chain {block index tile_chains} {
  set chain [dict create length 0 parity 0 end "" flops {} items {} sinks {} tiles {} error ""]
  set bterm [$block findBTerm "scan_in\[$index\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    dict set chain error "scan_in\[$index\] is missing or unconnected"
    return $chain
  }
  set net [$bterm getNet]
  set visited {}
  while 1 {
    set found [chain_step $net]
    set where "after [dict get $chain length] flops"
    if {[dict exists $chain last_name]} {
      append where " ([dict get $chain last_name])"
    }
    if {[llength $found] == 0} {
      dict set chain error "cut $where: the net reaches no scan input or scan_out"
      return $chain
    }
    if {[llength $found] > 1} {
      dict set chain error "forks $where into [llength $found] scan inputs or outputs"
      return $chain
    }
    lassign [lindex $found 0] kind item inverts
    dict set chain parity [expr {[dict get $chain parity] ^ $inverts}]
    if {$kind eq "port"} {
      dict set chain end $item
      return $chain
    }
    if {[dict exists $visited $item]} {
      dict set chain error "loops back $where"
      return $chain
    }
    dict set visited $item 1
    if {$kind eq "flop"} {
      dict incr chain length
      dict lappend chain flops $item
      dict lappend chain items [list flop [$item getName] 1]
      dict lappend chain sinks [$item findITerm CLK]
      set output [$item findITerm QN]
      if {$output ne "NULL"} {
        dict set chain parity [expr {[dict get $chain parity] ^ 1}]
      } else {
        set output [$item findITerm Q]
      }
      set net [$output getNet]
      if {$net eq "NULL"} {
        dict set chain error "cut $where: [$item getName] drives no net"
        return $chain
      }
    } else {
      lassign $item inst tile_index
      set inner [dict get $tile_chains $tile_index]
      if {[dict get $inner error] ne ""} {
        dict set chain error "runs into broken tile chain $tile_index"
        return $chain
      }
      dict incr chain length [dict get $inner length]
      dict lappend chain items [list tile "[$inst getName] scan_in\[$tile_index\]" [dict get $inner length]]
      dict set chain parity [expr {[dict get $chain parity] ^ [dict get $inner parity]}]
      dict lappend chain tiles "[$inst getName]\[$tile_index\]"
      dict lappend chain sinks [$inst findITerm clk]
      if {![dict exists $chain first_name]} {
        dict set chain first_name "[$inst getName]/[dict get $inner first_name]"
      }
      dict set chain last_name "[$inst getName]/[dict get $inner last_name]"
      set output [$inst findITerm "scan_out\[[dict get $inner end]\]"]
      if {$output eq "NULL" || [$output getNet] eq "NULL"} {
        dict set chain error "cut at [$inst getName] scan_out\[[dict get $inner end]\]"
        return $chain
      }
      set net [$output getNet]
      continue
    }
    if {![dict exists $chain first_name]} {
      dict set chain first_name [$item getName]
    }
    dict set chain last_name [$item getName]
  }
}

# Whether a net is the named port, directly or through buffers
proc from_port {net port} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $port} {
        return 1
      }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

proc chain_count {block} {
  set count 0
  foreach bterm [$block getBTerms] {
    if {[regexp {^scan_in\[\d+\]$} [$bterm getName]]} {
      incr count
    }
  }
  return $count
}

# Tile chains, from the tile's own database when checking the top
set tile_chains {}
if {$level eq "spm_top"} {
  if {![info exists ::env(SCAN_TILE_ODB)] || ![file exists $::env(SCAN_TILE_ODB)]} {
    check 0 "tile database given in SCAN_TILE_ODB"
    finish
  }
  set tile_db [odb::dbDatabase_create]
  odb::read_db $tile_db $::env(SCAN_TILE_ODB)
  set tile_block [[$tile_db getChip] getBlock]
  for {set index 0} {$index < [chain_count $tile_block]} {incr index} {
    dict set tile_chains $index [trace_chain $tile_block $index {}]
  }
  set tile_lengths [lmap {index chain} $tile_chains {dict get $chain length}]
  puts "tile chains from $::env(SCAN_TILE_ODB): $tile_lengths"
}

# Clocks in shift mode
if {$level eq "spm_top"} {
  foreach port {scan_clk0 scan_clk1 scan_clk2 scan_clk3} {
    create_clock -name $port -period 5 [get_ports $port]
  }
  create_clock -name core_clk -period 0.941 [get_ports core_clk]
  create_clock -name ahb_hclk -period 4 [get_ports ahb_hclk]
  set_case_analysis 1 [get_ports test_mode]
  set_case_analysis 1 [get_ports scan_en]
  set expected_chains 38
} else {
  create_clock -name clk -period 5 [get_ports clk]
  set_case_analysis 1 [get_ports scan_en]
  set expected_chains 4
}

proc phase_group {clock} {
  if {[regexp {^scan_clk(\d)$} $clock -> phase]} {
    return $phase
  }
  if {$clock eq "clk"} {
    return 0
  }
  return $clock
}

proc expected_group {level index} {
  if {$level eq "spm_top" && $index < 32} {
    return [expr {($index / 4) % 4}]
  }
  return 0
}

# Trace every chain
set chains {}
set count [chain_count $block]
check [expr {$count == $expected_chains}] "$level has $count scan inputs, $expected_chains chains expected"
for {set index 0} {$index < $count} {incr index} {
  dict set chains $index [trace_chain $block $index $tile_chains]
}

# Reference length: the tile's longest chain
if {$level eq "spm_top"} {
  set reference [tcl::mathfunc::max 0 {*}$tile_lengths]
} else {
  set reference [tcl::mathfunc::max 0 {*}[lmap {index chain} $chains {dict get $chain length}]]
}

set report_lines [list "chain\tlength\tinverts\tgroup\tthrough\tfirst\tlast"]
set on_chains 0
dict for {index chain} $chains {
  set error [dict get $chain error]
  if {$error ne ""} {
    check 0 "chain $index from scan_in\[$index\]: $error"
    continue
  }
  set end [dict get $chain end]
  set length [dict get $chain length]
  check [expr {$end == $index && $length > 0}] "chain $index runs from scan_in\[$index\] to scan_out\[$end\] through $length flops"
  incr on_chains [llength [dict get $chain flops]]
  if {$length == 0} continue

  # Tiles on the way
  set tiles [dict get $chain tiles]
  if {$level eq "spm_top"} {
    set wanted [expr {$index < 32 ? "u_tile[expr {$index / 4}]\[[expr {$index % 4}]\]" : ""}]
    set through [expr {[llength $tiles] ? [join $tiles] : "none"}]
    check [expr {[join $tiles] eq $wanted}] "chain $index passes through [expr {$wanted eq "" ? "no tile" : $wanted}] ($through)"
  }

  # Phase group of every clock pin on the chain
  set groups {}
  foreach sink [dict get $chain sinks] {
    set name "[[$sink getInst] getName]/[[$sink getMTerm] getName]"
    set clocks [get_property [sta::find_pin $name] clocks]
    if {[llength $clocks] != 1} {
      dict set groups "[llength $clocks] clocks" 1
      continue
    }
    dict set groups [phase_group [get_full_name $clocks]] 1
  }
  set group [expected_group $level $index]
  check [expr {[dict keys $groups] eq $group}] "chain $index stays in phase group $group ([dict keys $groups])"

  # Scan enable on every flop
  set disabled {}
  foreach flop [dict get $chain flops] {
    if {![from_port [[$flop findITerm SE] getNet] scan_en]} {
      lappend disabled [$flop getName]
    }
  }
  check [expr {[llength $disabled] == 0}] "chain $index has scan_en on every SE pin[without $disabled]"

  # Length against the reference
  set deviation [expr {$reference ? 100.0 * ($length - $reference) / $reference : 100.0}]
  check [expr {abs($deviation) <= 10.0}] [format "chain %d length %d within 10%% of %d (%+.1f%%)" $index $length $reference $deviation]

  # End
  set last [dict get $chain last_name]
  check [expr {![string match *stage1_reg $last]}] "chain $index does not end on a synchronizer's first stage ($last)"

  lappend report_lines [join [list $index $length [expr {[dict get $chain parity] ? "yes" : "no"}] \
    [join [dict keys $groups] ,] [expr {[llength $tiles] ? [join $tiles] : "-"}] [dict get $chain first_name] $last] "\t"]
}

# Every scan flop on a chain, every clock gate open in shift
set scan_flops 0
set first_stages {}
set closed_gates {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDF* $master]} {
    incr scan_flops
    if {[string match *stage1_reg [$inst getName]]} {
      lappend first_stages [$inst getName]
    }
  }
  if {[string match ICG* $master] && ![from_port [[$inst findITerm SE] getNet] scan_en]} {
    lappend closed_gates [$inst getName]
  }
}
check [expr {$on_chains == $scan_flops}] "$on_chains of $scan_flops scan flops are on a chain"
check [expr {[llength $closed_gates] == 0}] "every clock gate has scan_en on SE[without $closed_gates]"
if {$level eq "spm_top"} {
  check [expr {[llength $first_stages] > 0}] "synchronizer first stages found by name: [llength $first_stages]"
}

# Order of every chain from its scan_in, for the test patterns: each flop, or a
# tile's chain by its scan_in pin (that chain's order is in the tile's own file)
if {[info exists ::env(SCAN_ORDER)]} {
  file mkdir [file dirname $::env(SCAN_ORDER)]
  set order [open $::env(SCAN_ORDER) w]
  puts $order "# Written by scripts/scan_chains.tcl from $::env(SCAN_ODB)"
  puts $order "chain\tposition\tkind\tname\tflops"
  dict for {index chain} $chains {
    set position 0
    foreach item [dict get $chain items] {
      lassign $item kind name flops
      puts $order "$index\t$position\t$kind\t$name\t$flops"
      incr position $flops
    }
  }
  close $order
}

if {[info exists ::env(SCAN_REPORT)]} {
  file mkdir [file dirname $::env(SCAN_REPORT)]
  set report [open $::env(SCAN_REPORT) w]
  puts $report [join $report_lines "\n"]
  close $report
}
puts [join $report_lines "\n"]
finish

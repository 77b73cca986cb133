# Clock padding of spm_top, shared by the tree and the global route
# core_clk and the scan clocks reach each mux at different times, so padding is
# done twice: behind the muxes with core_clk, to bring the core registers and the
# tiles together, then ahead of each mux's test input with its scan clock, to
# bring every branch of the scan clocks to one target. The tiles count with
# their own insertion from their view.

# The mux or port behind a clock pin, through the buffers in between
proc clock_origin {pin} {
  while {1} {
    set net [get_nets -of_objects $pin]
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] == 0} {
      return [get_full_name [get_ports -of_objects $net]]
    }
    set cell [get_cells -of_objects $driver]
    set inputs [get_pins -of_objects $cell -filter "direction == input"]
    if {[string match *clk_out_cell [get_full_name $cell]] || [llength $inputs] != 1} {
      return [get_full_name $cell]
    }
    set pin $inputs
  }
}

# Delay buffers stand by the pin they feed, at a tile by its clock pin: left to
# the tool, one landed by the driver and took a long wire with it
proc cell_location {pin} {
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  if {[[$inst getMaster] isBlock]} {
    set box [[$inst findITerm [get_property $pin lib_pin_name]] getBBox]
  } else {
    set box [$inst getBBox]
  }
  # The cell's centre, kept 1 um inside the core. The lower-left corner of a cell
  # on the core's edge stopped insert_buffer with a negative distance (RSZ-0086).
  set core [[ord::get_db_block] getCoreArea]
  set inset [ord::microns_to_dbu 1.0]
  set x [expr {max([$core xMin] + $inset, min([$core xMax] - $inset, ([$box xMin] + [$box xMax]) / 2))}]
  set y [expr {max([$core yMin] + $inset, min([$core yMax] - $inset, ([$box yMin] + [$box yMax]) / 2))}]
  return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

proc mux_output {mux} {
  return [get_pins -of_objects [get_cells $mux] -filter "direction == output"]
}

# Mean arrival at slow of one clock at each branch {clock members}, where members
# is core, fabric or a list of sinks
proc branch_arrivals {branches} {
  set sinks [clock_sinks]
  set fabric [dict get $sinks ahb_hclk]
  set arrivals {}
  dict for {name branch} $branches {
    lassign $branch clock members
    set times [dict get $sinks $clock]
    set total 0.0
    set count 0
    if {$members in {core fabric}} {
      dict for {sink corners} $times {
        if {[string match u_tile* $sink] || [dict exists $fabric $sink] != ($members eq "fabric")} continue
        set total [expr {$total + [lindex [dict get $corners slow] 0]}]
        incr count
      }
    } else {
      foreach sink $members {
        set total [expr {$total + [lindex [dict get $times $sink slow] 0]}]
        incr count
      }
    }
    dict set arrivals $name [expr {$total / $count}]
  }
  return $arrivals
}

# The pin of a mux's test input that its scan clock enters
proc scan_entry {mux clock} {
  set pins [get_pins -of_objects [get_cells $mux] -filter "direction == input"]
  while {[llength $pins]} {
    set pins [lassign $pins pin]
    set net [get_nets -of_objects $pin]
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] == 0} {
      if {[get_full_name [get_ports -of_objects $net]] eq $clock} {
        return $pin
      }
      continue
    }
    set cell [get_cells -of_objects $driver]
    if {[clock_origin $pin] eq $clock} {
      return $pin
    }
    if {![string match clk* [get_full_name $cell]]} {
      lappend pins {*}[get_pins -of_objects $cell -filter "direction == input"]
    }
  }
  error "no entry of $clock into $mux"
}

# Rounds of padding: each branch {clock members pin} gets buffers in front of pin
# for what it lacks of the latest branch at the start. Each branch counts with the
# delay that its own buffers added in the round before, and the buffers are legalized
# before the arrivals are read again. One average step for all branches overshot
# by up to 117 ps, where a buffer fed a large repair buffer, and legalization
# moved the buffers by tens of picoseconds afterwards. A buffer that unloads a long
# wire can add almost nothing at first, so the step is taken as at least 15 ps and
# a round adds at most four buffers to a branch.
proc pad_branches {branches} {
  global added pad_prefix
  set arrivals [branch_arrivals $branches]
  set target [tcl::mathfunc::max {*}[dict values $arrivals]]
  set steps {}
  for {set round 0} {$round < 8} {incr round} {
    set inserted {}
    dict for {name arrival} $arrivals {
      set step_ps [expr {[dict exists $steps $name] ? [dict get $steps $name] : 30.0}]
      set count [expr {min(4, max(0, int(($target - $arrival) / $step_ps + ($round ? 0.4 : 0.0))))}]
      if {$count == 0} continue
      set pin [lindex [dict get $branches $name] 2]
      for {set index 0} {$index < $count} {incr index} {
        if {[get_property $pin direction] eq "output"} {
          insert_buffer -buffer_cell $::env(TOP_CTS_DELAY_BUFFER) -net [get_full_name [get_nets -of_objects $pin]] \
            -buffer_name $pad_prefix$added
        } else {
          insert_buffer -buffer_cell $::env(TOP_CTS_DELAY_BUFFER) -load_pins $pin -buffer_name $pad_prefix$added \
            -location [cell_location $pin]
        }
        incr added
      }
      dict set inserted $name [list $arrival $count]
    }
    if {![dict size $inserted]} break
    detailed_placement -max_displacement {200 100}
    pad_estimate

    set moved [branch_arrivals $branches]
    dict for {name entry} $inserted {
      lassign $entry before count
      dict set steps $name [expr {max(15.0, ([dict get $moved $name] - $before) / $count)}]
    }
    set arrivals $moved
  }
  set low [tcl::mathfunc::min {*}[dict values $arrivals]]
  set high [tcl::mathfunc::max {*}[dict values $arrivals]]
  puts [format "padded %d branches to %.1f ps: now %.1f to %.1f ps, %d buffers in all" \
    [dict size $branches] $target $low $high $added]
}

# Branches of the muxes, as {functional test}: behind each mux with core_clk, and
# ahead of each mux's test input with its scan clock. Each mux with its sinks: the
# fabric registers are those that ahb_hclk reaches, the core registers the others.
proc mux_branches {} {
  set muxes {}
  for {set column 0} {$column < 4} {incr column} {
    dict set muxes [clock_origin [get_pins u_tile$column/clk]] [list scan_clk$column "u_tile$column u_tile[expr {$column + 4}]"]
  }
  set phase_muxes {}
  foreach cell [get_cells *clk_out_cell] {
    set mux [get_full_name $cell]
    if {[dict exists $muxes $mux]} continue
    set origins {}
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      lappend origins [clock_origin $pin]
    }
    if {"ahb_hclk" in $origins} {
      dict set muxes $mux [list scan_clk0 fabric]
    } elseif {"core_clk" in $origins} {
      dict set muxes $mux [list scan_clk0 core]
    } else {
      lappend phase_muxes $mux
    }
  }

  set functional {}
  dict for {mux entry} $muxes {
    lassign $entry scan members
    if {$members ne "fabric"} {
      dict set functional "$mux core_clk" [list core_clk $members [mux_output $mux]]
    }
  }

  set test {}
  dict for {mux entry} $muxes {
    lassign $entry scan members
    dict set test "$mux $scan" [list $scan $members [scan_entry $mux $scan]]
  }

  # In capture, scan_clk0 reaches tile pairs 1 to 3 through their phase muxes
  foreach phase $phase_muxes {
    if {![regexp {g_pair_clock\[(\d)\]} $phase -> column]} {
      error "phase mux $phase names no tile pair"
    }
    set members [list u_tile$column u_tile[expr {$column + 4}]]
    dict set test "$phase scan_clk0" [list scan_clk0 $members [scan_entry $phase scan_clk0]]
  }
  return [list $functional $test]
}

# spm_top floorplan: outline, tiles, clock muxes, keep-outs, pins, taps, power grid and scan flops
set build $::env(TOP_BUILD)

foreach lef [list {*}$::env(TOP_LEFS) $::env(TILE_LEF)] {
  read_lef $lef
}
foreach lib $::env(TOP_LIBS_SS) {
  read_liberty $lib
}
read_verilog $build/synth/spm_top.v
link_design spm_top
read_sdc $::env(TOP_SDC)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
foreach lib [[ord::get_db] getLibs] {
  if {[$lib findSite asap7sc7p5t] ne "NULL"} {
    set site [$lib findSite asap7sc7p5t]
  }
}
set site_width [ord::dbu_to_microns [$site getWidth]]
set row_height [ord::dbu_to_microns [$site getHeight]]

proc snap {value step} {
  return [expr {round($value / $step) * $step}]
}

# Outline from the tile's size
set tile_master [[ord::get_db] findMaster spm_tile]
set tile_width [ord::dbu_to_microns [$tile_master getWidth]]
set tile_height [ord::dbu_to_microns [$tile_master getHeight]]

# Side strips hold the crossbar (west) and the ranking stage (east). Rows shorter than
# 14 um get no taps, so each strip is at least 16 um wide. The crossbar takes 512
# segment bits from the west edge and fans 780 bits into the pins of tiles 0 and 4
# within 40 um of the channel. At 16.2 um the west strip overflowed global routing
# on its vertical layers by 17,000 gcell edges, so it is twice as wide.
set west_strip [snap 32.4 $site_width]
set side_strip [snap 16.2 $site_width]
set column_gap [snap 4.0 $site_width]
set south_strip [snap 15.0 $row_height]
set north_strip [snap 15.0 $row_height]
set channel [snap 4.0 $row_height]

# The tile's pins lie on its own M4 and M5 tracks, 0.048 um apart from its origin.
# Strips, gaps and the channel grow by sites and rows until those pins fall on
# the top's tracks too, since the router finds no access to them off the grid
# (DRT-0073). The upper row is mirrored, so there its top edge counts.
proc on_track {value} {
  return [expr {round($value * 1000) % 48 == 0}]
}
while {![on_track $south_strip]} {
  set south_strip [expr {$south_strip + $row_height}]
}
while {![on_track $side_strip]} {
  set side_strip [expr {$side_strip + $site_width}]
}
while {![on_track $west_strip]} {
  set west_strip [expr {$west_strip + $site_width}]
}
while {![on_track [expr {$tile_width + $column_gap}]]} {
  set column_gap [expr {$column_gap + $site_width}]
}
while {![on_track [expr {$south_strip + 2 * $tile_height + $channel - 0.024}]]} {
  set channel [expr {$channel + $row_height}]
}

set die_width [expr {$west_strip + $side_strip + 4 * $tile_width + 3 * $column_gap}]
set die_height [expr {$south_strip + 2 * $tile_height + $channel + $north_strip}]
set lower_row $south_strip
set upper_row [expr {$south_strip + $tile_height + $channel}]
set channel_bottom [expr {$south_strip + $tile_height}]
set channel_top $upper_row
set tiles_left $west_strip
set tiles_right [expr {$west_strip + 4 * $tile_width + 3 * $column_gap}]
puts [format "floorplan: die %.3f x %.3f um, tile %.3f x %.3f um, strips W %.3f E %.3f S %.3f N %.3f, gaps %.3f, channel %.3f" \
  $die_width $die_height $tile_width $tile_height $west_strip $side_strip $south_strip $north_strip $column_gap $channel]

# The rows stop two rows short of the die edge, so that the outer rails keep their vias
set margin [expr {2 * $row_height}]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]] -site asap7sc7p5t
source $::env(FLOW_HOME)/platforms/asap7/openRoad/make_tracks.tcl

# Tiles
# The lower row is in R0 and the upper row in MX, so both face the channel with their
# clock pins and the die edge with their result pins
proc place_tile {name x y orient} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "tile $name not found"
  }
  $inst setOrient $orient
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus FIRM
}
for {set column 0} {$column < 4} {incr column} {
  set x [expr {$west_strip + $column * ($tile_width + $column_gap)}]
  place_tile u_tile$column $x $lower_row R0
  place_tile u_tile[expr {$column + 4}] $x $upper_row MX
}

# Taps, with the rows in the column gaps removed
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x 0 -halo_width_y 0 -row_min_width 14

# Keep-outs over the column gaps and the channel
for {set column 1} {$column < 4} {incr column} {
  set x [expr {$west_strip + $column * ($tile_width + $column_gap) - $column_gap}]
  create_blockage -region [list $x $lower_row [expr {$x + $column_gap}] $channel_bottom]
  create_blockage -region [list $x $channel_top [expr {$x + $column_gap}] [expr {$upper_row + $tile_height}]]
}
# The channel's rows hold the pair muxes and their taps, which a hard blockage would
# disown at legalization, so the blockage there is soft: the global placer keeps out,
# and only the legalizer and later clock buffers may use it
create_blockage -soft -region [list $tiles_left $channel_bottom $tiles_right $channel_top]

# Clock muxes
# The muxes of tile pair k sit in the channel under the pair's clock pins, and the
# fabric mux in the south strip by the AHB pins. The core mux stands at the channel's
# centre, where the tree builder roots the core_clk tree and near the middle of the
# core registers: by the port, its output ran back east through three buffers.
proc mux_cells {output_cell} {
  set prefix [string range [$output_cell getName] 0 end-[string length clk_out_cell]]
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string first $prefix [$inst getName]] == 0} {
      lappend cells $inst
    }
  }

  # The select and gate cells that feed only this mux go with it
  foreach iterm [$output_cell getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]
    if {[llength [$net getITerms]] != 2} continue
    foreach driver [$net getITerms] {
      set cell [$driver getInst]
      if {[$driver isOutputSignal] && $cell ni $cells && ![string match *clk_out_cell [$cell getName]]} {
        lappend cells $cell
      }
    }
  }
  return $cells
}

proc place_cells {cells x y} {
  set block [ord::get_db_block]
  set row_y [ord::microns_to_dbu $y]
  set orient R0
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] <= $row_y && $row_y < [$box yMax]} {
      set row_y [$box yMin]
      set orient [$row getOrient]
      break
    }
  }
  set site_width [$::site getWidth]
  set left [expr {[ord::microns_to_dbu $x] / $site_width * $site_width}]

  # Taps already in the row are stepped over
  set taken {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isCore] || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    if {[$box yMin] == $row_y} {
      lappend taken [list [$box xMin] [$box xMax]]
    }
  }
  foreach inst $cells {
    set width [[$inst getMaster] getWidth]
    foreach span [lsort -integer -index 0 $taken] {
      lassign $span from to
      if {$left < $to && $left + $width > $from} {
        set left [expr {($to + $site_width - 1) / $site_width * $site_width}]
      }
    }
    $inst setOrient $orient
    $inst setLocation $left $row_y
    $inst setPlacementStatus FIRM
    lappend taken [list $left [expr {$left + $width}]]
    set left [expr {$left + $width + $site_width}]
  }
}

proc mux_driving {pin_name} {
  set net [[[ord::get_db_block] findITerm $pin_name] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match *clk_out_cell [[$iterm getInst] getName]]} {
      return [$iterm getInst]
    }
  }
  error "no clock mux drives $pin_name"
}

# Clock muxes that drive a cell's inputs, up to depth cells back
proc muxes_ahead {inst depth} {
  set found {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach driver [[$iterm getNet] getITerms] {
      if {![$driver isOutputSignal]} continue
      set cell [$driver getInst]
      if {[string match *clk_out_cell [$cell getName]]} {
        lappend found $cell
      } elseif {$depth > 1} {
        lappend found {*}[muxes_ahead $cell [expr {$depth - 1}]]
      }
    }
  }
  return $found
}

set channel_middle [expr {($channel_bottom + $channel_top) / 2.0}]
set placed_muxes {}
for {set column 0} {$column < 4} {incr column} {
  set mux [mux_driving u_tile$column/clk]
  set clock_pin [[[ord::get_db_block] findITerm u_tile$column/clk] getBBox]
  set x [expr {[ord::dbu_to_microns [$clock_pin xCenter]] - 1.0}]
  place_cells [mux_cells $mux] $x $channel_middle
  lappend placed_muxes [$mux getName]
  puts "clock mux of tile pair $column: [$mux getName] at x $x"

  # Phase mux ahead of the pair mux, behind the gate on its test input
  foreach phase [muxes_ahead $mux 2] {
    place_cells [mux_cells $phase] [expr {$x - 4.0}] $channel_middle
    lappend placed_muxes [$phase getName]
    puts "phase mux of tile pair $column: [$phase getName]"
  }
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match *clk_out_cell $name] || $name in $placed_muxes} continue
  set functional [[$inst findITerm A1] getNet]
  if {[$functional getName] eq "ahb_hclk"} {
    place_cells [mux_cells $inst] [expr {$die_width / 2.0}] [expr {$south_strip / 2.0}]
    puts "fabric clock mux: $name"
  } else {
    place_cells [mux_cells $inst] [expr {$die_width / 2.0}] $channel_middle
    puts "core clock mux: $name"
  }
}

# Pins
# Segments spread over the whole west edge, with core_clk at the channel's height where
# the muxes are; candidates over the east edge; AHB, test, scan and the scan clocks on
# the south edge, as the specification places them
proc track {value offset pitch} {
  return [expr {$offset + round(($value - $offset) / $pitch) * $pitch}]
}

proc spread {names edge from to} {
  set count [llength $names]
  set step [expr {($to - $from) / double(max($count, 1))}]
  set position [expr {$from + $step / 2.0}]
  foreach name $names {
    if {$edge in {west east}} {
      set y [track $position 0.012 0.048]
      set x [expr {$edge eq "west" ? 0 : $::die_width}]
      place_pin -pin_name $name -layer M4 -location [list $x $y] -pin_size {0.192 0.024} -force_to_die_boundary
    } else {
      set x [track $position 0.012 0.048]
      place_pin -pin_name $name -layer M5 -location [list $x 0] -pin_size {0.024 0.192} -force_to_die_boundary
    }
    set position [expr {$position + $step}]
  }
}

set segments {}
for {set slot 0} {$slot < 16} {incr slot} {
  lappend segments "seg_valid\[$slot\]"
  for {set bit 0} {$bit < 32} {incr bit} {
    lappend segments "seg_data\[[expr {32 * $slot + $bit}]\]"
  }
}
set clock_band 3.0
spread [lrange $segments 0 263] west 0.5 [expr {$channel_middle - $clock_band}]
spread {core_clk} west [expr {$channel_middle - 1.0}] [expr {$channel_middle + 1.0}]
spread [lrange $segments 264 end] west [expr {$channel_middle + $clock_band}] [expr {$die_height - 0.5}]

set candidates {}
for {set index 0} {$index < 6} {incr index} {
  lappend candidates "cand_valid\[$index\]"
  for {set bit 0} {$bit < 32} {incr bit} {
    lappend candidates "cand_data\[[expr {32 * $index + $bit}]\]"
  }
}
spread $candidates east 0.5 [expr {$die_height - 0.5}]

set test {core_rst_n test_mode scan_en}
foreach chain {32 33 34 35 36 37} {
  lappend test "scan_in\[$chain\]" "scan_out\[$chain\]"
}
spread $test south 1.0 [expr {$west_strip - 1.0}]

for {set column 0} {$column < 4} {incr column} {
  set chains {}
  foreach tile [list $column [expr {$column + 4}]] {
    foreach chain {0 1 2 3} {
      lappend chains "scan_in\[[expr {4 * $tile + $chain}]\]" "scan_out\[[expr {4 * $tile + $chain}]\]"
    }
  }
  set middle [expr {$west_strip + $column * ($tile_width + $column_gap) + $tile_width / 2.0}]
  if {$column == 1} {
    set middle [expr {$middle - 12.0}]
  } elseif {$column == 2} {
    set middle [expr {$middle + 12.0}]
  }
  spread $chains south [expr {$middle - 4.0}] [expr {$middle + 4.0}]
}

set ahb {ahb_hclk ahb_hresetn ahb_hsel ahb_hwrite ahb_hready ahb_hreadyout ahb_hresp}
foreach {bus width} {ahb_haddr 12 ahb_htrans 2 ahb_hsize 3 ahb_hwdata 32 ahb_hrdata 32} {
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend ahb "$bus\[$bit\]"
  }
}
spread $ahb south [expr {$die_width / 2.0 - 12.0}] [expr {$die_width / 2.0 + 12.0}]

# The scan clocks beside the AHB pins, under the core mux at the channel's centre and by
# the fabric mux in the south strip: scan_clk0 reaches both and, in capture, all four
# pair muxes, which then lie 100 to 140 um away on either side
spread {scan_clk0 scan_clk1 scan_clk2 scan_clk3} south [expr {$die_width / 2.0 + 13.0}] [expr {$die_width / 2.0 + 15.0}]

# Scan flops replace the plain ones before the grid is built
source flow/spm_top_scan.tcl
scan_swap

source flow/spm_top_pdn.tcl

write_db $build/floorplan.odb

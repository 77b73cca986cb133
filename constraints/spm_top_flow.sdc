# spm_top constraints for placement, clock tree and routing, with test_mode and scan_en free
source /opt/signoff/sdc.tcl

# Port clocks
create_clock -name core_clk -period 941 [get_ports core_clk]
create_clock -name ahb_hclk -period 4000 [get_ports ahb_hclk]
foreach phase {0 1 2 3} {
  create_clock -name scan_clk$phase -period 5000 [get_ports scan_clk$phase]
}

# Clock muxes
# The port clocks are timed through the muxes, and test_mode keeps the functional
# and the scan clocks apart behind them. The scan clocks exclude each other as well:
# in capture every flop runs on scan_clk0, and in shift no path that a flop takes
# crosses between phase groups, since each chain stays in its group. Generated clocks on the mux outputs would
# stop the tree builder (CTS-0114), and with both corners loaded their latency
# mixes the corners, so repair would chase false setup misses at the tiles.
set_clock_groups -logically_exclusive \
  -group [get_clocks {core_clk ahb_hclk}] \
  -group [get_clocks scan_clk0] \
  -group [get_clocks scan_clk1] \
  -group [get_clocks scan_clk2] \
  -group [get_clocks scan_clk3]

# Uncertainty
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

source constraints/spm_top_common.sdc

# Hold into the ranking input registers
# These registers capture the tiles' match outputs. Flat timing of the top, with each
# tile's netlist and parasitics, reads such paths 3 to 6 ps worse than the top does
# through the tile's timing view: in top run 3 the view left +0.3 ps at the fast corner
# where flat timing read -2.9 ps (u_tile7 match into u_ranking.slice_score). Their
# clock pins get 6 ps more hold uncertainty here, so that repair leaves that margin on
# them. Flow only: the mode constraints of sign-off keep 8 ps.
set ranking_inputs [get_pins -quiet {u_ranking.slice_valid*/CLK u_ranking.slice_score*/CLK}]
if {[llength $ranking_inputs] == 0} {
  error "spm_top_flow.sdc: no clock pin of a ranking input register found"
}
set_clock_uncertainty -hold 14 $ranking_inputs

# Segment and candidate ports
set core [at_mean_arrival core_clk]
set_input_delay {*}$core -max 420 [get_ports {seg_valid[*] seg_data[*]}]
set_input_delay {*}$core -min 0 [get_ports {seg_valid[*] seg_data[*]}]
set_output_delay {*}$core -max 375 [get_ports {cand_valid[*] cand_data[*]}]
set_output_delay {*}$core -min 0 [get_ports {cand_valid[*] cand_data[*]}]

# AHB-Lite slave
set fabric [at_mean_arrival ahb_hclk]
set ahb_inputs [get_ports {ahb_hresetn ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*]}]
set_input_delay {*}$fabric -max 2000 $ahb_inputs
set_input_delay {*}$fabric -min 0 $ahb_inputs
set_output_delay {*}$fabric -max 2000 $ahb_outputs
set_output_delay {*}$fabric -min 0 $ahb_outputs

# Scan ports, each on the phase of its chain. The tester drives every input 2.5 ns
# after the edge of its phase, give or take 1.25 ns.
foreach phase {0 1 2 3} {
  set ins {}
  set outs {}
  foreach tile [list $phase [expr {$phase + 4}]] {
    foreach chain {0 1 2 3} {
      lappend ins "scan_in[[expr {4 * $tile + $chain}]]"
      lappend outs "scan_out[[expr {4 * $tile + $chain}]]"
    }
  }
  set outside [at_mean_arrival scan_clk$phase]
  set_input_delay {*}$outside -max 3750 [get_ports $ins]
  set_input_delay {*}$outside -min 1250 [get_ports $ins]
  set_output_delay {*}$outside -max 2500 [get_ports $outs]
  set_output_delay {*}$outside -min 0 [get_ports $outs]
}
set ins {}
set outs {}
foreach chain {32 33 34 35 36 37} {
  lappend ins "scan_in\[$chain\]"
  lappend outs "scan_out\[$chain\]"
}
set outside [at_mean_arrival scan_clk0]
set_input_delay {*}$outside -max 3750 [get_ports $ins]
set_input_delay {*}$outside -min 1250 [get_ports $ins]
set_output_delay {*}$outside -max 2500 [get_ports $outs]
set_output_delay {*}$outside -min 0 [get_ports $outs]

# scan_en changes only between modes, with the clocks stopped, and sign-off holds it
# constant. Here it arrives a quarter period after the edge, which leaves the tiles
# the 934 ps that their scan enable trees take, and needs no hold padding.
set_input_delay {*}$outside -max 1250 [get_ports scan_en]
set_input_delay {*}$outside -min 1250 [get_ports scan_en]

# Core reset
set_input_delay -clock core_clk 0 [get_ports core_rst_n]
# core_rst_n is asynchronous in functional mode and enters a two-flop synchronizer in each
# domain, so its paths are bounded to one core period and have no hold check
set_max_delay 941 -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]

# Core and fabric crossings
# The request and acknowledge cross through two-flop synchronizers, and address, write data
# and read data are held while they are up, so each crossing is bounded to one core period
# and has no hold check
set_max_delay 941 -ignore_clock_latency -from [get_clocks {core_clk*}] -to [get_clocks {ahb_hclk*}]
set_false_path -hold -from [get_clocks {core_clk*}] -to [get_clocks {ahb_hclk*}]
# Same bound and reason in the other direction
set_max_delay 941 -ignore_clock_latency -from [get_clocks {ahb_hclk*}] -to [get_clocks {core_clk*}]
set_false_path -hold -from [get_clocks {ahb_hclk*}] -to [get_clocks {core_clk*}]

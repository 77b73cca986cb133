# Settings of spm_tile, by stage

# Design
export DESIGN := spm_tile
export CLOCK_PERIOD_PS := 941
export FLOW_SDC := constraints/spm_tile_flow.sdc
SDC_SOURCES := $(FLOW_SDC) constraints/spm_tile_common.sdc

# Synthesis
# LVT gives the flops and the clock tree; ABC may pick RVT and SLVT cells by delay.
export VT_LIST := LVT RVT SLVT
export ABC_SCRIPT := $(FLOW_HOME)/scripts/abc_speed.script
export SYNTH_ARGS := -noabc
# The kit's own list and the flops without a scan twin; synthesis maps plain
# flops to DFFHQNx1 alone, since scan swaps each for an SDFHx1.
export DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFL* SDFL* DHL* DLL*
export SYNTH_DONT_USE := $(DONT_USE_CELLS) SDF* ICG* DFFHQNx2* DFFHQNx3*

# Floorplan
# Synthesis buffers are removed ahead of placement (floorplan.tcl)
export REMOVE_SYNTH_BUFFERS := 1
# The core is sized once, from the first full synthesis: 4016 um2 of cells
# with each of the 2996 flops counted as the SDFHx1 that replaces it, at 62%
# and square. It stays fixed so that the top's floorplan does not move with
# each RTL change; the floorplan check fails if the cells outgrow it.
export CORE_UTILIZATION := 62
export CORE_ASPECT := 1.0
export CORE_SIZE := 80.46 80.46
export CORE_MARGIN := 1.08
export SCAN_FLOP := SDFHx1
export MIN_ROUTING_LAYER := M2
export MAX_ROUTING_LAYER := M6
export PIN_SCRIPT := flow/spm_tile_pins.tcl
export PIN_HOR_LAYER := M4
export PIN_VER_LAYER := M5
export PIN_CORNER_KEEPOUT := 2.0
# Port, edge and band along it. The lower row is drawn in R0, so the channel
# between the rows lies to the north.
export PIN_SIDES := seg_in:west:upper seg_out:east:upper win_cfg:south:west match:south:east \
  clk:north:middle rst_n:north:middle scan_en:north:middle scan_in:north:all scan_out:north:all

# Power grid: strap width, spacing, pitch and offset in um
# The M5 straps stand 1.8 um apart and not 5.4, because the drop lies in the
# 0.018 um rails between the M2 to M5 via stacks (28 ohm/um), where clock
# buffers sit close together. The M6 straps are the block's pins and stay.
export PDN_SCRIPT := flow/spm_tile_pdn.tcl
export PDN_STRAP_M5 := 0.12 0.072 1.8 0.3
export PDN_STRAP_M6 := 0.288 0.096 5.4 0.513

# Scan
export SCAN_CHAINS := 4
export SCAN_ENABLE := scan_en

# Placement
export FEEDTHROUGH_SCRIPT := flow/spm_tile_feedthrough.tcl
export PLACE_DENSITY := 0.70
# Repair aims 10 ps past zero, because the last legalization costs a few ps
export SETUP_MARGIN_PS := 10
export TNS_END_PERCENT := 100

# Back end: clock tree to views, on a fixed thread count so that runs repeat.
# Fourteen: under make signoff the tile's back end runs alone on the machine's
# fifteen cores (detailed routing took 108 minutes on eight in closing run 1)
export BACK_END_THREADS := 14

# Clock tree
# The tree's wires are estimated on M5 (19 ohm/um), where the router puts
# them, and not at the platform's 51 ohm/um
export CTS_WIRE_LAYER := M5
export CTS_BUFFERS := BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L
export CTS_ROOT_BUFFER := BUFx12_ASAP7_75t_L
export CTS_CLUSTER_SIZE := 20
export CTS_CLUSTER_DIAMETER := 50
# Hold is repaired at the fast corner with 16 ps to spare. Extraction after
# detailed routing takes about 5 ps of it, and the tile reads 4 to 6 ps worse
# in flat timing at the top.
export HOLD_MARGIN_PS := 16

# Routing
export MIN_CLOCK_ROUTING_LAYER := M4
export ROUTE_LAYER_ADJUSTMENT := 0.25
export DETAIL_ROUTE_ARGS :=
# Fix on the routed database (eco.tcl), for the few ps that extraction takes
# from setup after global routing: setup and hold on the extracted parasitics
export ROUTE_ECO := 1
export ECO_DONT_USE := $(DONT_USE_CELLS)
export ECO_FREE_CELLS :=
export ECO_GRT_MAX_LAYER := $(MAX_ROUTING_LAYER)
export ECO_MAX_TRANSITION_PS :=
export ECO_SETUP_MARGIN_PS := 3
export ECO_HOLD_MARGIN_PS := 12
export ECO_HOLD_BUFFER_PERCENT := 20
# Only swaps within a cell's footprint, so that no wire is laid again: in tile run 3
# 4 slew buffers and 3 upsized cells needed 24 nets rerouted, a pin lost its access
# (DRT-1231), and the route of scan_en that followed left 933 violations
export ECO_MATCH_FOOTPRINT := 1

# Fill, before detailed routing so that the router sees the decap cells' M1.
# Each threshold voltage needs its own fillers, which the placer matches to
# the implant of the cells beside a gap.
fill_masters := DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5
export FILL_CELLS := $(foreach vt,L R SL,$(addsuffix _ASAP7_75t_$(vt),$(fill_masters)))

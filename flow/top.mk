# spm_top: synthesis to GDS

TOP_BUILD := build/spm_top
TOP_STAMPS := $(TOP_BUILD)/stamps
TOP_THREADS := 8
TOP_PERIOD_PS := 941
TOP_PLATFORM := $(FLOW_HOME)/platforms/asap7
TOP_RTL := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")

# Threshold voltages: LVT first, SLVT for repair only
TOP_VT := L SL
TOP_SYNTH_VT := L
TOP_LIB_NAMES = AO_$(1)_$(2)_nldm_211120 INVBUF_$(1)_$(2)_nldm_220122 OA_$(1)_$(2)_nldm_211120 \
                SIMPLE_$(1)_$(2)_nldm_211120 SEQ_$(1)_$(2)_nldm_220123
TOP_VT_NAME = $(patsubst L,LVT,$(patsubst SL,SLVT,$(patsubst R,RVT,$(1))))
TOP_LIBS = $(foreach vt,$(2),$(foreach name,$(call TOP_LIB_NAMES,$(call TOP_VT_NAME,$(vt)),$(1)),$(TOP_BUILD)/lib/asap7sc7p5t_$(name).lib))
TOP_LEFS := $(TOP_PLATFORM)/lef/asap7_tech_1x_201209.lef \
            $(foreach vt,$(TOP_VT),$(TOP_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

# Tile views, made by the tile's own flow. TILE_BUILD may name a copy of another
# tile run, which the top then takes as it is.
TILE_BUILD ?= build/spm_tile
TILE_VIEWS := $(TILE_BUILD)/views
TILE_LEF := $(TILE_VIEWS)/spm_tile.lef
TILE_LIB_SS := $(TILE_VIEWS)/spm_tile_ss.lib
TILE_LIB_FF := $(TILE_VIEWS)/spm_tile_ff.lib
TILE_LIB_TT := $(TILE_VIEWS)/spm_tile_tt.lib
TILE_GDS := $(TILE_BUILD)/final/spm_tile.gds

# Routing: tiles end at M6, the top routes up to M7 and puts only vertical M7 over tiles
TOP_MIN_ROUTING_LAYER := M2
TOP_MAX_ROUTING_LAYER := M7
TOP_MIN_CLOCK_ROUTING_LAYER := M4
# Global routing only: a layer without capacity above the last one, see spm_top_route.tcl
TOP_GRT_MAX_LAYER := M8

# Synthesis maps every flop to a plain DFFHQN, which scan swaps for its SDFH twin;
# placement may then size the SDFH flops
TOP_PLACE_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFL* SDFL* DFFASRHQNx1* DHL* DLL*
TOP_DONT_USE := $(TOP_PLACE_DONT_USE) SDF* ICG*

# Clock tree
# Wires are estimated on M5, where the router puts the tree, and the branches
# below the six muxes are then padded to the tiles' insertion delay
TOP_CTS_WIRE_LAYER := M5
TOP_CTS_BUFFERS := BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L
TOP_CTS_ROOT_BUFFER := BUFx12_ASAP7_75t_L
TOP_CTS_DELAY_BUFFER := BUFx4_ASAP7_75t_L
TOP_SCAN_DELAY_CELL := HB4xp67_ASAP7_75t_L
TOP_SETUP_MARGIN_PS := 10
# The top's own paths read the same in flat timing, so hold needs little margin here;
# the tile keeps its own margin for the 4 to 6 ps that flat timing costs inside it.
# At 10 ps every scan and input path took a buffer (10.7% of the cell area).
TOP_HOLD_MARGIN_PS := 4
# The repair's own limit of 20% of the cells stopped it with 3,725 endpoints short
TOP_HOLD_BUFFER_PERCENT := 40
TOP_HOLD_CELLS := HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L
# Port buffer of each segment input, a delay cell for their hold (spm_top_place.tcl)
TOP_SEGMENT_PORT_CELL := HB4xp67_ASAP7_75t_L

# Fill of both threshold voltages, before detailed routing
top_fill_masters := DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5
TOP_FILL_CELLS := $(foreach vt,L SL,$(addsuffix _ASAP7_75t_$(vt),$(top_fill_masters)))

# The tile enters synthesis as its port list alone
export TOP_SYNTH_RTL = $(filter-out rtl/spm_tile.sv,$(TOP_RTL)) $(TOP_BUILD)/synth/spm_tile_ports.sv

export TOP_BUILD TOP_THREADS TOP_PERIOD_PS TOP_DONT_USE TOP_PLACE_DONT_USE TOP_MIN_ROUTING_LAYER TOP_MAX_ROUTING_LAYER
export TOP_MIN_CLOCK_ROUTING_LAYER TOP_CTS_WIRE_LAYER TOP_CTS_BUFFERS TOP_CTS_ROOT_BUFFER TOP_CTS_DELAY_BUFFER TOP_SCAN_DELAY_CELL
export TOP_SEGMENT_PORT_CELL TOP_SETUP_MARGIN_PS TOP_HOLD_MARGIN_PS TOP_HOLD_BUFFER_PERCENT TOP_HOLD_CELLS TOP_GRT_MAX_LAYER TOP_FILL_CELLS
export TOP_LEFS TILE_LEF
export TOP_LIBS_SS = $(call TOP_LIBS,SS,$(TOP_VT)) $(TILE_LIB_SS)
export TOP_LIBS_FF = $(call TOP_LIBS,FF,$(TOP_VT)) $(TILE_LIB_FF)
export TOP_SYNTH_LIBS = $(call TOP_LIBS,SS,$(TOP_SYNTH_VT))
export TOP_TIEHI := TIEHIx1_ASAP7_75t_L H
export TOP_TIELO := TIELOx1_ASAP7_75t_L L
export TOP_MIN_BUF := BUFx2_ASAP7_75t_L A Y
export TOP_SDC := constraints/spm_top_flow.sdc
TOP_SDC_FILES := $(TOP_SDC) constraints/spm_top_common.sdc

TOP_OPENROAD = openroad -exit -no_init -threads $(TOP_THREADS)
TOP_DROUTE_OPENROAD = openroad -exit -no_init -threads $(TOP_DROUTE_THREADS)
TOP_LOG = $(TOP_BUILD)/logs

# The generic stage scripts of flow/ take their settings under these names
TOP_STAGE_ENV = env OUT=$(TOP_BUILD) REPORTS=$(TOP_BUILD)/reports FLOW_SDC=$(TOP_SDC) DESIGN=spm_top \
  NUM_CORES=$(TOP_THREADS) BACK_END_THREADS=$(TOP_THREADS) \
  SLOW_LIBS="$(TOP_LIBS_SS)" FAST_LIBS="$(TOP_LIBS_FF)" FILL_CELLS="$(TOP_FILL_CELLS)" \
  MIN_ROUTING_LAYER=$(TOP_MIN_ROUTING_LAYER) MAX_ROUTING_LAYER=$(TOP_MAX_ROUTING_LAYER) \
  MIN_CLOCK_ROUTING_LAYER=$(TOP_MIN_CLOCK_ROUTING_LAYER) DETAIL_ROUTE_ARGS=

# Stages, as for the tile: stamps and rules from flow/stage.mk

.PHONY: top-synth top-floorplan top-place top-cts top-groute top-droute top-eco top-eco-split top-eco-vt top-finish top-gds top-tile-views \
        top-early top-early-synth top-check top-image top-signoff top-clean top-session

$(TOP_BUILD)/lib/%.lib: $(TOP_PLATFORM)/lib/NLDM/%.lib.gz
	@mkdir -p $(@D)
	gunzip -c $< > $@

$(TOP_BUILD)/lib/%.lib: $(TOP_PLATFORM)/lib/NLDM/%.lib
	@mkdir -p $(@D)
	cp $< $@

# Synthesis
top-synth: $(TOP_BUILD)/synth/spm_top.v

$(TOP_STAMPS)/synth: $(TOP_SYNTH_LIBS) FORCE
	@$(call stage_hash,$(TOP_RTL) flow/spm_top_synth.tcl $(TOP_SYNTH_LIBS),\
	  TOP_SYNTH_RTL TOP_DONT_USE TOP_PERIOD_PS TOP_TIEHI TOP_TIELO TOP_MIN_BUF)

$(TOP_BUILD)/synth/spm_top.v: $(TOP_STAMPS)/synth
	@mkdir -p $(@D)
	printf 'set_driving_cell BUFx2_ASAP7_75t_L\nset_load 3.898\n' > $(@D)/abc.constr
	awk '/^module spm_tile/,/^\);/' rtl/spm_tile.sv > $(@D)/spm_tile_ports.sv
	echo endmodule >> $(@D)/spm_tile_ports.sv
	$(call stage_run,$(TOP_BUILD),synth,yosys -c flow/spm_top_synth.tcl)
	grep -A3 "Chip area" $(@D)/stat.txt | head -4

# Tile views and GDS, from the tile's flow
top-tile-views:
ifeq ($(TILE_BUILD),build/spm_tile)
	@$(MAKE) --no-print-directory tile-views
else
	@ls $(TILE_LEF) $(TILE_LIB_SS) $(TILE_LIB_FF) $(TILE_GDS) > /dev/null
endif

# Floorplan, tiles, pins, power grid and scan flops
top-floorplan: $(TOP_BUILD)/floorplan.odb
$(eval $(call stage_rules,$(TOP_BUILD),floorplan,$(TOP_BUILD)/synth/spm_top.v top-tile-views $(call TOP_LIBS,SS,$(TOP_VT)),\
  flow/spm_top_floorplan.tcl flow/spm_top_pdn.tcl flow/spm_top_scan.tcl $(TOP_SDC_FILES) \
  $(TILE_LEF) $(TILE_LIB_SS) $(call TOP_LIBS,SS,$(TOP_VT)) $(TOP_PLATFORM)/openRoad/make_tracks.tcl,\
  TOP_LEFS TOP_SDC,$(TOP_OPENROAD) flow/spm_top_floorplan.tcl))

# Placement, scan stitching and timing repair at the slow corner
top-place: $(TOP_BUILD)/place.odb
$(eval $(call stage_rules,$(TOP_BUILD),place,$(TOP_BUILD)/floorplan.odb,\
  flow/spm_top_place.tcl flow/spm_top_scan.tcl $(TOP_SDC_FILES) $(TILE_BUILD)/reports/scan_chains.txt,\
  TOP_PLACE_DONT_USE TOP_SEGMENT_PORT_CELL TOP_MIN_ROUTING_LAYER TOP_MAX_ROUTING_LAYER,\
  $(TOP_OPENROAD) flow/spm_top_place.tcl,\
  @cat $(TOP_BUILD)/reports/place_cells.txt $(TOP_BUILD)/reports/place_wns.txt))

# Clock trees through the six muxes, then repair: setup at SS, hold at FF
top-cts: $(TOP_BUILD)/cts.odb
$(eval $(call stage_rules,$(TOP_BUILD),cts,$(TOP_BUILD)/place.odb $(call TOP_LIBS,FF,$(TOP_VT)),\
  flow/load.tcl flow/spm_top_cts.tcl flow/spm_top_clock.tcl scripts/spm_top_report.tcl $(TOP_SDC_FILES) \
  $(TILE_LIB_SS) $(TILE_LIB_FF) $(call TOP_LIBS,FF,$(TOP_VT)),\
  TOP_THREADS TOP_CTS_WIRE_LAYER TOP_CTS_BUFFERS TOP_CTS_ROOT_BUFFER TOP_CTS_DELAY_BUFFER TOP_SCAN_DELAY_CELL \
  TOP_SETUP_MARGIN_PS TOP_HOLD_MARGIN_PS TOP_HOLD_BUFFER_PERCENT TOP_HOLD_CELLS TOP_DONT_USE TOP_PLACE_DONT_USE,\
  $(TOP_STAGE_ENV) $(TOP_OPENROAD) flow/spm_top_cts.tcl))

# Global route and repair on its parasitics
top-groute: $(TOP_BUILD)/groute.odb
$(eval $(call stage_rules,$(TOP_BUILD),groute,$(TOP_BUILD)/cts.odb,\
  flow/load.tcl flow/spm_top_route.tcl flow/spm_top_clock.tcl scripts/spm_top_report.tcl $(TOP_SDC_FILES),\
  TOP_THREADS TOP_MIN_ROUTING_LAYER TOP_MAX_ROUTING_LAYER TOP_GRT_MAX_LAYER TOP_MIN_CLOCK_ROUTING_LAYER TOP_CTS_WIRE_LAYER \
  TOP_SETUP_MARGIN_PS TOP_HOLD_MARGIN_PS TOP_HOLD_BUFFER_PERCENT TOP_HOLD_CELLS TOP_PLACE_DONT_USE,\
  $(TOP_STAGE_ENV) $(TOP_OPENROAD) flow/spm_top_route.tcl))

# Fill and detailed route, by the tile's script
top-droute: $(TOP_BUILD)/droute.odb

# Detailed routing and the fix stages have a thread count of their own:
# fourteen, beside the tile's sign-off runs on one under make signoff (on
# eight, the top's detailed route took 185 minutes in closing run 1, on eleven
# 104 minutes in closing run 2)
TOP_DROUTE_THREADS := 14
TOP_DROUTE_ENV = $(TOP_STAGE_ENV) NUM_CORES=$(TOP_DROUTE_THREADS) BACK_END_THREADS=$(TOP_DROUTE_THREADS)

$(eval $(call stage_rules,$(TOP_BUILD),droute,$(TOP_BUILD)/groute.odb,flow/load.tcl flow/detail_route.tcl,\
  TOP_DROUTE_THREADS TOP_FILL_CELLS TOP_MIN_ROUTING_LAYER TOP_MAX_ROUTING_LAYER TOP_MIN_CLOCK_ROUTING_LAYER,\
  $(TOP_DROUTE_ENV) $(TOP_DROUTE_OPENROAD) flow/detail_route.tcl,\
  @tail -n 3 $(TOP_BUILD)/reports/droute_drc.rpt 2>/dev/null || true))

# Fix on the routed database, on its extracted parasitics, by the tile's script:
# slew inside 300 ps (sign-off allows 320 ps at SS, which the kit's own limit does
# not hold) and hold
top-eco: $(TOP_BUILD)/eco.odb

# The first fix stage lays every net of its repaired database anew from the
# guides, with fill placed first as in detailed routing (ECO_ROUTE_FROM_GUIDES,
# flow/eco_reroute.tcl). Its route of the changed nets alone stopped on
# DRT-1231 on the same flop's D pin in closing runs 3 and 4, each time after
# about 95 minutes, and its passes took as long as a full route's (45 and 38
# minutes against 38 and 51). In closing run 5 the route from the guides
# ended clean in 157 minutes, and the repair's hold of +4.0 ps read +2.9 ps
# on the new wires.
TOP_ECO_ENV = ECO_DONT_USE="$(TOP_PLACE_DONT_USE)" ECO_FREE_CELLS="$(TOP_HOLD_CELLS)" \
  ECO_GRT_MAX_LAYER=$(TOP_GRT_MAX_LAYER) ECO_MAX_TRANSITION_PS=300 ECO_SETUP_MARGIN_PS=5 \
  ECO_HOLD_MARGIN_PS=$(TOP_HOLD_MARGIN_PS) ECO_HOLD_BUFFER_PERCENT=$(TOP_HOLD_BUFFER_PERCENT) ROUTE_LAYER_ADJUSTMENT=0.25 ECO_SDC_AFTER_SPEF=1 \
  ECO_ROUTE_FROM_GUIDES=eco

$(eval $(call fix_rules,$(TOP_BUILD),eco,droute,eco.tcl,$(TOP_SDC_FILES),\
  TOP_DROUTE_THREADS TOP_FILL_CELLS TOP_HOLD_MARGIN_PS TOP_HOLD_BUFFER_PERCENT TOP_HOLD_CELLS TOP_PLACE_DONT_USE \
  TOP_MIN_ROUTING_LAYER TOP_MAX_ROUTING_LAYER TOP_GRT_MAX_LAYER TOP_MIN_CLOCK_ROUTING_LAYER TOP_ECO_ENV,\
  $(TOP_DROUTE_ENV) $(TOP_ECO_ENV) $(TOP_DROUTE_OPENROAD)))

# Second fix round: a buffer by the far loads of each net still over the slew
# limit, placed from the layout, and hold again
top-eco-split: $(TOP_BUILD)/eco_split.odb

# The second stage routes from the guides too: in closing run 5 its route of
# the changed nets (52 nets) stopped on DRT-1231 on another flop's D pin in its
# third pass, after 2 hours. The variable comes after TOP_ECO_ENV's, so the
# first stage's settings and stamp stay as they are.
TOP_ECO_SPLIT_ENV = $(TOP_ECO_ENV) ECO_SPLIT_CELL=BUFx4f_ASAP7_75t_L ECO_SPLIT_CELL_MANY=BUFx8_ASAP7_75t_L \
  ECO_ROUTE_FROM_GUIDES=eco_split

$(eval $(call fix_rules,$(TOP_BUILD),eco_split,eco,eco_split.tcl,$(TOP_SDC_FILES),\
  TOP_DROUTE_THREADS TOP_FILL_CELLS TOP_HOLD_MARGIN_PS TOP_HOLD_BUFFER_PERCENT TOP_HOLD_CELLS TOP_PLACE_DONT_USE \
  TOP_MIN_ROUTING_LAYER TOP_MAX_ROUTING_LAYER TOP_GRT_MAX_LAYER TOP_MIN_CLOCK_ROUTING_LAYER TOP_ECO_SPLIT_ENV,\
  $(TOP_DROUTE_ENV) $(TOP_ECO_SPLIT_ENV) $(TOP_DROUTE_OPENROAD)))

# Last fix: listed cells take a faster threshold voltage in place (same footprint
# and pins, so no wire changes), for the few sign-off misses that the fix
# stages leave; the list gives each swap's reason
top-eco-vt: $(TOP_BUILD)/eco_vt.odb

TOP_ECO_VT_ENV = ECO_VT_INPUT=$(TOP_BUILD)/eco_split.odb ECO_VT_SPEF=$(TOP_BUILD)/eco_split.spef \
  ECO_VT_LIST=flow/spm_top_eco_vt.txt

$(eval $(call stage_rules,$(TOP_BUILD),eco_vt,$(TOP_BUILD)/eco_split.odb,\
  $(TOP_BUILD)/eco_split.spef flow/load.tcl flow/eco_vt.tcl flow/spm_top_eco_vt.txt $(TOP_SDC_FILES),\
  TOP_THREADS TOP_ECO_VT_ENV,$(TOP_STAGE_ENV) $(TOP_ECO_VT_ENV) $(TOP_OPENROAD) flow/eco_vt.tcl))

# Final database, DEF and parasitics, then the stream with the tiles' GDS
TOP_FINAL := $(TOP_BUILD)/final
top-finish: $(TOP_FINAL)/spm_top.def
top-gds: $(TOP_FINAL)/spm_top.gds

$(TOP_STAMPS)/finish: $(TOP_BUILD)/eco_vt.odb FORCE
	@$(call stage_hash,$< flow/load.tcl flow/spm_top_finish.tcl scripts/spm_top_report.tcl $(TOP_SDC_FILES),\
	  TOP_THREADS TOP_FILL_CELLS)

$(TOP_FINAL)/spm_top.def: $(TOP_STAMPS)/finish
	@mkdir -p $(TOP_FINAL)
	$(call stage_run,$(TOP_BUILD),finish,$(TOP_STAGE_ENV) $(TOP_OPENROAD) flow/spm_top_finish.tcl)

# The .lyt finds its LEFs relative to the DEF's folder
TOP_CELL_GDS := $(foreach vt,$(TOP_VT),$(TOP_PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) $(TILE_GDS)
$(TOP_STAMPS)/stream: $(TOP_FINAL)/spm_top.def top-tile-views FORCE
	@$(call stage_hash,$< $(TOP_CELL_GDS) $(TILE_LEF) $(TOP_PLATFORM)/KLayout/asap7.lyt,TOP_LEFS)

$(TOP_FINAL)/spm_top.gds: $(TOP_STAMPS)/stream
	$(call stream_gds,$(TOP_BUILD),spm_top,$(TOP_FINAL),$(TOP_LEFS) $(TILE_LEF),$(TOP_CELL_GDS))

top-image: $(TOP_BUILD)/place.png

$(TOP_BUILD)/place.png: $(TOP_BUILD)/place.odb scripts/spm_top_image.tcl
	QT_QPA_PLATFORM=offscreen $(TOP_OPENROAD) scripts/spm_top_image.tcl > $(TOP_LOG)/image.log 2>&1 || (tail $(TOP_LOG)/image.log; exit 1)

# Floorplan and scan targets, on the placed top: the phase-group check follows each
# flop's clock net to its mux, which the tree's buffers hide after the clock stage
TOP_CHECK_ODB = $(TOP_BUILD)/place.odb
top-check: $(TOP_BUILD)/place.odb
	TOP_ODB=$(TOP_CHECK_ODB) TILE_CHAIN_REPORT=$(TILE_BUILD)/reports/scan_chains.txt $(TOP_OPENROAD) scripts/spm_top_check.tcl

# Own checks on the final layouts: flat timing with clock skew and shift phases,
# hold-buffer and SLVT shares, channels and IR pictures. Any input can be set on
# make's command line, e.g. CHECK_TOP_ODB=... for a scratch database.
CHECK_BUILD := $(TOP_BUILD)/checks
CHECK_TOP_ODB := $(TOP_FINAL)/spm_top.odb
CHECK_TOP_NETLIST := $(TOP_FINAL)/spm_top.v
CHECK_TOP_SPEF := $(TOP_FINAL)/spm_top.spef
CHECK_TOP_LOGS := $(TOP_LOG)/cts.log $(TOP_LOG)/groute.log
CHECK_TILE_ODB := $(TILE_BUILD)/final/spm_tile.odb
CHECK_TILE_NETLIST := $(TILE_BUILD)/final/spm_tile.v
CHECK_TILE_SPEF := $(TILE_BUILD)/final/spm_tile.spef
CHECK_TILE_LOGS := $(TILE_BUILD)/logs/cts.log $(TILE_BUILD)/logs/groute.log
CHECK_IR_TILE := func=build/so_tile_full/ir shift=build/so_tile_shift/ir
CHECK_IR_TOP := func=build/so_top_full/ir shift=build/so_top_shift/ir

# Kit views of every threshold voltage that either level uses, one corner a session
FLAT_VT := LVT RVT SLVT
flat_libs = $(foreach vt,$(FLAT_VT),$(addprefix $(TOP_PLATFORM)/lib/NLDM/asap7sc7p5t_, \
  AO_$(vt)_$(1)_nldm_211120.lib.gz INVBUF_$(vt)_$(1)_nldm_220122.lib.gz OA_$(vt)_$(1)_nldm_211120.lib.gz \
  SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz SEQ_$(vt)_$(1)_nldm_220123.lib))
FLAT_RUNS := $(foreach mode,func shift capture,$(foreach corner,slow fast,$(CHECK_BUILD)/flat/$(mode)-$(corner).txt))

.PHONY: top-own-checks top-flat top-cells top-channels top-ir-maps top-phase-slack
top-own-checks: top-flat top-cells top-channels top-ir-maps

# Flat timing, one sta session a mode and corner (about 3 minutes and 4 GB each, so
# make -j3 runs three at a time). A session that ends without a verdict fails here,
# one with a verdict fails in top-flat.
$(FLAT_RUNS): $(CHECK_BUILD)/flat/%.txt: $(CHECK_TOP_NETLIST) $(CHECK_TOP_SPEF) $(CHECK_TILE_NETLIST) $(CHECK_TILE_SPEF) \
    scripts/flat_timing.tcl constraints/spm_top_func.sdc constraints/spm_top_shift.sdc \
    constraints/spm_top_capture.sdc constraints/spm_top_common.sdc
	@mkdir -p $(@D)
	@rm -f $@
	@echo "flat timing $*: log in $(@D)/$*.log"
	-@env FLAT_MODE=$(firstword $(subst -, ,$*)) FLAT_CORNER=$(lastword $(subst -, ,$*)) FLAT_OUT=$(@D) \
	  FLAT_LIBS="$(call flat_libs,$(if $(filter %-slow,$*),SS,FF))" \
	  FLAT_TOP_NETLIST=$(CHECK_TOP_NETLIST) FLAT_TOP_SPEF=$(CHECK_TOP_SPEF) \
	  FLAT_TILE_NETLIST=$(CHECK_TILE_NETLIST) FLAT_TILE_SPEF=$(CHECK_TILE_SPEF) \
	  sta -no_init -no_splash -exit scripts/flat_timing.tcl > $(@D)/$*.log 2>&1
	@test -s $@ || { tail -n 20 $(@D)/$*.log; echo "FLAT FAIL: $* ended without a verdict"; exit 1; }

top-flat: $(FLAT_RUNS)
	@grep -h -v '^FLAT' $^
	@failed=0; for run in $^; do \
	  tail -n 1 $$run | grep -q '^FLAT PASS' || { grep -h '^FLAT FAIL:' $$run; failed=1; }; \
	done; [ $$failed -eq 0 ] && echo "FLAT PASS: three modes at both corners"

# Hold-buffer and SLVT shares of each level
top-cells: $(CHECK_TILE_ODB) $(CHECK_TOP_ODB)
	@mkdir -p $(CHECK_BUILD)
	env CHECK_ODB=$(CHECK_TILE_ODB) CHECK_LOGS="$(CHECK_TILE_LOGS)" CHECK_FIGURES=$(CHECK_BUILD)/cells_tile.txt \
	  $(TOP_OPENROAD) scripts/check_cells.tcl
	env CHECK_ODB=$(CHECK_TOP_ODB) CHECK_LOGS="$(CHECK_TOP_LOGS)" CHECK_FIGURES=$(CHECK_BUILD)/cells_top.txt \
	  CHECK_TILE_FIGURES=$(CHECK_BUILD)/cells_tile.txt $(TOP_OPENROAD) scripts/check_cells.tcl

top-channels: $(CHECK_TOP_ODB)
	env CHECK_ODB=$(CHECK_TOP_ODB) $(TOP_OPENROAD) scripts/check_channels.tcl

# Pictures of the functional and shift IR drop of both levels, from sign-off's solver output
top-ir-maps:
	@mkdir -p $(CHECK_BUILD)/ir
	python3 scripts/check_ir_maps.py --level spm_tile $(addprefix --map ,$(CHECK_IR_TILE)) --out $(CHECK_BUILD)/ir
	python3 scripts/check_ir_maps.py --level spm_top $(addprefix --map ,$(CHECK_IR_TOP)) --out $(CHECK_BUILD)/ir

# Scan shift simulation of the final top with the tile's netlist in each tile, and chain
# structure of the final database against the tile's
TOP_SCAN_TILE := $(TILE_BUILD)/final
.PHONY: top-scan-shift top-scan-chains scan-checks
top-scan-shift: $(TOP_FINAL)/spm_top.def
	python3 scripts/scan_shift.py --level top --netlist $(TOP_FINAL)/spm_top.v \
	  --tile-netlist $(TOP_SCAN_TILE)/spm_tile.v --out $(TOP_BUILD)/scan_shift --threads 3

top-scan-chains: $(TOP_FINAL)/spm_top.def
	SCAN_ODB=$(TOP_FINAL)/spm_top.odb SCAN_TILE_ODB=$(TOP_SCAN_TILE)/spm_tile.odb SCAN_LIBS="$(TOP_LIBS_SS)" \
	  SCAN_REPORT=$(TOP_BUILD)/reports/scan_chains_final.tsv SCAN_ORDER=$(TOP_BUILD)/scan_order.tsv $(TOP_OPENROAD) scripts/scan_chains.tcl

# Serial, so that two Verilator builds do not run at once under own-checks' -j3
scan-checks:
	$(MAKE) -j1 -k tile-scan-chains tile-scan-shift top-scan-chains top-scan-shift

# Early sign-off of the constraints and taps, on the placed top
top-early: $(TOP_BUILD)/place.odb
	signoff run signoff/spm_top.toml --early $(TOP_BUILD)/place.odb --out build/flow_early_top

# Early sign-off of the constraints on the synthesized netlist, for CI, which does not place the top
top-early-synth: $(TOP_BUILD)/synth/spm_top.v
	signoff run signoff/spm_top.toml --early $(TOP_BUILD)/synth/spm_top.v --out build/flow_early_top_synth

# Both workloads run side by side under make signoff, seven threads each
TOP_SIGNOFF_THREADS ?= 7
SIGNOFF_FLAGS ?= --record
top-signoff: $(TOP_FINAL)/spm_top.gds
	signoff run signoff/spm_top.toml -D tile_views=$(TILE_VIEWS) -D tile_gds=$(TILE_GDS) \
	  --out build/so_top_full -j $(TOP_SIGNOFF_THREADS) $(SIGNOFF_FLAGS)

top-signoff-shift: $(TOP_FINAL)/spm_top.gds
	signoff run signoff/spm_top.toml -D tile_views=$(TILE_VIEWS) -D tile_gds=$(TILE_GDS) \
	  -D variant=shift -D workload=test=shift,seed=2 -D power_mode=shift -D tile_report=build/so_tile_shift/report.json \
	  --out build/so_top_shift -j $(TOP_SIGNOFF_THREADS) $(SIGNOFF_FLAGS)

# Hand-off views of the top: GDS, abstract LEF, netlist, parasitics, the mode
# constraints, and Liberty of each corner from a session of its own, written
# from the flow's constraints without set_driving_cell
TOP_VIEWS := $(TOP_BUILD)/views
TOP_VIEW_ENV = env OUT=$(TOP_BUILD) DESIGN=spm_top FLOW_SDC=$(TOP_SDC) BACK_END_THREADS=$(TOP_THREADS) \
  VIEW_CLOCK=core_clk VIEW_ODB=$(TOP_FINAL)/spm_top.odb VIEW_SPEF=$(TOP_FINAL)/spm_top.spef
top-views: $(TOP_VIEWS)/spm_top.lef

$(TOP_VIEWS)/spm_top.lef: $(TOP_FINAL)/spm_top.gds flow/views.tcl $(TOP_SDC_FILES) \
    $(call TOP_LIBS,TT,$(TOP_VT)) $(call TOP_LIBS,FF,$(TOP_VT))
	@mkdir -p $(TOP_VIEWS)
	$(call views_run,$(TOP_BUILD),$(TOP_VIEW_ENV),$(TOP_LIBS_SS),$(TOP_LIBS_FF),$(call TOP_LIBS,TT,$(TOP_VT)) $(TILE_LIB_TT),$(TOP_OPENROAD))
	cp $(TOP_FINAL)/spm_top.gds $(TOP_FINAL)/spm_top.spef $(TOP_VIEWS)/
	cp constraints/spm_top_func.sdc constraints/spm_top_shift.sdc constraints/spm_top_capture.sdc \
	  constraints/spm_top_common.sdc $(TOP_VIEWS)/
	@echo "views from $(TOP_FINAL)/spm_top.odb" > $(TOP_VIEWS)/source.txt

top-clean:
	rm -rf $(TOP_BUILD)/synth $(TOP_BUILD)/*.odb $(TOP_BUILD)/final $(TOP_BUILD)/logs $(TOP_BUILD)/reports $(TOP_STAMPS)

# Any script in a session with the top's settings, e.g. make top-session SCRIPT=...
top-session:
	$(TOP_STAGE_ENV) $(TOP_OPENROAD) $(SCRIPT)

# Worst shift and capture slack of each phase group, the table of the stagger note
top-phase-slack:
	@mkdir -p $(CHECK_BUILD)
	python3 scripts/phase_slack.py build/so_top_full > $(CHECK_BUILD)/phase_slack.rst
	@cat $(CHECK_BUILD)/phase_slack.rst

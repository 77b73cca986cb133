# Implementation flow of sandpiper-spm: Yosys and OpenROAD, one script per stage
SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

export FLOW_HOME ?= /opt/orfs/flow
export PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
export BUILD_DIR ?= build
export NUM_CORES ?= 4

YOSYS ?= yosys
OPENROAD ?= openroad
STAGES := synth floorplan pdn scan gpl place cts groute droute eco finish views

.PHONY: all tile ci clean-tile FORCE
all: tile

# Tile
tile: tile-views

tile-%: FORCE
	@$(MAKE) --no-print-directory LEVEL=spm_tile $*

# Test command of CI
ci:
	scripts/ci.sh

clean-tile:
	rm -rf $(BUILD_DIR)/spm_tile

# Sign-off from the sources: both levels to GDS and views, the sign-off command
# on each in both workloads, and the project's own checks. make -k runs every
# step and fails at the end if any step failed.
.PHONY: signoff own-checks
ifndef LEVEL
# The tile comes first; its two sign-offs then run one after the other on one
# thread beside the top's flow (eight threads, fourteen from detailed routing
# on), and the top's two side by side.
signoff:
	status=0; \
	$(MAKE) -k tile-views || status=1; \
	$(MAKE) -k -j2 tile-signoffs top-views || status=1; \
	$(MAKE) -k -j2 top-signoff top-signoff-shift || status=1; \
	$(MAKE) -k own-checks || status=1; \
	exit $$status

.PHONY: tile-signoffs
# Serial under the caller's -j2, so that the top's flow keeps the second job
tile-signoffs:
	$(MAKE) -j1 -k SIGNOFF_THREADS=1 tile-signoff tile-signoff-shift

own-checks:
	$(MAKE) -k -j3 top-own-checks scan-checks
	scripts/reset_xcheck.sh
endif

include flow/stage.mk
-include flow/top.mk
-include flow/handoff.mk

FORCE:

ifdef LEVEL
include flow/$(LEVEL).mk

export LEVEL
export OUT := $(BUILD_DIR)/$(LEVEL)
export REPORTS := $(OUT)/reports
STAMPS := $(OUT)/stamps

# Kit views, primary threshold voltage first
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
vt_tags := $(patsubst %VT,%,$(VT_LIST))
corner_libs = $(foreach vt,$(vt_tags), \
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)VT_$(1)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)VT_$(1)_nldm_220123.lib)
export SLOW_LIBS := $(call corner_libs,SS)
export FAST_LIBS := $(call corner_libs,FF)
export TYPICAL_LIBS := $(call corner_libs,TT)
export SLOW_SEQ_LIB := $(LIB_DIR)/asap7sc7p5t_SEQ_$(firstword $(vt_tags))VT_SS_nldm_220123.lib
export TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export CELL_LEFS := $(foreach vt,$(vt_tags),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
export PRIMARY_VT := $(firstword $(vt_tags))

RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/$(LEVEL).json"))["files"]))')
export RTL_FILES

.PHONY: $(STAGES) check-floorplan early image session

synth: $(OUT)/synth/$(LEVEL).v
floorplan: $(OUT)/floorplan.odb
pdn: $(OUT)/pdn.odb
scan: $(OUT)/scan.odb
gpl: $(OUT)/gpl.odb
place: $(OUT)/place.odb
cts: $(OUT)/cts.odb
groute: $(OUT)/groute.odb
droute: $(OUT)/droute.odb
eco: $(OUT)/eco.odb
finish: $(OUT)/final/$(DESIGN).gds
views: $(OUT)/views/$(DESIGN).lef

# Stages: stamp and rule of each, from flow/stage.mk
$(STAMPS)/synth: FORCE
	@$(call stage_hash,$(RTL_FILES) flow/synth.tcl $(ABC_SCRIPT) $(FLOW_HOME)/platforms/common/lcu_kogge_stone.v,\
	  DESIGN RTL_FILES VT_LIST SLOW_LIBS SLOW_SEQ_LIB SYNTH_DONT_USE CLOCK_PERIOD_PS SYNTH_ARGS)

$(OUT)/synth/$(LEVEL).v: $(STAMPS)/synth
	@mkdir -p $(OUT)/synth
	$(call stage_run,$(OUT),synth,$(YOSYS) -c flow/synth.tcl)

TILE_OPENROAD := $(OPENROAD) -no_init -exit
$(eval $(call stage_rules,$(OUT),floorplan,$(OUT)/synth/$(LEVEL).v,flow/load.tcl flow/floorplan.tcl $(PIN_SCRIPT) $(SDC_SOURCES),\
  CORE_UTILIZATION CORE_ASPECT CORE_MARGIN CORE_SIZE SCAN_FLOP PIN_SIDES PIN_HOR_LAYER PIN_VER_LAYER \
  PIN_CORNER_KEEPOUT REMOVE_SYNTH_BUFFERS MIN_ROUTING_LAYER MAX_ROUTING_LAYER PDN_STRAP_M5 DONT_USE_CELLS,\
  $(TILE_OPENROAD) flow/floorplan.tcl))
$(eval $(call stage_rules,$(OUT),pdn,$(OUT)/floorplan.odb,flow/load.tcl flow/pdn.tcl $(PDN_SCRIPT),PDN_STRAP_M5 PDN_STRAP_M6,\
  $(TILE_OPENROAD) flow/pdn.tcl))
$(eval $(call stage_rules,$(OUT),scan,$(OUT)/pdn.odb,flow/load.tcl flow/scan.tcl,SCAN_FLOP SCAN_ENABLE,\
  $(TILE_OPENROAD) flow/scan.tcl))
$(eval $(call stage_rules,$(OUT),gpl,$(OUT)/scan.odb,flow/load.tcl flow/global_place.tcl flow/scan_stitch.tcl flow/gpl_checks.tcl $(SDC_SOURCES),\
  PLACE_DENSITY SCAN_CHAINS SCAN_ENABLE,$(TILE_OPENROAD) flow/global_place.tcl))
$(eval $(call stage_rules,$(OUT),place,$(OUT)/gpl.odb,flow/load.tcl flow/place.tcl flow/report_place.tcl $(FEEDTHROUGH_SCRIPT) $(SDC_SOURCES),\
  PLACE_DENSITY SETUP_MARGIN_PS TNS_END_PERCENT DONT_USE_CELLS,$(TILE_OPENROAD) flow/place.tcl))
$(eval $(call stage_rules,$(OUT),cts,$(OUT)/place.odb,flow/load.tcl flow/cts.tcl flow/report_stage.tcl $(SDC_SOURCES),\
  BACK_END_THREADS CTS_BUFFERS CTS_ROOT_BUFFER CTS_WIRE_LAYER CTS_CLUSTER_SIZE CTS_CLUSTER_DIAMETER \
  SETUP_MARGIN_PS HOLD_MARGIN_PS TNS_END_PERCENT DONT_USE_CELLS,$(TILE_OPENROAD) flow/cts.tcl))
$(eval $(call stage_rules,$(OUT),groute,$(OUT)/cts.odb,flow/load.tcl flow/global_route.tcl flow/report_stage.tcl $(SDC_SOURCES),\
  BACK_END_THREADS MIN_CLOCK_ROUTING_LAYER ROUTE_LAYER_ADJUSTMENT SETUP_MARGIN_PS HOLD_MARGIN_PS DONT_USE_CELLS,\
  $(TILE_OPENROAD) flow/global_route.tcl))
$(eval $(call stage_rules,$(OUT),droute,$(OUT)/groute.odb,flow/load.tcl flow/detail_route.tcl,\
  BACK_END_THREADS FILL_CELLS MIN_ROUTING_LAYER MIN_CLOCK_ROUTING_LAYER MAX_ROUTING_LAYER DETAIL_ROUTE_ARGS,\
  $(TILE_OPENROAD) flow/detail_route.tcl))
$(eval $(call fix_rules,$(OUT),eco,droute,eco.tcl,$(SDC_SOURCES),\
  BACK_END_THREADS FILL_CELLS MIN_ROUTING_LAYER MIN_CLOCK_ROUTING_LAYER MAX_ROUTING_LAYER ROUTE_LAYER_ADJUSTMENT \
  ECO_DONT_USE ECO_FREE_CELLS ECO_GRT_MAX_LAYER ECO_MAX_TRANSITION_PS ECO_SETUP_MARGIN_PS ECO_HOLD_MARGIN_PS \
  ECO_HOLD_BUFFER_PERCENT ECO_MATCH_FOOTPRINT DETAIL_ROUTE_ARGS,$(TILE_OPENROAD)))

# The finished tile is the routed one, or with ROUTE_ECO=1 the one that the
# fix on the routed database gives
export ROUTED_ODB := $(OUT)/$(if $(filter 1,$(ROUTE_ECO)),eco,droute).odb
$(STAMPS)/finish: $(ROUTED_ODB) FORCE
	@$(call stage_hash,$< flow/load.tcl flow/finish.tcl flow/report_stage.tcl $(SDC_SOURCES) $(PLATFORM_DIR)/KLayout/asap7.lyt,\
	  BACK_END_THREADS FILL_CELLS CTS_WIRE_LAYER)

# Final database, DEF, parasitics, then the stream from the DEF with the
# kit's layer map. The .lyt finds its LEFs relative to the DEF's folder.
FINAL := $(OUT)/final
$(FINAL)/$(DESIGN).def: $(STAMPS)/finish
	@mkdir -p $(FINAL)
	$(call stage_run,$(OUT),finish,$(TILE_OPENROAD) flow/finish.tcl)

$(FINAL)/$(DESIGN).gds: $(FINAL)/$(DESIGN).def
	$(call stream_gds,$(OUT),$(DESIGN),$(FINAL),$(TECH_LEF) $(CELL_LEFS),$(foreach vt,$(vt_tags),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds))

# Views for the top, from the finished tile, or with VIEW_STAGE=place from
# the placed one. Each corner has a session of its own.
VIEW_STAGE ?= final
VIEW_ODB = $(if $(filter final,$(VIEW_STAGE)),$(FINAL)/$(DESIGN).odb,$(OUT)/$(VIEW_STAGE).odb)
VIEW_SPEF = $(if $(filter final,$(VIEW_STAGE)),$(FINAL)/$(DESIGN).spef,none)
$(OUT)/views/$(DESIGN).lef: $(if $(filter final,$(VIEW_STAGE)),$(FINAL)/$(DESIGN).gds,$(OUT)/$(VIEW_STAGE).odb) flow/views.tcl $(SDC_SOURCES)
	$(call views_run,$(OUT),env VIEW_ODB=$(VIEW_ODB) VIEW_SPEF=$(VIEW_SPEF),$(SLOW_LIBS),$(FAST_LIBS),$(TYPICAL_LIBS),$(TILE_OPENROAD))
	@echo "views from $(VIEW_ODB)" > $(OUT)/views/source.txt

# Sign-off of the level, all checks, and its shift-workload variant
.PHONY: signoff signoff-shift
# SIGNOFF_FLAGS= on make's command line leaves runs/signoff.csv as it is
SIGNOFF_THREADS ?= 4
SIGNOFF_FLAGS ?= --record
signoff: $(FINAL)/$(DESIGN).gds
	signoff run signoff/$(LEVEL).toml --out $(BUILD_DIR)/so_$(subst spm_,,$(LEVEL))_full -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS)

signoff-shift: $(FINAL)/$(DESIGN).gds
	signoff run signoff/$(LEVEL).toml -D variant=shift -D "workload=test=shift,seed=4 +period_ns=5" -D power_mode=shift \
	  --out $(BUILD_DIR)/so_$(subst spm_,,$(LEVEL))_shift -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS)

# Scan shift simulation of the final netlist and chain structure of the final database
.PHONY: scan-shift scan-chains
scan-shift: $(FINAL)/$(DESIGN).def
	python3 scripts/scan_shift.py --level $(subst spm_,,$(LEVEL)) --netlist $(FINAL)/$(DESIGN).v \
	  --out $(OUT)/scan_shift --threads 3

scan-chains: $(FINAL)/$(DESIGN).def
	SCAN_ODB=$(FINAL)/$(DESIGN).odb SCAN_LIBS="$(SLOW_LIBS)" SCAN_REPORT=$(REPORTS)/scan_chains_final.tsv SCAN_ORDER=$(OUT)/scan_order.tsv \
	  $(OPENROAD) -no_init -exit scripts/scan_chains.tcl

# Checks take the placed tile, or the globally placed one where CI stops there
export CHECK_ODB ?= $(if $(wildcard $(OUT)/place.odb),$(OUT)/place.odb,$(OUT)/gpl.odb)
export CHECK_SETTINGS ?= flow/$(LEVEL).mk
export CHECK_SYNTH ?= $(OUT)/synth/$(DESIGN).v

check-floorplan: $(OUT)/gpl.odb
	$(OPENROAD) -no_init -exit scripts/check_floorplan.tcl 2>&1 | tee $(REPORTS)/check_floorplan.txt

early: $(OUT)/gpl.odb
	signoff run signoff/$(LEVEL).toml --early $(CHECK_ODB) --out $(BUILD_DIR)/flow_early_$(subst spm_,,$(LEVEL))

# Any script in a session with the level's settings, e.g. make tile-session SCRIPT=...
session:
	$(OPENROAD) -no_init -exit $(SCRIPT)

image: $(OUT)/place.odb
	QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -exit scripts/save_image.tcl
endif

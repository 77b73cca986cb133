# Hand-off views of both levels, copied from the final databases and their views

ifndef LEVEL
HANDOFF := $(BUILD_DIR)/handoff
HANDOFF_TILE := $(HANDOFF)/spm_tile
HANDOFF_TOP := $(HANDOFF)/spm_top
HANDOFF_RULES := $(TOP_PLATFORM)/rcx_patterns.rules

.PHONY: handoff handoff-tile

# Layouts are made only when their views are missing, never rerun from here.
# Each level's views end by writing source.txt, so every copy waits on that file.
$(TILE_VIEWS)/source.txt:
	$(MAKE) --no-print-directory tile-views

$(TOP_VIEWS)/source.txt:
	$(MAKE) --no-print-directory top-views

# Tile
# The kit's extraction rules hold one corner, so the final SPEF serves the slow
# and the fast timing corner alike
HANDOFF_TILE_FINAL := $(addprefix $(HANDOFF_TILE)/,spm_tile.gds spm_tile.v spm_tile.spef)
HANDOFF_TILE_VIEWS := $(addprefix $(HANDOFF_TILE)/,spm_tile.lef spm_tile_ss.lib spm_tile_tt.lib spm_tile_ff.lib)
HANDOFF_TILE_SDC := $(foreach mode,func shift capture common,$(HANDOFF_TILE)/constraints/spm_tile_$(mode).sdc)
HANDOFF_TILE_FILES := $(HANDOFF_TILE_FINAL) $(HANDOFF_TILE_VIEWS) $(HANDOFF_TILE_SDC) \
  $(HANDOFF_TILE)/lef_sides.txt $(HANDOFF_TILE)/ir/ir_maps.txt $(HANDOFF_TILE)/spm_tile_scan_order.tsv

$(HANDOFF_TILE_FINAL): $(HANDOFF_TILE)/%: $(TILE_VIEWS)/source.txt
	@mkdir -p $(@D)
	cp $(TILE_BUILD)/final/$* $@

$(HANDOFF_TILE_VIEWS): $(HANDOFF_TILE)/%: $(TILE_VIEWS)/source.txt
	@mkdir -p $(@D)
	cp $(TILE_VIEWS)/$* $@

# Top, whose stream top-views has copied from the final folder
HANDOFF_TOP_FINAL := $(addprefix $(HANDOFF_TOP)/,spm_top.v spm_top.spef)
HANDOFF_TOP_VIEWS := $(addprefix $(HANDOFF_TOP)/,spm_top.gds spm_top.lef spm_top_ss.lib spm_top_tt.lib spm_top_ff.lib)
HANDOFF_TOP_SDC := $(foreach mode,func shift capture common,$(HANDOFF_TOP)/constraints/spm_top_$(mode).sdc)
HANDOFF_TOP_FILES := $(HANDOFF_TOP_FINAL) $(HANDOFF_TOP_VIEWS) $(HANDOFF_TOP_SDC) \
  $(HANDOFF_TOP)/lef_sides.txt $(HANDOFF_TOP)/ir/ir_maps.txt $(HANDOFF_TOP)/spm_top_scan_order.tsv

$(HANDOFF_TOP_FINAL): $(HANDOFF_TOP)/%: $(TOP_VIEWS)/source.txt
	@mkdir -p $(@D)
	cp $(TOP_FINAL)/$* $@

$(HANDOFF_TOP_VIEWS): $(HANDOFF_TOP)/%: $(TOP_VIEWS)/source.txt
	@mkdir -p $(@D)
	cp $(TOP_VIEWS)/$* $@

# Order of every chain, traced in the final database by the scan structure check
$(HANDOFF_TILE)/spm_tile_scan_order.tsv: $(TILE_VIEWS)/source.txt scripts/scan_chains.tcl
	@mkdir -p $(@D)
	$(MAKE) --no-print-directory tile-scan-chains
	cp $(TILE_BUILD)/scan_order.tsv $@

$(HANDOFF_TOP)/spm_top_scan_order.tsv: $(TOP_VIEWS)/source.txt scripts/scan_chains.tcl
	@mkdir -p $(@D)
	$(MAKE) --no-print-directory top-scan-chains
	cp $(TOP_BUILD)/scan_order.tsv $@

# Mode constraints as sign-off reads them. They stay under constraints/, where
# each mode's file sources the common one.
$(HANDOFF_TILE_SDC): $(HANDOFF_TILE)/%: %
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_TOP_SDC): $(HANDOFF_TOP)/%: %
	@mkdir -p $(@D)
	cp $< $@

# Pin edges of each abstract
$(HANDOFF_TILE)/lef_sides.txt: $(HANDOFF_TILE)/spm_tile.lef
$(HANDOFF_TOP)/lef_sides.txt: $(HANDOFF_TOP)/spm_top.lef
$(HANDOFF_TILE)/lef_sides.txt $(HANDOFF_TOP)/lef_sides.txt: scripts/check_lef_sides.py
	python3 scripts/check_lef_sides.py $(filter %.lef,$^) > $@.tmp || { cat $@.tmp; rm -f $@.tmp; exit 1; }
	@mv $@.tmp $@
	@tail -n 1 $@

# IR pictures from sign-off's own solver output. A run that is missing fails in the script.
$(HANDOFF_TILE)/ir/ir_maps.txt: IR_LEVEL := spm_tile
$(HANDOFF_TILE)/ir/ir_maps.txt: IR_MAPS := $(CHECK_IR_TILE)
$(HANDOFF_TILE)/ir/ir_maps.txt: $(wildcard build/so_tile_full/report.json build/so_tile_shift/report.json)
$(HANDOFF_TOP)/ir/ir_maps.txt: IR_LEVEL := spm_top
$(HANDOFF_TOP)/ir/ir_maps.txt: IR_MAPS := $(CHECK_IR_TOP)
$(HANDOFF_TOP)/ir/ir_maps.txt: $(wildcard build/so_top_full/report.json build/so_top_shift/report.json)
$(HANDOFF_TILE)/ir/ir_maps.txt $(HANDOFF_TOP)/ir/ir_maps.txt: scripts/check_ir_maps.py
	@mkdir -p $(@D)
	python3 scripts/check_ir_maps.py --level $(IR_LEVEL) $(addprefix --map ,$(IR_MAPS)) --out $(@D) > $@.tmp \
	  || { cat $@.tmp; rm -f $@.tmp; exit 1; }
	@mv $@.tmp $@
	@cat $@

# Manifest, with the checks that tie each file to its database and sign-off run
HANDOFF_LEVEL_TILE := --level spm_tile $(TILE_BUILD) build/so_tile_full build/so_tile_shift
HANDOFF_LEVEL_TOP := --level spm_top $(TOP_BUILD) build/so_top_full build/so_top_shift

handoff-tile: $(HANDOFF_TILE_FILES)
	python3 scripts/handoff_manifest.py --out $(HANDOFF) --rules $(HANDOFF_RULES) --target handoff-tile $(HANDOFF_LEVEL_TILE)

handoff: $(HANDOFF_TILE_FILES) $(HANDOFF_TOP_FILES)
	python3 scripts/handoff_manifest.py --out $(HANDOFF) --rules $(HANDOFF_RULES) --target handoff \
	  $(HANDOFF_LEVEL_TILE) $(HANDOFF_LEVEL_TOP)
endif

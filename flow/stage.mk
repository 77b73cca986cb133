# Generic stage rules of both levels: the tile's flow (Makefile with LEVEL set)
# and the top's (flow/top.mk) define their stages through these.

# Content stamps: each holds the hash of a stage's inputs and settings, and is
# rewritten only when that hash changes, so make reruns a stage on content.
# stage_hash FILES,VARIABLES
stage_hash = scripts/stamp.sh $@ $(1) -- $(foreach v,$(2),'$(v)=$($(v))')

# A stage in a tool session of its own, with its log, run time and last lines.
# stage_run OUT,NAME,COMMAND, where OUT is the level's build folder
define stage_run
	@mkdir -p $(1)/logs $(1)/reports
	@echo "$(notdir $(1)) $(2): log in $(1)/logs/$(2).log"
	@/usr/bin/time -f '$(2): %e s elapsed, %M kB peak' -o $(1)/logs/$(2).time $(3) > $(1)/logs/$(2).log 2>&1 \
	  || { tail -n 40 $(1)/logs/$(2).log; exit 1; }
	@cat $(1)/logs/$(2).time | tee -a $(1)/logs/$(2).log
endef

# A database stage: OUT/STAGE.odb from the first of INPUTS, with its stamp over
# that input, FILES and the values of VARIABLES. AFTER is an optional last
# recipe line (a summary printed from the stage's reports).
# stage_rules OUT,STAGE,INPUTS,FILES,VARIABLES,COMMAND,AFTER
# Used as $(eval $(call stage_rules,...)), after every variable that COMMAND names.
define stage_rules
$(1)/stamps/$(2): $(3) FORCE
	@$$(call stage_hash,$$< $(4),$(5))

$(1)/$(2).odb: $(1)/stamps/$(2)
	$$(call stage_run,$(1),$(2),$(6))
	$(7)
endef

# A fix round on a routed database: its stamp takes in the parasitics extracted
# from that database and the fix stages' shared procedures (flow/eco_common.tcl).
# fix_rules OUT,STAGE,FROM,SCRIPT,SDC_FILES,VARIABLES,COMMAND; the stage runs
# COMMAND flow/SCRIPT on FROM.odb and FROM.spef through flow/fix_stage.sh, which
# routes the repaired database again in a new session (flow/eco_reroute.tcl)
# where the stage's own route stopped on a pin without an access point
fix_rules = $(call stage_rules,$(1),$(2),$(1)/$(3).odb,$(1)/$(3).spef flow/load.tcl flow/$(4) flow/eco_common.tcl \
  flow/fix_stage.sh flow/eco_reroute.tcl $(5),$(6),flow/fix_stage.sh $(1) $(2) flow/$(4) $(7))

# Stream of a finished level from its DEF with the kit's layer map and the cells'
# GDS. The .lyt finds its LEFs relative to the DEF's folder.
# stream_gds OUT,DESIGN,FINAL,LEFS,CELL_GDS
define stream_gds
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(3)/$(2).lyt --lef-files $(4) --reference-dir $(3)
	$(call stage_run,$(1),stream,klayout -zz -rd design_name=$(2) -rd in_def=$(3)/$(2).def \
	  -rd in_files="$(5)" -rd seal_file= -rd out_file=$(3)/$(2).tmp.gds -rd tech_file=$(3)/$(2).lyt \
	  -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py)
	@! grep -E '^\[ERROR\]' $(1)/logs/stream.log
	mv $(3)/$(2).tmp.gds $@
endef

# Timing views of a finished level, one corner a session, since with several
# corners loaded the fast view gets the slow corner's delays; the abstract LEF
# comes from the slow corner's session.
# views_run OUT,ENV,SS_LIBS,FF_LIBS,TT_LIBS,OPENROAD, where ENV is an env command
# with the view's database and parasitics
define views_run
	$(call stage_run,$(1),views_ss,$(2) VIEW_CORNER=SS VIEW_WRITE_LEF=1 VIEW_LIBS="$(3)" $(6) flow/views.tcl)
	$(call stage_run,$(1),views_ff,$(2) VIEW_CORNER=FF VIEW_WRITE_LEF=0 VIEW_LIBS="$(4)" $(6) flow/views.tcl)
	$(call stage_run,$(1),views_tt,$(2) VIEW_CORNER=TT VIEW_WRITE_LEF=0 VIEW_LIBS="$(5)" $(6) flow/views.tcl)
endef

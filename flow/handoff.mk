# HAND-OFF
# The views of both levels gathered in one folder with a manifest, for the team that places the top. As for the
# default goal, the top's part runs in a make of its own once the tile's views exist.
HANDOFF_DIR := build/handoff
HANDOFF_MODES := func shift
SIGNOFF_REPORTS := build/signoff

.PHONY: handoff handoff-views tile-sdc top-sdc
handoff: tile-views tile-sdc
	@$(MAKE) --no-print-directory handoff-views

# CONSTRAINTS OF EACH MODE
# The project's constraints source the sign-off command's sdc.tcl, which an integrator does not have. A timing session
# on the routed database sets the mode and writes the constraints as plain SDC, with every port budget resolved against
# its reference register. A second session reads the file back on the hand-off netlist, Liberty and LEF alone.
SDC_SCRIPTS := flow/handoff_sdc.tcl flow/sdc_readback.tcl flow/stage.tcl $(SDC_HELPER_DIR)/sdc.tcl tools/tools.mk
sdc_views = $(1)/$(2).v $(1)/$(2)_SS.spef $(1)/$(2)_FF.spef

sdc_dir_pia_tile := $(TILE_DIR)
sdc_database_pia_tile := $(TILE_ROUTED)
sdc_inputs_pia_tile := $(TILE_ROUTED) $(call sdc_views,$(TILE_DIR),$(TILE)) $(TILE_SETTINGS) $(TILE_SDC)
sdc_env_pia_tile = $(PNR_ENV) PNR_FAST_LIBS="$(PNR_FAST_LIBS)"
sdc_libs_pia_tile := $(PNR_LIBS)
sdc_lefs_pia_tile := $(CELL_LEFS)
sdc_words_pia_tile :=

sdc_dir_pia_top := $(TOP_DIR)
sdc_database_pia_top := $(TOP_ROUTED)
sdc_inputs_pia_top := $(TOP_ROUTED) $(call sdc_views,$(TOP_DIR),pia_top) $(TOP_SETTINGS) $(TOP_SDC)
sdc_env_pia_top = $(TOP_PNR_ENV) PNR_FAST_LIBS="$(PNR_FAST_LIBS) $(TILE_FAST_LIB)"
sdc_libs_pia_top := $(PNR_LIBS) $(TILE_LIB)
sdc_lefs_pia_top := $(CELL_LEFS) $(TILE_LEF)
sdc_words_pia_top := $(TILE_LIB) $(TILE_VIEWS_SUM)

# $(1) design, $(2) mode
define handoff_sdc
$(eval $(call content_key,$(sdc_dir_$(1))/sdc_$(2).key,$(sdc_inputs_$(1)) $(SDC_SCRIPTS),$(1) sdc $(2) $(sdc_words_$(1))))

$(sdc_dir_$(1))/$(1)_$(2).sdc: $(sdc_dir_$(1))/sdc_$(2).key
	@mkdir -p $(sdc_dir_$(1))/logs
	@echo "$(1) $(2) constraints: flow/handoff_sdc.tcl on $(sdc_database_$(1))"
	@$(sdc_env_$(1)) CLOCK_TREE_BUILT=1 SIGNOFF_MODE=$(2) STAGE=sdc_$(2) STAGE_INPUT=$(sdc_database_$(1)) \
	STAGE_OUTPUT= STAGE_SCRIPT=flow/handoff_sdc.tcl SLOW_SPEF=$(sdc_dir_$(1))/$(1)_SS.spef \
	FAST_SPEF=$(sdc_dir_$(1))/$(1)_FF.spef HANDOFF_SDC=$$@ \
	$(TIMING_SESSION) flow/stage.tcl > $(sdc_dir_$(1))/logs/sdc_$(2).log 2>&1 \
	|| { tail -20 $(sdc_dir_$(1))/logs/sdc_$(2).log; exit 1; }
	@TOP=$(1) TECH_LEF=$(TECH_LEF) READBACK_LIBS="$(sdc_libs_$(1))" READBACK_LEFS="$(sdc_lefs_$(1))" \
	READBACK_NETLIST=$(sdc_dir_$(1))/$(1).v READBACK_SDC=$$@ \
	$(TIMING_SESSION) flow/sdc_readback.tcl > $(sdc_dir_$(1))/logs/sdc_$(2)_readback.log 2>&1 \
	|| { tail -20 $(sdc_dir_$(1))/logs/sdc_$(2)_readback.log; exit 1; }
	@! sed -n '/^sdc read-back: begin/,/^sdc read-back: end/p' $(sdc_dir_$(1))/logs/sdc_$(2)_readback.log \
	| grep -i 'warning\|error'
	@grep -h '^sdc read-back: clock' $(sdc_dir_$(1))/logs/sdc_$(2)_readback.log
endef

$(foreach design,$(TILE) pia_top,$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_sdc,$(design),$(mode)))))

tile-sdc: $(foreach mode,$(HANDOFF_MODES),$(TILE_DIR)/$(TILE)_$(mode).sdc)
top-sdc: $(foreach mode,$(HANDOFF_MODES),$(TOP_DIR)/pia_top_$(mode).sdc)

# VIEWS
# Copies, so that the folder keeps what the manifest lists while a level is rebuilt.
handoff_views = $(2)/$(1).gds $(2)/$(1).lef $(2)/$(1).v $(foreach corner,SS TT FF,$(2)/$(1)_$(corner).lib \
  $(2)/$(1)_$(corner).spef) $(foreach mode,$(HANDOFF_MODES),$(2)/$(1)_$(mode).sdc)
HANDOFF_SOURCES := $(call handoff_views,$(TILE),$(TILE_DIR)) $(call handoff_views,pia_top,$(TOP_DIR))
HANDOFF_FILES := $(addprefix $(HANDOFF_DIR)/,$(notdir $(HANDOFF_SOURCES)))

$(foreach view,$(HANDOFF_SOURCES),$(eval $(HANDOFF_DIR)/$(notdir $(view)): $(view)))
$(HANDOFF_FILES):
	@mkdir -p $(@D)
	@cp $< $@

# MANIFEST
# Written on every run, since the commit and the sign-off reports change without any view changing. A level counts as
# judged only when its report read the routed DEF and the GDS that stand here now.
$(HANDOFF_DIR)/MANIFEST.csv: $(HANDOFF_FILES) scripts/handoff_manifest.py FORCE
	@python3 scripts/handoff_manifest.py --folder $(HANDOFF_DIR) --out $@ \
	  --level $(TILE) $(SIGNOFF_REPORTS)/$(TILE)/report.json $(TILE_DIR)/11_eco.def $(TILE_DIR)/$(TILE).gds \
	  --level pia_top $(SIGNOFF_REPORTS)/pia_top/report.json $(TOP_DIR)/10_detail_route.def $(TOP_DIR)/pia_top.gds \
	  --views $(notdir $(HANDOFF_FILES))

handoff-views: $(HANDOFF_DIR)/MANIFEST.csv

# TOP
TOP_DESIGN := design.json
TOP_DIR := build/pia_top
TOP_SDC := constraints/pia_top.sdc
TOP_SETTINGS := flow/top/settings.tcl
TOP_SYNTH_SCRIPT := tools/synth_top.tcl
TOP_PNR_HOOKS := tools/top_hooks.tcl
TOP_THREADS := 4
TOP_RTL ?= $(if $(wildcard $(TOP_DESIGN)),$(shell python3 -c 'import json; print(" ".join(json.load(open("$(TOP_DESIGN)"))["files"]))'))

# Views of the hardened tile. Without a timing view the tiles are black boxes,
# and paths into and out of them are not timed. The top takes the views as
# they stand and never rebuilds them, so they count by their content alone.
TILE_LEF ?= $(TILE_DIR)/$(TILE).lef
TILE_LIB ?= $(firstword $(wildcard $(TILE_DIR)/$(TILE)_SS.lib $(TILE_DIR)/$(TILE)_slow.lib))
TILE_VIEWS_SUM := $(shell cat $(TILE_LEF) $(TILE_LIB) 2>/dev/null | sha256sum | cut -c1-16)

.PHONY: top-tile-views
top-tile-views:
	@test -f $(TILE_LEF) || { echo "no tile abstract at $(TILE_LEF): build the tile's views first"; exit 1; }
	@test -n "$(TILE_LIB)" || { echo "no tile timing view when this make started: build the tile's views first, then the top in a make of its own"; exit 1; }

# SYNTHESIS
$(eval $(call content_key,$(TOP_DIR)/synth.key,$(TOP_RTL) $(TOP_SDC) $(TOP_SYNTH_SCRIPT) tools/tools.mk,pia_top $(TILE_LIB) $(TILE_VIEWS_SUM)))

$(TOP_DIR)/synth/pia_top.v: $(TOP_DIR)/synth.key
	@test -n "$(TOP_RTL)" || { echo "$(TOP_DESIGN) names no RTL files"; exit 1; }
	@mkdir -p $(TOP_DIR)/synth $(TOP_DIR)/logs
	TOP_RTL_FILES="$(TOP_RTL)" TOP_SDC=$(TOP_SDC) SDC_HELPER_DIR=$(SDC_HELPER_DIR) TOP_THREADS=$(TOP_THREADS) \
	SYNTH_LIBS="$(SYNTH_LIBS)" SYNTH_DONT_USE="$(SYNTH_DONT_USE)" TILE_LIBS="$(TILE_LIB)" \
	TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CELL_LEFS)" PLATFORM_RC=$(PLATFORM_RC) \
	TOP_SYNTH_REPORTS=$(TOP_DIR)/synth/reports TOP_SYNTH_NETLIST=$@ \
	$(SYNTH) $(TOP_SYNTH_SCRIPT) 2>&1 | tee $(TOP_DIR)/logs/0_synth.log

# LAYOUT STAGES
# As for the tile, each stage runs from the checkpoint before it and leaves its
# own, and runs again only when the content of what it reads has changed.
TOP_STAGES := 1_floorplan 2_pins 3_power 4_scan_swap 5_global_place 6_scan_stitch 7_detail_place \
  8_cts 9_global_route 10_detail_route

top_script_1_floorplan := flow/top/floorplan.tcl
top_script_2_pins := flow/top/pins.tcl
top_script_3_power := flow/top/power.tcl
top_script_4_scan_swap := flow/scan_swap.tcl
top_script_5_global_place := flow/top/place.tcl
top_script_6_scan_stitch := flow/top/scan_stitch.tcl
top_script_7_detail_place := flow/top/detail_place.tcl
top_script_8_cts := flow/top/cts.tcl
top_script_9_global_route := flow/top/global_route.tcl
# Scripts that a stage's script sources, which count to its inputs as well
top_sources_8_cts := flow/hold_classes.tcl flow/hold_repair.tcl flow/top/clock_corridors.tcl
top_sources_9_global_route := flow/hold_classes.tcl flow/hold_repair.tcl flow/top/clock_corridors.tcl
top_script_10_detail_route := flow/top/detail_route.tcl
top_sources_10_detail_route := flow/top/clock_corridors.tcl

top_input_1_floorplan := $(TOP_DIR)/synth/pia_top.v
top_input_2_pins := $(TOP_DIR)/1_floorplan.odb
top_input_3_power := $(TOP_DIR)/2_pins.odb
top_input_4_scan_swap := $(TOP_DIR)/3_power.odb
top_input_5_global_place := $(TOP_DIR)/4_scan_swap.odb
top_input_6_scan_stitch := $(TOP_DIR)/5_global_place.odb
top_input_7_detail_place := $(TOP_DIR)/6_scan_stitch.odb
top_input_8_cts := $(TOP_DIR)/7_detail_place.odb
top_input_9_global_route := $(TOP_DIR)/8_cts.odb
top_input_10_detail_route := $(TOP_DIR)/9_global_route.odb

# From the clock tree on, hold is repaired at the fast corner with the tile's fast view, and later stages read the
# constraints behind the tree.
TILE_FAST_LIB ?= $(TILE_DIR)/$(TILE)_FF.lib
top_corners_8_cts := PNR_FAST_LIBS="$(PNR_FAST_LIBS) $(TILE_FAST_LIB)"
top_corners_9_global_route := PNR_FAST_LIBS="$(PNR_FAST_LIBS) $(TILE_FAST_LIB)" CLOCK_TREE_BUILT=1
top_corners_10_detail_route := PNR_FAST_LIBS="$(PNR_FAST_LIBS) $(TILE_FAST_LIB)" CLOCK_TREE_BUILT=1 PLATFORM_RCX=$(PLATFORM_RCX)

TOP_PNR_ENV = TOP=pia_top TOP_THREADS=$(TOP_THREADS) SETTINGS=$(TOP_SETTINGS) SDC_FILE=$(TOP_SDC) REPORTS=$(TOP_DIR)/reports \
  PNR_HOOKS=$(TOP_PNR_HOOKS) PNR_LIBS="$(PNR_LIBS) $(TILE_LIB)" PNR_DONT_USE="$(PNR_DONT_USE)" \
  TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CELL_LEFS) $(TILE_LEF)" PLATFORM_RC=$(PLATFORM_RC) PLATFORM_TRACKS=$(PLATFORM_TRACKS)

define top_stage
$(eval $(call content_key,$(TOP_DIR)/$(1).key,$(top_input_$(1)) $(top_script_$(1)) $(top_sources_$(1)) flow/stage.tcl $(TOP_SETTINGS) $(TOP_SDC) $(TOP_PNR_HOOKS) tools/tools.mk,pia_top $(1) $(TILE_LEF) $(TILE_LIB) $(TILE_VIEWS_SUM) $(top_corners_$(1))))

$(TOP_DIR)/$(1).odb: $(TOP_DIR)/$(1).key | top-tile-views
	@mkdir -p $(TOP_DIR)/logs
	$(TOP_PNR_ENV) $(top_corners_$(1)) STAGE=top_$(call stage_name,$(1)) STAGE_INPUT=$(top_input_$(1)) \
	STAGE_OUTPUT=$$@ STAGE_SCRIPT=$(top_script_$(1)) $(PNR) flow/stage.tcl 2>&1 | tee $(TOP_DIR)/logs/$(1).log
endef

$(foreach stage,$(TOP_STAGES),$(eval $(call top_stage,$(stage))))

# CHECKS
# Constraint names, unconstrained endpoints, tile placement and supplies on the
# placed top, then the floorplan targets on its DEF.
$(eval $(call content_key,$(TOP_DIR)/checks.key,$(TOP_DIR)/7_detail_place.odb flow/top/checks.tcl $(TOP_SETTINGS) $(TOP_SDC) scripts/check_top_floorplan.py,pia_top checks $(TILE_LIB) $(TILE_VIEWS_SUM)))

$(TOP_DIR)/checks.ok: $(TOP_DIR)/checks.key
	@rm -f $@
	TOP=pia_top TOP_THREADS=$(TOP_THREADS) SETTINGS=$(TOP_SETTINGS) SDC_FILE=$(TOP_SDC) REPORTS=$(TOP_DIR)/reports \
	PNR_LIBS="$(PNR_LIBS)" TILE_LIBS="$(TILE_LIB)" PLATFORM_RC=$(PLATFORM_RC) \
	CHECK_INPUT=$(TOP_DIR)/7_detail_place.odb $(PNR) flow/top/checks.tcl 2>&1 | tee $(TOP_DIR)/logs/8_checks.log
	python3 scripts/check_top_floorplan.py --def $(TOP_DIR)/7_detail_place.def \
	  --lef $(TECH_LEF) $(CELL_LEFS) $(TILE_LEF) 2>&1 | tee $(TOP_DIR)/logs/9_floorplan_check.log
	@touch $@

# TRIAL GLOBAL ROUTE
# The router's overflow on the placed top, from the last lines of its congestion report
$(eval $(call content_key,$(TOP_DIR)/route_trial.key,$(TOP_DIR)/7_detail_place.odb flow/top/route_trial.tcl $(TOP_SETTINGS) $(TOP_PNR_HOOKS),pia_top route trial))

$(TOP_DIR)/reports/route_trial.txt: $(TOP_DIR)/route_trial.key
	$(TOP_PNR_ENV) STAGE=top_route_trial STAGE_INPUT=$(TOP_DIR)/7_detail_place.odb STAGE_OUTPUT= \
	STAGE_SCRIPT=flow/top/route_trial.tcl $(PNR) flow/stage.tcl > $(TOP_DIR)/logs/8_route_trial.log 2>&1
	@sed -n '/Final congestion report/,/^Total/p' $(TOP_DIR)/logs/8_route_trial.log > $@
	@grep -h 'GRT-9011\|GRT-0018' $(TOP_DIR)/logs/8_route_trial.log >> $@
	@cat $@

# LAYOUT
# The routed DEF with the kit's cell layouts and the tile's own, streamed by KLayout
TILE_GDS ?= $(TILE_DIR)/$(TILE).gds
$(eval $(call content_key,$(TOP_DIR)/gds.key,$(TOP_DIR)/10_detail_route.odb flow/gds.py tools/tools.mk,pia_top gds $(shell cat $(TILE_GDS) 2>/dev/null | sha256sum | cut -c1-16)))

$(TOP_DIR)/pia_top.gds: $(TOP_DIR)/gds.key
	@echo "pia_top layout: flow/gds.py on $(TOP_DIR)/10_detail_route.def"
	@$(PYTHON_EXE) flow/gds.py --def $(TOP_DIR)/10_detail_route.def --tech $(KLAYOUT_TECH) \
	$(foreach lef,$(TECH_LEF) $(CELL_LEFS) $(TILE_LEF),--lef $(lef)) $(foreach gds,$(CELL_GDS) $(TILE_GDS),--gds $(gds)) \
	--out $@ > $(TOP_DIR)/logs/gds.log 2>&1 || { tail -20 $(TOP_DIR)/logs/gds.log; exit 1; }
	@tail -1 $(TOP_DIR)/logs/gds.log

# TARGETS
.PHONY: top-synth top-floorplan top-place top-route-trial top-picture top-routed-picture ci-top top-cts top-route top-gds
top-synth: $(TOP_DIR)/synth/pia_top.v
top-floorplan: $(TOP_DIR)/4_scan_swap.odb
top-place: $(TOP_DIR)/7_detail_place.odb
top-route-trial: $(TOP_DIR)/reports/route_trial.txt
top-cts: $(TOP_DIR)/8_cts.odb
top-route: $(TOP_DIR)/10_detail_route.odb
top-gds: $(TOP_DIR)/pia_top.gds

# The placed DEF also stands under a fixed name for the early sign-off.
ci-top: $(TOP_DIR)/checks.ok
	@cp $(TOP_DIR)/7_detail_place.def $(TOP_DIR)/ci.def
	@cat $(TOP_DIR)/reports/top_detail_place.slack.txt
	@echo "ci-top: placed top in $(TOP_DIR)/7_detail_place.def and $(TOP_DIR)/ci.def"

# Standard cells show from about 0.25 um a pixel; coarser pictures draw the tiles and pins alone.
top-routed-picture: $(TOP_DIR)/10_detail_route.odb
	@mkdir -p doc/pictures
	@PICTURE_DEF=$(TOP_DIR)/10_detail_route.def PICTURE_PNG=doc/pictures/pia_top_routed.png PICTURE_RESOLUTION=0.25 \
	EXTRA_LEFS=$(TILE_LEF) $(call PICTURE,$(TOP_DIR)/)
	@echo "doc/pictures/pia_top_routed.png"

# The routed lengths of the feed, the H-tree and the trunks, and a picture of them over the floorplan
TOP_CLOCK_LEFS := $(foreach lef,$(TECH_LEF) $(CELL_LEFS) $(TILE_LEF),--lef $(lef))

.PHONY: top-clock-lengths top-clock-picture
top-clock-lengths: $(TOP_DIR)/10_detail_route.odb
	@python3 scripts/clock_tree_report.py lengths --def $(TOP_DIR)/10_detail_route.def $(TOP_CLOCK_LEFS) \
	  --out $(TOP_DIR)/reports/clock_lengths.csv

top-clock-picture: $(TOP_DIR)/10_detail_route.odb
	@mkdir -p doc/pictures
	@python3 scripts/clock_tree_report.py picture --def $(TOP_DIR)/10_detail_route.def $(TOP_CLOCK_LEFS) \
	  --out doc/pictures/pia_top_clock.png
	@echo "doc/pictures/pia_top_clock.png"

top-picture: $(TOP_DIR)/7_detail_place.odb
	@mkdir -p doc/pictures
	@PICTURE_DEF=$(TOP_DIR)/7_detail_place.def PICTURE_PNG=doc/pictures/pia_top_placed.png PICTURE_RESOLUTION=0.25 \
	EXTRA_LEFS=$(TILE_LEF) $(call PICTURE,$(TOP_DIR)/)
	@echo "doc/pictures/pia_top_placed.png"

# HAND-OFF VIEWS
# From the routed top, as for the tile: the abstract and the netlist, then each corner's Liberty and SPEF from a session
# of its own with that corner's tile view. The block's constraints are constraints/pia_top.sdc.
TOP_ROUTED := $(TOP_DIR)/10_detail_route.odb
TOP_VIEWS := $(TOP_DIR)/pia_top.lef $(TOP_DIR)/pia_top.v $(foreach corner,SS TT FF,$(TOP_DIR)/pia_top_$(corner).lib)

.PHONY: top-views
top-views: $(TOP_VIEWS) $(TOP_DIR)/pia_top.gds

$(eval $(call content_key,$(TOP_DIR)/abstract.key,$(TOP_ROUTED) flow/top/abstract.tcl flow/stage.tcl $(TOP_SETTINGS) $(TOP_SDC) tools/tools.mk,pia_top abstract))

$(TOP_DIR)/pia_top.lef $(TOP_DIR)/pia_top.v &: $(TOP_DIR)/abstract.key
	@echo "pia_top abstract and netlist: flow/top/abstract.tcl on $(TOP_ROUTED)"
	@$(TOP_PNR_ENV) CLOCK_TREE_BUILT=1 STAGE=top_abstract STAGE_INPUT=$(TOP_ROUTED) STAGE_OUTPUT= \
	STAGE_SCRIPT=flow/top/abstract.tcl ABSTRACT_LEF=$(TOP_DIR)/pia_top.lef NETLIST=$(TOP_DIR)/pia_top.v \
	$(PNR) flow/stage.tcl > $(TOP_DIR)/logs/abstract.log 2>&1 || { tail -20 $(TOP_DIR)/logs/abstract.log; exit 1; }

define top_view
$(eval $(call content_key,$(TOP_DIR)/view_$(1).key,$(TOP_ROUTED) flow/tile/timing_view.tcl flow/stage.tcl $(TOP_SETTINGS) $(TOP_SDC) tools/tools.mk,pia_top view $(1) $(TILE_VIEWS_SUM)))

$(TOP_DIR)/pia_top_$(1).lib $(TOP_DIR)/pia_top_$(1).spef &: $(TOP_DIR)/view_$(1).key
	@echo "pia_top $(1) view: flow/tile/timing_view.tcl on $(TOP_ROUTED)"
	@$(TOP_PNR_ENV) PLATFORM_RCX=$(PLATFORM_RCX) PNR_LIBS="$(view_libs_$(1)) $(TILE_DIR)/$(TILE)_$(1).lib" CLOCK_TREE_BUILT=1 TIMING_VIEW=$(1) \
	STAGE=top_view_$(1) STAGE_INPUT=$(TOP_ROUTED) STAGE_OUTPUT= STAGE_SCRIPT=flow/tile/timing_view.tcl \
	VIEW_LIB=$(TOP_DIR)/pia_top_$(1).lib VIEW_SPEF=$(TOP_DIR)/pia_top_$(1).spef \
	$(PNR) flow/stage.tcl > $(TOP_DIR)/logs/view_$(1).log 2>&1 || { tail -20 $(TOP_DIR)/logs/view_$(1).log; exit 1; }
endef

$(foreach corner,SS TT FF,$(eval $(call top_view,$(corner))))

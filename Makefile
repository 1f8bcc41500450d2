SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

include tools/tools.mk

.DEFAULT_GOAL := all
.PHONY: all

# TILE
TILE := pia_tile
TILE_DIR := build/$(TILE)
TILE_DESIGN := designs/$(TILE).json
TILE_SDC := constraints/$(TILE).sdc
TILE_SETTINGS := flow/tile/settings.tcl
ifeq ($(origin TILE_RTL),undefined)
TILE_RTL := $(if $(wildcard $(TILE_DESIGN)),$(shell python3 -c 'import json; print(" ".join(json.load(open("$(TILE_DESIGN)"))["files"]))'))
endif
SDC_HELPER_DIR := /opt/signoff

# A stage's key holds the hash of its inputs' content and is rewritten only when that hash changes, so a stage runs
# again when what it reads has changed, not when a file is merely newer.
# $(1) key file, $(2) input files, $(3) words that also count, such as settings on the command line
define content_key
$(1): $(2) FORCE
	@mkdir -p $$(@D)
	@{ echo '$(3)'; sha256sum $(2); } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

FORCE:
.PHONY: FORCE

# SYNTHESIS
$(eval $(call content_key,$(TILE_DIR)/synth.key,$(TILE_RTL) $(TILE_SDC) $(SYNTH_SCRIPT) tools/tools.mk,$(TILE)))

$(TILE_DIR)/synth/$(TILE).v: $(TILE_DIR)/synth.key
	@test -n "$(TILE_RTL)" || { echo "$(TILE_DESIGN) names no RTL files"; exit 1; }
	@mkdir -p $(TILE_DIR)/synth $(TILE_DIR)/logs
	@echo "$(TILE) synthesis: $(SYNTH_SCRIPT)"
	@TOP=$(TILE) RTL_FILES="$(TILE_RTL)" SDC_FILE=$(TILE_SDC) SDC_HELPER_DIR=$(SDC_HELPER_DIR) \
	THREADS=$(THREADS) SYNTH_LIBS="$(SYNTH_LIBS)" SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
	TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CELL_LEFS)" PLATFORM_RC=$(PLATFORM_RC) \
	SYNTH_REPORTS=$(TILE_DIR)/synth/reports SYNTH_STAGES=$(TILE_DIR)/synth/stages SYNTH_NETLIST=$@ \
	$(SYNTH) $(SYNTH_SCRIPT) > $(TILE_DIR)/logs/0_synth.log 2>&1 || { tail -20 $(TILE_DIR)/logs/0_synth.log; exit 1; }
	@grep -h '^cells\|^area\|^registers' $(TILE_DIR)/synth/reports/results.txt | tr '\n' ' '; echo

# LAYOUT STAGES
# Every stage is one run of the router from the checkpoint before it, and leaves a checkpoint of its own.
TILE_STAGES := 1_floorplan 2_power 3_pins 4_scan_swap 5_global_place 6_scan_stitch 7_detail_place \
  8_cts 9_global_route 10_detail_route 11_eco

script_1_floorplan := flow/tile/floorplan.tcl
script_2_power := flow/tile/power.tcl
script_3_pins := flow/tile/pins.tcl
script_4_scan_swap := flow/scan_swap.tcl
script_5_global_place := flow/tile/place.tcl
script_6_scan_stitch := flow/scan_stitch.tcl
script_7_detail_place := flow/tile/detail_place.tcl
script_8_cts := flow/tile/cts.tcl
script_9_global_route := flow/tile/global_route.tcl
script_10_detail_route := flow/tile/detail_route.tcl
script_11_eco := flow/tile/eco.tcl

input_1_floorplan := $(TILE_DIR)/synth/$(TILE).v
input_2_power := $(TILE_DIR)/1_floorplan.odb
input_3_pins := $(TILE_DIR)/2_power.odb
input_4_scan_swap := $(TILE_DIR)/3_pins.odb
input_5_global_place := $(TILE_DIR)/4_scan_swap.odb
input_6_scan_stitch := $(TILE_DIR)/5_global_place.odb
input_7_detail_place := $(TILE_DIR)/6_scan_stitch.odb
input_8_cts := $(TILE_DIR)/7_detail_place.odb
input_9_global_route := $(TILE_DIR)/8_cts.odb
input_10_detail_route := $(TILE_DIR)/9_global_route.odb
input_11_eco := $(TILE_DIR)/10_detail_route.odb

# From the clock tree on, the fast corner is loaded for hold, and later stages read the constraints behind the tree.
corners_8_cts := PNR_FAST_LIBS="$(PNR_FAST_LIBS)"
corners_9_global_route := PNR_FAST_LIBS="$(PNR_FAST_LIBS)" CLOCK_TREE_BUILT=1
corners_10_detail_route := PNR_FAST_LIBS="$(PNR_FAST_LIBS)" CLOCK_TREE_BUILT=1
corners_11_eco := PNR_FAST_LIBS="$(PNR_FAST_LIBS)" CLOCK_TREE_BUILT=1

stage_name = $(patsubst $(firstword $(subst _, ,$(1)))_%,%,$(1))

# The stages that place and size cells price the power of the bench's workload, played at the tile's ports.
include flow/power.mk
include flow/breakdown.mk
WORKLOAD_STAGES := 5_global_place 7_detail_place 8_cts 9_global_route
$(foreach stage,$(WORKLOAD_STAGES),$(eval workload_$(stage) := $(POWER_VCD)))
$(foreach stage,$(WORKLOAD_STAGES),$(eval workload_env_$(stage) := WORKLOAD_VCD=$(POWER_VCD) WORKLOAD_SCOPE=$(POWER_SCOPE)))

PNR_ENV = TOP=$(TILE) SETTINGS=$(TILE_SETTINGS) SDC_FILE=$(TILE_SDC) REPORTS=$(TILE_DIR)/reports \
  PNR_HOOKS=$(PNR_HOOKS) PNR_LIBS="$(PNR_LIBS)" PNR_DONT_USE="$(PNR_DONT_USE)" \
  TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CELL_LEFS)" PLATFORM_RC=$(PLATFORM_RC) PLATFORM_TRACKS=$(PLATFORM_TRACKS) \
  PLATFORM_RCX=$(PLATFORM_RCX)

define tile_stage
$(eval $(call content_key,$(TILE_DIR)/$(1).key,$(input_$(1)) $(script_$(1)) flow/stage.tcl $(TILE_SETTINGS) $(TILE_SDC) $(PNR_HOOKS) tools/tools.mk $(workload_$(1)),$(TILE) $(1) $(corners_$(1)) $(workload_env_$(1))))

$(TILE_DIR)/$(1).odb: $(TILE_DIR)/$(1).key
	@mkdir -p $(TILE_DIR)/logs
	@echo "$(TILE) $(1): $(script_$(1)) on $(input_$(1))"
	@$(PNR_ENV) $(corners_$(1)) $(workload_env_$(1)) STAGE=$(call stage_name,$(1)) STAGE_INPUT=$(input_$(1)) STAGE_OUTPUT=$$@ \
	STAGE_SCRIPT=$(script_$(1)) \
	$(PNR) flow/stage.tcl > $(TILE_DIR)/logs/$(1).log 2>&1 || { tail -20 $(TILE_DIR)/logs/$(1).log; exit 1; }
	@cat $(TILE_DIR)/reports/$(call stage_name,$(1)).summary | tr '\n' ' '; echo
endef

$(foreach stage,$(TILE_STAGES),$(eval $(call tile_stage,$(stage))))

# TARGETS
.PHONY: tile-synth tile-floorplan tile-power tile-pins tile-scan-swap tile-global-place tile-scan-stitch tile-place \
  tile-cts tile-global-route tile-route tile-eco
tile-synth: $(TILE_DIR)/synth/$(TILE).v
tile-floorplan: $(TILE_DIR)/1_floorplan.odb
tile-power: $(TILE_DIR)/2_power.odb
tile-pins: $(TILE_DIR)/3_pins.odb
tile-scan-swap: $(TILE_DIR)/4_scan_swap.odb
tile-global-place: $(TILE_DIR)/5_global_place.odb
tile-scan-stitch: $(TILE_DIR)/6_scan_stitch.odb
tile-place: $(TILE_DIR)/7_detail_place.odb
tile-cts: $(TILE_DIR)/8_cts.odb
tile-global-route: $(TILE_DIR)/9_global_route.odb
tile-route: $(TILE_DIR)/10_detail_route.odb
tile-eco: $(TILE_DIR)/11_eco.odb

# VIEWS FOR THE TOP
# All from the routed tile. Each corner's Liberty and SPEF come from a session of their own with that corner alone
# loaded, since a session with several gives every view the slow clock-to-output.
TILE_ROUTED := $(TILE_DIR)/11_eco.odb
TILE_VIEWS := $(TILE_DIR)/$(TILE).lef $(TILE_DIR)/$(TILE).v $(TILE_DIR)/$(TILE).gds \
  $(foreach corner,SS TT FF,$(TILE_DIR)/$(TILE)_$(corner).lib)
view_libs_SS := $(PNR_LIBS)
view_libs_TT := $(PNR_TYPICAL_LIBS)
view_libs_FF := $(PNR_FAST_LIBS)

.PHONY: tile-views tile-abstract tile-gds
# The top reads the tile's views when its make starts, so it builds in a make of its own once they exist.
all: tile-views
	@$(MAKE) --no-print-directory top-views
tile-views: $(TILE_VIEWS)
tile-abstract: $(TILE_DIR)/$(TILE).lef
tile-gds: $(TILE_DIR)/$(TILE).gds

$(eval $(call content_key,$(TILE_DIR)/abstract.key,$(TILE_ROUTED) flow/tile/abstract.tcl flow/stage.tcl $(TILE_SETTINGS) $(TILE_SDC) tools/tools.mk,$(TILE) abstract))

$(TILE_DIR)/$(TILE).lef $(TILE_DIR)/$(TILE).v &: $(TILE_DIR)/abstract.key
	@echo "$(TILE) abstract and netlist: flow/tile/abstract.tcl on $(TILE_ROUTED)"
	@$(PNR_ENV) CLOCK_TREE_BUILT=1 STAGE=abstract STAGE_INPUT=$(TILE_ROUTED) STAGE_OUTPUT= \
	STAGE_SCRIPT=flow/tile/abstract.tcl ABSTRACT_LEF=$(TILE_DIR)/$(TILE).lef NETLIST=$(TILE_DIR)/$(TILE).v \
	PIN_PLAN=$(TILE_DIR)/$(TILE).pins.csv \
	$(PNR) flow/stage.tcl > $(TILE_DIR)/logs/abstract.log 2>&1 || { tail -20 $(TILE_DIR)/logs/abstract.log; exit 1; }

define tile_view
$(eval $(call content_key,$(TILE_DIR)/view_$(1).key,$(TILE_ROUTED) flow/tile/timing_view.tcl flow/stage.tcl $(TILE_SETTINGS) $(TILE_SDC) tools/tools.mk,$(TILE) view $(1)))

$(TILE_DIR)/$(TILE)_$(1).lib $(TILE_DIR)/$(TILE)_$(1).spef &: $(TILE_DIR)/view_$(1).key
	@echo "$(TILE) $(1) view: flow/tile/timing_view.tcl on $(TILE_ROUTED)"
	@$(PNR_ENV) PNR_LIBS="$(view_libs_$(1))" CLOCK_TREE_BUILT=1 TIMING_VIEW=$(1) STAGE=view_$(1) \
	STAGE_INPUT=$(TILE_ROUTED) STAGE_OUTPUT= STAGE_SCRIPT=flow/tile/timing_view.tcl \
	VIEW_LIB=$(TILE_DIR)/$(TILE)_$(1).lib VIEW_SPEF=$(TILE_DIR)/$(TILE)_$(1).spef \
	$(PNR) flow/stage.tcl > $(TILE_DIR)/logs/view_$(1).log 2>&1 || { tail -20 $(TILE_DIR)/logs/view_$(1).log; exit 1; }
	@cat $(TILE_DIR)/reports/view_$(1).summary | tr '\n' ' '; echo
endef

$(foreach corner,SS TT FF,$(eval $(call tile_view,$(corner))))

# The routed DEF with the kit's cell layouts, streamed by KLayout
$(eval $(call content_key,$(TILE_DIR)/gds.key,$(TILE_ROUTED) flow/gds.py tools/tools.mk,$(TILE) gds))

$(TILE_DIR)/$(TILE).gds: $(TILE_DIR)/gds.key
	@echo "$(TILE) layout: flow/gds.py on $(TILE_DIR)/11_eco.def"
	@$(PYTHON_EXE) flow/gds.py --def $(TILE_DIR)/11_eco.def --tech $(KLAYOUT_TECH) \
	$(foreach lef,$(TECH_LEF) $(CELL_LEFS),--lef $(lef)) $(foreach gds,$(CELL_GDS),--gds $(gds)) \
	--out $@ > $(TILE_DIR)/logs/gds.log 2>&1 || { tail -20 $(TILE_DIR)/logs/gds.log; exit 1; }
	@tail -1 $(TILE_DIR)/logs/gds.log

# CHECKS
TILE_EQUIV := $(TILE_DIR)/equiv

FLOORPLAN_CHECK = python3 scripts/check_floorplan.py --settings $(TILE_SETTINGS) $(foreach lef,$(CELL_LEFS),--lef $(lef))

.PHONY: tile-constraint-checks tile-floorplan-check tile-check tile-equiv ci-tile
tile-constraint-checks: $(TILE_DIR)/6_scan_stitch.odb
	@echo "$(TILE) checks: flow/tile/checks.tcl on $<"
	@$(PNR_ENV) STAGE=checks STAGE_INPUT=$< STAGE_OUTPUT= STAGE_SCRIPT=flow/tile/checks.tcl \
	EQUIV_NETLIST=$(TILE_EQUIV)/net/$(TILE).v \
	$(PNR) flow/stage.tcl > $(TILE_DIR)/logs/checks.log 2>&1 || { grep -h 'CHECK FAILED\|Error' $(TILE_DIR)/logs/checks.log; exit 1; }
	@grep -h "^checks:" $(TILE_DIR)/logs/checks.log

tile-floorplan-check: $(TILE_DIR)/6_scan_stitch.odb
	@$(FLOORPLAN_CHECK) $(TILE_DIR)/6_scan_stitch.def

tile-check: $(TILE_DIR)/7_detail_place.odb
	@$(FLOORPLAN_CHECK) $(TILE_DIR)/7_detail_place.def

# The netlist after stitching, with scan_en held low, against the RTL
tile-equiv: tile-constraint-checks
	@mkdir -p $(TILE_EQUIV)/ref
	@rm -rf $(TILE_EQUIV)/stages && cp -r $(TILE_DIR)/synth/stages $(TILE_EQUIV)/stages
	@$(call equiv_reference,$(TILE),scan_out,$(TILE_EQUIV)/ref/$(TILE).v,$(TILE_RTL)) > $(TILE_DIR)/logs/equiv_reference.log 2>&1
	@$(call equiv_job,$(TILE),clk,scan_en,$(TILE_EQUIV)/job.yaml)
	@echo "$(TILE) equivalence: stitched netlist against the RTL"
	@cd "$$(realpath $(TILE_EQUIV))" && $(EQUIV) --config job.yaml > run.log 2>&1 || { tail -20 run.log; exit 1; }
	@tail -2 $(TILE_EQUIV)/run.log

# Synthesis through global placement and stitching, its checks, a DEF for the early sign-off, and equivalence
ci-tile: tile-constraint-checks tile-floorplan-check tile-equiv
	@echo "$(TILE): $(TILE_DIR)/6_scan_stitch.def is ready for the early sign-off"

.PHONY: tile-figures tile-clean
tile-figures:
	@for stage in $(foreach stage,$(TILE_STAGES),$(call stage_name,$(stage))); do \
	  test -f $(TILE_DIR)/reports/$$stage.summary && tr '\n' ' ' < $(TILE_DIR)/reports/$$stage.summary && echo; \
	done; true

tile-clean:
	rm -rf $(TILE_DIR)

-include flow/top/top.mk

# CONTINUOUS INTEGRATION
# CI takes the tile, the main partition, through global placement. The top is only synthesized there, with the tiles as
# black boxes, since its layout needs the routed tile's views; its early sign-off reads that netlist.
CI_TOP_DIR := build/pia_top_ci

.PHONY: ci ci-top-synth
ci:
	@bash scripts/ci.sh

ci-top-synth:
	@$(MAKE) --no-print-directory top-synth TOP_DIR=$(CI_TOP_DIR) TILE_LIB=

# PICTURES
# Committed pictures of the layouts, drawn from a stage's DEF by flow/picture.tcl
PICTURE = TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CELL_LEFS)" QT_QPA_PLATFORM=offscreen \
  openroad -no_splash -exit flow/picture.tcl > $(dir $(1))logs/picture.log 2>&1

.PHONY: tile-picture
tile-picture: $(TILE_DIR)/7_detail_place.odb
	@mkdir -p doc/pictures
	@PICTURE_DEF=$(TILE_DIR)/7_detail_place.def PICTURE_PNG=doc/pictures/pia_tile_placed.png PICTURE_RESOLUTION=0.15 \
	EXTRA_LEFS= $(call PICTURE,$(TILE_DIR)/)
	@echo "doc/pictures/pia_tile_placed.png"

.PHONY: tile-routed-picture
tile-routed-picture: $(TILE_ROUTED)
	@mkdir -p doc/pictures
	@PICTURE_DEF=$(TILE_DIR)/11_eco.def PICTURE_PNG=doc/pictures/pia_tile_routed.png PICTURE_RESOLUTION=0.15 \
	EXTRA_LEFS= $(call PICTURE,$(TILE_DIR)/)
	@echo "doc/pictures/pia_tile_routed.png"

# OWN CHECKS
# What sign-off leaves to the project: timing across both levels, facing pins and channels, SLVT share, the tile's
# utilization and scan shifting. Each check leaves build/checks/CHECK/result.json, and own-checks gathers them.
# The tile's netlist and SPEF come from its own flow. The top's flow writes none, so the top's are those of its
# sign-off run.
CHECK_DIR := build/checks
CHECK_TILE_BUILD ?= build/pia_tile
CHECK_TOP_BUILD ?= build/pia_top
CHECK_TOP_SIGNOFF ?= build/signoff/pia_top
CHECK_TILE_NETLIST ?= $(CHECK_TILE_BUILD)/pia_tile.v
CHECK_TILE_SPEF = $(CHECK_TILE_BUILD)/pia_tile_$(1).spef
CHECK_TILE_DEF ?= $(CHECK_TILE_BUILD)/11_eco.def
CHECK_TILE_LEF ?= $(CHECK_TILE_BUILD)/pia_tile.lef
CHECK_TOP_NETLIST ?= $(CHECK_TOP_SIGNOFF)/layout/final.v
CHECK_TOP_SPEF = $(CHECK_TOP_SIGNOFF)/parasitics/$(1).spef
CHECK_TOP_DEF ?= $(CHECK_TOP_SIGNOFF)/layout/final.def
CHECK_SS_LIBS := $(foreach vt,LVT RVT SLVT,$(call kit_libs,$(vt),SS))
CHECK_FF_LIBS := $(foreach vt,LVT RVT SLVT,$(call kit_libs,$(vt),FF))
CHECK_CELL_MODELS := $(addprefix $(PLATFORM_DIR)/verilog/stdcell/,asap7sc7p5t_SEQ_RVT_TT_220101.v \
  asap7sc7p5t_SIMPLE_RVT_TT_201020.v asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_OA_RVT_TT_201020.v \
  asap7sc7p5t_INVBUF_RVT_TT_201020.v empty.v)

# Until the final views exist, pin-offsets and scan-shift read the placed or stitched stage, which serves them as
# well. flat-timing and vt-share then measure the placed stage for their figures, and fail.
final_or = $(firstword $(wildcard $(1)) $(2))
OWN_CHECKS := flat-timing pin-offsets vt-share utilization scan-shift

.PHONY: own-checks $(OWN_CHECKS)
flat-timing:
	@python3 scripts/flat_timing.py --session "$(TIMING_SESSION)" --script flow/flat_timing.tcl \
	  --estimate-script flow/estimate_parasitics.tcl --sdc constraints/pia_top.sdc --platform-rc $(PLATFORM_RC) \
	  --setup-libs "$(CHECK_SS_LIBS)" --hold-libs "$(CHECK_FF_LIBS)" \
	  --tile-netlist $(CHECK_TILE_NETLIST) --tile-placed $(CHECK_TILE_BUILD)/7_detail_place \
	  --tile-spef-setup $(call CHECK_TILE_SPEF,SS) --tile-spef-hold $(call CHECK_TILE_SPEF,FF) \
	  --top-netlist $(CHECK_TOP_NETLIST) --top-placed $(CHECK_TOP_BUILD)/7_detail_place \
	  --top-spef-setup $(call CHECK_TOP_SPEF,SS) --top-spef-hold $(call CHECK_TOP_SPEF,FF) \
	  --out $(CHECK_DIR)/flat_timing

pin-offsets:
	@python3 scripts/pin_offsets.py --def $(call final_or,$(CHECK_TOP_DEF),$(CHECK_TOP_BUILD)/7_detail_place.def) \
	  --lef $(CHECK_TILE_LEF) --out $(CHECK_DIR)/pin_offsets

vt-share:
	@python3 scripts/vt_share.py --tile-def $(CHECK_TILE_DEF) --top-def $(CHECK_TOP_DEF) \
	  --tile-placed $(CHECK_TILE_BUILD)/7_detail_place.def --top-placed $(CHECK_TOP_BUILD)/7_detail_place.def \
	  --lef $(CELL_LEFS) --tile-lef $(CHECK_TILE_LEF) --out $(CHECK_DIR)/vt_share

utilization:
	@python3 scripts/utilization.py --netlist $(CHECK_TILE_BUILD)/synth/pia_tile.v \
	  --floorplan $(CHECK_TILE_BUILD)/1_floorplan.def --swapped $(CHECK_TILE_BUILD)/4_scan_swap.v \
	  --layout $(call final_or,$(CHECK_TILE_DEF),$(CHECK_TILE_BUILD)/7_detail_place.def) \
	  --lef $(CELL_LEFS) --out $(CHECK_DIR)/utilization

scan-shift:
	@python3 scripts/scan_shift.py --simulator "$(SCAN_SIM)" --models $(CHECK_CELL_MODELS) \
	  --tile-netlist $(call final_or,$(CHECK_TILE_NETLIST),$(CHECK_TILE_BUILD)/6_scan_stitch.v) \
	  --top-netlist $(call final_or,$(CHECK_TOP_NETLIST),$(CHECK_TOP_BUILD)/6_scan_stitch.v) \
	  --out $(CHECK_DIR)/scan_shift

# Every check runs, whatever the ones before it found. The records go first, so that none is left from an earlier run.
own-checks:
	@rm -f $(foreach check,$(subst -,_,$(OWN_CHECKS)),$(CHECK_DIR)/$(check)/result.json)
	@$(MAKE) --no-print-directory -k $(OWN_CHECKS) || true
	@python3 scripts/own_checks.py --results $(CHECK_DIR) --summary $(CHECK_DIR)/summary.md

# SIGN-OFF
# Both levels from the checkout to GDS, the sign-off command on each, then the project's own checks. Every step runs
# even when one before it fails, and the target fails if any did. SIGNOFF_FLAGS passes --release or --record on.
SIGNOFF_FLAGS ?=
.PHONY: signoff
signoff:
	@status=0; \
	$(MAKE) --no-print-directory tile-views || status=1; \
	signoff run signoff/pia_tile.toml -j $(THREADS) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory top-gds || status=1; \
	signoff run signoff/pia_top.toml -j $(THREADS) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	exit $$status

# HAND-OFF
# Both levels' views, with constraints of each mode that stand alone, gathered in build/handoff/ with a manifest
include flow/handoff.mk

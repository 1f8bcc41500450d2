SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

include tools/tools.mk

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
TILE_STAGES := 1_floorplan 2_power 3_pins 4_scan_swap 5_global_place 6_scan_stitch 7_detail_place

script_1_floorplan := flow/tile/floorplan.tcl
script_2_power := flow/tile/power.tcl
script_3_pins := flow/tile/pins.tcl
script_4_scan_swap := flow/scan_swap.tcl
script_5_global_place := flow/tile/place.tcl
script_6_scan_stitch := flow/scan_stitch.tcl
script_7_detail_place := flow/tile/detail_place.tcl

input_1_floorplan := $(TILE_DIR)/synth/$(TILE).v
input_2_power := $(TILE_DIR)/1_floorplan.odb
input_3_pins := $(TILE_DIR)/2_power.odb
input_4_scan_swap := $(TILE_DIR)/3_pins.odb
input_5_global_place := $(TILE_DIR)/4_scan_swap.odb
input_6_scan_stitch := $(TILE_DIR)/5_global_place.odb
input_7_detail_place := $(TILE_DIR)/6_scan_stitch.odb

stage_name = $(patsubst $(firstword $(subst _, ,$(1)))_%,%,$(1))

PNR_ENV = TOP=$(TILE) SETTINGS=$(TILE_SETTINGS) SDC_FILE=$(TILE_SDC) REPORTS=$(TILE_DIR)/reports \
  PNR_HOOKS=$(PNR_HOOKS) PNR_LIBS="$(PNR_LIBS)" PNR_DONT_USE="$(PNR_DONT_USE)" \
  TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CELL_LEFS)" PLATFORM_RC=$(PLATFORM_RC) PLATFORM_TRACKS=$(PLATFORM_TRACKS)

define tile_stage
$(eval $(call content_key,$(TILE_DIR)/$(1).key,$(input_$(1)) $(script_$(1)) flow/stage.tcl $(TILE_SETTINGS) $(TILE_SDC) $(PNR_HOOKS) tools/tools.mk,$(TILE) $(1)))

$(TILE_DIR)/$(1).odb: $(TILE_DIR)/$(1).key
	@mkdir -p $(TILE_DIR)/logs
	@echo "$(TILE) $(1): $(script_$(1)) on $(input_$(1))"
	@$(PNR_ENV) STAGE=$(call stage_name,$(1)) STAGE_INPUT=$(input_$(1)) STAGE_OUTPUT=$$@ STAGE_SCRIPT=$(script_$(1)) \
	$(PNR) flow/stage.tcl > $(TILE_DIR)/logs/$(1).log 2>&1 || { tail -20 $(TILE_DIR)/logs/$(1).log; exit 1; }
	@cat $(TILE_DIR)/reports/$(call stage_name,$(1)).summary | tr '\n' ' '; echo
endef

$(foreach stage,$(TILE_STAGES),$(eval $(call tile_stage,$(stage))))

# TARGETS
.PHONY: tile-synth tile-floorplan tile-power tile-pins tile-scan-swap tile-global-place tile-scan-stitch tile-place
tile-synth: $(TILE_DIR)/synth/$(TILE).v
tile-floorplan: $(TILE_DIR)/1_floorplan.odb
tile-power: $(TILE_DIR)/2_power.odb
tile-pins: $(TILE_DIR)/3_pins.odb
tile-scan-swap: $(TILE_DIR)/4_scan_swap.odb
tile-global-place: $(TILE_DIR)/5_global_place.odb
tile-scan-stitch: $(TILE_DIR)/6_scan_stitch.odb
tile-place: $(TILE_DIR)/7_detail_place.odb

# VIEWS FOR THE TOP
# An abstract, an early timing view with ideal clocks, and the pin plan, all from the placed tile
.PHONY: tile-abstract
tile-abstract: $(TILE_DIR)/$(TILE).lef

$(eval $(call content_key,$(TILE_DIR)/abstract.key,$(TILE_DIR)/7_detail_place.odb flow/tile/abstract.tcl flow/stage.tcl $(TILE_SETTINGS) $(TILE_SDC) tools/tools.mk,$(TILE) abstract))

$(TILE_DIR)/$(TILE).lef: $(TILE_DIR)/abstract.key
	@echo "$(TILE) views: flow/tile/abstract.tcl on $(TILE_DIR)/7_detail_place.odb"
	@$(PNR_ENV) STAGE=abstract STAGE_INPUT=$(TILE_DIR)/7_detail_place.odb STAGE_OUTPUT= STAGE_SCRIPT=flow/tile/abstract.tcl \
	ABSTRACT_LEF=$@ TIMING_VIEW=$(TILE_DIR)/$(TILE)_slow.lib PIN_PLAN=$(TILE_DIR)/$(TILE).pins.csv \
	$(PNR) flow/stage.tcl > $(TILE_DIR)/logs/abstract.log 2>&1 || { tail -20 $(TILE_DIR)/logs/abstract.log; exit 1; }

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
.PHONY: ci
ci:
	@bash scripts/ci.sh

# PICTURES
# Committed pictures of the layouts, drawn from a stage's DEF by flow/picture.tcl
PICTURE = TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CELL_LEFS)" QT_QPA_PLATFORM=offscreen \
  openroad -no_splash -exit flow/picture.tcl > $(dir $(1))logs/picture.log 2>&1

.PHONY: tile-picture
tile-picture: $(TILE_DIR)/7_detail_place.odb
	@mkdir -p doc/pictures
	@PICTURE_DEF=$(TILE_DIR)/7_detail_place.def PICTURE_PNG=doc/pictures/pia_tile_placed.png PICTURE_RESOLUTION=0.08 \
	EXTRA_LEFS= $(call PICTURE,$(TILE_DIR)/)
	@echo "doc/pictures/pia_tile_placed.png"

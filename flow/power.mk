# POWER AT A LAYOUT STAGE
POWER_DIR := build/power
POWER_TEST := workload
POWER_PROBE := tb/power_probe.sv
POWER_CELL_MODELS := $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

# Bench top, instance and timescale
POWER_BENCH := $(if $(wildcard $(TILE_DESIGN)),$(shell python3 -c 'import json; bench = json.load(open("$(TILE_DESIGN)"))["bench"]; print(bench["top"], bench["instance"], bench["timescale"])'))
POWER_BENCH_FILES := $(if $(wildcard $(TILE_DESIGN)),$(shell python3 -c 'import json; design = json.load(open("$(TILE_DESIGN)")); print(" ".join(design["files"] + design["bench"]["files"]))'))
POWER_BENCH_TOP := $(word 1,$(POWER_BENCH))
POWER_INSTANCE := $(word 2,$(POWER_BENCH))
POWER_TIMESCALE := $(word 3,$(POWER_BENCH))
POWER_CASES := $(addprefix tests/cases/$(POWER_TEST),.stim .exp)

# The flow prices the activity of the column-0 tile, as in release 1.2, while the sign-off measures the heaviest tile,
# the bench's instance: priced on that tile's own activity, the tile's layout drew 10.34 mW on it against 9.81 mW for
# release 1.2's (run 056). POWER_TILE names the copy for an estimate, by default the measured one; copies other than
# the priced one keep their files in a folder of their own.
PRICE_INSTANCE := dut.u_tile_r0_c0
POWER_VCD := $(POWER_DIR)/tile_ports.vcd
POWER_SCOPE := $(POWER_BENCH_TOP)/$(subst .,/,$(PRICE_INSTANCE))
POWER_TILE ?= $(POWER_INSTANCE)
ESTIMATE_DIR := $(if $(filter $(POWER_TILE),$(PRICE_INSTANCE)),$(POWER_DIR),$(POWER_DIR)/$(subst .,_,$(POWER_TILE)))
ESTIMATE_VCD := $(ESTIMATE_DIR)/tile_ports.vcd
ESTIMATE_SCOPE := $(POWER_BENCH_TOP)/$(subst .,/,$(POWER_TILE))
ESTIMATE_NAME := $(if $(filter $(POWER_TILE),$(PRICE_INSTANCE)),,_$(subst .,_,$(POWER_TILE)))

include tools/power_tools.mk

# PORT ACTIVITY
# The bench runs the whole top from its RTL, and the probe beside it dumps one tile's ports.
# $(1) folder, $(2) instance in the bench
define port_activity
$(eval $(call content_key,$(1)/tile_ports.key,$(TILE_DESIGN) $(POWER_BENCH_FILES) $(POWER_PROBE) $(POWER_CASES) $(POWER_CELL_MODELS) tools/power_tools.mk,$(POWER_TEST) $(POWER_BENCH) $(2)))

$(1)/tile_ports.vcd: $(1)/tile_ports.key
	@test -n "$(2)" || { echo "$(TILE_DESIGN) names no bench instance"; exit 1; }
	@printf '%s\n' $(POWER_BENCH_FILES) $(POWER_PROBE) > $(1)/bench.f
	@echo "$(TILE) port activity: $(POWER_TEST) run of $(POWER_BENCH_TOP), ports of $(2)"
	@$$(call power_sim_run,$(1)/bench.f,$(POWER_CELL_MODELS),$(POWER_BENCH_TOP) power_probe,$(POWER_TIMESCALE),+test=$(POWER_TEST) +power_vcd=$(1)/tile_ports.vcd,POWER_TILE=$(POWER_BENCH_TOP).$(2)) \
	> $(1)/tile_ports.log 2>&1 || { tail -20 $(1)/tile_ports.log; exit 1; }
	@test "$$$$(grep -v '^[[:space:]]*$$$$' $(1)/tile_ports.log | tail -n 1)" = "BENCH PASS" \
	|| { tail -20 $(1)/tile_ports.log; exit 1; }
	@test -s $$@ || { echo "$$@: the probe wrote nothing"; exit 1; }
endef

$(eval $(call port_activity,$(POWER_DIR),$(PRICE_INSTANCE)))
ifneq ($(ESTIMATE_DIR),$(POWER_DIR))
$(eval $(call port_activity,$(ESTIMATE_DIR),$(POWER_TILE)))
endif

# STAGE POWER
# The router plays the ports through the stage's netlist. Stages from the clock tree on read the constraints behind
# the tree.
POWER_TREE_STAGES := 8_cts 9_global_route 10_detail_route 11_eco

define stage_power
$(eval $(call content_key,$(ESTIMATE_DIR)/$(1).key,$(TILE_DIR)/$(1).odb $(ESTIMATE_VCD) flow/stage_power.tcl $(TILE_SDC) $(POWER_HOOKS) tools/power_tools.mk tools/tools.mk,$(TILE) power $(1) $(ESTIMATE_SCOPE)))

$(TILE_DIR)/reports/power_$(1)$(ESTIMATE_NAME).txt $(TILE_DIR)/reports/power_$(1)$(ESTIMATE_NAME).tsv &: $(ESTIMATE_DIR)/$(1).key
	@mkdir -p $(TILE_DIR)/reports $(ESTIMATE_DIR)/logs
	@echo "$(TILE) power: flow/stage_power.tcl on $(TILE_DIR)/$(1).odb, ports of $(POWER_TILE)"
	@POWER_LIBS="$(PNR_TYPICAL_LIBS)" STAGE_INPUT=$(TILE_DIR)/$(1).odb SDC_FILE=$(TILE_SDC) PLATFORM_RC=$(PLATFORM_RC) \
	$(if $(filter $(1),$(POWER_TREE_STAGES)),CLOCK_TREE_BUILT=1) POWER_HOOKS=$(POWER_HOOKS) POWER_VCD=$(ESTIMATE_VCD) \
	POWER_SCOPE=$(ESTIMATE_SCOPE) POWER_REPORT=$(TILE_DIR)/reports/power_$(1)$(ESTIMATE_NAME).txt \
	POWER_TABLE=$(TILE_DIR)/reports/power_$(1)$(ESTIMATE_NAME).tsv \
	$(POWER_PNR) flow/stage_power.tcl > $(ESTIMATE_DIR)/logs/$(1).log 2>&1 || { tail -20 $(ESTIMATE_DIR)/logs/$(1).log; exit 1; }
endef

$(foreach stage,$(TILE_STAGES),$(eval $(call stage_power,$(stage))))

# Any other stage name
$(TILE_DIR)/reports/power_%.txt:
	@echo "STAGE=$* names no stage; give one of $(TILE_STAGES)"; exit 1

# TARGETS
.PHONY: tile-port-vcd tile-stage-power
tile-port-vcd: $(POWER_VCD)
tile-stage-power: $(TILE_DIR)/reports/power_$(or $(STAGE),none)$(ESTIMATE_NAME).txt
	@cat $<

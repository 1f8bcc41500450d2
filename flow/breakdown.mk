# POWER BREAKDOWN
BREAKDOWN_DIR := build/power/breakdown
BREAKDOWN_TILE ?= build/signoff/pia_tile
BREAKDOWN_TOP ?= build/signoff/pia_top
BREAKDOWN_TILES ?= 16
BREAKDOWN_DEPTH ?= 1

.PHONY: power-breakdown
power-breakdown:
	@python3 scripts/power_breakdown.py --tile $(BREAKDOWN_TILE) --top $(BREAKDOWN_TOP) --tiles $(BREAKDOWN_TILES) \
	  --depth $(BREAKDOWN_DEPTH) $(if $(KIT_LIB_DIR),--liberty-dir $(KIT_LIB_DIR)) --out-dir $(BREAKDOWN_DIR)

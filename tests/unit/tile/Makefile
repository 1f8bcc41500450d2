# Tile latency and unload test in columns 1 and 0: make
ROOT := $(abspath ../../..)
OUT ?= $(ROOT)/build/tile/unit
RTL := $(addprefix $(ROOT)/rtl/,pia_pkg.sv pia_clock_gate.sv pia_fifo.sv pia_credit_counter.sv \
  pia_lane_input.sv pia_match_unit.sv pia_match_queue.sv pia_resident_bank.sv pia_force_table.sv \
  pia_pair_pipe.sv pia_join.sv pia_unload_port.sv pia_tile.sv)

.PHONY: all column1 column0

all: column1 column0

column1 column0: column%:
	mkdir -p $(OUT)/$@
	verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -j 4 \
	  --top-module tile_tb -GCOL=$* -Mdir $(OUT)/$@/obj \
	  $(CURDIR)/tile_tb.sv $(CURDIR)/icg_model.sv $(RTL) > $(OUT)/$@/build.log 2>&1
	$(OUT)/$@/obj/Vtile_tb | tee $(OUT)/$@/run.log
	grep -q "^0 failed" $(OUT)/$@/run.log

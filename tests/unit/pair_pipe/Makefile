ROOT := $(abspath ../../..)
OUT ?= $(ROOT)/build/pipe
SEED ?= 1
CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
RTL := $(ROOT)/rtl/pia_clock_gate.sv $(ROOT)/rtl/pia_pair_pipe.sv
TB := $(CURDIR)/pair_pipe_tb.sv

include $(ROOT)/tools/tools.mk

.PHONY: all vectors verilator four_state

all: verilator four_state

vectors:
	python3 make_vectors.py --out $(OUT) --seed $(SEED)

verilator: vectors
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
	  --timescale 1ns/1ps --top-module pair_pipe_tb -Mdir $(OUT)/obj_verilator \
	  $(TB) $(RTL) -v $(CELLS) > $(OUT)/verilator_build.log 2>&1
	$(OUT)/obj_verilator/Vpair_pipe_tb +vectors=$(OUT) | tee $(OUT)/verilator.log
	grep -q " passed, 0 failed" $(OUT)/verilator.log

four_state: vectors
	$(SIM_RUN) --timescale 1ns/1ps --top pair_pipe_tb $(TB) $(RTL) -v $(CELLS) +vectors=$(OUT) | tee $(OUT)/four_state.log
	grep -q " passed, 0 failed" $(OUT)/four_state.log

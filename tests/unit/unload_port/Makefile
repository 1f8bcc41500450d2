ROOT := $(abspath ../../..)
OUT ?= $(ROOT)/build/unload_port
CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
UNLOAD_PORT_RTL ?= $(ROOT)/rtl/pia_unload_port.sv
RTL := $(ROOT)/rtl/pia_pkg.sv $(ROOT)/rtl/pia_clock_gate.sv $(UNLOAD_PORT_RTL)
TB := $(CURDIR)/unload_port_tb.sv
SUMMARY := ^unload_port: [0-9]+ passed, 0 failed$$

include $(ROOT)/tools/tools.mk

.PHONY: all verilator four_state

all: verilator four_state

# The run's exit status is checked as well as the summary line, because a failed assertion
# is not counted in the summary.
verilator:
	mkdir -p $(OUT)
	verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -j 4 \
	  --timescale 1ns/1ps --top-module unload_port_tb -Mdir $(OUT)/obj_verilator \
	  $(TB) $(RTL) -v $(CELLS) > $(OUT)/verilator_build.log 2>&1
	$(OUT)/obj_verilator/Vunload_port_tb > $(OUT)/verilator.log 2>&1; status=$$?; \
	  cat $(OUT)/verilator.log; test $$status -eq 0
	grep -Eq "$(SUMMARY)" $(OUT)/verilator.log

four_state:
	mkdir -p $(OUT)
	$(SIM_RUN) --timescale 1ns/1ps --top unload_port_tb $(TB) $(RTL) -v $(CELLS) \
	  > $(OUT)/four_state.log 2>&1; status=$$?; cat $(OUT)/four_state.log; test $$status -eq 0
	grep -Eq "$(SUMMARY)" $(OUT)/four_state.log

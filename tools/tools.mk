# TOOLS
# Runs repeat exactly only at a fixed thread count, so every tool gets the same one.
THREADS := 8

SYNTH := gatesyn
SYNTH_SCRIPT := tools/synth.tcl
PNR := laypnr -threads $(THREADS) -no_splash -exit
PNR_HOOKS := tools/pnr_hooks.tcl
SIM := poppy
# four-state run of a file list: SIM_RUN -f LIST --top TOP +ARGS
SIM_RUN := poppy sim
EQUIV := eqcheck

# EQUIVALENCE
# The reference is the RTL in word-level cells, without the outputs that the netlist leaves out. The checker runs in
# the folder's real path, with its inputs one folder below.
EQUIV_JOB := tools/equiv.yaml
equiv_reference = gatesyn ref --threads $(THREADS) --top $(1) $(foreach lib,$(SYNTH_LIBS),--lib $(lib)) \
  --ignore-assertions $(foreach port,$(2),--remove-port $(port)) --findings $(3).findings -o $(3) $(4)
equiv_job = sed -e 's|@TOP@|$(1)|g' -e "s|@LIBS@|$(subst $(space),$(comma) ,$(foreach lib,$(PNR_LIBS),'$(lib)'))|" \
  -e 's|@CLOCK@|$(2)|' -e 's|@SCAN_ENABLE@|$(3)|' -e 's|@THREADS@|$(THREADS)|' $(EQUIV_JOB) > $(4)
comma := ,
empty :=
space := $(empty) $(empty)

# ASAP7 KIT
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
KIT_LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
KIT_LEF_DIR := $(PLATFORM_DIR)/lef

TECH_LEF := $(KIT_LEF_DIR)/asap7_tech_1x_201209.lef
CELL_LEFS := $(foreach vt,L R SL,$(KIT_LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
PLATFORM_RC := $(PLATFORM_DIR)/setRC.tcl
PLATFORM_TRACKS := $(PLATFORM_DIR)/openRoad/make_tracks.tcl
PLATFORM_RCX := $(PLATFORM_DIR)/rcx_patterns.rules
KLAYOUT_TECH := $(PLATFORM_DIR)/KLayout/asap7.lyt
CELL_GDS := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
PYTHON_EXE ?= python3

# Liberty of one flavour at one corner, in the kit's file names
kit_libs = $(KIT_LIB_DIR)/asap7sc7p5t_SEQ_$(1)_$(2)_nldm_220123.lib \
           $(KIT_LIB_DIR)/asap7sc7p5t_INVBUF_$(1)_$(2)_nldm_220122.lib.gz \
           $(KIT_LIB_DIR)/asap7sc7p5t_SIMPLE_$(1)_$(2)_nldm_211120.lib.gz \
           $(KIT_LIB_DIR)/asap7sc7p5t_AO_$(1)_$(2)_nldm_211120.lib.gz \
           $(KIT_LIB_DIR)/asap7sc7p5t_OA_$(1)_$(2)_nldm_211120.lib.gz

# LVT is named first and gives the flops, and later the clock buffers. SLVT joins after placement only.
SYNTH_LIBS := $(call kit_libs,LVT,SS) $(call kit_libs,RVT,SS)
PNR_LIBS := $(SYNTH_LIBS) $(call kit_libs,SLVT,SS)

# Hold repair from the clock tree on, and the views for the top, at the other corners
corner_libs = $(foreach vt,LVT RVT SLVT,$(call kit_libs,$(vt),$(1)))
PNR_FAST_LIBS := $(call corner_libs,FF)
PNR_TYPICAL_LIBS := $(call corner_libs,TT)

# Cells barred in synthesis. DFFHQx4 has no scan twin, and RVT flops would break the LVT choice above.
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFL* DFFASRHQN* DHL* DLL* \
                  DFFHQN*_ASAP7_75t_R
PNR_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DFFASRHQN* DHL* DLL*

# OWN CHECKS
# The flat timing sessions and the scan shift simulation run on four threads of their own.
CHECK_THREADS := 4
TIMING_SESSION := laypnr -threads $(CHECK_THREADS) -no_splash -exit
SCAN_SIM := poppy sim -nospecify --threads $(CHECK_THREADS)

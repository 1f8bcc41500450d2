# POWER
# The port dump and the power session run on four threads of their own, as the own checks do.
POWER_THREADS := 4

# bench with the probe: $(1) file list, $(2) cell models, $(3) tops, $(4) timescale of files without one, $(5) plusargs,
# $(6) macro definitions
power_sim_run = poppy sim --threads $(POWER_THREADS) --timescale $(4) -f $(1) $(foreach model,$(2),-v $(model)) \
  $(foreach top,$(3),--top $(top)) $(foreach macro,$(6),-D $(macro)) $(5)

POWER_PNR := laypnr -threads $(POWER_THREADS) -no_splash -exit
POWER_HOOKS := tools/power_hooks.tcl

# Tool commands

SYNTH := gatesyn
PNR := laypnr
SIM := poppy
EQUIV := eqcheck

# Synthesis: $(call synth_run,TOP,OUT_DIR,SDC,FILES,KEPT_MODULES)
SYNTH_EFFORT ?= high
SYNTH_CLOCK_GATE ?= ICGx1_ASAP7_75t_L
SYNTH_SCRIPT := tools/synth.tcl
synth_run = env SYNTH_TOP=$(1) SYNTH_OUT=$(2) SYNTH_SDC=$(3) SYNTH_FILES="$(4)" \
  SYNTH_KEEP="$(5)" SYNTH_EFFORT=$(SYNTH_EFFORT) SYNTH_CLOCK_GATE="$(SYNTH_CLOCK_GATE)" $(SYNTH) $(SYNTH_SCRIPT)

# Layout: $(call pnr_run,SCRIPT)
PNR_HOOKS := tools/pnr_hooks.tcl
pnr_run = env FLOW_HOOKS=$(PNR_HOOKS) $(PNR) -exit -no_init -no_splash \
  -threads $(FLOW_THREADS) $(1)

# Equivalence of a netlist with the RTL: $(call equiv_run,TOP,DIR,NETLIST,STAGES,FILES)
EQUIV_BUDGET_S ?= 900
EQUIV_SCRIPT := tools/equiv.sh
equiv_run = env EQUIV_BUDGET_S=$(EQUIV_BUDGET_S) bash $(EQUIV_SCRIPT) $(1) $(2) $(3) $(4) "$(5)"

# Simulator and netlist steps of the project's own checks

CHECK_DIR := build/checks$(PRODUCT_SUFFIX)
CHECK_THREADS ?= 3

# Four-state simulation: $(CHECK_SIM) TOP FILE_LIST [+PLUSARG...]
CHECK_SIM := bash tools/sim_run.sh

# Cell models without delays from the typical Liberty of every flavour in use.
# Clock gates get none here and come from the checks' own models.
CHECK_CELLS := $(CHECK_DIR)/cells/asap7_cells.v
$(CHECK_CELLS): $(KIT_INPUTS)
	@mkdir -p $(@D)
	$(SYNTH) models $(addprefix --lib ,$(call kit_libs,TT)) -o $@ > $(@D)/models.log 2>&1

# Netlist of a layout database: $(call check_netlist_run,DATABASE,NETLIST)
check_netlist_run = env CHECK_DB=$(1) CHECK_NETLIST=$(2) \
  $(call pnr_run,tests/power_cycle/write_netlist.tcl)

export CHECK_SIM CHECK_THREADS CHECK_CELLS

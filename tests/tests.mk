# Own checks: power intent, power cycle, scan shift and reset, included by the Makefile

include tools/sim.mk

# Final netlists once routed, placed ones until then, each from the
# product's own build. The top's layout writes no netlist, so one is made
# from its database. These are not taken from the environment, because a
# check that sign-off starts inside make signoff-x2 would otherwise read
# release 1.0's files, which the outer make exported.
CHECK_ITER_NETLIST = $(firstword $(wildcard $(ITER)/final.v) $(ITER)/5_place.v)
CHECK_TOP_NETLIST = $(firstword $(wildcard $(TOP)/final.v) $(CHECK_DIR)/srad_top/5_place.v)
CHECK_ITER_CHAINS = $(ITER)/scan_chains.txt
CHECK_TOP_CHAINS = $(TOP)/scan_chains.txt
export CHECK_DIR CHECK_ITER_NETLIST CHECK_TOP_NETLIST CHECK_ITER_CHAINS CHECK_TOP_CHAINS

CHECK_TOP_DB := $(TOP)/5_place.odb
CHECK_UPF_DB = $(firstword $(wildcard $(TOP)/final.odb) $(CHECK_TOP_DB))
CHECK_TOP_FROM_DB := $(filter $(CHECK_DIR)/%,$(CHECK_TOP_NETLIST))
CHECK_INPUTS := $(CHECK_CELLS) $(CHECK_TOP_FROM_DB)

CHECK_TARGETS := checks check-upf check-power-cycle check-power-cycle-rtl check-scan-shift \
  check-scan-shift-iter check-scan-shift-top check-reset-x check-reset-x-rtl \
  check-reset-x-netlist checks-bad check-upf-bad check-power-cycle-bad check-scan-shift-bad \
  check-reset-x-bad
.PHONY: $(CHECK_TARGETS)
$(CHECK_TARGETS) $(CHECK_DIR)/srad_top/5_place.v: FLOW_THREADS := $(CHECK_THREADS)

# Remade whenever the database is newer, and left absent when there is none,
# which the checks then report
$(CHECK_DIR)/srad_top/5_place.v: $(wildcard $(CHECK_TOP_DB))
	@mkdir -p $(@D)
	@if [ -f $(CHECK_TOP_DB) ]; then \
	  echo "checks: netlist of $(CHECK_TOP_DB)"; \
	  $(call check_netlist_run,$(CHECK_TOP_DB),$@) > $(@D)/netlist.log 2>&1 || \
	    { rm -f $@; tail -n 5 $(@D)/netlist.log; }; \
	fi

# Power intent read into the top's database
check_upf = mkdir -p $(CHECK_DIR)/upf; \
  if [ ! -f $(CHECK_UPF_DB) ]; then echo "upf: FAIL: missing $(CHECK_UPF_DB)"; exit 1; fi; \
  env UPF_DB=$(CHECK_UPF_DB) UPF_FILE=$(1) UPF_WRITTEN=$(CHECK_DIR)/upf/written.upf \
    $(call pnr_run,power/check_upf.tcl) > $(CHECK_DIR)/upf/check.log 2>&1; status=$$?; \
  grep '^upf:' $(CHECK_DIR)/upf/check.log; \
  if [ $$status -eq 0 ]; then echo "upf $(1): PASS"; else echo "upf $(1): FAIL"; fi; \
  exit $$status

check-upf:
	@$(call check_upf,power/srad_top.upf)

# Power cycle
check-power-cycle: $(CHECK_INPUTS)
	@bash tests/power_cycle/run.sh netlist

check-power-cycle-rtl:
	@bash tests/power_cycle/run.sh rtl

# Scan shift, partition alone and the top with its partitions
check-scan-shift: check-scan-shift-iter check-scan-shift-top

check-scan-shift-iter: $(CHECK_CELLS)
	@bash tests/scan_shift/run.sh iter

check-scan-shift-top: $(CHECK_INPUTS)
	@bash tests/scan_shift/run.sh top

# Reset from an all-unknown start, RTL and netlists
check-reset-x: check-reset-x-rtl check-reset-x-netlist

check-reset-x-rtl:
	@bash tests/reset_x/run.sh rtl

check-reset-x-netlist: $(CHECK_INPUTS)
	@bash tests/reset_x/run.sh netlist

# Every check on the netlists, each run to its end
checks: $(CHECK_INPUTS)
	@status=0; \
	( $(call check_upf,power/srad_top.upf) ) || status=1; \
	bash tests/power_cycle/run.sh netlist || status=1; \
	bash tests/scan_shift/run.sh iter || status=1; \
	bash tests/scan_shift/run.sh top || status=1; \
	bash tests/reset_x/run.sh rtl || status=1; \
	bash tests/reset_x/run.sh netlist || status=1; \
	exit $$status

# Each check on a broken copy of its input, which it must reject
check-upf-bad:
	@mkdir -p $(CHECK_DIR)/upf
	@sed 's/-state {ON OFF GND}/-state {ON OFF}/' power/srad_top.upf > $(CHECK_DIR)/upf/short_row.upf
	@! ( $(call check_upf,$(CHECK_DIR)/upf/short_row.upf) )

check-power-cycle-bad: $(CHECK_INPUTS)
	@! bash tests/power_cycle/run.sh clamp-fault

check-scan-shift-bad: $(CHECK_CELLS)
	@! bash tests/scan_shift/run.sh iter-swap
	@! bash tests/scan_shift/run.sh iter-cut

check-reset-x-bad: $(CHECK_INPUTS)
	@! bash tests/reset_x/run.sh netlist-fault

checks-bad: check-upf-bad check-power-cycle-bad check-scan-shift-bad check-reset-x-bad

# Own checks: power intent, power cycle, scan shift, reset and reset crossings, included by the Makefile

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
  check-reset-x-netlist check-reset-cross checks-bad check-upf-bad check-power-cycle-bad check-scan-shift-bad \
  check-reset-x-bad check-floorplan-iter check-floorplan-top spares-bad spare-plant
.PHONY: $(CHECK_TARGETS) check-caps check-caps-default
$(CHECK_TARGETS) $(CHECK_DIR)/srad_top/5_place.v: FLOW_THREADS := $(CHECK_THREADS)

# The top's RTL runs at its own defines, the fast grade's at SRAD_GRADE=1
$(CHECK_TARGETS): SRAD_DEFINES := $(TOP_DEFINES)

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

# Reset crossings at RTL, run by CI for every product. The fast grade's RTL
# is the patched copy that TOP_SOURCES makes.
check-reset-cross: $(TOP_SOURCES)
	@bash tests/reset_cross/run.sh rtl

ci: check-reset-cross

# CAPS as the bench reads it on the top's RTL and bench of the product's
# revision, at the top's defines
check-caps: $(TOP_SOURCES)
	@env SRAD_DEFINES="$(TOP_DEFINES)" CAPS_PERIOD_NS=$(TOP_PERIOD_NS) \
	  bash tests/caps/run.sh build/$(TOP_REVISION) $(CHECK_DIR)/caps $(TOP_CAPS)

# The graded RTL at the default define. The product's bench runs only at
# its grade, so a patch that set the grade without the define fails here
# alone.
check-caps-default: $(TOP_SOURCES)
	@if [ -z "$(TOP_CAPS_DEFAULT)" ]; then echo "caps: FAIL, product '$(PRODUCT)' has no grade"; exit 1; fi
	@env SRAD_DEFINES="$(SRAD_DEFINES)" CAPS_PERIOD_NS=$(TOP_PERIOD_NS) \
	  bash tests/caps/run.sh build/$(TOP_REVISION) $(CHECK_DIR)/caps_default $(TOP_CAPS_DEFAULT)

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

# Own floorplan checks of each level's placed layout as it stands, without
# remaking it, as a fault planted in a copy of the build needs
FLOORPLAN_CHECKS := $(CHECK_DIR)/floorplan

check-floorplan-iter:
	@mkdir -p $(FLOORPLAN_CHECKS)
	@env CHECK_REPORTS=$(FLOORPLAN_CHECKS) $(call pnr_run,flow/check/partition.tcl) \
	  > $(FLOORPLAN_CHECKS)/srad_iter.log 2>&1; status=$$?; \
	  grep -E '^check|passed,' $(FLOORPLAN_CHECKS)/srad_iter.log || tail -n 20 $(FLOORPLAN_CHECKS)/srad_iter.log; \
	  exit $$status

check-floorplan-top:
	@mkdir -p $(FLOORPLAN_CHECKS)
	@env CHECK_DEF=$(TOP)/5_place.def $(call top_pnr,flow/check/srad_top_floorplan.tcl) \
	  > $(FLOORPLAN_CHECKS)/srad_top.log 2>&1; status=$$?; \
	  grep '^check' $(FLOORPLAN_CHECKS)/srad_top.log || tail -n 20 $(FLOORPLAN_CHECKS)/srad_top.log; \
	  exit $$status

# The spare cells' part of both floorplan checks on spoiled copies of the
# placed layouts, which must fail on each of: a spare moved off its point
# into a macro's halo, an input on another cluster's tie net, and a gate
# taken out of a kit
SPARES_BAD := $(CHECK_DIR)/spares_bad
spare_spoil = env SPOIL_FROM=$(1) SPOIL_TO=$(2) SPOIL_CASES="$(4)" \
  $(call top_pnr,flow/check/spare_spoil.tcl) > $(3)/spoil.log 2>&1 && grep '^spoil:' $(3)/spoil.log || \
  { tail -n 5 $(3)/spoil.log; exit 1; }
spare_expect = for pattern in $(2); do \
  grep -Eq "$$pattern" $(1) || { echo "spares-bad: no line like '$$pattern' in $(1)"; status=1; }; \
  done

spares-bad:
	@mkdir -p $(SPARES_BAD)/srad_iter $(SPARES_BAD)/srad_top
	@cp $(ITER)/floorplan.txt $(ITER)/spare_pitch.txt $(ITER)/scan_chains.txt $(SPARES_BAD)/srad_iter/
	@cp $(TOP)/scan_chains.txt $(SPARES_BAD)/srad_top/
	@$(call spare_spoil,$(ITER)/5_place.odb,$(SPARES_BAD)/srad_iter/5_place.odb,$(SPARES_BAD)/srad_iter,move tie kit)
	@$(call spare_spoil,$(TOP)/5_place.def,$(SPARES_BAD)/srad_top/5_place.def,$(SPARES_BAD)/srad_top,move tie kit)
	@status=0; \
	env CHECK_DB=$(SPARES_BAD)/srad_iter/5_place.odb CHECK_REPORTS=$(SPARES_BAD)/srad_iter \
	  $(call pnr_run,flow/check/partition.tcl) > $(SPARES_BAD)/srad_iter/check.log 2>&1 && \
	  { echo "spares-bad: the partition's check passed a spoiled layout"; status=1; }; \
	grep -E '^check spare_[a-z]+: FAIL' $(SPARES_BAD)/srad_iter/check.log; \
	$(call spare_expect,$(SPARES_BAD)/srad_iter/check.log,'^check spare_keepouts: FAIL .*inv1 overlaps' \
	  '^check spare_pitch: FAIL .*inv1 is .* off the point' '^check spare_ties: FAIL .*nand2/A on spare_[0-9]+_lo' \
	  '^check spare_kit: FAIL .*has no xor2'); \
	env CHECK_DEF=$(SPARES_BAD)/srad_top/5_place.def $(call top_pnr,flow/check/srad_top_floorplan.tcl) \
	  > $(SPARES_BAD)/srad_top/check.log 2>&1 && \
	  { echo "spares-bad: the top's check passed a spoiled layout"; status=1; }; \
	grep -E '^check: FAIL +spare' $(SPARES_BAD)/srad_top/check.log; \
	$(call spare_expect,$(SPARES_BAD)/srad_top/check.log,'^check: FAIL +spare cells clear .*inv1 overlaps' \
	  '^check: FAIL +spare clusters along .*inv1 is .* from its cluster' \
	  '^check: FAIL +spare inputs .*nand2/A on spare_[0-9]+_lo' '^check: FAIL +spare clusters: .*has no xor2'); \
	if [ $$status = 0 ]; then echo "spares-bad: every spoiled layout fails as it must"; fi; \
	exit $$status

# Move one spare off its point into a macro's halo, in place in the layout
# that SPARE_PLANT names, for a fault planted in a copy of the build
spare-plant:
	@mkdir -p $(CHECK_DIR)/spare_plant
	@$(call spare_spoil,$(SPARE_PLANT),$(SPARE_PLANT),$(CHECK_DIR)/spare_plant,move)

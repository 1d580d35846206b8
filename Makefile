# Gutteron-SRAD build

SHELL := /bin/bash
.DEFAULT_GOAL := all

include flow/common/platform.mk
include tools/tools.mk

STAGE := bash flow/common/stage.sh
KIT_INPUTS := flow/common/platform.mk tools/tools.mk
COMMON_INPUTS := $(KIT_INPUTS) flow/common/platform.tcl $(PNR_HOOKS)

# Partition sources: its module, those it instantiates and the package
ITER_RTL ?= $(shell python3 flow/common/rtl_files.py srad_iter)
ITER_KEEP ?=

ITER := build/srad_iter
ITER_FLOW := flow/srad_iter
ITER_SDC := constraints/srad_iter.func.sdc
ITER_SETTINGS := $(ITER_FLOW)/settings.tcl
ITER_LAYOUT_INPUTS := $(COMMON_INPUTS) $(ITER_SETTINGS) $(ITER_SDC)

.PHONY: all ci-flow srad_iter srad_iter-synth srad_iter-floorplan srad_iter-scan srad_iter-pdn \
  srad_iter-place srad_iter-check srad_iter-equiv srad_iter-picture srad_iter-views \
  srad_iter-early clean-srad_iter help

all: srad_iter

help:
	@echo "make srad_iter        partition through placement, checks, picture and views"
	@echo "make ci-flow          what CI runs: placement, own checks, equivalence"
	@echo "make srad_iter-STAGE  one stage and those before it (synth floorplan scan pdn place)"
	@echo "make srad_iter-early  sign-off's early run on the placed DEF"

# Partition stages
srad_iter-synth:
	@$(STAGE) 1_synth $(ITER)/1_synth.stamp "$(ITER)/synth/srad_iter.v" \
	  "$(KIT_INPUTS) $(SYNTH_SCRIPT) $(ITER_RTL) $(ITER_SDC)" \
	  $(call synth_run,srad_iter,$(ITER)/synth,$(ITER_SDC),$(ITER_RTL),$(ITER_KEEP))

srad_iter-floorplan: srad_iter-synth
	@$(STAGE) 2_floorplan $(ITER)/2_floorplan.stamp "$(ITER)/2_floorplan.odb $(ITER)/2_floorplan.def" \
	  "$(ITER)/1_synth.stamp $(ITER_LAYOUT_INPUTS) $(ITER_FLOW)/floorplan.tcl" \
	  $(call pnr_run,$(ITER_FLOW)/floorplan.tcl)

srad_iter-scan: srad_iter-floorplan
	@$(STAGE) 3_scan $(ITER)/3_scan.stamp "$(ITER)/3_scan.odb $(ITER)/3_scan.def" \
	  "$(ITER)/2_floorplan.stamp $(ITER_LAYOUT_INPUTS) $(ITER_FLOW)/scan_swap.tcl" \
	  $(call pnr_run,$(ITER_FLOW)/scan_swap.tcl)

srad_iter-pdn: srad_iter-scan
	@$(STAGE) 4_pdn $(ITER)/4_pdn.stamp "$(ITER)/4_pdn.odb $(ITER)/4_pdn.def" \
	  "$(ITER)/3_scan.stamp $(ITER_LAYOUT_INPUTS) $(ITER_FLOW)/pdn.tcl" \
	  $(call pnr_run,$(ITER_FLOW)/pdn.tcl)

srad_iter-place: srad_iter-pdn
	@$(STAGE) 5_place $(ITER)/5_place.stamp "$(ITER)/5_place.odb $(ITER)/5_place.def $(ITER)/5_place.v" \
	  "$(ITER)/4_pdn.stamp $(ITER_LAYOUT_INPUTS) $(ITER_FLOW)/place.tcl $(ITER_FLOW)/scan_stitch.tcl" \
	  $(call pnr_run,$(ITER_FLOW)/place.tcl)

# Own checks of the placed partition, run every time
srad_iter-check: srad_iter-place
	@$(call pnr_run,flow/check/partition.tcl) > $(ITER)/logs/check.log 2>&1; status=$$?; \
	  grep -E '^check|passed,' $(ITER)/logs/check.log || tail -n 20 $(ITER)/logs/check.log; \
	  exit $$status

srad_iter-equiv: srad_iter-place
	@$(STAGE) equiv $(ITER)/equiv.stamp "$(ITER)/equiv/report.json" \
	  "$(ITER)/5_place.stamp $(KIT_INPUTS) $(EQUIV_SCRIPT) $(ITER_RTL)" \
	  $(call equiv_run,srad_iter,$(ITER)/equiv,$(ITER)/5_place.eq.v,$(ITER)/synth/stages,$(ITER_RTL))

srad_iter-picture: srad_iter-place
	@$(STAGE) picture $(ITER)/picture.stamp "$(ITER)/placed.png" \
	  "$(ITER)/5_place.stamp $(KIT_INPUTS) flow/common/picture.tcl" \
	  env QT_QPA_PLATFORM=offscreen FLOW_DEF=$(ITER)/5_place.def FLOW_PNG=$(ITER)/placed.png \
	  openroad -exit -no_init -no_splash -threads $(FLOW_THREADS) flow/common/picture.tcl

srad_iter-views: srad_iter-place
	@for corner in SS TT FF; do \
	  $(STAGE) views_$$corner $(ITER)/views_$$corner.stamp "$(ITER)/views/srad_iter_$$corner.lib" \
	    "$(ITER)/5_place.stamp $(ITER_LAYOUT_INPUTS) $(ITER_FLOW)/views.tcl" \
	    env FLOW_CORNER=$$corner $(call pnr_run,$(ITER_FLOW)/views.tcl) || exit 1; \
	done

srad_iter-early: srad_iter-place
	signoff run signoff/srad_iter.toml --early $(ITER)/5_place.def

srad_iter: srad_iter-check srad_iter-picture srad_iter-views

# CI: placement, own checks and equivalence of the partition, and what the
# included flows add to CI_TARGETS
ci-flow: srad_iter-check srad_iter-equiv
CI_TARGETS := ci-flow
ifneq ($(wildcard signoff/srad_iter.toml),)
CI_TARGETS += srad_iter-early
endif

# Remove what the flow made, but not the run notes beside it
clean-srad_iter:
	rm -rf $(ITER)/synth $(ITER)/logs $(ITER)/reports $(ITER)/views $(ITER)/equiv $(ITER)/*.stamp \
	  $(ITER)/*.odb $(ITER)/*.def $(ITER)/*.v $(ITER)/*.png $(ITER)/*.txt

# The top level's flow
-include flow/srad_top.mk

.PHONY: ci
ci: $(CI_TARGETS)

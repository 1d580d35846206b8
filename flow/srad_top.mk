# srad_top flow, included by the Makefile

TOP := build/srad_top
TOP_FLOW := flow/srad_top
TOP_SDC := constraints/srad_top.func.sdc
TOP_SHIFT_SDC := constraints/srad_top.shift.sdc
TOP_SETTINGS := $(TOP_FLOW)/settings.tcl

# Top sources: the partition stays a black box, read from its views
TOP_RTL ?= rtl/srad_pkg.sv $(filter-out rtl/srad_pkg.sv rtl/srad_iter.sv,$(sort $(wildcard rtl/*.sv)))
TOP_KEEP ?=

# Partition views; set TOP_PARTITION_TARGET empty to use views made elsewhere
TOP_PARTITION_LEF ?= $(ITER)/views/srad_iter.lef
TOP_PARTITION_LIB ?= $(ITER)/views/srad_iter_SS.lib
TOP_PARTITION_TARGET ?= srad_iter-views

# One run at a time on four threads
TOP_THREADS := 4
TOP_TARGETS := srad_top srad_top-synth srad_top-floorplan srad_top-bumps srad_top-pdn \
  srad_top-place srad_top-check srad_top-picture srad_top-early
$(TOP_TARGETS): FLOW_THREADS := $(TOP_THREADS)

TOP_LAYOUT_INPUTS := $(COMMON_INPUTS) $(TOP_SETTINGS) $(TOP_SDC) $(TOP_PARTITION_LEF) $(TOP_PARTITION_LIB)
top_pnr = env SRAD_ITER_LEF=$(TOP_PARTITION_LEF) SRAD_ITER_LIB=$(TOP_PARTITION_LIB) $(call pnr_run,$(1))

.PHONY: $(TOP_TARGETS) clean-srad_top

srad_top-synth: $(TOP_PARTITION_TARGET)
	@$(STAGE) 1_synth $(TOP)/1_synth.stamp "$(TOP)/synth/srad_top.v" \
	  "$(COMMON_INPUTS) $(TOP_RTL) $(TOP_SDC) $(TOP_PARTITION_LIB)" \
	  env SYNTH_EXTRA_LIBS="$(TOP_PARTITION_LIB)" \
	  $(call synth_run,srad_top,$(TOP)/synth,$(TOP_SDC),$(TOP_RTL),$(TOP_KEEP))

srad_top-floorplan: srad_top-synth
	@$(STAGE) 2_floorplan $(TOP)/2_floorplan.stamp "$(TOP)/2_floorplan.odb $(TOP)/2_floorplan.def" \
	  "$(TOP)/1_synth.stamp $(TOP_LAYOUT_INPUTS) $(TOP_FLOW)/floorplan.tcl" \
	  $(call top_pnr,$(TOP_FLOW)/floorplan.tcl)

srad_top-bumps: srad_top-floorplan
	@$(STAGE) 3_bumps $(TOP)/3_bumps.stamp "$(TOP)/bumps.csv" \
	  "$(TOP)/2_floorplan.stamp $(TOP_LAYOUT_INPUTS) $(TOP_FLOW)/bumps.tcl" \
	  $(call top_pnr,$(TOP_FLOW)/bumps.tcl)

srad_top-pdn: srad_top-bumps
	@$(STAGE) 4_pdn $(TOP)/4_pdn.stamp "$(TOP)/4_pdn.odb $(TOP)/4_pdn.def $(TOP)/power_sources.toml" \
	  "$(TOP)/3_bumps.stamp $(TOP_LAYOUT_INPUTS) $(TOP_FLOW)/pdn.tcl" \
	  $(call top_pnr,$(TOP_FLOW)/pdn.tcl)

srad_top-place: srad_top-pdn
	@$(STAGE) 5_place $(TOP)/5_place.stamp "$(TOP)/5_place.odb $(TOP)/5_place.def" \
	  "$(TOP)/4_pdn.stamp $(TOP_LAYOUT_INPUTS) $(TOP_FLOW)/place.tcl" \
	  $(call top_pnr,$(TOP_FLOW)/place.tcl)

# Own check of the placed top, run every time
srad_top-check: srad_top-place
	@mkdir -p $(TOP)/logs
	@env CHECK_DEF=$(TOP)/5_place.def $(call top_pnr,flow/check/srad_top_floorplan.tcl) \
	  | tee $(TOP)/logs/check.log; test $${PIPESTATUS[0]} -eq 0

srad_top-picture: srad_top-place
	@$(STAGE) picture $(TOP)/picture.stamp "$(TOP)/placed.png" \
	  "$(TOP)/5_place.stamp $(COMMON_INPUTS) $(TOP_FLOW)/image.tcl" \
	  env QT_QPA_PLATFORM=offscreen SRAD_ITER_LEF=$(TOP_PARTITION_LEF) \
	  LAYOUT_DEF=$(CURDIR)/$(TOP)/5_place.def LAYOUT_IMAGE=$(CURDIR)/$(TOP)/placed.png \
	  LAYOUT_HIDDEN_LAYERS="M1 M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8" \
	  openroad -exit -no_init -no_splash -threads $(TOP_THREADS) $(TOP_FLOW)/image.tcl

srad_top-early: srad_top-place
	signoff run signoff/srad_top.toml --early $(TOP)/5_place.def

srad_top: srad_top-check srad_top-picture

clean-srad_top:
	rm -rf $(TOP)/synth $(TOP)/logs $(TOP)/reports $(TOP)/*.stamp $(TOP)/*.odb $(TOP)/*.def \
	  $(TOP)/bumps.csv $(TOP)/power_sources.toml $(TOP)/sources_*.csv $(TOP)/*.png $(TOP)/floorplan.txt $(TOP)/stage_times.txt

# srad_top flow, included by the Makefile

TOP_FLOW := flow/srad_top
TOP_SDC := $(SDC_TOP).func.sdc
TOP_SHIFT_SDC := $(SDC_TOP).shift.sdc
TOP_SETTINGS := $(TOP_FLOW)/settings.tcl $(foreach name,$(PRODUCT_SETTINGS),$(TOP_FLOW)/settings_$(name).tcl)

# Top sources: the copies of the product's register-map revision that
# TOP_SOURCES makes. The partition stays a black box, read from its views.
TOP_RTL_FROZEN := rtl/srad_pkg.sv $(filter-out rtl/srad_pkg.sv rtl/srad_iter.sv,$(sort $(wildcard rtl/*.sv)))
TOP_RTL ?= $(patsubst rtl/%,build/$(TOP_REVISION)/rtl/%,$(TOP_RTL_FROZEN))
TOP_KEEP ?=

# Partition views; set TOP_PARTITION_TARGET empty to use views made elsewhere
TOP_PARTITION_LEF ?= $(ITER)/views/srad_iter.lef
TOP_PARTITION_LIB ?= $(ITER)/views/srad_iter_SS.lib
TOP_PARTITION_TARGET ?= srad_iter-views
TOP_PARTITION_VIEWS := $(foreach corner,SS TT FF,$(dir $(TOP_PARTITION_LIB))srad_iter_$(corner).lib)

# One run at a time on eight threads
TOP_THREADS := 8
TOP_TARGETS := srad_top srad_top-synth srad_top-floorplan srad_top-scan srad_top-bumps srad_top-pdn \
  srad_top-place srad_top-check srad_top-picture srad_top-early srad_top-cts srad_top-route srad_top-eco \
  srad_top-finish srad_top-gds srad_top-routed-picture srad_top-boundary-views srad_top-flat srad_top-boundary \
  srad_top-check-final
$(TOP_TARGETS): FLOW_THREADS := $(TOP_THREADS)

# Hooks of the layout tool for the top alone
TOP_HOOKS := tools/srad_top_hooks.tcl

TOP_LAYOUT_INPUTS := $(COMMON_INPUTS) $(TOP_HOOKS) $(TOP_SETTINGS) $(TOP_SDC) $(TOP_PARTITION_LEF) $(TOP_PARTITION_LIB)
top_pnr = env SRAD_ITER_LEF=$(TOP_PARTITION_LEF) SRAD_ITER_LIB=$(TOP_PARTITION_LIB) TOP_HOOKS=$(TOP_HOOKS) \
  $(call pnr_run,$(1))

.PHONY: $(TOP_TARGETS) clean-srad_top

srad_top-synth: $(TOP_PARTITION_TARGET) $(TOP_SOURCES)
	@$(STAGE) 1_synth $(TOP)/1_synth.stamp "$(TOP)/synth/srad_top.v" \
	  "$(COMMON_INPUTS) $(TOP_RTL) $(TOP_SDC) $(TOP_PARTITION_LIB)" \
	  env SRAD_DEFINES="$(TOP_DEFINES)" SYNTH_EXTRA_LIBS="$(TOP_PARTITION_LIB)" \
	  $(call synth_run,srad_top,$(TOP)/synth,$(TOP_SDC),$(TOP_RTL),$(TOP_KEEP))

srad_top-floorplan: srad_top-synth
	@$(STAGE) 2_floorplan $(TOP)/2_floorplan.stamp "$(TOP)/2_floorplan.odb $(TOP)/2_floorplan.def" \
	  "$(TOP)/1_synth.stamp $(TOP_LAYOUT_INPUTS) $(TOP_FLOW)/floorplan.tcl" \
	  $(call top_pnr,$(TOP_FLOW)/floorplan.tcl)

srad_top-scan: srad_top-floorplan
	@$(STAGE) 3_scan $(TOP)/3_scan.stamp "$(TOP)/3_scan.odb $(TOP)/3_scan.def" \
	  "$(TOP)/2_floorplan.stamp $(TOP_LAYOUT_INPUTS) $(TOP_FLOW)/scan_swap.tcl" \
	  $(call top_pnr,$(TOP_FLOW)/scan_swap.tcl)

srad_top-bumps: srad_top-floorplan
	@$(STAGE) 3_bumps $(TOP)/3_bumps.stamp "$(TOP)/bumps.csv" \
	  "$(TOP)/2_floorplan.stamp $(TOP_LAYOUT_INPUTS) $(TOP_FLOW)/bumps.tcl" \
	  $(call top_pnr,$(TOP_FLOW)/bumps.tcl)

srad_top-pdn: srad_top-bumps srad_top-scan
	@$(STAGE) 4_pdn $(TOP)/4_pdn.stamp "$(TOP)/4_pdn.odb $(TOP)/4_pdn.def $(TOP)/power_sources.toml" \
	  "$(TOP)/3_bumps.stamp $(TOP)/3_scan.stamp $(TOP_LAYOUT_INPUTS) $(TOP_FLOW)/pdn.tcl" \
	  $(call top_pnr,$(TOP_FLOW)/pdn.tcl)

TOP_SPARE_LISTS := $(if $(filter x2_fast,$(PRODUCT)),$(TOP)/spare_cells.txt $(TOP)/spare_clusters.txt)

srad_top-place: srad_top-pdn
	@$(STAGE) 5_place $(TOP)/5_place.stamp "$(TOP)/5_place.odb $(TOP)/5_place.def $(TOP_SPARE_LISTS)" \
	  "$(TOP)/4_pdn.stamp $(TOP_LAYOUT_INPUTS) flow/common/sdc.tcl $(TOP_FLOW)/place.tcl $(TOP_FLOW)/scan_stitch.tcl \
	  flow/common/spares.tcl $(TOP_FLOW)/spares.tcl" \
	  $(call top_pnr,$(TOP_FLOW)/place.tcl)

# Clock trees, routing, timing repair on the routed layout, fill
TOP_ROUTE_INPUTS := $(TOP_LAYOUT_INPUTS) $(TOP_PARTITION_VIEWS)

srad_top-cts: srad_top-place
	@$(STAGE) 6_cts $(TOP)/6_cts.stamp "$(TOP)/6_cts.odb $(TOP)/6_cts.def" \
	  "$(TOP)/5_place.stamp $(TOP_ROUTE_INPUTS) $(TOP_FLOW)/cts.tcl" \
	  $(call top_pnr,$(TOP_FLOW)/cts.tcl)

srad_top-route: srad_top-cts
	@$(STAGE) 7_route $(TOP)/7_route.stamp "$(TOP)/7_route.odb $(TOP)/7_route.def $(TOP)/7_route.spef" \
	  "$(TOP)/6_cts.stamp $(TOP_ROUTE_INPUTS) $(TOP_FLOW)/route.tcl" \
	  $(call top_pnr,$(TOP_FLOW)/route.tcl)

# ECO_SPEF_SLOW and ECO_SPEF_FAST name sign-off's parasitics to repair on
srad_top-eco: srad_top-route
	@$(STAGE) 8_eco $(TOP)/8_eco.stamp "$(TOP)/8_eco.odb $(TOP)/8_eco.def" \
	  "$(TOP)/7_route.stamp $(TOP_ROUTE_INPUTS) $(TOP_FLOW)/eco.tcl $(ECO_SPEF_SLOW) $(ECO_SPEF_FAST)" \
	  $(if $(ECO_SPEF_SLOW),env ECO_SPEF_SLOW=$(ECO_SPEF_SLOW) ECO_SPEF_FAST=$(ECO_SPEF_FAST)) \
	  $(call top_pnr,$(TOP_FLOW)/eco.tcl)

# The final stage takes the layout repaired on its own extraction, or the
# routed one with TOP_ECO=0
TOP_ECO ?= 1
ifeq ($(TOP_ECO),1)
TOP_ROUTED := 8_eco
TOP_ROUTED_TARGET := srad_top-eco
else
TOP_ROUTED := 7_route
TOP_ROUTED_TARGET := srad_top-route
endif

srad_top-finish: $(TOP_ROUTED_TARGET)
	@$(STAGE) 9_finish $(TOP)/9_finish.stamp \
	  "$(TOP)/final.odb $(TOP)/final.def $(TOP)/final.v $(TOP)/final.spef" \
	  "$(TOP)/$(TOP_ROUTED).stamp $(TOP_ROUTE_INPUTS) $(TOP_FLOW)/finish.tcl" \
	  env FLOW_SOURCE=$(TOP)/$(TOP_ROUTED).odb $(call top_pnr,$(TOP_FLOW)/finish.tcl)

# Stream the top with the kit's cell layouts and the partition's own; the
# SRAMs stay black boxes
TOP_PARTITION_GDS ?= $(ITER)/final.gds

srad_top-gds: srad_top-finish
	@$(STAGE) gds $(TOP)/gds.stamp "$(TOP)/final.gds" \
	  "$(TOP)/9_finish.stamp $(KIT_INPUTS) flow/common/gds.py $(TOP_FLOW)/gds_blocks.py $(TOP_PARTITION_LEF) \
	  $(TOP_PARTITION_GDS)" \
	  bash -c 'klayout -zz -r flow/common/gds.py -rd tech=$(KIT_LAYER_MAP) \
	  -rd lefs="$(KIT_TECH_LEF) $(KIT_CELL_LEFS) $(KIT_MACRO_LEFS) $(abspath $(TOP_PARTITION_LEF))" -rd cells="$(KIT_CELL_GDS)" \
	  -rd design_def=$(TOP)/final.def -rd top=srad_top -rd out=$(TOP)/final_cells.gds \
	  -rd black_boxes="^fakeram|^srad_iter$$" && \
	  klayout -zz -r $(TOP_FLOW)/gds_blocks.py -rd top_gds=$(TOP)/final_cells.gds -rd blocks="$(TOP_PARTITION_GDS)" \
	  -rd top=srad_top -rd out=$(TOP)/final.gds -rd black_boxes=^fakeram'

srad_top-routed-picture: srad_top-finish
	@$(STAGE) routed_picture $(TOP)/routed_picture.stamp "$(TOP)/routed.png" \
	  "$(TOP)/9_finish.stamp $(COMMON_INPUTS) $(TOP_FLOW)/image.tcl" \
	  env QT_QPA_PLATFORM=offscreen SRAD_ITER_LEF=$(TOP_PARTITION_LEF) \
	  LAYOUT_DEF=$(CURDIR)/$(TOP)/final.def LAYOUT_IMAGE=$(CURDIR)/$(TOP)/routed.png \
	  LAYOUT_HIDDEN_LAYERS="M8 M9 V7 V8" \
	  openroad -exit -no_init -no_splash -threads $(TOP_THREADS) $(TOP_FLOW)/image.tcl

# Boundary paths through the partitions' views, as the top's sign-off times
# them, with the port references that its timing picks, one mode and corner
# a session
TOP_BOUNDARY_INPUTS := $(TOP)/9_finish.stamp $(KIT_INPUTS) flow/common/platform.tcl flow/common/sdc.tcl \
  $(TOP_SETTINGS) $(TOP_SDC) $(TOP_SHIFT_SDC) $(TOP_FLOW)/boundary.tcl

srad_top-boundary-views: srad_top-finish
	@for mode in func shift; do \
	  for corner in SS TT FF; do \
	    $(STAGE) boundary_views_$${mode}_$$corner $(TOP)/boundary_views_$${mode}_$$corner.stamp \
	      "$(TOP)/boundary/views_$${mode}_$$corner.txt $(TOP)/boundary/reference_$${mode}_$$corner.txt" \
	      "$(TOP_BOUNDARY_INPUTS) $(ITER)/views/srad_iter_$$corner.lib" env FLOW_VIEW=views FLOW_MODE=$$mode \
	      FLOW_CORNER=$$corner $(call top_pnr,$(TOP_FLOW)/boundary.tcl) || exit 1; \
	  done; \
	done

# Flat timing through the partitions' own netlists and wires, one mode and
# corner a session
TOP_FLAT_INPUTS := $(TOP)/9_finish.stamp $(ITER)/9_finish.stamp $(KIT_INPUTS) flow/common/platform.tcl \
  flow/common/sdc.tcl $(TOP_SETTINGS) $(TOP_SDC) $(TOP_SHIFT_SDC) $(TOP_FLOW)/flat_timing.tcl

srad_top-flat: srad_top-boundary-views
	@for mode in func shift; do \
	  for corner in SS TT FF; do \
	    $(STAGE) flat_$${mode}_$$corner $(TOP)/flat_$${mode}_$$corner.stamp "$(TOP)/flat/$${mode}_$$corner.summary.txt $(TOP)/flat/$${mode}_$$corner.port_registers.txt" \
	      "$(TOP_FLAT_INPUTS) $(TOP)/boundary/reference_$${mode}_$$corner.txt" env FLOW_MODE=$$mode FLOW_CORNER=$$corner \
	      $(call top_pnr,$(TOP_FLOW)/flat_timing.tcl) || exit 1; \
	  done; \
	done
	@cat $(TOP)/flat/*.summary.txt

# The same boundary paths in the flat netlist, for the comparison with the views
srad_top-boundary: srad_top-flat
	@for mode in func shift; do \
	  for corner in SS TT FF; do \
	    $(STAGE) boundary_flat_$${mode}_$$corner $(TOP)/boundary_flat_$${mode}_$$corner.stamp \
	      "$(TOP)/boundary/flat_$${mode}_$$corner.txt" \
	      "$(TOP_BOUNDARY_INPUTS) $(ITER)/9_finish.stamp $(TOP)/boundary/reference_$${mode}_$$corner.txt" \
	      env FLOW_VIEW=flat FLOW_MODE=$$mode FLOW_CORNER=$$corner $(call top_pnr,$(TOP_FLOW)/boundary.tcl) || exit 1; \
	  done; \
	done

# Own check of the placed top, run every time
srad_top-check: srad_top-place
	@mkdir -p $(TOP)/logs
	@env CHECK_DEF=$(TOP)/5_place.def $(call top_pnr,flow/check/srad_top_floorplan.tcl) \
	  | tee $(TOP)/logs/check.log; test $${PIPESTATUS[0]} -eq 0

# The same check of the final layout, with its routing
srad_top-check-final: srad_top-finish
	@mkdir -p $(TOP)/logs
	@env CHECK_DEF=$(TOP)/final.def CHECK_ROUTED=1 $(call top_pnr,flow/check/srad_top_floorplan.tcl) \
	  | tee $(TOP)/logs/check_final.log; test $${PIPESTATUS[0]} -eq 0

srad_top-picture: srad_top-place
	@$(STAGE) picture $(TOP)/picture.stamp "$(TOP)/placed.png" \
	  "$(TOP)/5_place.stamp $(COMMON_INPUTS) $(TOP_FLOW)/image.tcl" \
	  env QT_QPA_PLATFORM=offscreen SRAD_ITER_LEF=$(TOP_PARTITION_LEF) \
	  LAYOUT_DEF=$(CURDIR)/$(TOP)/5_place.def LAYOUT_IMAGE=$(CURDIR)/$(TOP)/placed.png \
	  LAYOUT_HIDDEN_LAYERS="M1 M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8" \
	  openroad -exit -no_init -no_splash -threads $(TOP_THREADS) $(TOP_FLOW)/image.tcl

srad_top-early: srad_top-place
	signoff run signoff/srad_top$(PRODUCT_SUFFIX).toml --early $(TOP)/5_place.def

srad_top: srad_top-check srad_top-picture srad_top-check-final srad_top-gds srad_top-routed-picture srad_top-flat \
  srad_top-boundary

clean-srad_top:
	rm -rf $(TOP)/synth $(TOP)/logs $(TOP)/reports $(TOP)/flat $(TOP)/boundary $(TOP)/*.stamp $(TOP)/*.odb $(TOP)/*.def \
	  $(TOP)/*.v $(TOP)/*.spef $(TOP)/*.gds $(TOP)/*.sdc $(TOP)/bumps.csv $(TOP)/power_sources.toml \
	  $(TOP)/sources_*.csv $(TOP)/*.png $(TOP)/floorplan.txt $(TOP)/scan_chains.txt $(TOP)/stage_times.txt

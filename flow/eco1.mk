# ECO 1, the capability register, included by the Makefile after the top's
# flow and the hand-off

# The ECO edits the product's signed-off final top in folders of its own.
# Its RTL and bench are the frozen ones with the patches eco/*.eco1.patch
# applied, in build/eco1. Its layout sessions run as the product
# eco1 (x2_eco1 for the derivative), whose settings take the base
# product's partition, views and bumps.
ECO1_LEVEL := srad_top$(PRODUCT_SUFFIX)_eco1
ECO1 := build/$(ECO1_LEVEL)
ECO1_PRODUCT := $(if $(PRODUCT),$(PRODUCT)_eco1,eco1)
ECO1_SOURCES := build/eco1
ECO1_CHECK_DIR := build/checks$(PRODUCT_SUFFIX)_eco1
ECO1_HANDOFF := build/handoff$(PRODUCT_SUFFIX)_eco1
ECO1_SETTINGS := $(TOP_SETTINGS) $(TOP_FLOW)/settings_eco1.tcl $(if $(PRODUCT),$(TOP_FLOW)/settings_$(PRODUCT)_eco1.tcl)
ECO1_INPUTS := $(COMMON_INPUTS) $(TOP_HOOKS) $(ECO1_SETTINGS) $(TOP_PARTITION_LEF) $(TOP_PARTITION_VIEWS)
eco1_pnr = env FLOW_PRODUCT=$(ECO1_PRODUCT) $(call top_pnr,$(1))

ECO1_TARGETS := eco1-sources srad_top-eco1 srad_top-eco1-synth srad_top-eco1-edit srad_top-eco1-route \
  srad_top-eco1-finish srad_top-eco1-gds srad_top-eco1-routed-picture srad_top-eco1-area-picture \
  srad_top-eco1-boundary-views \
  srad_top-eco1-flat srad_top-eco1-boundary srad_top-eco1-timing srad_top-eco1-check-final \
  signoff-eco1 drc-windows-eco1 checks-eco1 levels-eco1 levels-timing-eco1 handoff-eco1 \
  check-upf-eco1 check-power-cycle-eco1 check-scan-shift-top-eco1 check-reset-x-netlist-eco1
.PHONY: $(ECO1_TARGETS) help-eco1
$(ECO1_TARGETS): FLOW_THREADS := $(TOP_THREADS)

help-eco1:
	@echo "make srad_top-eco1    ECO 1 on the product's final top, to GDS, with its timing and checks"
	@echo "make srad_top-eco1-area-picture   a picture of the ECO's area, its cells highlighted"
	@echo "make signoff-eco1     sign-off of the ECO'd top, its own checks and the level check"
	@echo "make handoff-eco1     the ECO'd top's hand-off views, read back"

# Patched copies of the RTL and the bench
ECO1_PATCHES := $(sort $(wildcard eco/*.eco1.patch))
ECO1_RTL := $(patsubst rtl/%,$(ECO1_SOURCES)/rtl/%,$(TOP_RTL_FROZEN))

eco1-sources:
	@$(STAGE) apply $(ECO1_SOURCES)/stamps/apply.stamp \
	  "$(ECO1_SOURCES)/rtl/srad_ring_node.sv $(ECO1_SOURCES)/tb/srad_tb.sv" \
	  "eco/apply.sh $(ECO1_PATCHES) $(wildcard rtl/*.sv) tb/srad_tb.sv" \
	  bash eco/apply.sh eco1 $(ECO1_SOURCES)

# Synthesis of the patched RTL, which equivalence compares the ECO'd
# netlist with. The layout does not use it.
srad_top-eco1-synth: eco1-sources $(TOP_PARTITION_TARGET)
	@$(STAGE) 1_synth $(ECO1)/1_synth.stamp "$(ECO1)/synth/srad_top.v" \
	  "$(ECO1_SOURCES)/stamps/apply.stamp $(COMMON_INPUTS) $(SYNTH_SCRIPT) $(TOP_SDC) $(TOP_PARTITION_LIB)" \
	  env SYNTH_EXTRA_LIBS="$(TOP_PARTITION_LIB)" \
	  $(call synth_run,srad_top,$(ECO1)/synth,$(TOP_SDC),$(ECO1_RTL),$(TOP_KEEP))

# The new gates, placed beside the ring node with every start cell locked
srad_top-eco1-edit: srad_top-finish
	@$(STAGE) 1_edit $(ECO1)/1_edit.stamp \
	  "$(ECO1)/1_edit.odb $(ECO1)/1_edit.def $(ECO1)/eco_nets.txt $(ECO1)/eco_cells.txt \
	  $(ECO1)/eco_global_connects.txt" \
	  "$(TOP)/9_finish.stamp $(ECO1_INPUTS) $(TOP_FLOW)/eco1_edit.tcl" \
	  $(call eco1_pnr,$(TOP_FLOW)/eco1_edit.tcl)

# Route the changed nets alone, with every other net held, and splice their
# wires into the edit's DEF and a database of it
srad_top-eco1-route: srad_top-eco1-edit
	@$(STAGE) 2_route_scratch $(ECO1)/2_route_scratch.stamp "$(ECO1)/2_route_scratch.def" \
	  "$(ECO1)/1_edit.stamp $(ECO1_INPUTS) $(TOP_FLOW)/eco1_route.tcl" \
	  $(call eco1_pnr,$(TOP_FLOW)/eco1_route.tcl)
	@$(STAGE) 2_splice $(ECO1)/2_splice.stamp "$(ECO1)/2_route.def" \
	  "$(ECO1)/2_route_scratch.stamp $(TOP_FLOW)/eco1_splice.py" \
	  python3 $(TOP_FLOW)/eco1_splice.py $(ECO1)/1_edit.def $(ECO1)/2_route_scratch.def $(ECO1)/eco_nets.txt \
	  $(ECO1)/2_route.def
	@$(STAGE) 2_route $(ECO1)/2_route.stamp "$(ECO1)/2_route.odb" \
	  "$(ECO1)/2_splice.stamp $(ECO1_INPUTS) $(TOP_FLOW)/eco1_db.tcl" \
	  $(call eco1_pnr,$(TOP_FLOW)/eco1_db.tcl)

# Fill, the final database, DEF, netlist and parasitics, by the top's own
# final stage
srad_top-eco1-finish: srad_top-eco1-route
	@$(STAGE) 9_finish $(ECO1)/9_finish.stamp \
	  "$(ECO1)/final.odb $(ECO1)/final.def $(ECO1)/final.v $(ECO1)/final.spef" \
	  "$(ECO1)/2_route.stamp $(ECO1_INPUTS) $(TOP_SDC) $(TOP_FLOW)/finish.tcl" \
	  env FLOW_SOURCE=$(ECO1)/2_route.odb $(call eco1_pnr,$(TOP_FLOW)/finish.tcl)

srad_top-eco1-gds: srad_top-eco1-finish
	@$(STAGE) gds $(ECO1)/gds.stamp "$(ECO1)/final.gds" \
	  "$(ECO1)/9_finish.stamp $(KIT_INPUTS) flow/common/gds.py $(TOP_FLOW)/gds_blocks.py $(TOP_PARTITION_LEF) \
	  $(TOP_PARTITION_GDS)" \
	  bash -c 'klayout -zz -r flow/common/gds.py -rd tech=$(KIT_LAYER_MAP) \
	  -rd lefs="$(KIT_TECH_LEF) $(KIT_CELL_LEFS) $(KIT_MACRO_LEFS) $(abspath $(TOP_PARTITION_LEF))" -rd cells="$(KIT_CELL_GDS)" \
	  -rd design_def=$(ECO1)/final.def -rd top=srad_top -rd out=$(ECO1)/final_cells.gds \
	  -rd black_boxes="^fakeram|^srad_iter$$" && \
	  klayout -zz -r $(TOP_FLOW)/gds_blocks.py -rd top_gds=$(ECO1)/final_cells.gds -rd blocks="$(TOP_PARTITION_GDS)" \
	  -rd top=srad_top -rd out=$(ECO1)/final.gds -rd black_boxes=^fakeram'

srad_top-eco1-routed-picture: srad_top-eco1-finish
	@$(STAGE) routed_picture $(ECO1)/routed_picture.stamp "$(ECO1)/routed.png" \
	  "$(ECO1)/9_finish.stamp $(COMMON_INPUTS) $(TOP_FLOW)/image.tcl" \
	  env QT_QPA_PLATFORM=offscreen SRAD_ITER_LEF=$(TOP_PARTITION_LEF) \
	  LAYOUT_DEF=$(CURDIR)/$(ECO1)/final.def LAYOUT_IMAGE=$(CURDIR)/$(ECO1)/routed.png \
	  LAYOUT_HIDDEN_LAYERS="M8 M9 V7 V8" \
	  openroad -exit -no_init -no_splash -threads $(TOP_THREADS) $(TOP_FLOW)/image.tcl

# The ECO's area with the metal hidden, its cells and the cells that its
# changed nets join highlighted; not part of the sign-off
srad_top-eco1-area-picture: srad_top-eco1-finish
	@$(STAGE) area_picture $(ECO1)/area_picture.stamp "$(ECO1)/eco_area.png" \
	  "$(ECO1)/9_finish.stamp $(COMMON_INPUTS) $(TOP_FLOW)/image.tcl" \
	  env QT_QPA_PLATFORM=offscreen SRAD_ITER_LEF=$(TOP_PARTITION_LEF) \
	  LAYOUT_DEF=$(CURDIR)/$(ECO1)/final.def LAYOUT_IMAGE=$(CURDIR)/$(ECO1)/eco_area.png \
	  LAYOUT_HIDDEN_LAYERS="M1 M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8" \
	  LAYOUT_HIGHLIGHT="$(CURDIR)/$(ECO1)/eco_cells.txt $(CURDIR)/$(ECO1)/eco_nets.txt" \
	  LAYOUT_MARGIN=2 LAYOUT_RESOLUTION=0.04 \
	  openroad -exit -no_init -no_splash -threads $(TOP_THREADS) $(TOP_FLOW)/image.tcl

# Boundary paths, flat timing and the boundary paths in the flat netlist, as
# for the base top, on the ECO'd layout with the base's partitions
ECO1_BOUNDARY_INPUTS := $(ECO1)/9_finish.stamp $(KIT_INPUTS) flow/common/platform.tcl flow/common/sdc.tcl \
  $(ECO1_SETTINGS) $(TOP_SDC) $(TOP_SHIFT_SDC) $(TOP_FLOW)/boundary.tcl

srad_top-eco1-boundary-views: srad_top-eco1-finish
	@for mode in func shift; do \
	  for corner in SS TT FF; do \
	    $(STAGE) boundary_views_$${mode}_$$corner $(ECO1)/boundary_views_$${mode}_$$corner.stamp \
	      "$(ECO1)/boundary/views_$${mode}_$$corner.txt $(ECO1)/boundary/reference_$${mode}_$$corner.txt" \
	      "$(ECO1_BOUNDARY_INPUTS) $(ITER)/views/srad_iter_$$corner.lib" env FLOW_VIEW=views FLOW_MODE=$$mode \
	      FLOW_CORNER=$$corner $(call eco1_pnr,$(TOP_FLOW)/boundary.tcl) || exit 1; \
	  done; \
	done

ECO1_FLAT_INPUTS := $(ECO1)/9_finish.stamp $(ITER)/9_finish.stamp $(KIT_INPUTS) flow/common/platform.tcl \
  flow/common/sdc.tcl $(ECO1_SETTINGS) $(TOP_SDC) $(TOP_SHIFT_SDC) $(TOP_FLOW)/flat_timing.tcl

srad_top-eco1-flat: srad_top-eco1-boundary-views
	@for mode in func shift; do \
	  for corner in SS TT FF; do \
	    $(STAGE) flat_$${mode}_$$corner $(ECO1)/flat_$${mode}_$$corner.stamp \
	      "$(ECO1)/flat/$${mode}_$$corner.summary.txt $(ECO1)/flat/$${mode}_$$corner.port_registers.txt" \
	      "$(ECO1_FLAT_INPUTS) $(ECO1)/boundary/reference_$${mode}_$$corner.txt" env FLOW_MODE=$$mode \
	      FLOW_CORNER=$$corner $(call eco1_pnr,$(TOP_FLOW)/flat_timing.tcl) || exit 1; \
	  done; \
	done
	@cat $(ECO1)/flat/*.summary.txt

srad_top-eco1-boundary: srad_top-eco1-flat
	@for mode in func shift; do \
	  for corner in SS TT FF; do \
	    $(STAGE) boundary_flat_$${mode}_$$corner $(ECO1)/boundary_flat_$${mode}_$$corner.stamp \
	      "$(ECO1)/boundary/flat_$${mode}_$$corner.txt" \
	      "$(ECO1_BOUNDARY_INPUTS) $(ITER)/9_finish.stamp $(ECO1)/boundary/reference_$${mode}_$$corner.txt" \
	      env FLOW_VIEW=flat FLOW_MODE=$$mode FLOW_CORNER=$$corner \
	      $(call eco1_pnr,$(TOP_FLOW)/boundary.tcl) || exit 1; \
	  done; \
	done

# Hold and setup of the new arm in both modes at both corners
srad_top-eco1-timing: srad_top-eco1-finish
	@for mode in func shift; do \
	  for corner in SS FF; do \
	    $(STAGE) eco1_timing_$${mode}_$$corner $(ECO1)/eco1_timing_$${mode}_$$corner.stamp \
	      "$(ECO1)/eco1_timing/$${mode}_$$corner.hold.txt $(ECO1)/eco1_timing/$${mode}_$$corner.setup.txt" \
	      "$(ECO1)/9_finish.stamp $(ECO1_INPUTS) $(SDC_TOP).$${mode}.sdc $(TOP_FLOW)/eco1_timing.tcl" \
	      env FLOW_MODE=$$mode FLOW_CORNER=$$corner $(call eco1_pnr,$(TOP_FLOW)/eco1_timing.tcl) || exit 1; \
	    grep -h '^eco1_timing: [a-z]* [A-Z]* ' $(ECO1)/logs/eco1_timing_$${mode}_$$corner.log; \
	  done; \
	done

srad_top-eco1-check-final: srad_top-eco1-finish
	@mkdir -p $(ECO1)/logs
	@env FLOW_PRODUCT=$(ECO1_PRODUCT) CHECK_DEF=$(ECO1)/final.def CHECK_ROUTED=1 \
	  $(call top_pnr,flow/check/srad_top_floorplan.tcl) | tee $(ECO1)/logs/check_final.log; \
	  test $${PIPESTATUS[0]} -eq 0

srad_top-eco1: srad_top-eco1-synth srad_top-eco1-check-final srad_top-eco1-gds srad_top-eco1-routed-picture \
  srad_top-eco1-boundary srad_top-eco1-timing

# The project's own checks on the ECO'd top's netlist and database, with the
# base's partitions and chains
eco1_checks = $(MAKE) --no-print-directory $(1) TOP=$(ECO1) CHECK_DIR=$(ECO1_CHECK_DIR) \
  CHECK_RTL_DIR=$(ECO1_SOURCES)/rtl FLOW_PRODUCT=$(ECO1_PRODUCT)

checks-eco1:
	@$(call eco1_checks,checks)

check-upf-eco1:
	@$(call eco1_checks,check-upf)

check-power-cycle-eco1:
	@$(call eco1_checks,check-power-cycle)

check-scan-shift-top-eco1:
	@$(call eco1_checks,check-scan-shift-top)

check-reset-x-netlist-eco1:
	@$(call eco1_checks,check-reset-x-netlist)

# Checks across the levels, with the ECO'd top's report and timing
levels-eco1:
	python3 flow/check/levels.py --product "$(PRODUCT)" --top-level $(ECO1_LEVEL)

levels-timing-eco1:
	python3 flow/check/levels.py --product "$(PRODUCT)" --top-level $(ECO1_LEVEL) --timing-only

# Every DRC window that holds a new cell or a changed net's wire must be
# among those that the sign-off checked, in its own draw or in a run with
# another seed (build/signoff/LEVEL_drc_seedN)
drc-windows-eco1:
	@python3 flow/check/eco_drc_windows.py $(ECO1)/final.def $(ECO1)/eco_nets.txt $(ECO1)/eco_cells.txt \
	  build/signoff/$(ECO1_LEVEL)/report.json build/signoff/$(ECO1_LEVEL)/drc \
	  $(wildcard build/signoff/$(ECO1_LEVEL)_drc_seed*/drc)

# Sign-off of the ECO'd top, its DRC windows, its own checks and the level
# check
signoff-eco1: kit-views srad_top-eco1
	@status=0; \
	signoff run signoff/$(ECO1_LEVEL).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) \
	  --out build/signoff/$(ECO1_LEVEL) || status=1; \
	$(MAKE) --no-print-directory drc-windows-eco1 || status=1; \
	$(MAKE) --no-print-directory checks-eco1 || status=1; \
	$(MAKE) --no-print-directory levels-eco1 || status=1; \
	exit $$status

# Hand-off of the ECO'd top, with the base's partition and bumps
handoff-eco1:
	@$(MAKE) --no-print-directory handoff ECO= TOP=$(ECO1) FLOW_PRODUCT=$(ECO1_PRODUCT) HANDOFF=$(ECO1_HANDOFF) \
	  HANDOFF_WORK=build/handoff_work$(PRODUCT_SUFFIX)_eco1 TOP_SETTINGS="$(ECO1_SETTINGS)" \
	  HANDOFF_PARTITION_PRODUCT=$(PRODUCT) HANDOFF_BUMPS=$(HANDOFF_BUMPS)

clean-eco1:
	rm -rf $(ECO1) $(ECO1_CHECK_DIR) $(ECO1_HANDOFF) build/handoff_work$(PRODUCT_SUFFIX)_eco1

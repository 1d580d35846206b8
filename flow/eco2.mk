# ECO 2, the speed grade in CAPS, included by the Makefile for the fast grade

# The ECO changes the product's signed-off final top by metal alone, with
# the spare cells that its placement put in, in folders of its own. Its RTL
# and bench are the frozen ones with the patches of ECO 1 and then those of
# ECO 2 applied, in build/eco2, built at the fast grade (SRAD_GRADE=1). Its
# layout sessions run as the product x2_fast_eco2, whose settings take the
# base product's partition, views and bumps.
ECO2_LEVEL := srad_top$(PRODUCT_SUFFIX)_eco2
ECO2 := build/$(ECO2_LEVEL)
ECO2_PRODUCT := $(PRODUCT)_eco2
ECO2_SOURCES := build/eco2
ECO2_GRADE := 1
ECO2_DEFINES := $(SRAD_DEFINES) SRAD_GRADE=$(ECO2_GRADE)
ECO2_CHECK_DIR := build/checks$(PRODUCT_SUFFIX)_eco2
ECO2_HANDOFF := build/handoff$(PRODUCT_SUFFIX)_eco2
ECO2_SETTINGS := $(TOP_SETTINGS) $(TOP_FLOW)/settings_eco2.tcl $(TOP_FLOW)/settings_$(PRODUCT)_eco2.tcl
ECO2_INPUTS := $(COMMON_INPUTS) $(TOP_HOOKS) $(ECO2_SETTINGS) $(TOP_PARTITION_LEF) $(TOP_PARTITION_VIEWS)
eco2_pnr = env FLOW_PRODUCT=$(ECO2_PRODUCT) $(call top_pnr,$(1))

# The edit starts from the base's final stage. ECO2_BASE= leaves that stage
# out, so that the ECO's stages run on a base that is already built.
ECO2_BASE ?= srad_top-finish

ECO2_TARGETS := eco2-sources srad_top-eco2 srad_top-eco2-synth srad_top-eco2-edit srad_top-eco2-route \
  srad_top-eco2-finish srad_top-eco2-gds srad_top-eco2-routed-picture srad_top-eco2-area-picture \
  srad_top-eco2-boundary-views srad_top-eco2-flat srad_top-eco2-boundary srad_top-eco2-timing \
  srad_top-eco2-check-final signoff-eco2 drc-windows-eco2 checks-eco2 levels-eco2 levels-timing-eco2 \
  handoff-eco2 check-upf-eco2 check-power-cycle-eco2 check-scan-shift-top-eco2 check-reset-x-netlist-eco2 \
  check-caps-eco2 check-caps-default-eco2 ci-eco2
.PHONY: $(ECO2_TARGETS) help-eco2 clean-eco2
$(ECO2_TARGETS): FLOW_THREADS := $(TOP_THREADS)

help-eco2:
	@echo "make srad_top-eco2    ECO 2 on the product's final top, to GDS, with its timing and checks"
	@echo "make srad_top-eco2-area-picture   a picture of the ECO's area, its spares highlighted"
	@echo "make signoff-eco2     sign-off of the ECO'd top, its own checks and the level check"
	@echo "make handoff-eco2     the ECO'd top's hand-off views, read back"
	@echo "make check-caps-default-eco2   the ECO's bench on the patched RTL at the default grade"

# Patched copies of the RTL and the bench
ECO2_PATCHES := $(sort $(wildcard eco/*.eco1.patch eco/*.eco2.patch))
ECO2_RTL := $(patsubst rtl/%,$(ECO2_SOURCES)/rtl/%,$(TOP_RTL_FROZEN))

eco2-sources:
	@$(STAGE) apply $(ECO2_SOURCES)/stamps/apply.stamp \
	  "$(ECO2_SOURCES)/rtl/srad_ring_node.sv $(ECO2_SOURCES)/tb/srad_tb.sv" \
	  "eco/apply.sh $(ECO2_PATCHES) $(wildcard rtl/*.sv) tb/srad_tb.sv" \
	  bash eco/apply.sh eco2 $(ECO2_SOURCES)

# Synthesis of the patched RTL at the grade, which equivalence compares the
# ECO'd netlist with. The layout does not use it.
srad_top-eco2-synth: eco2-sources $(TOP_PARTITION_TARGET)
	@$(STAGE) 1_synth $(ECO2)/1_synth.stamp "$(ECO2)/synth/srad_top.v" \
	  "$(ECO2_SOURCES)/stamps/apply.stamp $(COMMON_INPUTS) $(SYNTH_SCRIPT) $(TOP_SDC) $(TOP_PARTITION_LIB)" \
	  env SRAD_DEFINES="$(ECO2_DEFINES)" SYNTH_EXTRA_LIBS="$(TOP_PARTITION_LIB)" \
	  $(call synth_run,srad_top,$(ECO2)/synth,$(TOP_SDC),$(ECO2_RTL),$(TOP_KEEP))

# The term on spare cells beside the ring node, no cell added, removed,
# moved or resized
srad_top-eco2-edit: $(ECO2_BASE)
	@$(STAGE) 1_edit $(ECO2)/1_edit.stamp \
	  "$(ECO2)/1_edit.odb $(ECO2)/1_edit.def $(ECO2)/eco_nets.txt $(ECO2)/eco_cells.txt \
	  $(ECO2)/eco_global_connects.txt $(ECO2)/spare_cells.txt" \
	  "$(TOP)/9_finish.stamp $(TOP)/spare_cells.txt $(ECO2_INPUTS) $(TOP_FLOW)/eco2_edit.tcl" \
	  $(call eco2_pnr,$(TOP_FLOW)/eco2_edit.tcl)

# Route the changed nets alone, with every other net held, and splice their
# wires into the edit's DEF and a database of it, by ECO 1's scripts
srad_top-eco2-route: srad_top-eco2-edit
	@$(STAGE) 2_route_scratch $(ECO2)/2_route_scratch.stamp "$(ECO2)/2_route_scratch.def" \
	  "$(ECO2)/1_edit.stamp $(ECO2_INPUTS) $(TOP_FLOW)/eco1_route.tcl" \
	  $(call eco2_pnr,$(TOP_FLOW)/eco1_route.tcl)
	@$(STAGE) 2_splice $(ECO2)/2_splice.stamp "$(ECO2)/2_route.def" \
	  "$(ECO2)/2_route_scratch.stamp $(TOP_FLOW)/eco1_splice.py" \
	  python3 $(TOP_FLOW)/eco1_splice.py $(ECO2)/1_edit.def $(ECO2)/2_route_scratch.def $(ECO2)/eco_nets.txt \
	  $(ECO2)/2_route.def
	@$(STAGE) 2_route $(ECO2)/2_route.stamp "$(ECO2)/2_route.odb" \
	  "$(ECO2)/2_splice.stamp $(ECO2_INPUTS) $(TOP_FLOW)/eco1_db.tcl" \
	  $(call eco2_pnr,$(TOP_FLOW)/eco1_db.tcl)

# The final database, DEF, netlist and parasitics, by the top's own final
# stage, whose fill finds no gap
srad_top-eco2-finish: srad_top-eco2-route
	@$(STAGE) 9_finish $(ECO2)/9_finish.stamp \
	  "$(ECO2)/final.odb $(ECO2)/final.def $(ECO2)/final.v $(ECO2)/final.spef" \
	  "$(ECO2)/2_route.stamp $(ECO2_INPUTS) $(TOP_SDC) $(TOP_FLOW)/finish.tcl" \
	  env FLOW_SOURCE=$(ECO2)/2_route.odb $(call eco2_pnr,$(TOP_FLOW)/finish.tcl)

srad_top-eco2-gds: srad_top-eco2-finish
	@$(STAGE) gds $(ECO2)/gds.stamp "$(ECO2)/final.gds" \
	  "$(ECO2)/9_finish.stamp $(KIT_INPUTS) flow/common/gds.py $(TOP_FLOW)/gds_blocks.py $(TOP_PARTITION_LEF) \
	  $(TOP_PARTITION_GDS)" \
	  bash -c 'klayout -zz -r flow/common/gds.py -rd tech=$(KIT_LAYER_MAP) \
	  -rd lefs="$(KIT_TECH_LEF) $(KIT_CELL_LEFS) $(KIT_MACRO_LEFS) $(abspath $(TOP_PARTITION_LEF))" -rd cells="$(KIT_CELL_GDS)" \
	  -rd design_def=$(ECO2)/final.def -rd top=srad_top -rd out=$(ECO2)/final_cells.gds \
	  -rd black_boxes="^fakeram|^srad_iter$$" && \
	  klayout -zz -r $(TOP_FLOW)/gds_blocks.py -rd top_gds=$(ECO2)/final_cells.gds -rd blocks="$(TOP_PARTITION_GDS)" \
	  -rd top=srad_top -rd out=$(ECO2)/final.gds -rd black_boxes=^fakeram'

srad_top-eco2-routed-picture: srad_top-eco2-finish
	@$(STAGE) routed_picture $(ECO2)/routed_picture.stamp "$(ECO2)/routed.png" \
	  "$(ECO2)/9_finish.stamp $(COMMON_INPUTS) $(TOP_FLOW)/image.tcl" \
	  env QT_QPA_PLATFORM=offscreen SRAD_ITER_LEF=$(TOP_PARTITION_LEF) \
	  LAYOUT_DEF=$(CURDIR)/$(ECO2)/final.def LAYOUT_IMAGE=$(CURDIR)/$(ECO2)/routed.png \
	  LAYOUT_HIDDEN_LAYERS="M8 M9 V7 V8" \
	  openroad -exit -no_init -no_splash -threads $(TOP_THREADS) $(TOP_FLOW)/image.tcl

# The ECO's area with the metal hidden, its spares and the cells that its
# changed nets join highlighted; not part of the sign-off
srad_top-eco2-area-picture: srad_top-eco2-finish
	@$(STAGE) area_picture $(ECO2)/area_picture.stamp "$(ECO2)/eco_area.png" \
	  "$(ECO2)/9_finish.stamp $(COMMON_INPUTS) $(TOP_FLOW)/image.tcl" \
	  env QT_QPA_PLATFORM=offscreen SRAD_ITER_LEF=$(TOP_PARTITION_LEF) \
	  LAYOUT_DEF=$(CURDIR)/$(ECO2)/final.def LAYOUT_IMAGE=$(CURDIR)/$(ECO2)/eco_area.png \
	  LAYOUT_HIDDEN_LAYERS="M1 M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8" \
	  LAYOUT_HIGHLIGHT="$(CURDIR)/$(ECO2)/eco_cells.txt $(CURDIR)/$(ECO2)/eco_nets.txt" \
	  LAYOUT_MARGIN=2 LAYOUT_RESOLUTION=0.04 \
	  openroad -exit -no_init -no_splash -threads $(TOP_THREADS) $(TOP_FLOW)/image.tcl

# Boundary paths, flat timing and the boundary paths in the flat netlist, as
# for the base top, on the ECO'd layout with the base's partitions
ECO2_BOUNDARY_INPUTS := $(ECO2)/9_finish.stamp $(KIT_INPUTS) flow/common/platform.tcl flow/common/sdc.tcl \
  $(ECO2_SETTINGS) $(TOP_SDC) $(TOP_SHIFT_SDC) $(TOP_FLOW)/boundary.tcl

srad_top-eco2-boundary-views: srad_top-eco2-finish
	@for mode in func shift; do \
	  for corner in SS TT FF; do \
	    $(STAGE) boundary_views_$${mode}_$$corner $(ECO2)/boundary_views_$${mode}_$$corner.stamp \
	      "$(ECO2)/boundary/views_$${mode}_$$corner.txt $(ECO2)/boundary/reference_$${mode}_$$corner.txt" \
	      "$(ECO2_BOUNDARY_INPUTS) $(ITER)/views/srad_iter_$$corner.lib" env FLOW_VIEW=views FLOW_MODE=$$mode \
	      FLOW_CORNER=$$corner $(call eco2_pnr,$(TOP_FLOW)/boundary.tcl) || exit 1; \
	  done; \
	done

ECO2_FLAT_INPUTS := $(ECO2)/9_finish.stamp $(ITER)/9_finish.stamp $(KIT_INPUTS) flow/common/platform.tcl \
  flow/common/sdc.tcl $(ECO2_SETTINGS) $(TOP_SDC) $(TOP_SHIFT_SDC) $(TOP_FLOW)/flat_timing.tcl

srad_top-eco2-flat: srad_top-eco2-boundary-views
	@for mode in func shift; do \
	  for corner in SS TT FF; do \
	    $(STAGE) flat_$${mode}_$$corner $(ECO2)/flat_$${mode}_$$corner.stamp \
	      "$(ECO2)/flat/$${mode}_$$corner.summary.txt $(ECO2)/flat/$${mode}_$$corner.port_registers.txt" \
	      "$(ECO2_FLAT_INPUTS) $(ECO2)/boundary/reference_$${mode}_$$corner.txt" env FLOW_MODE=$$mode \
	      FLOW_CORNER=$$corner $(call eco2_pnr,$(TOP_FLOW)/flat_timing.tcl) || exit 1; \
	  done; \
	done
	@cat $(ECO2)/flat/*.summary.txt

srad_top-eco2-boundary: srad_top-eco2-flat
	@for mode in func shift; do \
	  for corner in SS TT FF; do \
	    $(STAGE) boundary_flat_$${mode}_$$corner $(ECO2)/boundary_flat_$${mode}_$$corner.stamp \
	      "$(ECO2)/boundary/flat_$${mode}_$$corner.txt" \
	      "$(ECO2_BOUNDARY_INPUTS) $(ITER)/9_finish.stamp $(ECO2)/boundary/reference_$${mode}_$$corner.txt" \
	      env FLOW_VIEW=flat FLOW_MODE=$$mode FLOW_CORNER=$$corner \
	      $(call eco2_pnr,$(TOP_FLOW)/boundary.tcl) || exit 1; \
	  done; \
	done

# Hold and setup of the changed paths in both modes at both corners, on the
# final extraction; hold at FF comes first
srad_top-eco2-timing: srad_top-eco2-finish
	@for mode in func shift; do \
	  for corner in FF SS; do \
	    $(STAGE) eco2_timing_$${mode}_$$corner $(ECO2)/eco2_timing_$${mode}_$$corner.stamp \
	      "$(ECO2)/eco2_timing/$${mode}_$$corner.hold.txt $(ECO2)/eco2_timing/$${mode}_$$corner.setup.txt" \
	      "$(ECO2)/9_finish.stamp $(ECO2_INPUTS) $(SDC_TOP).$${mode}.sdc $(TOP_FLOW)/eco2_timing.tcl" \
	      env FLOW_MODE=$$mode FLOW_CORNER=$$corner $(call eco2_pnr,$(TOP_FLOW)/eco2_timing.tcl) || exit 1; \
	    grep -h '^eco2_timing: [a-z]* [A-Z]* ' $(ECO2)/logs/eco2_timing_$${mode}_$$corner.log; \
	  done; \
	done

srad_top-eco2-check-final: srad_top-eco2-finish
	@mkdir -p $(ECO2)/logs
	@env FLOW_PRODUCT=$(ECO2_PRODUCT) CHECK_DEF=$(ECO2)/final.def CHECK_ROUTED=1 \
	  $(call top_pnr,flow/check/srad_top_floorplan.tcl) | tee $(ECO2)/logs/check_final.log; \
	  test $${PIPESTATUS[0]} -eq 0

srad_top-eco2: srad_top-eco2-synth srad_top-eco2-check-final srad_top-eco2-gds srad_top-eco2-routed-picture \
  srad_top-eco2-boundary srad_top-eco2-timing

# The ECO's bench on the patched RTL, at the grade that the level builds
# (CAPS 0x0122) and at the default define (0x0022). The level's own bench
# runs only at its grade, so a patch that set the grade without the define
# fails here alone.
# CAPS at the level's grade, {4'd0, grade, revision 2, LANES}, and the
# functional clock's period of the design description
ECO2_CAPS := 0x0$(ECO2_GRADE)22
ECO2_PERIOD_NS := 0.909

check-caps-eco2: eco2-sources
	@env SRAD_DEFINES="$(ECO2_DEFINES)" CAPS_PERIOD_NS=$(ECO2_PERIOD_NS) \
	  bash tests/caps/run.sh $(ECO2_SOURCES) $(ECO2_CHECK_DIR)/caps_grade $(ECO2_CAPS)

check-caps-default-eco2: eco2-sources
	@env SRAD_DEFINES="$(SRAD_DEFINES)" CAPS_PERIOD_NS=$(ECO2_PERIOD_NS) \
	  bash tests/caps/run.sh $(ECO2_SOURCES) $(ECO2_CHECK_DIR)/caps_default 0x0022

# The project's own checks on the ECO'd top's netlist and database, with the
# base's partitions and chains
eco2_checks = $(MAKE) --no-print-directory $(1) TOP=$(ECO2) CHECK_DIR=$(ECO2_CHECK_DIR) \
  CHECK_RTL_DIR=$(ECO2_SOURCES)/rtl FLOW_PRODUCT=$(ECO2_PRODUCT) SRAD_DEFINES="$(ECO2_DEFINES)"

checks-eco2:
	@$(call eco2_checks,checks)

check-upf-eco2:
	@$(call eco2_checks,check-upf)

check-power-cycle-eco2:
	@$(call eco2_checks,check-power-cycle)

check-scan-shift-top-eco2:
	@$(call eco2_checks,check-scan-shift-top)

check-reset-x-netlist-eco2:
	@$(call eco2_checks,check-reset-x-netlist)

# Checks across the levels, with the ECO'd top's report and timing
levels-eco2:
	python3 flow/check/levels.py --product "$(PRODUCT)" --top-level $(ECO2_LEVEL)

levels-timing-eco2:
	python3 flow/check/levels.py --product "$(PRODUCT)" --top-level $(ECO2_LEVEL) --timing-only

# Every DRC window that holds a changed net's wire must be among those that
# the sign-off checked, in its own draw or in a run with another seed
# (build/signoff/LEVEL_drc_seedN), and so must every window that holds a
# spare cell that the ECO joined.
drc-windows-eco2:
	@python3 flow/check/eco_drc_windows.py $(ECO2)/final.def $(ECO2)/eco_nets.txt $(ECO2)/eco_cells.txt \
	  build/signoff/$(ECO2_LEVEL)/report.json build/signoff/$(ECO2_LEVEL)/drc \
	  $(wildcard build/signoff/$(ECO2_LEVEL)_drc_seed*/drc)

# Sign-off of the ECO'd top, its DRC windows, its own checks, the bench at
# the default grade and the level check
signoff-eco2: kit-views srad_top-eco2
	@status=0; \
	signoff run signoff/$(ECO2_LEVEL).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) \
	  --out build/signoff/$(ECO2_LEVEL) || status=1; \
	$(MAKE) --no-print-directory drc-windows-eco2 || status=1; \
	$(MAKE) --no-print-directory checks-eco2 || status=1; \
	$(MAKE) --no-print-directory check-caps-default-eco2 || status=1; \
	$(MAKE) --no-print-directory levels-eco2 || status=1; \
	exit $$status

# Hand-off of the ECO'd top, with the base's partition and bumps
handoff-eco2:
	@$(MAKE) --no-print-directory handoff ECO= TOP=$(ECO2) FLOW_PRODUCT=$(ECO2_PRODUCT) HANDOFF=$(ECO2_HANDOFF) \
	  HANDOFF_WORK=build/handoff_work$(PRODUCT_SUFFIX)_eco2 TOP_SETTINGS="$(ECO2_SETTINGS)" \
	  HANDOFF_PARTITION_PRODUCT=$(PRODUCT) HANDOFF_BUMPS=$(HANDOFF_BUMPS)

# CI: the lock, design and bench checks of the ECO's configuration, on the
# patched RTL and bench, and the bench at the default grade
ci-eco2: eco2-sources kit-views
	signoff run signoff/$(ECO2_LEVEL).toml --only lock,design,bench -j $(SIGNOFF_JOBS) \
	  --out build/signoff/ci_$(ECO2_LEVEL)
	@$(MAKE) --no-print-directory check-caps-default-eco2
ci: ci-eco2

clean-eco2:
	rm -rf $(ECO2) $(ECO2_CHECK_DIR) $(ECO2_HANDOFF) build/handoff_work$(PRODUCT_SUFFIX)_eco2 $(ECO2_SOURCES)

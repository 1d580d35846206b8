# Gutteron-SRAD build

SHELL := /bin/bash
.DEFAULT_GOAL := all

# Product: release 1.0 at the package's default lane count, the two-lane
# derivative with PRODUCT=x2, or its fast grade at 1.1 GHz with
# PRODUCT=x2_fast. Each builds in folders of its own and has its own
# sign-off configurations. The fast grade takes the derivative's settings
# and then its own, and its own constraints.
#
# Each product's top is synthesised whole from the RTL of its register-map
# revision: rtl/ with the patches eco/*.eco1.patch (revision 1, CAPS
# 0x0011 and 0x0012), and for the fast grade with eco/*.eco2.patch after
# them, at SRAD_GRADE=1 (revision 2, CAPS 0x0122). TOP_REVISION names the
# copy in build/ that eco/apply.sh makes, and TOP_DEFINES the top's
# defines. The partitions take rtl/ as it stands and SRAD_DEFINES.
PRODUCT ?=
PRODUCT_SETTINGS := $(PRODUCT)
SDC_ITER := constraints/srad_iter
SDC_TOP := constraints/srad_top
TOP_REVISION := eco1
TOP_PERIOD_NS := 1.0
ifeq ($(PRODUCT),)
SRAD_DEFINES :=
TOP_CAPS := 0x0011
else ifeq ($(PRODUCT),x2)
SRAD_DEFINES := SRAD_LANES=2
TOP_CAPS := 0x0012
CI_FUNCTION_CHECKS ?= lock,design,bench
CI_ITER_FUNCTION_CHECKS ?= lock,design,bench
else ifeq ($(PRODUCT),x2_fast)
SRAD_DEFINES := SRAD_LANES=2
TOP_REVISION := eco2
TOP_GRADE := 1
TOP_CAPS := 0x0122
TOP_CAPS_DEFAULT := 0x0022
TOP_PERIOD_NS := 0.909
PRODUCT_SETTINGS := x2 x2_fast
SDC_ITER := constraints/srad_iter_x2_fast
SDC_TOP := constraints/srad_top_x2_fast
# CI runs the bench once, on the top (the partition's bench is the same
# run, judged at u_iter0), and the partition through placement with its
# own checks and equivalence; the release run builds and signs off the rest
CI_FUNCTION_CHECKS ?= lock,design,bench
CI_ITER_FUNCTION_CHECKS ?= lock,design
CI_LAYOUT_TARGETS := ci-flow check-caps-default
else
$(error PRODUCT must be empty (release 1.0), x2 or x2_fast)
endif
TOP_DEFINES := $(strip $(SRAD_DEFINES) $(if $(TOP_GRADE),SRAD_GRADE=$(TOP_GRADE)))
TOP_SOURCES := sources-$(TOP_REVISION)
# The fast grade's partition bench runs the top of revision 1
# (designs/srad_iter_x2_fast.json), so it needs that copy as well
BENCH_SOURCES := $(sort $(TOP_SOURCES) $(if $(filter x2_fast,$(PRODUCT)),sources-eco1))
CHECK_RTL_DIR := build/$(TOP_REVISION)/rtl
export CHECK_RTL_DIR
PRODUCT_SUFFIX := $(if $(PRODUCT),_$(PRODUCT))
FLOW_PRODUCT := $(PRODUCT)
ITER := build/srad_iter$(PRODUCT_SUFFIX)
TOP := build/srad_top$(PRODUCT_SUFFIX)
export FLOW_PRODUCT SRAD_DEFINES

include flow/common/platform.mk
include tools/tools.mk
include tests/tests.mk

STAGE := bash flow/common/stage.sh
KIT_INPUTS := flow/common/platform.mk tools/tools.mk
COMMON_INPUTS := $(KIT_INPUTS) flow/common/platform.tcl $(PNR_HOOKS)

# Partition sources: its module, those it instantiates and the package
ITER_RTL ?= $(shell python3 flow/common/rtl_files.py srad_iter)
ITER_KEEP ?=

ITER_FLOW := flow/srad_iter
ITER_SDC := $(SDC_ITER).func.sdc
ITER_SETTINGS := $(ITER_FLOW)/settings.tcl $(foreach name,$(PRODUCT_SETTINGS),$(ITER_FLOW)/settings_$(name).tcl)
ITER_LAYOUT_INPUTS := $(COMMON_INPUTS) $(ITER_SETTINGS) $(ITER_SDC)
# The fast grade's layouts carry spare cells, which placement lists
ITER_SPARE_LISTS := $(if $(filter x2_fast,$(PRODUCT)),$(ITER)/spare_cells.txt $(ITER)/spare_clusters.txt)

.PHONY: all ci-flow srad_iter srad_iter-synth srad_iter-floorplan srad_iter-scan srad_iter-pdn \
  srad_iter-place srad_iter-check srad_iter-equiv srad_iter-picture srad_iter-views \
  srad_iter-early srad_iter-cts srad_iter-route srad_iter-eco srad_iter-finish srad_iter-gds \
  srad_iter-routed-picture srad_iter-ir srad_iter-equiv-final clean-srad_iter help

all: srad_iter

help:
	@echo "make srad_iter        partition to GDS, with checks, pictures and views"
	@echo "make ci-flow          what CI runs: placement, own checks, equivalence"
	@echo "make srad_iter-STAGE  one stage and those before it (synth floorplan scan pdn place"
	@echo "                      cts route finish gds views)"
	@echo "make srad_iter-eco    timing repair on the routed layout, which the final stage takes (ITER_ECO=0: not)"
	@echo "make srad_iter-ir     static drop of the final layout"
	@echo "make srad_iter-equiv-final  equivalence of the final netlist with the RTL"
	@echo "make srad_iter-early  sign-off's early run on the placed DEF"

# Partition stages
srad_iter-synth:
	@$(STAGE) 1_synth $(ITER)/1_synth.stamp "$(ITER)/synth/srad_iter.v" \
	  "$(KIT_INPUTS) $(SYNTH_SCRIPT) $(ITER_RTL) $(ITER_SDC)" \
	  $(call synth_run,srad_iter,$(ITER)/synth,$(ITER_SDC),$(ITER_RTL),$(ITER_KEEP))

srad_iter-floorplan: srad_iter-synth
	@$(STAGE) 2_floorplan $(ITER)/2_floorplan.stamp "$(ITER)/2_floorplan.odb $(ITER)/2_floorplan.def" \
	  "$(ITER)/1_synth.stamp $(ITER_LAYOUT_INPUTS) $(ITER_FLOW)/floorplan.tcl flow/common/spares.tcl" \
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
	@$(STAGE) 5_place $(ITER)/5_place.stamp "$(ITER)/5_place.odb $(ITER)/5_place.def $(ITER)/5_place.v $(ITER_SPARE_LISTS)" \
	  "$(ITER)/4_pdn.stamp $(ITER_LAYOUT_INPUTS) $(ITER_FLOW)/place.tcl $(ITER_FLOW)/scan_stitch.tcl \
	  flow/common/spares.tcl $(ITER_FLOW)/spares.tcl" \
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

# Clock tree, routing, timing repair on the routed layout, fill
ITER_ROUTE_INPUTS := $(ITER_LAYOUT_INPUTS) flow/common/sdc.tcl

srad_iter-cts: srad_iter-place
	@$(STAGE) 6_cts $(ITER)/6_cts.stamp "$(ITER)/6_cts.odb $(ITER)/6_cts.def" \
	  "$(ITER)/5_place.stamp $(ITER_ROUTE_INPUTS) $(ITER_FLOW)/cts.tcl" \
	  $(call pnr_run,$(ITER_FLOW)/cts.tcl)

srad_iter-route: srad_iter-cts
	@$(STAGE) 7_route $(ITER)/7_route.stamp "$(ITER)/7_route.odb $(ITER)/7_route.def $(ITER)/7_route.spef" \
	  "$(ITER)/6_cts.stamp $(ITER_ROUTE_INPUTS) $(ITER_FLOW)/route.tcl" \
	  $(call pnr_run,$(ITER_FLOW)/route.tcl)

# ECO_SPEF_SLOW and ECO_SPEF_FAST name sign-off's parasitics to repair on
srad_iter-eco: srad_iter-route
	@$(STAGE) 8_eco $(ITER)/8_eco.stamp "$(ITER)/8_eco.odb $(ITER)/8_eco.def" \
	  "$(ITER)/7_route.stamp $(ITER_ROUTE_INPUTS) $(ITER_FLOW)/eco.tcl $(ECO_SPEF_SLOW) $(ECO_SPEF_FAST)" \
	  $(if $(ECO_SPEF_SLOW),env ECO_SPEF_SLOW=$(ECO_SPEF_SLOW) ECO_SPEF_FAST=$(ECO_SPEF_FAST)) \
	  $(call pnr_run,$(ITER_FLOW)/eco.tcl)

# The final stage takes the layout repaired on its own extraction, or the
# routed one with ITER_ECO=0
ITER_ECO ?= 1
ifeq ($(ITER_ECO),1)
ITER_ROUTED := 8_eco
ITER_ROUTED_TARGET := srad_iter-eco
else
ITER_ROUTED := 7_route
ITER_ROUTED_TARGET := srad_iter-route
endif

srad_iter-finish: $(ITER_ROUTED_TARGET)
	@$(STAGE) 9_finish $(ITER)/9_finish.stamp \
	  "$(ITER)/final.odb $(ITER)/final.def $(ITER)/final.v $(ITER)/final.eq.v $(ITER)/final.spef" \
	  "$(ITER)/$(ITER_ROUTED).stamp $(ITER_ROUTE_INPUTS) $(ITER_FLOW)/finish.tcl" \
	  env FLOW_SOURCE=$(ITER)/$(ITER_ROUTED).odb $(call pnr_run,$(ITER_FLOW)/finish.tcl)

srad_iter-equiv-final: srad_iter-finish
	@$(STAGE) equiv_final $(ITER)/equiv_final.stamp "$(ITER)/equiv_final/report.json" \
	  "$(ITER)/9_finish.stamp $(KIT_INPUTS) $(EQUIV_SCRIPT) $(ITER_RTL)" \
	  $(call equiv_run,srad_iter,$(ITER)/equiv_final,$(ITER)/final.eq.v,$(ITER)/synth/stages,$(ITER_RTL))

# Stream the final layout with the kit's cell layouts; the SRAMs stay black boxes
srad_iter-gds: srad_iter-finish
	@$(STAGE) gds $(ITER)/gds.stamp "$(ITER)/final.gds" \
	  "$(ITER)/9_finish.stamp $(KIT_INPUTS) flow/common/gds.py" \
	  klayout -zz -r flow/common/gds.py -rd tech=$(KIT_LAYER_MAP) \
	  -rd lefs="$(KIT_TECH_LEF) $(KIT_CELL_LEFS) $(KIT_MACRO_LEFS)" -rd cells="$(KIT_CELL_GDS)" \
	  -rd design_def=$(ITER)/final.def -rd top=srad_iter -rd out=$(ITER)/final.gds -rd black_boxes=^fakeram

srad_iter-routed-picture: srad_iter-finish
	@$(STAGE) routed_picture $(ITER)/routed_picture.stamp "$(ITER)/routed.png" \
	  "$(ITER)/9_finish.stamp $(KIT_INPUTS) flow/common/picture.tcl" \
	  env QT_QPA_PLATFORM=offscreen FLOW_DEF=$(ITER)/final.def FLOW_PNG=$(ITER)/routed.png \
	  openroad -exit -no_init -no_splash -threads $(FLOW_THREADS) flow/common/picture.tcl

# Static drop of the final layout at the typical corner
srad_iter-ir: srad_iter-finish
	@$(STAGE) ir $(ITER)/ir.stamp "$(ITER)/ir/summary.txt" \
	  "$(ITER)/9_finish.stamp $(ITER_LAYOUT_INPUTS) $(ITER_FLOW)/ir.tcl" \
	  $(call pnr_run,$(ITER_FLOW)/ir.tcl)

# Views for the top from the final layout, one corner a session
srad_iter-views: srad_iter-finish
	@for corner in SS TT FF; do \
	  $(STAGE) views_$$corner $(ITER)/views_$$corner.stamp "$(ITER)/views/srad_iter_$$corner.lib" \
	    "$(ITER)/9_finish.stamp $(ITER_ROUTE_INPUTS) $(ITER_FLOW)/views.tcl" \
	    env FLOW_CORNER=$$corner $(call pnr_run,$(ITER_FLOW)/views.tcl) || exit 1; \
	done

# Trade of SLVT swaps against setup slack on a routed partition, timed with
# this product's constraints: the fast grade's trial on the derivative's
# final layout (TRADE_FROM). Writes nothing back.
TRADE_FROM ?= build/srad_iter_x2
.PHONY: srad_iter-slvt-trade
srad_iter-slvt-trade: FLOW_THREADS := 4
srad_iter-slvt-trade:
	@mkdir -p $(ITER)/trial
	@env TRADE_DB=$(TRADE_FROM)/final.odb TRADE_SPEF=$(TRADE_FROM)/final.spef \
	  TRADE_REPORT=$(ITER)/trial/slvt_trade.txt $(call pnr_run,$(ITER_FLOW)/slvt_trade.tcl) \
	  > $(ITER)/trial/slvt_trade.log 2>&1; status=$$?; \
	  grep '^slvt_trade:' $(ITER)/trial/slvt_trade.log || tail -n 5 $(ITER)/trial/slvt_trade.log; exit $$status

srad_iter-early: srad_iter-place
	signoff run signoff/srad_iter$(PRODUCT_SUFFIX).toml --early $(ITER)/5_place.def

srad_iter: srad_iter-check srad_iter-picture srad_iter-gds srad_iter-routed-picture srad_iter-views \
  srad_iter-equiv-final

# CI: placement, own checks and equivalence of the partition, and what the
# included flows add to CI_TARGETS
ci-flow: srad_iter-check srad_iter-equiv
CI_TARGETS := ci-flow
ifneq ($(wildcard signoff/srad_iter$(PRODUCT_SUFFIX).toml),)
CI_TARGETS += srad_iter-early
endif

# Remove what the flow made, but not the run notes beside it
clean-srad_iter:
	rm -rf $(ITER)/synth $(ITER)/logs $(ITER)/reports $(ITER)/views $(ITER)/equiv $(ITER)/ir $(ITER)/*.stamp \
	  $(ITER)/*.odb $(ITER)/*.def $(ITER)/*.v $(ITER)/*.png $(ITER)/*.txt $(ITER)/*.spef $(ITER)/*.sdc \
	  $(ITER)/*.gds

# Register-map revisions: copies of the RTL and the bench in build/eco1 and
# build/eco2 with the patches of eco/ up to that revision applied
REVISION_TARGETS := sources-eco1 sources-eco2
.PHONY: $(REVISION_TARGETS)

$(REVISION_TARGETS): sources-%:
	@$(STAGE) apply build/$*/stamps/apply.stamp "build/$*/rtl/srad_ring_node.sv build/$*/tb/srad_tb.sv" \
	  "eco/apply.sh $(sort $(wildcard eco/*.patch)) $(wildcard rtl/*.sv) tb/srad_tb.sv" \
	  bash eco/apply.sh $* build/$*

# The top level's flow and the hand-off of both levels. The ECO stages of
# releases 1.2 and 1.4 stay in flow/eco1.mk and flow/eco2.mk, outside the
# build.
-include flow/srad_top.mk
-include flow/handoff.mk

# Function checks of the sign-off on both levels. Each run gets its own
# folder, since a run empties the one it writes.
CI_FUNCTION_CHECKS ?= lock,design,bench,mutants,coverage
CI_ITER_FUNCTION_CHECKS ?= lock,design,bench,coverage
SIGNOFF_JOBS ?= 8

ci-function: $(BENCH_SOURCES)
	signoff run signoff/srad_top$(PRODUCT_SUFFIX).toml --only $(CI_FUNCTION_CHECKS) -j $(SIGNOFF_JOBS) \
	  --out build/signoff/ci_srad_top$(PRODUCT_SUFFIX)
	signoff run signoff/srad_iter$(PRODUCT_SUFFIX).toml --only $(CI_ITER_FUNCTION_CHECKS) -j $(SIGNOFF_JOBS) \
	  --out build/signoff/ci_srad_iter$(PRODUCT_SUFFIX)

# CI: function checks, the partition through placement with its own checks
# and equivalence, early sign-off of both levels, and the top's floorplan check
CI_TARGETS += srad_top-early srad_top-check
# A product may run fewer of them in CI
ifneq ($(CI_LAYOUT_TARGETS),)
CI_TARGETS := $(CI_LAYOUT_TARGETS)
endif

.PHONY: ci ci-function signoff
ci: ci-function $(CI_TARGETS)

# The two-lane derivative: any target with -x2 appended, such as
# srad_iter-x2, signoff-x2 or handoff-x2, runs with PRODUCT=x2. CI runs the
# derivative's lock, design and bench checks and its partition through
# placement after release 1.0's.
ifeq ($(PRODUCT),)
.PHONY: ci-x2
ci: ci-x2
ci-x2: ci-function $(CI_TARGETS)
	$(MAKE) PRODUCT=x2 ci

%-x2:
	$(MAKE) PRODUCT=x2 $*

# The fast grade: any target with -x2_fast appended, such as signoff-x2_fast
# or handoff-x2_fast, runs with PRODUCT=x2_fast. CI runs its lock and
# design checks, the top's bench, CAPS at the default grade, and its
# partition through placement with its own checks and equivalence, after
# the derivative's.
.PHONY: ci-x2_fast
ci: ci-x2_fast
ci-x2_fast: ci-x2
	$(MAKE) PRODUCT=x2_fast ci

%-x2_fast:
	$(MAKE) PRODUCT=x2_fast $*
endif

# SRAM views for sign-off, without the kit's power tables: the
# specification's fixed figure per SRAM is their whole power
KIT_VIEWS := $(foreach macro,fakeram_256x64 fakeram7_256x32,build/kit/$(macro).lib)

.PHONY: kit-views
kit-views:
	@mkdir -p build/kit
	@for macro in fakeram_256x64 fakeram7_256x32; do \
	  python3 flow/common/macro_lib.py $(KIT_LIB_DIR)/$$macro.lib build/kit/$$macro.lib || exit 1; \
	done

ci-function srad_iter-early srad_top-early: kit-views

# Whole sign-off: every level rebuilt to GDS, the command run on the
# partition and then the top, the project's own checks and the level check,
# and the hand-off views. Every step runs even after a failure, and the
# target fails if any of them did.
# SIGNOFF_ARGS=--record renews runs/signoff.csv, and SIGNOFF_ARGS=--release
# applies the release bars, which compare the figures with that record.
SIGNOFF_ARGS ?=

signoff: kit-views $(BENCH_SOURCES) srad_iter srad_top
	@status=0; \
	signoff run signoff/srad_iter$(PRODUCT_SUFFIX).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) \
	  --out build/signoff/srad_iter$(PRODUCT_SUFFIX) || status=1; \
	signoff run signoff/srad_top$(PRODUCT_SUFFIX).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) \
	  --out build/signoff/srad_top$(PRODUCT_SUFFIX) || status=1; \
	$(MAKE) checks || status=1; \
	$(if $(TOP_GRADE),$(MAKE) check-caps-default || status=1;) \
	$(MAKE) levels || status=1; \
	$(MAKE) handoff || status=1; \
	exit $$status

# Checks across the levels, from both sign-off reports and the flat timing
.PHONY: levels levels-timing levels-bad
levels:
	python3 flow/check/levels.py

# Flat timing, latency and the boundary paths alone, which need no sign-off report
levels-timing:
	python3 flow/check/levels.py --timing-only

# The same on a flat summary with a hold miss, on a view whose hold on one
# pin reads 5 ps better than flat, and on a partition netlist with two cells
# in five swapped to SLVT, each of which must fail there
LEVELS_BAD := $(CHECK_DIR)/levels_bad

levels-bad:
	@mkdir -p $(LEVELS_BAD)/flat $(LEVELS_BAD)/boundary
	@cp $(TOP)/flat/*.txt $(LEVELS_BAD)/flat/
	@cp $(TOP)/boundary/*.txt $(LEVELS_BAD)/boundary/
	@sed -i 's/hold WNS [0-9.]*/hold WNS -3.0/' $(LEVELS_BAD)/flat/func_FF.summary.txt
	@awk '$$1 == "pin" && $$3 == "rst_n" && !done { $$5 = $$5 + 5; done = 1 } { print }' \
	  $(TOP)/boundary/views_func_FF.txt > $(LEVELS_BAD)/boundary/views_func_FF.txt
	@awk '/^ +[A-Za-z0-9]+_ASAP7_75t_L / && ++cells % 5 < 2 { sub(/_ASAP7_75t_L /, "_ASAP7_75t_SL ") } { print }' \
	  $(ITER)/final.v > $(LEVELS_BAD)/srad_iter.v
	@python3 flow/check/levels.py --flat $(LEVELS_BAD)/flat --boundary $(LEVELS_BAD)/boundary \
	  --iter-netlist $(LEVELS_BAD)/srad_iter.v > $(LEVELS_BAD)/levels.log; status=$$?; \
	  grep -E '^levels( (flat/func_FF|boundary/func_FF|slvt_partition))?:' $(LEVELS_BAD)/levels.log; \
	  test $$status -ne 0 && grep -q '^levels flat/func_FF: FAIL' $(LEVELS_BAD)/levels.log && \
	  grep -q '^levels boundary/func_FF: FAIL' $(LEVELS_BAD)/levels.log && \
	  grep -q '^levels slvt_partition: FAIL' $(LEVELS_BAD)/levels.log && \
	  echo "levels-bad: the three spoiled inputs fail as they must"

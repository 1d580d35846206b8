# Hand-off to chip integration, included by the Makefile after the top's flow

# Each product hands off from folders of its own, with its own bump
# assignment. The power intent is the same for both.
HANDOFF := build/handoff$(PRODUCT_SUFFIX)
HANDOFF_WORK := build/handoff_work$(PRODUCT_SUFFIX)
HANDOFF_BUMPS := power/srad_top$(PRODUCT_SUFFIX).bumps.csv
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES := func shift

# One tool run at a time on four threads
HANDOFF_THREADS ?= 4
HANDOFF_TARGETS := handoff handoff-collect handoff-views handoff-lef handoff-sdc handoff-manifest handoff-check \
  handoff-bad handoff-spares
.PHONY: $(HANDOFF_TARGETS) help-handoff clean-handoff
$(HANDOFF_TARGETS): FLOW_THREADS := $(HANDOFF_THREADS)

# The finished layouts stand among the inputs by their stamps, which change
# with their content. Nothing here rebuilds them: run make srad_iter srad_top
# first.
HANDOFF_LAYOUTS = $(TOP)/9_finish.stamp $(TOP)/gds.stamp $(ITER)/9_finish.stamp $(ITER)/gds.stamp
HANDOFF_ITER_VIEWS = $(ITER)/views/srad_iter.lef $(foreach corner,$(HANDOFF_CORNERS),$(ITER)/views/srad_iter_$(corner).lib)
HANDOFF_SESSION_INPUTS = $(TOP)/9_finish.stamp $(COMMON_INPUTS) $(TOP_HOOKS) $(TOP_SETTINGS) flow/common/sdc.tcl

help-handoff:
	@echo "make handoff          collect both levels and the top's views into $(HANDOFF), then read them back"
	@echo "make handoff-check    read the collected views back against the final netlist and DEF"
	@echo "make handoff-bad      the read-back on spoiled copies, which it must reject"

# Copy the layouts, netlists, parasitics, partition views, UPF and bumps
HANDOFF_COPIES = $(foreach level,srad_top srad_iter,$(foreach file,final.odb final.def final.gds final.v \
  $(foreach corner,$(HANDOFF_CORNERS),final_$(corner).spef),$(HANDOFF)/$(level)/$(file))) \
  $(HANDOFF)/srad_iter/srad_iter.lef $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/srad_iter/srad_iter_$(corner).lib) \
  $(HANDOFF)/srad_top/srad_top.upf $(HANDOFF)/srad_top/srad_top.bumps.csv

handoff-collect:
	@$(STAGE) collect $(HANDOFF_WORK)/collect.stamp "$(HANDOFF_COPIES)" \
	  "$(HANDOFF_LAYOUTS) $(HANDOFF_ITER_VIEWS) $(ITER_SETTINGS) $(TOP_SETTINGS) power/srad_top.upf \
	  $(HANDOFF_BUMPS) flow/handoff/collect.sh" \
	  bash flow/handoff/collect.sh

# List the spare cells of each level that carries them, from the level's
# final database as collected, for later changes by metal alone
HANDOFF_SPARE_LEVELS := $(if $(ITER_SPARE_LISTS),srad_iter) $(if $(TOP_SPARE_LISTS),srad_top)

handoff-spares: handoff-collect
	@for level in $(HANDOFF_SPARE_LEVELS); do \
	  $(STAGE) spares_$$level $(HANDOFF_WORK)/spares_$$level.stamp "$(HANDOFF)/$$level/$$level.spares.txt" \
	    "$(HANDOFF_WORK)/collect.stamp flow/handoff/spares.tcl" \
	    env SPARE_LEVEL=$$level SPARE_DB=$(HANDOFF)/$$level/final.odb SPARE_LIST=$(HANDOFF)/$$level/$$level.spares.txt \
	    $(call top_pnr,flow/handoff/spares.tcl) || exit 1; \
	done

# Write the top's timing view at each corner, and its abstract at SS, from
# the final layout, one corner a session
handoff-views:
	@for corner in $(HANDOFF_CORNERS); do \
	  outputs="$(HANDOFF)/srad_top/srad_top_$$corner.lib"; \
	  if [ $$corner = SS ]; then \
	    outputs="$$outputs $(HANDOFF_WORK)/views/srad_top.abstract.lef $(HANDOFF_WORK)/views/srad_top.outline.txt"; \
	  fi; \
	  $(STAGE) views_$$corner $(HANDOFF_WORK)/views_$$corner.stamp "$$outputs" \
	    "$(HANDOFF_SESSION_INPUTS) $(TOP_SDC) $(ITER)/views/srad_iter_$$corner.lib $(ITER)/views/srad_iter.lef \
	    $(HANDOFF_BUMPS) flow/srad_top/views.tcl" \
	    env FLOW_CORNER=$$corner $(call top_pnr,flow/srad_top/views.tcl) || exit 1; \
	done

# Cut the abstract to the L and give the supply pins at the bumps
handoff-lef: handoff-views
	@$(STAGE) lef $(HANDOFF_WORK)/lef.stamp "$(HANDOFF)/srad_top/srad_top.lef" \
	  "$(HANDOFF_WORK)/views_SS.stamp $(HANDOFF_WORK)/views/srad_top.abstract.lef \
	  $(HANDOFF_WORK)/views/srad_top.outline.txt flow/handoff/lef_outline.py" \
	  python3 flow/handoff/lef_outline.py $(HANDOFF_WORK)/views/srad_top.abstract.lef \
	  $(HANDOFF_WORK)/views/srad_top.outline.txt $(HANDOFF)/srad_top/srad_top.lef

# Write each mode's constraints with plain numbers, one mode and corner a session
handoff-sdc:
	@for mode in $(HANDOFF_MODES); do \
	  for corner in $(HANDOFF_CORNERS); do \
	    $(STAGE) sdc_$${mode}_$$corner $(HANDOFF_WORK)/sdc_$${mode}_$$corner.stamp \
	      "$(HANDOFF)/srad_top/srad_top.$$mode.$$corner.sdc $(HANDOFF_WORK)/sdc/srad_top.$$mode.$$corner.slack.txt" \
	      "$(HANDOFF_SESSION_INPUTS) $(SDC_TOP).$$mode.sdc $(ITER)/views/srad_iter_$$corner.lib \
	      flow/handoff/sdc.tcl" \
	      env FLOW_MODE=$$mode FLOW_CORNER=$$corner $(call top_pnr,flow/handoff/sdc.tcl) || exit 1; \
	  done; \
	done

# Read the views back: the abstract and timing views against the final
# netlist and DEF, and each hand-off SDC against the project's constraints.
# $(1) is the folder of the top's hand-off, $(2) the folder of the reports.
handoff_readback = env HANDOFF_DIR=$(1) HANDOFF_REPORT=$(2)/readback.txt HANDOFF_WORK=$(2) \
  openroad -exit -no_init -no_splash -threads $(FLOW_THREADS) flow/handoff/readback.tcl > $(2)/readback.log 2>&1
# $(1) is the folder of one level's hand-off, $(3) the level
handoff_spares_check = env SPARE_LEVEL=$(3) SPARE_DEF=$(1)/final.def SPARE_LIST=$(1)/$(3).spares.txt \
  SPARE_PARTITION_LEF=$(HANDOFF)/srad_iter/srad_iter.lef HANDOFF_REPORT=$(2)/spares_$(3).txt \
  $(call top_pnr,flow/handoff/spares_check.tcl) > $(2)/spares_$(3).log 2>&1
handoff_sdc_check = env HANDOFF_DIR=$(1) HANDOFF_REPORT=$(2)/sdc_$(3)_$(4).txt FLOW_MODE=$(3) FLOW_CORNER=$(4) \
  $(call top_pnr,flow/handoff/sdc_check.tcl) > $(2)/sdc_$(3)_$(4).log 2>&1

handoff-check: handoff-collect handoff-lef handoff-sdc handoff-spares
	@mkdir -p $(HANDOFF_WORK)/readback
	@rm -f $(HANDOFF_WORK)/readback/*.txt
	@status=0; \
	$(call handoff_readback,$(HANDOFF)/srad_top,$(HANDOFF_WORK)/readback) || status=1; \
	for level in $(HANDOFF_SPARE_LEVELS); do \
	  $(call handoff_spares_check,$(HANDOFF)/$$level,$(HANDOFF_WORK)/readback,$$level) || status=1; \
	done; \
	for mode in $(HANDOFF_MODES); do \
	  for corner in $(HANDOFF_CORNERS); do \
	    $(call handoff_sdc_check,$(HANDOFF)/srad_top,$(HANDOFF_WORK)/readback,$${mode},$${corner}) || status=1; \
	  done; \
	done; \
	cat $(HANDOFF_WORK)/readback/readback.txt $(foreach level,$(HANDOFF_SPARE_LEVELS),$(HANDOFF_WORK)/readback/spares_$(level).txt) \
	  $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
	  $(HANDOFF_WORK)/readback/sdc_$(mode)_$(corner).txt)) > $(HANDOFF)/checks.txt || status=1; \
	cat $(HANDOFF)/checks.txt; \
	if [ $$status != 0 ]; then echo "handoff: read-back FAILED, logs in $(HANDOFF_WORK)/readback"; fi; \
	exit $$status

# List every file with its checksum, once the read-back has passed
handoff-manifest: handoff-check
	@bash flow/handoff/manifest.sh

handoff: handoff-manifest

# The read-back on copies with a pin renamed in the abstract, a pin dropped
# from a timing view, an input budget without its clock latency and, where
# the top carries spares, a spare cell listed off its place, each of which
# it must reject
HANDOFF_BAD := $(HANDOFF_WORK)/bad
HANDOFF_BAD_CASES := lef-rename lib-drop sdc-budget $(if $(filter srad_top,$(HANDOFF_SPARE_LEVELS)),spares-move)

handoff-bad: handoff-collect handoff-lef handoff-sdc handoff-spares
	@status=0; \
	for case in $(HANDOFF_BAD_CASES); do \
	  mkdir -p $(HANDOFF_BAD)/$$case/reports; \
	  python3 flow/handoff/spoil.py $$case $(HANDOFF)/srad_top $(HANDOFF_BAD)/$$case/srad_top || exit 1; \
	  if [ $$case = sdc-budget ]; then \
	    $(call handoff_sdc_check,$(HANDOFF_BAD)/$$case/srad_top,$(HANDOFF_BAD)/$$case/reports,func,SS) \
	      && status=1; \
	  elif [ $$case = spares-move ]; then \
	    $(call handoff_spares_check,$(HANDOFF_BAD)/$$case/srad_top,$(HANDOFF_BAD)/$$case/reports,srad_top) \
	      && status=1; \
	  else \
	    $(call handoff_readback,$(HANDOFF_BAD)/$$case/srad_top,$(HANDOFF_BAD)/$$case/reports) && status=1; \
	  fi; \
	  cat $(HANDOFF_BAD)/$$case/reports/*.txt 2>/dev/null | grep -E '^(FAIL|  )' || \
	    { echo "handoff-bad: $$case gave no verdict, log in $(HANDOFF_BAD)/$$case/reports"; status=1; }; \
	done; \
	if [ $$status != 0 ]; then echo "handoff-bad: a spoiled copy was not rejected"; else echo "handoff-bad: every spoiled copy was rejected"; fi; \
	exit $$status

clean-handoff:
	rm -rf $(HANDOFF) $(HANDOFF_WORK)

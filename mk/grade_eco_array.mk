# Release 2.1 array: repeaters on the reset and test nets, as an ECO on the routed release 1.0 array
#
# The rules take variables of mk/array.mk, mk/grade.mk and mk/grade_eco.mk, so this file is included
# after those.

GRADE_ECO_ARRAY_FLOW := flow/lph_array_120_eco1
GRADE_ECO_ARRAY_START := $(ARRAY_BUILD)/final/$(ARRAY)
GRADE_ECO_BLOCK_VIEWS := $(GRADE_ECO)/views/lph.lef $(GRADE_ECO)/views/lph_slow.lib $(GRADE_ECO)/views/lph_fast.lib
grade_eco_array_env = BUILD_DIR=$(GRADE_ECO_ARRAY) LPH_VIEWS=$(GRADE_ECO)/views ARRAY_FUNC_SDC=$(GRADE_ARRAY_SDC)

.PHONY: grade-eco-array-plan grade-eco-array-wiring grade-eco-array-layout grade-eco-array-gds

# Reset and test nets, and the free sites of the release array
# array.mk names only the DEF as the release's final target; the database is written beside it.
$(GRADE_ECO_ARRAY)/eco/sites.sha: FORCE $(GRADE_ECO_ARRAY_START).def $(GRADE_ECO)/views/lph.lef
	$(call stamp,$(ARRAY_BUILD)/final/inputs.sha $(GRADE_ECO)/views/lph.lef $(ARRAY_FLOW)/settings.tcl \
	  $(GRADE_ECO_ARRAY_FLOW)/sites.tcl,$(PNR_VERSION))

$(GRADE_ECO_ARRAY)/eco/nets.txt: $(GRADE_ECO_ARRAY)/eco/sites.sha
	ECO_START=$(GRADE_ECO_ARRAY_START).odb $(grade_eco_array_env) \
	  $(call layout,$(GRADE_ECO_ARRAY_FLOW)/sites.tcl,$(@D)/sites.log)
	@grep -E '^reset and test nets' $(@D)/sites.log

# Repeater plan: cells, sites and nets
grade-eco-array-plan: $(GRADE_ECO_ARRAY)/eco/plan.txt

$(GRADE_ECO_ARRAY)/eco/plan.txt: $(GRADE_ECO_ARRAY)/eco/nets.txt scripts/array_repeat_plan.py $(GRADE_ECO_ARRAY_START).def
	python3 scripts/array_repeat_plan.py $< $(@D)/rows.txt $(GRADE_ECO_ARRAY_START).def $@.new $(@D)/plan.rpt \
	  > $(@D)/plan.log 2>&1 || { cat $(@D)/plan.log; rm -f $@.new; exit 1; }
	mv $@.new $@
	@grep -E '^(repeaters|offset|wire at most)' $(@D)/plan.rpt

# The change and the route of the cut nets
$(GRADE_ECO_ARRAY)/eco/inputs.sha: FORCE $(GRADE_ECO_ARRAY)/eco/plan.txt $(GRADE_ECO_BLOCK_VIEWS)
	$(call stamp,$(GRADE_ECO_ARRAY)/eco/plan.txt $(GRADE_ECO_ARRAY)/eco/sites.sha $(GRADE_ECO_BLOCK_VIEWS) \
	  $(GRADE_ARRAY_SDC) $(ARRAY_FLOW)/settings.tcl $(GRADE_ECO_ARRAY_FLOW)/eco.tcl \
	  $(CROSSTALK_ESTIMATE),$(PNR_VERSION) $(THREADS))

$(GRADE_ECO_ARRAY)/eco/$(ARRAY).odb: $(GRADE_ECO_ARRAY)/eco/inputs.sha
	ECO_START=$(GRADE_ECO_ARRAY_START).odb ECO_PLAN=$(GRADE_ECO_ARRAY)/eco/plan.txt $(grade_eco_array_env) \
	  $(call layout,$(GRADE_ECO_ARRAY_FLOW)/eco.tcl,$(@D)/eco.log)
	@grep -E '^(repeaters:|route round|detailed route:|slow |fast |crosstalk after the route: worst)' $(@D)/eco.log

# Only the cut nets and the repeaters' own nets may change their wiring.
grade-eco-array-wiring: $(GRADE_ECO_ARRAY)/eco/wiring.rpt

$(GRADE_ECO_ARRAY)/eco/wiring.rpt: $(GRADE_ECO_ARRAY)/eco/$(ARRAY).odb scripts/compare_wiring.py
	python3 scripts/compare_wiring.py $(GRADE_ECO_ARRAY_START).def $(GRADE_ECO_ARRAY)/eco/$(ARRAY).def $@.new \
	  --own-file $(GRADE_ECO_ARRAY)/eco/eco.rpt --own 'repeat21_*' || { rm -f $@.new; exit 1; }
	mv $@.new $@

# Fill, final database, netlist and parasitics
# The wiring comparison is order-only, so that it must pass first but a new report redoes nothing.
$(GRADE_ECO_ARRAY)/final/inputs.sha: FORCE $(GRADE_ECO_ARRAY)/eco/$(ARRAY).odb | $(GRADE_ECO_ARRAY)/eco/wiring.rpt
	$(call stamp,$(GRADE_ECO_ARRAY)/eco/inputs.sha $(GRADE_ECO_BLOCK_VIEWS) $(GRADE_ARRAY_SDC) $(ARRAY_SDC_SHIFT) \
	  $(ARRAY_FLOW)/settings.tcl $(GRADE_ECO_ARRAY_FLOW)/finish.tcl,$(PNR_VERSION))

$(GRADE_ECO_ARRAY)/final/$(ARRAY).def: $(GRADE_ECO_ARRAY)/final/inputs.sha
	$(grade_eco_array_env) $(call layout,$(GRADE_ECO_ARRAY_FLOW)/finish.tcl,$(@D)/finish.log)
	@grep -E '^(slow|fast|shift_slow|shift_fast) +setup' $(@D)/finish.log

grade-eco-array-layout: $(GRADE_ECO_ARRAY)/final/$(ARRAY).def

# The array's GDS with the 2.1 block, and its DEF where the sign-off configuration reads it
grade-eco-array-gds: $(GRADE_ECO_ARRAY)/lph_array.gds $(GRADE_ECO_ARRAY)/lph_array.def

$(GRADE_ECO_ARRAY)/lph_array.def: $(GRADE_ECO_ARRAY)/final/$(ARRAY).def
	cp $< $@.new
	mv $@.new $@

$(GRADE_ECO_ARRAY)/lph_array.gds: $(GRADE_ECO_ARRAY)/final/$(ARRAY).def $(GRADE_ECO)/final/lph.gds \
  $(GRADE_ECO)/views/lph.lef $(ARRAY_FLOW)/gds.py
	LPH_VIEWS=$(GRADE_ECO)/views $(PYTHON_EXE) $(ARRAY_FLOW)/gds.py $< $(GRADE_ECO)/final/lph.gds $(@D)/lph_array.new.gds \
	  > $(@D)/gds.log 2>&1 || { cat $(@D)/gds.log; rm -f $(@D)/lph_array.new.gds; exit 1; }
	mv $(@D)/lph_array.new.gds $@

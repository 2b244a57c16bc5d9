# Release 2.1: the 120 MHz grade's core reset distribution, as an ECO on the routed release 2.0 block
#
# The stages read release 2.0's final database and DEF, plan the new distribution on the sites that it
# leaves free, make the change and route only the distribution's nets, then run release 2.0's own finish,
# GDS, fill and view scripts on the result. The array is release 1.0's layout with the 2.1 block.

GRADE_ECO_NAME := lph_120_eco1
GRADE_ECO := build/$(GRADE_ECO_NAME)
GRADE_ECO_FLOW := flow/$(GRADE_ECO_NAME)
GRADE_ECO_ARRAY := build/lph_array_120_eco1
GRADE_ECO_VIEWS := $(GRADE_ECO)/views/lph.lef $(foreach corner,$(VIEW_CORNERS),$(GRADE_ECO)/views/lph_$(corner).lib)

.PHONY: grade-eco-plan grade-eco-layout grade-eco-gds grade-eco-views grade-eco-array-gds grade-eco-wiring \
  grade-eco-picture grade-eco

grade-eco: grade-eco-layout grade-eco-wiring grade-eco-gds grade-eco-views grade-eco-array-gds

# Sinks of the release tree and the free sites of the release layout
$(GRADE_ECO)/eco/sinks.sha: FORCE $(GRADE)/final/lph.odb
	$(call stamp,$(GRADE)/final/inputs.sha $(GRADE_FLOW)/settings.tcl $(GRADE_ECO_FLOW)/sinks.tcl \
	  $(GRADE_ECO_FLOW)/repeaters.txt,$(PNR_VERSION))

$(GRADE_ECO)/eco/sinks.txt: $(GRADE_ECO)/eco/sinks.sha
	@mkdir -p $(@D)
	ECO_START=$(GRADE)/final/lph.odb ECO_REPEATERS=$(GRADE_ECO_FLOW)/repeaters.txt BUILD_DIR=$(GRADE_ECO) \
	  $(call layout,$(GRADE_ECO_FLOW)/sinks.tcl,$(@D)/sinks.log)

# Plan of the distribution: cells, sites and nets
grade-eco-plan: $(GRADE_ECO)/eco/plan.txt

$(GRADE_ECO)/eco/plan.txt: $(GRADE_ECO)/eco/sinks.txt scripts/reset_plan.py $(GRADE)/final/lph.def $(GRADE_ECO_FLOW)/repeaters.txt
	python3 scripts/reset_plan.py $< $(GRADE_ECO)/eco/rows.txt $(GRADE)/final/lph.def $(GRADE_ECO_FLOW)/repeaters.txt \
	  $@.new $(GRADE_ECO)/eco/plan.rpt \
	  > $(GRADE_ECO)/eco/plan.log 2>&1 || { cat $(GRADE_ECO)/eco/plan.log; rm -f $@.new; exit 1; }
	mv $@.new $@
	@grep -E '^(depth|cells|boxes|leaves|arm|chain|test mode|root|repeat|end|box|leaf|test|chain):' $(GRADE_ECO)/eco/plan.rpt

# The change and the route of the distribution's nets
$(GRADE_ECO)/eco/inputs.sha: FORCE $(GRADE_ECO)/eco/plan.txt
	$(call stamp,$(GRADE_ECO)/eco/plan.txt $(GRADE)/final/inputs.sha $(GRADE_FLOW)/settings.tcl \
	  $(GRADE_ECO_FLOW)/eco.tcl $(CROSSTALK_ESTIMATE),$(PNR_VERSION) $(THREADS))

$(GRADE_ECO)/eco/lph.odb: $(GRADE_ECO)/eco/inputs.sha
	ECO_START=$(GRADE)/final/lph.odb ECO_PLAN=$(GRADE_ECO)/eco/plan.txt BUILD_DIR=$(GRADE_ECO) \
	  $(call layout,$(GRADE_ECO_FLOW)/eco.tcl,$(@D)/eco.log)
	@grep -E '^(reset distribution|reset pins|route round|crosstalk at global route: worst)' $(@D)/eco.log

# Only the distribution's nets may change their wiring.
grade-eco-wiring: $(GRADE_ECO)/eco/wiring.rpt

$(GRADE_ECO)/eco/wiring.rpt: $(GRADE_ECO)/eco/lph.odb scripts/compare_wiring.py
	python3 scripts/compare_wiring.py $(GRADE)/final/lph.def $(GRADE_ECO)/eco/lph.def $@.new \
	  --own-file $(GRADE_ECO)/eco/eco.rpt --own 'reset_tree_*' || { rm -f $@.new; exit 1; }
	mv $@.new $@

# Release 2.0's finish: fill, final DEF, netlist, parasitics
$(GRADE_ECO)/final/inputs.sha: FORCE $(GRADE_ECO)/eco/lph.odb
	$(call stamp,$(GRADE_ECO)/eco/inputs.sha $(GRADE_FLOW)/settings.tcl $(GRADE_FLOW)/finish.tcl,$(PNR_VERSION))

$(GRADE_ECO)/final/lph.odb: $(GRADE_ECO)/final/inputs.sha
	@mkdir -p $(@D)
	BUILD_DIR=$(GRADE_ECO) $(call layout,$(GRADE_FLOW)/finish.tcl,$(@D)/finish.log)

grade-eco-layout: $(GRADE_ECO)/final/lph.odb

# GDS, kept unfilled, then filled by release 1.1's fill step. The fill step also redoes when the unfilled
# GDS is newer, since the GDS script writes final/lph.gds before it is renamed.
grade-eco-gds: $(GRADE_ECO)/final/lph.gds

$(GRADE_ECO)/final/lph_unfilled.gds: $(GRADE_ECO)/final/lph.odb $(GRADE_FLOW)/gds.py
	BUILD_DIR=$(GRADE_ECO) $(KLAYOUT_PYTHON) $(GRADE_FLOW)/gds.py > $(@D)/gds.log 2>&1 || { tail -5 $(@D)/gds.log; exit 1; }
	mv $(@D)/lph.gds $@
	@tail -1 $(@D)/gds.log

$(GRADE_ECO)/final/fill.sha: FORCE $(GRADE_ECO)/final/lph_unfilled.gds
	$(call stamp,$(GRADE_ECO)/final/lph_unfilled.gds flow/$(ECO_NAME)/fill.py)

$(GRADE_ECO)/final/lph.gds: $(GRADE_ECO)/final/fill.sha $(GRADE_ECO)/final/lph_unfilled.gds
	$(KLAYOUT_PYTHON) flow/$(ECO_NAME)/fill.py $(GRADE_ECO)/final/lph_unfilled.gds $@.new > $(@D)/fill.log 2>&1 \
	  || { tail -5 $(@D)/fill.log; exit 1; }
	mv $@.new $@
	@grep -E 'in all|^wrote' $(@D)/fill.log

# Views by release 2.0's script, one corner a session
grade-eco-views: $(GRADE_ECO_VIEWS)

$(GRADE_ECO)/views/lph.lef: $(GRADE_ECO)/final/lph.odb $(GRADE_FLOW)/views.tcl
	@mkdir -p $(@D)
	BUILD_DIR=$(GRADE_ECO) VIEW_CORNER=abstract $(call layout,$(GRADE_FLOW)/views.tcl,$(@D)/abstract.log)

$(GRADE_ECO)/views/lph_%.lib: $(GRADE_ECO)/final/lph.odb $(GRADE_FLOW)/views.tcl $(GRADE_SDC)
	@mkdir -p $(@D)
	BUILD_DIR=$(GRADE_ECO) VIEW_CORNER=$* $(call layout,$(GRADE_FLOW)/views.tcl,$(@D)/$*.log)

# Picture of the 2.1 block with the distribution's cells marked
grade-eco-picture: runs/$(GRADE_ECO_NAME).png

runs/$(GRADE_ECO_NAME).png: $(GRADE_ECO)/final/lph.gds $(GRADE_ECO)/eco/lph.odb flow/$(ECO_NAME)/image.py
	$(PYTHON_EXE) flow/$(ECO_NAME)/image.py $< $(GRADE_ECO)/eco/eco.rpt $(GRADE_ECO)/final/lph.png > $(GRADE_ECO)/final/image.log 2>&1 \
	  || { cat $(GRADE_ECO)/final/image.log; exit 1; }
	convert $(GRADE_ECO)/final/lph.png -colors 8 -define png:exclude-chunks=date,time $@

# Own checks of release 2.1, by release 2.0's rules on the 2.1 build. The synthesized netlist is release
# 2.0's, which the ECO's netlist is proved against; the scan chains are release 2.0's, which the ECO
# leaves as they are; the floorplan check reads the ECO stage's DEF, before fill; and the array's checks
# read the 2.1 array. The ECO has no placement stage, so the lane band is judged on the routed layout,
# where the clock tree and the repair buffers stand too: release 2.0's routed layout packs it to 0.820 by
# the same check (its placement to 0.777 against the placement's 0.80), and the ECO may add its own cells
# to that, up to the bound below.
GRADE_ECO_LANE_DENSITY := 0.825
.PHONY: grade-eco-checks grade-eco-synth grade-eco-except

grade-eco-synth: $(GRADE_ECO)/synth/lph.v

$(GRADE_ECO)/synth/lph.v: $(GRADE)/synth/lph.v
	rm -rf $(@D) && mkdir -p $(dir $(@D))
	cp -r $(GRADE)/synth $(@D)

grade-eco-checks: $(GRADE_ECO)/synth/lph.v
	$(MAKE) grade-checks GRADE_CHECK_BUILD=$(GRADE_ECO) GRADE_CHECKS=$(GRADE_ECO)/checks GRADE_CHECK_DESIGNS=$(GRADE) \
	  GRADE_CHECK_ARRAY_GDS=$(GRADE_ECO_ARRAY)/lph_array.gds GRADE_CHECK_CHAINS=$(GRADE)/place/scan_chains.rpt \
	  GRADE_CHECK_FLOORPLAN_STAGE=eco GRADE_CHECK_FLOORPLAN_DEF=$(GRADE)/floorplan/lph.def \
	  FLAT_ARRAY_BUILD=$(GRADE_ECO_ARRAY) SCAN_ARRAY_NETLIST=$(GRADE_ECO_ARRAY)/final/$(ARRAY).v \
	  GRADE_CHECK_LIMITS='$(subst CHECK_LANE_DENSITY=place_density,CHECK_LANE_DENSITY=$(GRADE_ECO_LANE_DENSITY),$(GRADE_CHECK_LIMITS))'

# The frozen check's exception list in the sign-off configuration against the ECO stage's record
grade-eco-except: $(GRADE_ECO)/eco/lph.odb
	python3 scripts/check_except.py signoff/$(GRADE_ECO_NAME).toml $(GRADE_ECO)/eco/eco.rpt

# Hand-off package of release 2.1, by the release rules on the 2.1 layout, views and sign-off run
.PHONY: handoff-120-eco1 handoff-120-eco1-check

GRADE_ECO_HANDOFF_SETTINGS = HANDOFF_LAYOUT=$(GRADE_ECO)/final HANDOFF_VIEWS=$(GRADE_ECO)/views FLOW=$(GRADE_FLOW) \
  HANDOFF_SIGNOFF=build/signoff/$(GRADE_ECO_NAME) HANDOFF_EQUIV=$(GRADE_ECO)/checks/equiv/final \
  HANDOFF=build/handoff/$(GRADE_ECO_NAME) HANDOFF_SDC_func=$(GRADE_SDC) \
  HANDOFF_SOURCES="$(HANDOFF_SOURCES) $(GRADE_SDC) $(ECO_PATCHES) $(GRADE_PATCHES) $(wildcard $(GRADE_FLOW)/*.tcl) \
    $(GRADE_FLOW)/gds.py flow/$(ECO_NAME)/fill.py scripts/grade_design.py $(wildcard $(GRADE_ECO_FLOW)/*.tcl) \
    scripts/reset_plan.py $(CROSSTALK_ESTIMATE)"

handoff-120-eco1 handoff-120-eco1-check: handoff-120-eco1%:
	$(MAKE) $(addprefix -o ,$(GRADE_ECO)/final/lph.odb $(GRADE_ECO)/final/lph.gds $(GRADE_ECO_VIEWS) \
	  $(GRADE_ECO)/checks/equiv/final/passed) $(GRADE_ECO_HANDOFF_SETTINGS) handoff$*

# DRC of release 2.1 with the kit's extra rules, on a copy of the layout (about two hours on one core), and
# the kit's density rules on its filled GDS, which the whole run leaves out
.PHONY: grade-eco-drc-extra grade-eco-density

grade-eco-drc-extra: $(GRADE_ECO)/final/lph.gds
	mkdir -p build/drc_extra_120_eco1
	cp $(GRADE_ECO)/final/lph.gds $(GRADE_ECO)/final/lph.def build/drc_extra_120_eco1/
	sha256sum build/drc_extra_120_eco1/lph.gds
	signoff run signoff/lph_120_eco1_extra_rules.toml --only drc -j 1 --out build/signoff/lph_120_eco1.extra_drc

grade-eco-density: $(GRADE_ECO)/final/lph.gds
	signoff run signoff/lph_120_eco1_density.toml --only drc -j 4 --out build/signoff/lph_120_eco1.density

# Power of release 2.1 at the fast corner, from its routed layout and the whole run's workload window
.PHONY: grade-eco-power-fast

grade-eco-power-fast: $(GRADE_ECO)/final/lph.def $(GRADE_ECO)/final/lph.gds
	signoff run signoff/lph_120_eco1_power_fast.toml --only power -j 4 --out build/signoff/lph_120_eco1.power_fast

# How far release 2.1's timing views moved from release 2.0's
.PHONY: grade-eco-compare-views

grade-eco-compare-views: $(GRADE_VIEWS) $(GRADE_ECO_VIEWS)
	@for corner in $(VIEW_CORNERS); do echo "$$corner:"; \
	  python3 scripts/compare_views.py $(GRADE)/views/lph_$$corner.lib $(GRADE_ECO)/views/lph_$$corner.lib || exit 1; done

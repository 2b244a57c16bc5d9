# Release 2.0: the 120 MHz grade of release 1.1
#
# The grade's RTL is release 1.1's patched copy with the patches in grade/ applied. Its layout is a full
# implementation on release 1.1's outline and pins, made by the release's own stage rules run on the
# grade's folder, flow scripts and constraints. The bench is release 1.1's, at the grade's period.

GRADE_NAME := lph_120
GRADE := build/$(GRADE_NAME)
GRADE_SRC := $(GRADE)/src
GRADE_FLOW := flow/$(GRADE_NAME)
GRADE_PERIOD := 8.333
GRADE_SDC := constraints/$(GRADE_NAME)_func.sdc
GRADE_ARRAY_SDC := constraints/lph_array_120_func.sdc
GRADE_PATCHES := $(sort $(wildcard grade/*.patch))
GRADE_RTL = $(shell python3 -c "import json; print(' '.join(json.load(open('$(GRADE)/lph.json'))['files']))")
GRADE_ARRAY := build/lph_array_120

.PHONY: grade-src grade-synth grade-floorplan grade-pdn grade-place grade-cts grade-route grade-eco grade-finish \
  grade-layout grade-gds grade-views grade-array-gds grade-array-def grade-picture grade-check grade-early

# Patched copy of release 1.1's RTL
grade-src: $(GRADE_SRC)/done

$(GRADE)/src.sha: FORCE $(ECO_SRC)/done
	$(call stamp,$(GRADE_PATCHES) $(ECO)/src.sha scripts/grade_design.py mk/grade.mk,$(GRADE_PERIOD))

$(GRADE_SRC)/done: $(GRADE)/src.sha
	rm -rf $(GRADE_SRC).new
	mkdir -p $(GRADE_SRC).new
	cp -r $(ECO_SRC)/rtl $(GRADE_SRC).new/
	for patch in $(GRADE_PATCHES); do patch -s -d $(GRADE_SRC).new -p1 < $$patch || exit 1; done
	rm -rf $(GRADE_SRC) && mv $(GRADE_SRC).new $(GRADE_SRC)
	python3 scripts/grade_design.py $(ECO)/lph.json --release-src $(ECO_SRC) --grade-src $(GRADE_SRC) \
	  --period $(GRADE_PERIOD) --flow $(GRADE_FLOW)/settings.tcl --sdc $(GRADE_SDC) > $(GRADE)/lph.json
	python3 scripts/grade_design.py $(ECO)/lph_array.json --release-src $(ECO_SRC) --grade-src $(GRADE_SRC) \
	  --period $(GRADE_PERIOD) --sdc $(GRADE_ARRAY_SDC) > $(GRADE)/lph_array.json
	touch $@

# Stages, by the release's rules on the grade's folder
GRADE_SETTINGS = BUILD=$(GRADE) FLOW=$(GRADE_FLOW) SDC_FUNC=$(GRADE_SDC) RTL="$(GRADE_RTL)"
GRADE_VIEWS := $(GRADE)/views/lph.lef $(foreach corner,$(VIEW_CORNERS),$(GRADE)/views/lph_$(corner).lib)

grade-synth: $(GRADE)/synth/lph.v
grade-floorplan grade-pdn grade-place grade-cts grade-route grade-eco: grade-%: $(GRADE)/%/lph.odb
grade-finish grade-layout: $(GRADE)/final/lph.odb
grade-views: $(GRADE_VIEWS)

# The sub-make sees BUILD at the grade, so these rules stand only in the calling make.
ifneq ($(BUILD),$(GRADE))
$(GRADE)/synth/lph.v $(foreach stage,floorplan pdn place cts route eco final,$(GRADE)/$(stage)/lph.odb) $(GRADE_VIEWS): FORCE grade-src
	$(MAKE) --no-print-directory $(GRADE_SETTINGS) $@
endif

# GDS, kept unfilled, then filled by release 1.1's fill step
grade-gds: $(GRADE)/final/lph.gds

$(GRADE)/final/lph_unfilled.gds: $(GRADE)/final/lph.odb $(GRADE_FLOW)/gds.py
	BUILD_DIR=$(GRADE) $(KLAYOUT_PYTHON) $(GRADE_FLOW)/gds.py > $(@D)/gds.log 2>&1 || { tail -5 $(@D)/gds.log; exit 1; }
	mv $(@D)/lph.gds $@
	@tail -1 $(@D)/gds.log

$(GRADE)/final/fill.sha: FORCE $(GRADE)/final/lph_unfilled.gds
	$(call stamp,$(GRADE)/final/lph_unfilled.gds flow/$(ECO_NAME)/fill.py)

$(GRADE)/final/lph.gds: $(GRADE)/final/fill.sha
	$(KLAYOUT_PYTHON) flow/$(ECO_NAME)/fill.py $(GRADE)/final/lph_unfilled.gds $@.new > $(@D)/fill.log 2>&1 \
	  || { tail -5 $(@D)/fill.log; exit 1; }
	mv $@.new $@
	@grep -E 'in all|^wrote' $(@D)/fill.log

# Pictures of the placed and the routed grade
grade-picture: runs/$(GRADE_NAME)_place.png runs/$(GRADE_NAME).png

runs/$(GRADE_NAME)_place.png: $(GRADE)/place/lph.odb $(GRADE_FLOW)/image.tcl
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(GRADE)/place/lph.def IMAGE_FILE=$(GRADE)/place/lph.png \
	  openroad -no_init -no_splash -exit $(GRADE_FLOW)/image.tcl > $(GRADE)/place/image.log 2>&1
	convert $(GRADE)/place/lph.png -colors 8 -define png:exclude-chunks=date,time $@

runs/$(GRADE_NAME).png: $(GRADE)/final/lph.odb $(GRADE_FLOW)/image.tcl
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(GRADE)/final/lph.def IMAGE_FILE=$(GRADE)/final/lph.png \
	  openroad -no_init -no_splash -exit $(GRADE_FLOW)/image.tcl > $(GRADE)/final/image.log 2>&1
	convert $(GRADE)/final/lph.png -colors 8 -define png:exclude-chunks=date,time $@

# The array keeps release 1.0's layout and netlist, and its GDS takes the grade's block.
grade-array-gds: $(GRADE_ARRAY)/lph_array.gds $(GRADE_ARRAY)/lph_array.def

$(GRADE_ARRAY)/lph_array.def: $(ARRAY_BUILD)/final/$(ARRAY).def
	@mkdir -p $(@D)
	cp $< $@

$(GRADE_ARRAY)/lph_array.gds: $(ARRAY_BUILD)/final/$(ARRAY).def $(GRADE)/final/lph.gds $(GRADE)/views/lph.lef $(ARRAY_FLOW)/gds.py
	@mkdir -p $(@D)
	LPH_VIEWS=$(GRADE)/views $(PYTHON_EXE) $(ARRAY_FLOW)/gds.py $< $(GRADE)/final/lph.gds $@ > $(@D)/gds.log 2>&1 \
	  || { cat $(@D)/gds.log; exit 1; }

grade-array-def: $(GRADE_ARRAY)/lph_array.def
	cmp $(GRADE_ARRAY)/lph_array.def $(ARRAY_BUILD)/final/$(ARRAY).def
	@echo "$(GRADE_ARRAY)/lph_array.def is the release 1.0 array layout"

# Function groups of both levels, and the constraints on the placed block
grade-check: grade-src
	signoff run signoff/lph_120.toml --only lock,design,bench,coverage,mutants -j 4 --out build/signoff/lph_120.check
	signoff run signoff/lph_array_120.toml --only lock,design,bench -j 4 --out build/signoff/lph_array_120.check

grade-early: $(GRADE)/place/lph.odb
	signoff run signoff/lph_120.toml --early $(GRADE)/place/lph.def -j 4 --out build/signoff/lph_120.early

# Hand-off package of the grade: the release rules on the grade's layout, views and sign-off run, with
# the patches, the grade's flow and constraints among the sources that the manifest ties to the commit
.PHONY: handoff-120 handoff-120-check

GRADE_HANDOFF_SETTINGS = HANDOFF_LAYOUT=$(GRADE)/final HANDOFF_VIEWS=$(GRADE)/views FLOW=$(GRADE_FLOW) \
  HANDOFF_SIGNOFF=build/signoff/$(GRADE_NAME) HANDOFF_EQUIV=$(GRADE)/checks/equiv/final HANDOFF=build/handoff/$(GRADE_NAME) \
  HANDOFF_SDC_func=$(GRADE_SDC) \
  HANDOFF_SOURCES="$(HANDOFF_SOURCES) $(GRADE_SDC) $(ECO_PATCHES) $(GRADE_PATCHES) $(wildcard $(GRADE_FLOW)/*.tcl) $(GRADE_FLOW)/gds.py flow/$(ECO_NAME)/fill.py scripts/grade_design.py"

handoff-120 handoff-120-check: handoff-120%:
	$(MAKE) $(addprefix -o ,$(GRADE)/final/lph.odb $(GRADE)/final/lph.gds $(GRADE_VIEWS) $(GRADE)/checks/equiv/final/passed) \
	  $(GRADE_HANDOFF_SETTINGS) handoff$*

# DRC of the grade with the kit's extra rules, on a copy of the layout (about two hours on one core), and
# the kit's density rules on its filled GDS, which the whole run leaves out
.PHONY: grade-drc-extra grade-density

grade-drc-extra: $(GRADE)/final/lph.gds
	mkdir -p build/drc_extra_120
	cp $(GRADE)/final/lph.gds $(GRADE)/final/lph.def build/drc_extra_120/
	sha256sum build/drc_extra_120/lph.gds
	signoff run signoff/lph_120_extra_rules.toml --only drc -j 1 --out build/signoff/lph_120.extra_drc

grade-density: $(GRADE)/final/lph.gds
	signoff run signoff/lph_120_density.toml --only drc -j 4 --out build/signoff/lph_120.density

# Skagit-LPH build

include tools/tools.mk
include tools/crosstalk.mk

DESIGN := lph
THREADS := 8
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
BUILD := build/$(DESIGN)
FLOW := flow/$(DESIGN)
SDC_FUNC := constraints/$(DESIGN)_func.sdc
SDC_SHIFT := constraints/$(DESIGN)_shift.sdc
RTL := $(shell python3 -c "import json; print(' '.join(json.load(open('designs/$(DESIGN).json'))['files']))")

export PLATFORM_DIR THREADS
export BUILD_DIR := $(BUILD)

.PHONY: all regs cases synth floorplan pdn place picture check_floorplan cts route eco finish gds views check_clock check early signoff clean FORCE
.DELETE_ON_ERROR:

all: place

# Content stamps
# A stage redoes when the hash of its inputs changes. The stamp is rewritten only then, so touching a file
# or rebuilding an identical upstream result does not ripple down.
# $(call stamp,INPUT FILES,SETTINGS TEXT)
define stamp
@mkdir -p $(@D)
@{ sha256sum $(1); echo '$(2)'; } | sha256sum > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$@: inputs changed"; fi
endef

# Register package, model map and register table
regs: $(BUILD)/regs/done

$(BUILD)/regs/inputs.sha: FORCE
	$(call stamp,regs/$(DESIGN).regs scripts/regmap.py)

$(BUILD)/regs/done: $(BUILD)/regs/inputs.sha
	python3 scripts/regmap.py
	touch $@

# Test vectors
cases: $(BUILD)/cases/done

$(BUILD)/cases/inputs.sha: FORCE $(BUILD)/regs/done
	$(call stamp,$(wildcard model/*.py) $(BUILD)/regs/inputs.sha)

$(BUILD)/cases/done: $(BUILD)/cases/inputs.sha
	python3 model/make_cases.py
	touch $@

# Synthesis
synth: $(BUILD)/synth/$(DESIGN).v

$(BUILD)/synth/inputs.sha: FORCE $(BUILD)/regs/done
	$(call stamp,$(RTL) $(SDC_FUNC) tools/synth.tcl tools/tools.mk,$(SYNTH_VERSION) $(THREADS))

$(BUILD)/synth/$(DESIGN).v: $(BUILD)/synth/inputs.sha
	SYNTH_TOP=$(DESIGN) SYNTH_RTL="$(RTL)" SYNTH_SDC=$(SDC_FUNC) SYNTH_OUT=$(@D) \
	  SYNTH_RESETS="rst_n cfg_rst_n" SYNTH_KEEP=lph_lane $(call synthesize,$(@D)/synth.log)

# Floorplan, macros, pins and scan flops
floorplan: $(BUILD)/floorplan/$(DESIGN).odb

$(BUILD)/floorplan/inputs.sha: FORCE $(BUILD)/synth/$(DESIGN).v
	$(call stamp,$(BUILD)/synth/$(DESIGN).v $(SDC_FUNC) $(FLOW)/settings.tcl $(FLOW)/floorplan.tcl,$(PNR_VERSION))

$(BUILD)/floorplan/$(DESIGN).odb: $(BUILD)/floorplan/inputs.sha
	$(call layout,$(FLOW)/floorplan.tcl,$(@D)/floorplan.log)

# Power grid
pdn: $(BUILD)/pdn/$(DESIGN).odb

$(BUILD)/pdn/inputs.sha: FORCE $(BUILD)/floorplan/$(DESIGN).odb
	$(call stamp,$(BUILD)/floorplan/inputs.sha $(FLOW)/settings.tcl $(FLOW)/pdn.tcl,$(PNR_VERSION))

$(BUILD)/pdn/$(DESIGN).odb: $(BUILD)/pdn/inputs.sha
	$(call layout,$(FLOW)/pdn.tcl,$(@D)/pdn.log)

# Placement and scan chains
place: $(BUILD)/place/$(DESIGN).odb picture

$(BUILD)/place/inputs.sha: FORCE $(BUILD)/pdn/$(DESIGN).odb
	$(call stamp,$(BUILD)/pdn/inputs.sha $(SDC_FUNC) $(FLOW)/settings.tcl $(FLOW)/place.tcl,$(PNR_VERSION) $(PNR_REPAIR_OPTIONS) $(THREADS))

$(BUILD)/place/$(DESIGN).odb: $(BUILD)/place/inputs.sha
	$(call layout,$(FLOW)/place.tcl,$(@D)/place.log)

# Pictures come from the open viewer, which reads the DEF.
picture: runs/$(DESIGN)_place.png

# Eight colours keep the committed picture small.
runs/$(DESIGN)_place.png: $(BUILD)/place/$(DESIGN).odb $(FLOW)/image.tcl
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(BUILD)/place/$(DESIGN).def IMAGE_FILE=$(BUILD)/place/$(DESIGN).png \
	  openroad -no_init -no_splash -exit $(FLOW)/image.tcl > $(BUILD)/place/image.log 2>&1
	convert $(BUILD)/place/$(DESIGN).png -colors 8 -define png:exclude-chunks=date,time $@

# Floorplan and scan targets of the placed design, or of a later stage's
CHECK_FLOORPLAN_STAGE ?= place

check_floorplan: $(BUILD)/$(CHECK_FLOORPLAN_STAGE)/$(DESIGN).odb
	CHECK_DEF=$(BUILD)/$(CHECK_FLOORPLAN_STAGE)/$(DESIGN).def openroad -no_init -no_splash -exit scripts/check_floorplan.tcl

# Clock trees and timing repair on them
cts: $(BUILD)/cts/$(DESIGN).odb

$(BUILD)/cts/inputs.sha: FORCE $(BUILD)/place/$(DESIGN).odb
	$(call stamp,$(BUILD)/place/inputs.sha $(SDC_FUNC) $(FLOW)/settings.tcl $(FLOW)/cts.tcl,$(PNR_VERSION) $(PNR_CTS_OPTIONS) $(PNR_REPAIR_OPTIONS) $(THREADS))

$(BUILD)/cts/$(DESIGN).odb: $(BUILD)/cts/inputs.sha
	$(call layout,$(FLOW)/cts.tcl,$(@D)/cts.log)

# Global route, antennas and detailed route
route: $(BUILD)/route/$(DESIGN).odb

$(BUILD)/route/inputs.sha: FORCE $(BUILD)/cts/$(DESIGN).odb
	$(call stamp,$(BUILD)/cts/inputs.sha $(FLOW)/settings.tcl $(FLOW)/route.tcl,$(PNR_VERSION) $(PNR_REPAIR_OPTIONS) $(THREADS))

$(BUILD)/route/$(DESIGN).odb: $(BUILD)/route/inputs.sha
	$(call layout,$(FLOW)/route.tcl,$(@D)/route.log)

# Timing ECO on the routed database
eco: $(BUILD)/eco/$(DESIGN).odb

$(BUILD)/eco/inputs.sha: FORCE $(BUILD)/route/$(DESIGN).odb
	$(call stamp,$(BUILD)/route/inputs.sha $(FLOW)/settings.tcl $(FLOW)/eco.tcl,$(PNR_VERSION) $(PNR_REPAIR_OPTIONS) $(THREADS))

$(BUILD)/eco/$(DESIGN).odb: $(BUILD)/eco/inputs.sha
	$(call layout,$(FLOW)/eco.tcl,$(@D)/eco.log)

# Fill, final DEF, netlist, parasitics and constraints
finish: $(BUILD)/final/$(DESIGN).odb

$(BUILD)/final/inputs.sha: FORCE $(BUILD)/eco/$(DESIGN).odb
	$(call stamp,$(BUILD)/eco/inputs.sha $(FLOW)/settings.tcl $(FLOW)/finish.tcl,$(PNR_VERSION))

$(BUILD)/final/$(DESIGN).odb: $(BUILD)/final/inputs.sha
	$(call layout,$(FLOW)/finish.tcl,$(@D)/finish.log)

# GDS from the final DEF, with the cell and SRAM layouts merged in by the open layout viewer
KLAYOUT_PYTHON := $(or $(PYTHON_EXE),python3)

gds: $(BUILD)/final/$(DESIGN).gds

$(BUILD)/final/$(DESIGN).gds: $(BUILD)/final/$(DESIGN).odb $(FLOW)/gds.py
	$(KLAYOUT_PYTHON) $(FLOW)/gds.py > $(@D)/gds.log 2>&1 || { tail -5 $(@D)/gds.log; exit 1; }
	@tail -1 $(@D)/gds.log

# Hand-off views: LEF abstract and Liberty at each corner, one session each
VIEW_CORNERS := slow typ fast

views: $(BUILD)/views/$(DESIGN).lef $(foreach corner,$(VIEW_CORNERS),$(BUILD)/views/$(DESIGN)_$(corner).lib)

$(BUILD)/views/$(DESIGN).lef: $(BUILD)/final/$(DESIGN).odb $(FLOW)/views.tcl
	@mkdir -p $(@D)
	VIEW_CORNER=abstract $(call layout,$(FLOW)/views.tcl,$(@D)/abstract.log)

$(BUILD)/views/$(DESIGN)_%.lib: $(BUILD)/final/$(DESIGN).odb $(FLOW)/views.tcl $(SDC_FUNC)
	@mkdir -p $(@D)
	VIEW_CORNER=$* $(call layout,$(FLOW)/views.tcl,$(@D)/$*.log)

# Picture of the routed layout
runs/$(DESIGN).png: $(BUILD)/final/$(DESIGN).odb $(FLOW)/image.tcl
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(BUILD)/final/$(DESIGN).def IMAGE_FILE=$(BUILD)/final/$(DESIGN).png \
	  openroad -no_init -no_splash -exit $(FLOW)/image.tcl > $(BUILD)/final/image.log 2>&1
	convert $(BUILD)/final/$(DESIGN).png -colors 8 -define png:exclude-chunks=date,time $@

# Clock tree targets of the routed layout at every corner
CHECK_CLOCK_LOGS ?= $(BUILD)/final

check_clock: $(BUILD)/final/$(DESIGN).odb
	@status=0; for corner in slow typ fast; do \
	  CHECK_CORNER=$$corner openroad -no_init -no_splash -exit scripts/check_clock_tree.tcl \
	    > $(CHECK_CLOCK_LOGS)/check_clock_$$corner.log 2>&1 || status=1; \
	  grep -E '^(PASS|FAIL|clock tree check)|registers, arrival|^Error' $(CHECK_CLOCK_LOGS)/check_clock_$$corner.log; \
	done; exit $$status

# Project checks: the README's test command
# Generated files, elaboration at both lane counts, documents, and signoff's lock, design, bench,
# coverage and mutants groups of both levels, for release 1.0 and for the patched copy of release 1.1.
check:
	python3 scripts/regmap.py --check
	python3 model/make_cases.py --check
	bash tests/lanes/check_lanes.sh
	python3 -m docutils --halt=warning doc/specification.rst /dev/null
	python3 -m docutils --halt=warning doc/interface.rst /dev/null
	python3 -m docutils --halt=warning doc/design_review.rst /dev/null
	python3 -m docutils --halt=warning doc/integration.rst /dev/null
	python3 -m docutils --halt=warning doc/release_notes.rst /dev/null
	python3 -m docutils --halt=warning doc/release_notes_1_1.rst /dev/null
	python3 -m docutils --halt=warning doc/release_notes_2_0.rst /dev/null
	signoff run signoff/lph.toml --only lock,design,bench,coverage,mutants -j 4 --out build/signoff/lph.check
	signoff run signoff/lph_array.toml --only lock,design,bench -j 4 --out build/signoff/lph_array.check
	$(MAKE) eco-src
	signoff run signoff/lph_eco1.toml --only lock,design,bench,coverage,mutants -j 4 --out build/signoff/lph_eco1.check
	signoff run signoff/lph_array_eco1.toml --only lock,design,bench -j 4 --out build/signoff/lph_array_eco1.check

# Constraints of every mode on the placed block and on the array's synthesized netlist
early: $(BUILD)/place/$(DESIGN).odb array-synth
	signoff run signoff/lph.toml --early $(BUILD)/place/$(DESIGN).def -j 4
	signoff run signoff/lph_array.toml --early build/lph_array/synth/lph_array.v -j 4

# Full sign-off of both levels of releases 1.0, 1.1, 2.0 and 2.1 from the committed sources, with the
# project's own checks and the crosstalk check of every build. A release build passes SIGNOFF_FLAGS=--release.
#
# Every layout is built first, in one make, because the stage rules of the patched copies and of the grade
# call make again on shared folders. Then the sign-off runs of releases 1.x and of releases 2.x go side by
# side in two streams, each with its own checks beside it, and with SIGNOFF_JOBS jobs a run; the checks'
# makes take the patched copies as they stand (-o), so that the two streams never restamp them.
SIGNOFF_FLAGS ?=
SIGNOFF_JOBS ?= 7
SIGNOFF_MADE := -o build/lph_eco1/src/done -o build/lph_120/src/done

.PHONY: signoff-layouts signoff-1 signoff-2

signoff-layouts: finish gds views array eco-gds eco-views eco-chains eco-array-gds grade-layout grade-gds grade-views \
  grade-array-gds grade-eco grade-eco-picture

signoff: signoff-layouts
	@$(MAKE) --no-print-directory -j2 signoff-1 signoff-2 > build/signoff_streams.log 2>&1; status=$$?; \
	grep -E '^(=== |PASS|FAIL|SIGNOFF|own checks|.*: crosstalk )' build/signoff_streams.log; exit $$status

# $(call signoff_stream,NAME,CHECK MAKES,LEVELS): the own checks in the background, the levels' runs in turn
define signoff_stream
	@status=0; \
	{ $(2); } > build/own_checks_$(1).log 2>&1 & checks=$$!; \
	for level in $(3); do \
	  echo "=== signoff run $$level"; \
	  signoff run signoff/$$level.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) > build/signoff_$$level.log 2>&1 || status=1; \
	  tail -1 build/signoff_$$level.log; \
	done; \
	wait $$checks || { echo "own checks failed, see build/own_checks_$(1).log"; status=1; }; \
	grep -E '^(PASS|FAIL)|passed|failed|EQUIVALENT|Verdict|: crosstalk ' build/own_checks_$(1).log; \
	exit $$status
endef

SIGNOFF_CHECKS_1 := status=0; \
  $(MAKE) -k $(SIGNOFF_MADE) check_floorplan check_clock scan-flush scan-flush-array equiv check_tm2 flat_timing \
    check_liberty xprop || status=1; \
  $(MAKE) -k $(SIGNOFF_MADE) eco-checks eco-array-def eco-wrap || status=1; \
  for level in lph lph_array lph_eco1 lph_array_eco1; do $(MAKE) $(SIGNOFF_MADE) crosstalk-$$level || status=1; done; \
  exit $$status

SIGNOFF_CHECKS_2 := status=0; \
  $(MAKE) -k $(SIGNOFF_MADE) grade-checks grade-array-def || status=1; \
  $(MAKE) -k $(SIGNOFF_MADE) grade-eco-checks grade-eco-except || status=1; \
  for level in lph_120 lph_array_120 lph_120_eco1 lph_array_120_eco1; do $(MAKE) $(SIGNOFF_MADE) crosstalk-$$level || status=1; done; \
  exit $$status

signoff-1:
	$(call signoff_stream,1,$(SIGNOFF_CHECKS_1),lph lph_array lph_eco1 lph_array_eco1)

signoff-2:
	$(call signoff_stream,2,$(SIGNOFF_CHECKS_2),lph_120 lph_array_120 lph_120_eco1 lph_array_120_eco1)

clean:
	rm -rf $(BUILD)

FORCE:

include mk/array.mk
include mk/checks.mk
include mk/equiv.mk
include mk/handoff.mk
include mk/eco.mk
include mk/eco_checks.mk
include mk/grade.mk
include mk/grade_checks.mk
include mk/grade_eco.mk
include mk/grade_eco_array.mk
include mk/crosstalk.mk

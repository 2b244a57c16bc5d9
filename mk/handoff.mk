# Hand-off package of the block for chip integration, and its read-back checks

handoff_saved_goal := $(.DEFAULT_GOAL)

HANDOFF_BUILD := build/handoff
HANDOFF := $(HANDOFF_BUILD)/$(DESIGN)
HANDOFF_CHECK := $(HANDOFF_BUILD)/check
SIGNOFF_RUN := build/signoff/$(DESIGN)
SIGNOFF_REPORT := $(SIGNOFF_RUN)/report.json
HANDOFF_THREADS := 4

# Corners by the views' names and by the sign-off's
HANDOFF_CORNERS := slow:slow_1p08V_125C typ:typ_1p20V_25C fast:fast_1p32V_m40C
HANDOFF_MODES := func shift
corner_view = $(word 1,$(subst :, ,$(1)))
corner_signoff = $(word 2,$(subst :, ,$(1)))

# Package files and their sources
# The netlist is the one the finish stage writes, without fill cells. The antenna diodes stay in, because
# they are devices in the GDS, which LVS counts, and the parasitics name their pins. The parasitics are
# the sign-off's own, with its corner scaling, rather than the flow's nominal extraction.
HANDOFF_VIEWS := $(BUILD)/views/$(DESIGN).lef $(foreach corner,$(VIEW_CORNERS),$(BUILD)/views/$(DESIGN)_$(corner).lib)
HANDOFF_SPEFS := $(foreach corner,$(HANDOFF_CORNERS),$(SIGNOFF_RUN)/parasitics/$(call corner_signoff,$(corner)).spef)
HANDOFF_FILES := $(DESIGN).gds=$(BUILD)/final/$(DESIGN).gds \
  $(DESIGN).lef=$(BUILD)/views/$(DESIGN).lef \
  $(DESIGN).v=$(BUILD)/final/$(DESIGN).v \
  $(foreach corner,$(VIEW_CORNERS),$(DESIGN)_$(corner).lib=$(BUILD)/views/$(DESIGN)_$(corner).lib) \
  $(foreach corner,$(HANDOFF_CORNERS),$(DESIGN)_$(call corner_view,$(corner)).spef=$(SIGNOFF_RUN)/parasitics/$(call corner_signoff,$(corner)).spef) \
  $(DESIGN)_func.sdc=$(SDC_FUNC) \
  $(DESIGN)_shift.sdc=$(SDC_SHIFT)
HANDOFF_INPUTS := $(foreach file,$(HANDOFF_FILES),$(lastword $(subst =, ,$(file))))

# Committed sources of the layout and constraints, which must match the commit named in the manifest
HANDOFF_SOURCES := $(RTL) regs/$(DESIGN).regs $(SDC_FUNC) $(SDC_SHIFT) $(wildcard $(FLOW)/*.tcl) $(FLOW)/gds.py \
  tools/synth.tcl tools/tools.mk

.PHONY: handoff handoff-check

handoff: $(HANDOFF)/manifest.txt

# The sign-off run and the sources have no rule here, so they are checked on every call.
$(HANDOFF_BUILD)/inputs.sha: FORCE $(BUILD)/final/$(DESIGN).odb $(BUILD)/final/$(DESIGN).gds $(HANDOFF_VIEWS)
	python3 scripts/handoff.py signoff-run --report $(SIGNOFF_REPORT) --layout $(BUILD)/final/$(DESIGN).def \
	  --gds $(BUILD)/final/$(DESIGN).gds --sdc $(SDC_FUNC) $(SDC_SHIFT) --spef $(HANDOFF_SPEFS)
	python3 scripts/handoff.py committed $(HANDOFF_SOURCES)
	$(call stamp,$(HANDOFF_INPUTS) $(SIGNOFF_REPORT) scripts/handoff.py,$(shell git describe --always --dirty --abbrev=12))

$(HANDOFF)/manifest.txt: $(HANDOFF_BUILD)/inputs.sha
	python3 scripts/handoff.py package --design $(DESIGN) --out $(HANDOFF) --report $(SIGNOFF_REPORT) \
	  --layout $(BUILD)/final/$(DESIGN).def $(HANDOFF_FILES)

# Read-back checks
# The package's netlist, parasitics and constraints are timed in each mode and corner, one session each,
# and the worst setup and hold slack must come within the tolerance (ns) of the sign-off run's. The
# netlist must be the file that the equivalence proof of the final layout read.
# The timing runs in OpenROAD, because the router's timer takes a port budget with a reference pin from
# that pin's early arrival for setup, unlike the sign-off (tools/README.rst).
HANDOFF_TOLERANCE := 0.005
HANDOFF_RUNS := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
  $(mode):$(call corner_signoff,$(corner)):$(HANDOFF_CHECK)/$(mode)_$(call corner_view,$(corner)).txt))
HANDOFF_FIGURES := $(foreach run,$(HANDOFF_RUNS),$(lastword $(subst :, ,$(run))))

# One session at a time, to keep to the thread count
.NOTPARALLEL: handoff-check

handoff-check: $(HANDOFF_FIGURES) $(EQUIV)/final/passed
	python3 scripts/handoff.py compare --report $(SIGNOFF_REPORT) --manifest $(HANDOFF)/manifest.txt \
	  --tolerance $(HANDOFF_TOLERANCE) $(HANDOFF_RUNS)
	cmp $(HANDOFF)/$(DESIGN).v $(EQUIV)/final/$(DESIGN).v \
	  || { echo "$(HANDOFF)/$(DESIGN).v is not the netlist proved equal to the RTL"; exit 1; }
	@echo "$(HANDOFF)/$(DESIGN).v is the netlist proved equal to the RTL in $(EQUIV)/final"

HANDOFF_TIMED := $(HANDOFF)/$(DESIGN).v $(HANDOFF)/$(DESIGN)_func.sdc $(HANDOFF)/$(DESIGN)_shift.sdc \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(DESIGN)_$(call corner_view,$(corner)).spef)

$(HANDOFF_CHECK)/inputs.sha: FORCE $(HANDOFF)/manifest.txt
	$(call stamp,$(HANDOFF_TIMED) scripts/handoff_timing.tcl $(FLOW)/settings.tcl,$(HANDOFF_THREADS))

$(HANDOFF_CHECK)/%.txt: $(HANDOFF_CHECK)/inputs.sha
	@mkdir -p $(@D)
	HANDOFF_DIR=$(HANDOFF) HANDOFF_MODE=$(word 1,$(subst _, ,$*)) HANDOFF_CORNER=$(word 2,$(subst _, ,$*)) HANDOFF_FIGURES=$@ \
	  openroad -no_init -no_splash -exit -threads $(HANDOFF_THREADS) scripts/handoff_timing.tcl > $(@D)/$*.log 2>&1 \
	  || { tail -n 5 $(@D)/$*.log; exit 1; }

.DEFAULT_GOAL := $(handoff_saved_goal)

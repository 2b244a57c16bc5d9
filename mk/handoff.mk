# Hand-off package of the block for chip integration, and its read-back checks

handoff_saved_goal := $(.DEFAULT_GOAL)

# Sources and package folder
# These name the release that is packaged. A later build (an ECO's layout, views and sign-off run) is
# packaged with the same file names by setting them on the command line (integration notes, section
# Hand-off views).
HANDOFF_LAYOUT := $(BUILD)/final
HANDOFF_VIEWS := $(BUILD)/views
HANDOFF_SIGNOFF := build/signoff/$(DESIGN)
HANDOFF_EQUIV := $(EQUIV)/final
HANDOFF_SDC_func := $(SDC_FUNC)
HANDOFF_SDC_shift := $(SDC_SHIFT)
HANDOFF := build/handoff/$(DESIGN)
HANDOFF_WORK := $(HANDOFF)-work

HANDOFF_SDC := $(HANDOFF_SDC_func) $(HANDOFF_SDC_shift)
HANDOFF_REPORT := $(HANDOFF_SIGNOFF)/report.json
HANDOFF_RESOLVED := $(HANDOFF_WORK)/sdc
HANDOFF_CHECK := $(HANDOFF_WORK)/check
HANDOFF_THREADS := 4

# Corners by the views' names and by the sign-off's
HANDOFF_CORNERS := slow:slow_1p08V_125C typ:typ_1p20V_25C fast:fast_1p32V_m40C
HANDOFF_MODES := func shift
corner_view = $(word 1,$(subst :, ,$(1)))
corner_signoff = $(word 2,$(subst :, ,$(1)))
signoff_corner_of = $(call corner_signoff,$(filter $(1):%,$(HANDOFF_CORNERS)))
HANDOFF_CASES := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(mode)_$(call corner_view,$(corner))))

# Package files and their sources
# The netlist is the one the finish stage writes, without fill cells. The antenna diodes stay in, because
# they are devices in the GDS, which LVS counts, and the parasitics name their pins. The parasitics are
# the sign-off's own, with its corner scaling, rather than the flow's nominal extraction. The constraints
# are the project's with the reference of each port budget written out, one file for each mode and
# corner, because the reference register is chosen at each corner.
HANDOFF_VIEW_FILES := $(HANDOFF_VIEWS)/$(DESIGN).lef $(foreach corner,$(VIEW_CORNERS),$(HANDOFF_VIEWS)/$(DESIGN)_$(corner).lib)
HANDOFF_SPEFS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_SIGNOFF)/parasitics/$(call corner_signoff,$(corner)).spef)
HANDOFF_FILES := $(DESIGN).gds=$(HANDOFF_LAYOUT)/$(DESIGN).gds \
  $(DESIGN).lef=$(HANDOFF_VIEWS)/$(DESIGN).lef \
  $(DESIGN).v=$(HANDOFF_LAYOUT)/$(DESIGN).v \
  $(foreach corner,$(VIEW_CORNERS),$(DESIGN)_$(corner).lib=$(HANDOFF_VIEWS)/$(DESIGN)_$(corner).lib) \
  $(foreach corner,$(HANDOFF_CORNERS),$(DESIGN)_$(call corner_view,$(corner)).spef=$(HANDOFF_SIGNOFF)/parasitics/$(call corner_signoff,$(corner)).spef) \
  $(foreach case,$(HANDOFF_CASES),$(DESIGN)_$(case).sdc=$(HANDOFF_RESOLVED)/$(DESIGN)_$(case).sdc)
HANDOFF_INPUTS := $(filter-out $(HANDOFF_RESOLVED)/%,$(foreach file,$(HANDOFF_FILES),$(lastword $(subst =, ,$(file))))) $(HANDOFF_SDC)

# Committed sources of the layout and constraints, which must match the commit named in the manifest
HANDOFF_SOURCES := $(RTL) regs/$(DESIGN).regs $(HANDOFF_SDC) $(wildcard $(FLOW)/*.tcl) $(FLOW)/gds.py \
  tools/synth.tcl tools/tools.mk

.PHONY: handoff handoff-check

handoff: $(HANDOFF)/manifest.txt

# The sign-off run and the sources have no rule here, so they are checked on every call.
$(HANDOFF_WORK)/inputs.sha: FORCE $(HANDOFF_LAYOUT)/$(DESIGN).odb $(HANDOFF_LAYOUT)/$(DESIGN).gds $(HANDOFF_VIEW_FILES)
	python3 scripts/handoff.py signoff-run --report $(HANDOFF_REPORT) --layout $(HANDOFF_LAYOUT)/$(DESIGN).def \
	  --gds $(HANDOFF_LAYOUT)/$(DESIGN).gds --sdc $(HANDOFF_SDC) --spef $(HANDOFF_SPEFS)
	python3 scripts/handoff.py committed $(HANDOFF_SOURCES)
	$(call stamp,$(HANDOFF_INPUTS) $(HANDOFF_REPORT) scripts/handoff.py scripts/handoff_sdc.tcl $(FLOW)/settings.tcl,$(shell git describe --always --dirty --abbrev=12))

# Resolved constraints
# The project's SDC is read on the packaged netlist and parasitics, where at_mean_arrival picks the
# reference registers as in the sign-off, and the timer writes it back out. This step alone needs the
# sign-off installation.
$(HANDOFF_RESOLVED)/$(DESIGN)_%.sdc: $(HANDOFF_WORK)/inputs.sha
	@mkdir -p $(@D)
	HANDOFF_NETLIST=$(HANDOFF_LAYOUT)/$(DESIGN).v HANDOFF_MODE=$(word 1,$(subst _, ,$*)) \
	  HANDOFF_CORNER=$(word 2,$(subst _, ,$*)) HANDOFF_SDC=$(HANDOFF_SDC_$(word 1,$(subst _, ,$*))) \
	  HANDOFF_SPEF=$(HANDOFF_SIGNOFF)/parasitics/$(call signoff_corner_of,$(word 2,$(subst _, ,$*))).spef \
	  HANDOFF_RESOLVED=$@ HANDOFF_ARRIVALS=$(@D)/$(DESIGN)_$*.arrivals \
	  openroad -no_init -no_splash -exit -threads $(HANDOFF_THREADS) scripts/handoff_sdc.tcl > $(@D)/$(DESIGN)_$*.log 2>&1 \
	  || { tail -n 5 $(@D)/$(DESIGN)_$*.log; exit 1; }

HANDOFF_RESOLVED_FILES := $(foreach case,$(HANDOFF_CASES),$(HANDOFF_RESOLVED)/$(DESIGN)_$(case).sdc)

$(HANDOFF)/manifest.txt: $(HANDOFF_WORK)/inputs.sha $(HANDOFF_RESOLVED_FILES)
	python3 scripts/handoff.py package --design $(DESIGN) --out $(HANDOFF) --report $(HANDOFF_REPORT) \
	  --layout $(HANDOFF_LAYOUT)/$(DESIGN).def \
	  --arrivals $(foreach case,$(HANDOFF_CASES),$(subst _,:,$(case)):$(HANDOFF_RESOLVED)/$(DESIGN)_$(case).arrivals) \
	  -- $(HANDOFF_FILES)

# Read-back checks
# Nothing in the package may name the sign-off installation or source a file, and each packaged SDC
# must hold the port delays, clocks and exceptions that the sign-off run timed in its mode and corner.
# The package's netlist, parasitics and constraints are then timed in each mode and corner, one session
# each, where the sign-off installation is hidden, and the worst setup and hold slack must come within
# the tolerance (ns) of the sign-off run's. The netlist must be the file that the equivalence proof of
# the final layout read.
# The timing runs in OpenROAD, because the router's timer takes a port budget with a reference pin from
# that pin's early arrival for setup, unlike the sign-off (tools/README.rst).
HANDOFF_TOLERANCE := 0.005
HANDOFF_RUNS := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
  $(mode):$(call corner_signoff,$(corner)):$(HANDOFF_CHECK)/$(mode)_$(call corner_view,$(corner)).txt))
HANDOFF_FIGURES := $(foreach run,$(HANDOFF_RUNS),$(lastword $(subst :, ,$(run))))
HANDOFF_PACKAGED_SDC := $(foreach case,$(HANDOFF_CASES),$(HANDOFF)/$(DESIGN)_$(case).sdc)

# A private mount namespace lays an empty, read-only folder over each of these, so the read-back
# session can neither source nor read anything of the sign-off installation.
HANDOFF_HIDDEN := /opt/signoff
hidden = unshare --user --map-root-user --mount sh -c \
  'for folder in $(HANDOFF_HIDDEN); do [ ! -e $$folder ] || mount -t tmpfs -o ro none $$folder || exit 1; done; exec "$$@"' sh

# One session at a time, to keep to the thread count
.NOTPARALLEL: $(HANDOFF)/manifest.txt handoff-check

handoff-check: $(HANDOFF_CHECK)/standalone $(HANDOFF_FIGURES) $(HANDOFF_EQUIV)/passed
	python3 scripts/handoff.py compare --report $(HANDOFF_REPORT) --manifest $(HANDOFF)/manifest.txt \
	  --tolerance $(HANDOFF_TOLERANCE) $(HANDOFF_RUNS)
	cmp $(HANDOFF)/$(DESIGN).v $(HANDOFF_EQUIV)/$(DESIGN).v \
	  || { echo "$(HANDOFF)/$(DESIGN).v is not the netlist proved equal to the RTL"; exit 1; }
	@echo "$(HANDOFF)/$(DESIGN).v is the netlist proved equal to the RTL in $(HANDOFF_EQUIV)"

HANDOFF_TIMED := $(HANDOFF)/$(DESIGN).v $(HANDOFF_PACKAGED_SDC) \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(DESIGN)_$(call corner_view,$(corner)).spef)

$(HANDOFF_CHECK)/inputs.sha: FORCE $(HANDOFF)/manifest.txt
	$(call stamp,$(HANDOFF_TIMED) scripts/handoff_timing.tcl $(FLOW)/settings.tcl,$(HANDOFF_THREADS) $(HANDOFF_HIDDEN))

$(HANDOFF_CHECK)/standalone: FORCE $(HANDOFF_CHECK)/inputs.sha
	python3 scripts/handoff.py standalone --hidden $(HANDOFF_HIDDEN) --package $(HANDOFF)
	python3 scripts/handoff.py constraints --signoff $(HANDOFF_SIGNOFF) \
	  $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
	  $(mode):$(call corner_signoff,$(corner)):$(HANDOFF)/$(DESIGN)_$(mode)_$(call corner_view,$(corner)).sdc))
	touch $@

$(HANDOFF_CHECK)/%.txt: $(HANDOFF_CHECK)/inputs.sha
	@mkdir -p $(@D)
	HANDOFF_DIR=$(HANDOFF) HANDOFF_MODE=$(word 1,$(subst _, ,$*)) HANDOFF_CORNER=$(word 2,$(subst _, ,$*)) \
	  HANDOFF_HIDDEN="$(HANDOFF_HIDDEN)" HANDOFF_FIGURES=$@ $(hidden) \
	  openroad -no_init -no_splash -exit -threads $(HANDOFF_THREADS) scripts/handoff_timing.tcl > $(@D)/$*.log 2>&1 \
	  || { tail -n 5 $(@D)/$*.log; exit 1; }

.DEFAULT_GOAL := $(handoff_saved_goal)

# Release 2.0: the project's own checks on the grade's build

GRADE_CHECKS ?= $(GRADE)/checks

GRADE_CHECK_TARGETS ?= check_floorplan check_clock scan-flush scan-flush-array equiv check_tm2 flat_timing check_liberty xprop

# Inputs
# Each can be pointed at another finished build, to try the checks before the grade's own layout exists.
GRADE_CHECK_BUILD ?= $(GRADE)
GRADE_CHECK_DESIGNS ?= $(GRADE)
GRADE_CHECK_ARRAY_RTL ?= $(GRADE_SRC)/rtl/$(ARRAY).sv
GRADE_CHECK_ARRAY_GDS ?= $(GRADE_ARRAY)/lph_array.gds
GRADE_CHECK_CHAINS ?= $(GRADE_CHECK_BUILD)/place/scan_chains.rpt
GRADE_CHECK_FLOORPLAN_STAGE ?= place
GRADE_CHECK_FLOORPLAN_DEF ?= $(GRADE_CHECK_BUILD)/floorplan/$(DESIGN).def

GRADE_CHECK_RTL = $(shell python3 -c "import json; print(' '.join(json.load(open('$(GRADE_CHECK_DESIGNS)/lph.json'))['files']))")

# Files that the checks read and must never remake
# As with the ECO's checks, the sub-make sees BUILD at the grade, and every file below is taken as it stands,
# so a missing one fails its check. Build the grade first (grade-layout, grade-views, grade-array-gds).
# The layout netlist is always the final stage's, because the latest stage found on disk could be one that
# is still being built, and its stage rule would then run here.
GRADE_CHECKED_FILES := $(GRADE_CHECK_BUILD)/synth/lph.v $(GRADE_CHECK_BUILD)/final/lph.odb \
  $(GRADE_CHECK_BUILD)/$(GRADE_CHECK_FLOORPLAN_STAGE)/lph.odb $(GRADE_CHECK_CHAINS) \
  $(GRADE_CHECK_BUILD)/views/lph.lef $(foreach corner,$(VIEW_CORNERS),$(GRADE_CHECK_BUILD)/views/lph_$(corner).lib) \
  $(GRADE_CHECK_ARRAY_GDS) $(ARRAY_BUILD)/final/$(ARRAY).def

# Limits of the grade
# The outline was frozen for release 1.x's netlist, so the grade's starting utilization is reported as a
# figure, and the lane band's packing is held to the placement's own density instead. The SRAM lead window
# of 0.2 to 0.4 ns holds at slow after derate, where the read needs it, and at typical and fast the lead only
# has to be positive, since buffer delay there is about half as long.
GRADE_CHECK_LIMITS := CHECK_SETTINGS=$(GRADE_FLOW)/settings.tcl \
  CHECK_UTILIZATION=figure CHECK_LANE_DENSITY=place_density \
  CHECK_SRAM_LEAD="0.2 0.4" CHECK_SRAM_LEAD_CORNERS=slow CHECK_SRAM_LEAD_DERATED=1 \
  FLAT_SDC=$(GRADE_ARRAY_SDC)

# The array keeps release 1.0's layout and netlist, so only its block views, GDS and constraints change.
# The four-state tests are release 1.1's, whose register map the grade keeps.
GRADE_CHECK_SETTINGS = BUILD=$(GRADE_CHECK_BUILD) RTL="$(GRADE_CHECK_RTL)" EQUIV_LAYOUT=final \
  CHECK_FLOORPLAN_STAGE=$(GRADE_CHECK_FLOORPLAN_STAGE) CHECK_FLOORPLAN_DEF=$(GRADE_CHECK_FLOORPLAN_DEF) \
  CHECK_CLOCK_LOGS=$(GRADE_CHECKS) \
  EQUIV=$(GRADE_CHECKS)/equiv SCAN=$(GRADE_CHECKS)/scan SCAN_ARRAY=$(GRADE_CHECKS)/scan_array \
  SCAN_CHAINS=$(GRADE_CHECK_CHAINS) SCAN_ARRAY_RTL=$(GRADE_CHECK_ARRAY_RTL) \
  TM2_GDS=$(GRADE_CHECK_ARRAY_GDS) TM2_REPORT=$(GRADE_CHECKS)/tm2_spacing.lyrdb \
  FLAT_BUILD=$(GRADE_CHECKS)/flat FLAT_THREADS=4 LPH_VIEWS=$(GRADE_CHECK_BUILD)/views \
  XPROP_BUILD=$(GRADE_CHECKS)/xprop DESIGN_DESCRIPTIONS=$(GRADE_CHECK_DESIGNS) XPROP_TESTS=$(ECO_SRC)/tests/xprop \
  $(GRADE_CHECK_LIMITS)

.PHONY: grade-checks

grade-checks:
	@mkdir -p $(GRADE_CHECKS)
	$(MAKE) -k $(addprefix -o ,$(GRADE_CHECKED_FILES)) $(GRADE_CHECK_SETTINGS) $(GRADE_CHECK_TARGETS)

# Power at the fast corner, from the routed grade and the whole run's workload window
.PHONY: grade-power-fast

grade-power-fast: $(GRADE)/final/lph.def $(GRADE)/final/lph.gds
	signoff run signoff/lph_120_power_fast.toml -D grade=$(GRADE) --only power -j 4 --out build/signoff/lph_120.power_fast

# Release 1.1: the project's own checks on the ECO build

ECO_CHECKS := $(ECO)/checks

ECO_CHECK_TARGETS ?= check_floorplan check_clock scan-flush scan-flush-array equiv check_tm2 flat_timing check_liberty xprop

# Files that the checks read and must never remake
# With BUILD at the ECO, the release's stage rules name the ECO's files as well, and make warns that the
# ECO's rules override them. Neither runs here: each file below is taken as it stands, and a missing one
# fails its check. The checks' own stamps still hash what they read, so a rebuilt ECO layout reruns them.
# Build the ECO first (eco-gds, eco-views, eco-chains, eco-array-gds).
ECO_CHECKED_FILES := $(ECO)/synth/lph.v $(ECO)/final/lph.odb $(ECO)/final/scan_chains.rpt \
  $(ECO)/views/lph.lef $(foreach corner,$(VIEW_CORNERS),$(ECO)/views/lph_$(corner).lib) \
  $(ECO_ARRAY)/lph_array.gds $(ARRAY_BUILD)/final/$(ARRAY).def

# The ECO has no floorplan stage of its own, so the starting utilization is the release floorplan's.
ECO_CHECK_SETTINGS := BUILD=$(ECO) \
  CHECK_FLOORPLAN_STAGE=final CHECK_FLOORPLAN_DEF=$(BUILD)/floorplan/$(DESIGN).def \
  CHECK_CLOCK_LOGS=$(ECO_CHECKS) \
  EQUIV=$(ECO)/equiv SCAN=$(ECO)/scan SCAN_ARRAY=$(ECO)/scan_array \
  SCAN_CHAINS=$(ECO)/final/scan_chains.rpt SCAN_ARRAY_RTL=$(ECO_SRC)/rtl/$(ARRAY).sv \
  TM2_GDS=$(ECO_ARRAY)/lph_array.gds TM2_REPORT=$(ECO_CHECKS)/tm2_spacing.lyrdb \
  FLAT_BUILD=$(ECO_CHECKS)/flat \
  XPROP_BUILD=$(ECO_CHECKS)/xprop DESIGN_DESCRIPTIONS=$(ECO) XPROP_TESTS=$(ECO_SRC)/tests/xprop

.PHONY: eco-checks

eco-checks:
	@mkdir -p $(ECO_CHECKS)
	$(MAKE) -k $(addprefix -o ,$(ECO_CHECKED_FILES)) $(ECO_CHECK_SETTINGS) RTL="$(ECO_RTL)" $(ECO_CHECK_TARGETS)

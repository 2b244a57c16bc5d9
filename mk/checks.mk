# Flat timing of the array and the block's Liberty views against its layout

FLAT_BUILD := build/flat
FLAT_SDC := constraints/lph_array_func.sdc
FLAT_ARRAY_BUILD ?= build/lph_array
FLAT_INPUTS := $(FLAT_BUILD)/lph_array.v $(BUILD)/final/lph.odb $(FLAT_SDC)
LIBERTY_VIEWS := $(foreach corner,slow typ fast,$(BUILD)/views/lph_$(corner).lib)

# Router threads of these runs alone, kept from the prerequisites so that no stage hash changes
FLAT_THREADS := $(THREADS)
ifeq ($(filter $(FLAT_THREADS),1 2 3 4 5 6 7 8 9 10 11 12 13 14 15 16),)
$(error FLAT_THREADS must be a count of 1 to 16, not '$(FLAT_THREADS)')
endif

.PHONY: flat_timing check_liberty

# Both scripts take the block's layout and views from BUILD_DIR, read the array's constraints from FLAT_SDC
# and write where FLAT_OUT names.
flat_timing check_liberty: export FLAT_OUT = $(FLAT_BUILD)
flat_timing check_liberty: export FLAT_SDC := $(FLAT_SDC)
flat_timing check_liberty: export FLAT_ARRAY := $(FLAT_ARRAY_BUILD)/final
flat_timing check_liberty $(FLAT_BUILD)/lph_array.v: private THREADS := $(FLAT_THREADS)

# Netlist of the routed array with its antenna diodes, which its parasitics name
$(FLAT_BUILD)/lph_array.v: $(FLAT_ARRAY_BUILD)/final/lph_array.def flow/lph_array/write_views.tcl
	@mkdir -p $(@D)
	BUILD_DIR=$(FLAT_ARRAY_BUILD) LPH_VIEWS=$(LPH_VIEWS) ARRAY_VIEWS_DIR=$(@D) \
	  $(call layout,flow/lph_array/write_views.tcl,$(@D)/write_views.log)

# Slow and fast corners in a run each, flat and on the blocks' views, then the verdict over both
flat_timing: $(FLAT_INPUTS) $(LIBERTY_VIEWS) scripts/flat_timing.tcl
	@status=0; for corner in slow fast; do \
	  FLAT_CORNER=$$corner $(call layout,scripts/flat_timing.tcl,$(FLAT_BUILD)/flat_$$corner.log) \
	    || { echo "flat timing at $$corner failed, see $(FLAT_BUILD)/flat_$$corner.log"; status=1; }; \
	  FLAT_CORNER=$$corner FLAT_VIEW=views $(call layout,scripts/flat_timing.tcl,$(FLAT_BUILD)/flat_$${corner}_views.log) \
	    || { echo "port timing on the views at $$corner failed, see $(FLAT_BUILD)/flat_$${corner}_views.log"; status=1; }; \
	done; \
	FLAT_CORNER=verdict $(call layout,scripts/flat_timing.tcl,$(FLAT_BUILD)/flat_verdict.log) || status=1; \
	test -s $(FLAT_BUILD)/flat_verdict.rpt || echo "no verdict, see $(FLAT_BUILD)/flat_verdict.log"; \
	cat $(FLAT_BUILD)/flat_verdict.rpt; exit $$status

# Model and layout side in a run each, at every corner, then the verdict
check_liberty: $(FLAT_INPUTS) $(LIBERTY_VIEWS) scripts/compare_liberty.tcl
	@status=0; for corner in slow typ fast; do \
	  for view in model layout; do \
	    LIBERTY_CORNER=$$corner LIBERTY_VIEW=$$view \
	      $(call layout,scripts/compare_liberty.tcl,$(FLAT_BUILD)/liberty_$${corner}_$$view.log) \
	      || { echo "Liberty check at $$corner ($$view) failed, see $(FLAT_BUILD)/liberty_$${corner}_$$view.log"; status=1; }; \
	  done; \
	  cat $(FLAT_BUILD)/liberty_$$corner.rpt; echo; \
	done; \
	LIBERTY_CORNER=verdict $(call layout,scripts/compare_liberty.tcl,$(FLAT_BUILD)/liberty_verdict.log) || status=1; \
	test -s $(FLAT_BUILD)/liberty_verdict.rpt || echo "no verdict, see $(FLAT_BUILD)/liberty_verdict.log"; \
	cat $(FLAT_BUILD)/liberty_verdict.rpt; exit $$status

# DRC of the block's layout with the kit's extra rules, on a copy of the layout
.PHONY: drc-extra

drc-extra: build/lph/final/lph.gds build/lph/final/lph.def
	mkdir -p build/drc_extra
	cp build/lph/final/lph.gds build/lph/final/lph.def build/drc_extra/
	sha256sum build/drc_extra/lph.gds
	signoff run signoff/lph_extra_rules.toml --only drc -j 1 --out build/signoff/lph.extra_drc

# Crosstalk check of every release's routed block and of the array's own nets with each release's block
#
# scripts/check_crosstalk.tcl lists every net that drives an asynchronous reset, scan enable or test-mode
# pin with the router's crosstalk estimate, and fails when one is flagged or has no figure; clock nets are
# listed apart. Each level writes build/crosstalk/LEVEL.rpt, failed or not. crosstalk-LEVEL then gives the
# level's verdict against the open items in signoff/crosstalk.open: PASS, OPEN when every fault is listed
# there with its reason, or FAIL; make crosstalk gives the verdict of every level.

CROSSTALK := build/crosstalk
CROSSTALK_CELL_SLOW := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
CROSSTALK_SRAM_SLOW := $(PLATFORM_DIR)/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_slow_1p08V_125C.lib

# $(call crosstalk_block,LEVEL,BUILD,SDC)
define crosstalk_block
$(CROSSTALK)/$(1).rpt: $(2)/final/lph.odb $(2)/final/lph.spef $(3) scripts/check_crosstalk.tcl $(CROSSTALK_ESTIMATE)
	@mkdir -p $(CROSSTALK)
	rm -f $$@ $(CROSSTALK)/$(1).log
	CHECK_ODB=$(2)/final/lph.odb CHECK_SPEF=$(2)/final/lph.spef CHECK_SDC=$(3) CHECK_LEVEL=block \
	  CHECK_LIBS="$(CROSSTALK_CELL_SLOW) $(CROSSTALK_SRAM_SLOW)" CHECK_REPORT=$$@.new CHECK_LOG=$(CROSSTALK)/$(1).log \
	  $$(call layout,scripts/check_crosstalk.tcl,$(CROSSTALK)/$(1).log) || true
	@test -s $$@.new || { tail -3 $(CROSSTALK)/$(1).log; echo "no crosstalk report for $(1)"; exit 1; }
	mv $$@.new $$@
endef

# $(call crosstalk_array,LEVEL,BLOCK VIEWS,SDC,ARRAY FINAL FOLDER)
define crosstalk_array
$(CROSSTALK)/$(1).rpt: $(4)/$(ARRAY).def $(2)/lph_slow.lib $(3) scripts/check_crosstalk.tcl $(CROSSTALK_ESTIMATE)
	@mkdir -p $(CROSSTALK)
	rm -f $$@ $(CROSSTALK)/$(1).log
	CHECK_ODB=$(4)/$(ARRAY).odb CHECK_SPEF=$(4)/$(ARRAY).spef CHECK_SDC=$(3) \
	  CHECK_LEVEL=array CHECK_LIBS="$(CROSSTALK_CELL_SLOW) $(2)/lph_slow.lib" CHECK_REPORT=$$@.new \
	  CHECK_LOG=$(CROSSTALK)/$(1).log \
	  $$(call layout,scripts/check_crosstalk.tcl,$(CROSSTALK)/$(1).log) || true
	@test -s $$@.new || { tail -3 $(CROSSTALK)/$(1).log; echo "no crosstalk report for $(1)"; exit 1; }
	mv $$@.new $$@
endef

$(eval $(call crosstalk_block,lph,$(BUILD),constraints/lph_func.sdc))
$(eval $(call crosstalk_block,lph_eco1,$(ECO),constraints/lph_func.sdc))
$(eval $(call crosstalk_block,lph_120,$(GRADE),$(GRADE_SDC)))
$(eval $(call crosstalk_block,lph_120_eco1,$(GRADE_ECO),$(GRADE_SDC)))
$(eval $(call crosstalk_array,lph_array,$(BUILD)/views,constraints/lph_array_func.sdc,$(ARRAY_BUILD)/final))
$(eval $(call crosstalk_array,lph_array_eco1,$(ECO)/views,constraints/lph_array_func.sdc,$(ARRAY_BUILD)/final))
$(eval $(call crosstalk_array,lph_array_120,$(GRADE)/views,$(GRADE_ARRAY_SDC),$(ARRAY_BUILD)/final))
$(eval $(call crosstalk_array,lph_array_120_eco1,$(GRADE_ECO)/views,$(GRADE_ARRAY_SDC),$(GRADE_ECO_ARRAY)/final))

CROSSTALK_LEVELS := lph lph_array lph_eco1 lph_array_eco1 lph_120 lph_array_120 lph_120_eco1 lph_array_120_eco1

.PHONY: crosstalk $(addprefix crosstalk-,$(CROSSTALK_LEVELS))

CROSSTALK_OPEN := signoff/crosstalk.open

$(addprefix crosstalk-,$(CROSSTALK_LEVELS)): crosstalk-%: $(CROSSTALK)/%.rpt $(CROSSTALK_OPEN) scripts/crosstalk_verdict.py
	@grep -E '^(threshold|judged|clock nets|tied)' $<
	@python3 scripts/crosstalk_verdict.py $* $< $(CROSSTALK_OPEN)

crosstalk:
	@status=0; for level in $(CROSSTALK_LEVELS); do \
	  $(MAKE) --no-print-directory crosstalk-$$level || status=1; \
	done; exit $$status

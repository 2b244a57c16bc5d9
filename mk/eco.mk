# Release 1.1: functional ECO on the routed release 1.0 database
#
# The 1.0 sources stand as they are. The patches in eco/ are applied to a copy under build/, whose RTL is
# synthesized with the 1.0 script and constraints, and the ECO stage carries the changed registers' logic
# into a copy of the routed 1.0 database.

ECO_NAME := lph_eco1
ECO := build/$(ECO_NAME)
ECO_SRC := $(ECO)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_COPY := rtl regs model tb tests designs scripts doc constraints
ECO_RTL = $(addprefix $(ECO_SRC)/,$(shell python3 -c "import json; print(' '.join(json.load(open('$(ECO_SRC)/designs/lph.json'))['files']))"))

.PHONY: eco-src eco-synth eco-layout eco-gds eco-views eco-check_clock eco-signoff

# Patched copy of the sources
eco-src: $(ECO_SRC)/done

# The copy is redone only when what the patches touch or the generators read changes, and is built
# beside the old one and then swapped in, so that a run reading the old copy never finds it half made.
ECO_SOURCES := rtl regs model tb tests designs scripts/regmap.py doc/specification.rst

$(ECO)/src.sha: FORCE
	$(call stamp,$(ECO_PATCHES) scripts/eco_design.py $(shell git ls-files $(ECO_SOURCES) 2>/dev/null || find $(ECO_SOURCES) -type f | sort))

$(ECO_SRC)/done: $(ECO)/src.sha
	rm -rf $(ECO_SRC).new
	mkdir -p $(ECO_SRC).new
	cp -r $(ECO_COPY) $(ECO_SRC).new/
	for patch in $(ECO_PATCHES); do patch -s -d $(ECO_SRC).new -p1 < $$patch || exit 1; done
	cd $(ECO_SRC).new && python3 scripts/regmap.py && python3 model/make_cases.py > /dev/null
	rm -rf $(ECO_SRC) && mv $(ECO_SRC).new $(ECO_SRC)
	python3 scripts/eco_design.py $(ECO_SRC)/designs/lph.json $(ECO_SRC) > $(ECO)/lph.json
	python3 scripts/eco_design.py $(ECO_SRC)/designs/lph_array.json $(ECO_SRC) > $(ECO)/lph_array.json
	touch $@

# Synthesis of the patched RTL with the release's script and constraints
eco-synth: $(ECO)/synth/lph.v

$(ECO)/synth/inputs.sha: FORCE $(ECO_SRC)/done
	$(call stamp,$(ECO_RTL) $(SDC_FUNC) tools/synth.tcl tools/tools.mk,$(SYNTH_VERSION) $(THREADS))

$(ECO)/synth/lph.v: $(ECO)/synth/inputs.sha
	SYNTH_TOP=lph SYNTH_RTL="$(ECO_RTL)" SYNTH_SDC=$(SDC_FUNC) SYNTH_OUT=$(@D) \
	  SYNTH_RESETS="rst_n cfg_rst_n" SYNTH_KEEP=lph_lane $(call synthesize,$(@D)/synth.log)

# Patch: the changed registers' new cones in terms of the release's cells
ECO_LIBERTY := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(PLATFORM_DIR)/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_slow_1p08V_125C.lib

# Proofs run side by side; the patch does not depend on their number.
ECO_PROOF_JOBS := 12

eco-patch: $(ECO)/patch.tcl

$(ECO)/patch/inputs.sha: FORCE $(ECO)/synth/lph.v $(BUILD)/final/$(DESIGN).odb
	$(call stamp,$(ECO)/synth/lph.v $(BUILD)/final/$(DESIGN).v scripts/eco_patch.py $(ECO_LIBERTY))

$(ECO)/patch.tcl: $(ECO)/patch/inputs.sha
	rm -rf $(ECO)/patch/points $(ECO)/patch/nets
	python3 scripts/eco_patch.py --old $(BUILD)/final/$(DESIGN).v --new $(ECO)/synth/lph.v --liberty $(ECO_LIBERTY) \
	  --work $(ECO)/patch --out $(ECO)/patch.json --jobs $(ECO_PROOF_JOBS) --inserted-outputs scan_out > $(ECO)/patch.log 2>&1 \
	  || { tail -5 $(ECO)/patch.log; exit 1; }
	@head -4 $(ECO)/patch.log

# ECO stage on the routed release database, then the release's own finish, GDS and view scripts
eco-layout: $(ECO)/eco/lph.odb

$(ECO)/eco/inputs.sha: FORCE $(ECO)/patch.tcl $(BUILD)/final/$(DESIGN).odb
	$(call stamp,$(ECO)/patch.tcl $(BUILD)/final/inputs.sha $(FLOW)/settings.tcl flow/$(ECO_NAME)/eco.tcl,$(PNR_VERSION) $(THREADS))

$(ECO)/eco/lph.odb: $(ECO)/eco/inputs.sha
	@mkdir -p $(@D)
	ECO_START=$(BUILD)/final/$(DESIGN).odb ECO_PATCH=$(ECO)/patch.tcl BUILD_DIR=$(ECO) \
	  $(call layout,flow/$(ECO_NAME)/eco.tcl,$(@D)/eco.log)

$(ECO)/final/inputs.sha: FORCE $(ECO)/eco/lph.odb
	$(call stamp,$(ECO)/eco/inputs.sha $(FLOW)/settings.tcl $(FLOW)/finish.tcl,$(PNR_VERSION))

$(ECO)/final/lph.odb: $(ECO)/final/inputs.sha
	BUILD_DIR=$(ECO) $(call layout,$(FLOW)/finish.tcl,$(@D)/finish.log)

eco-gds: $(ECO)/final/lph.gds

# The release's GDS script writes final/lph.gds, which is kept as lph_unfilled.gds. The fill step then
# writes final/lph.gds with the filler layers added, so every later step reads the filled layout.
$(ECO)/final/lph_unfilled.gds: $(ECO)/final/lph.odb $(FLOW)/gds.py
	BUILD_DIR=$(ECO) $(KLAYOUT_PYTHON) $(FLOW)/gds.py > $(@D)/gds.log 2>&1 || { tail -5 $(@D)/gds.log; exit 1; }
	mv $(@D)/lph.gds $@
	@tail -1 $(@D)/gds.log

$(ECO)/final/fill.sha: FORCE $(ECO)/final/lph_unfilled.gds
	$(call stamp,$(ECO)/final/lph_unfilled.gds flow/$(ECO_NAME)/fill.py)

$(ECO)/final/lph.gds: $(ECO)/final/fill.sha
	$(KLAYOUT_PYTHON) flow/$(ECO_NAME)/fill.py $(ECO)/final/lph_unfilled.gds $@.new > $(@D)/fill.log 2>&1 \
	  || { tail -5 $(@D)/fill.log; exit 1; }
	mv $@.new $@
	@grep -E 'in all|^wrote' $(@D)/fill.log

eco-views: $(ECO)/views/lph.lef $(foreach corner,$(VIEW_CORNERS),$(ECO)/views/lph_$(corner).lib)

$(ECO)/views/lph.lef: $(ECO)/final/lph.odb $(FLOW)/views.tcl
	@mkdir -p $(@D)
	BUILD_DIR=$(ECO) VIEW_CORNER=abstract $(call layout,$(FLOW)/views.tcl,$(@D)/abstract.log)

$(ECO)/views/lph_%.lib: $(ECO)/final/lph.odb $(FLOW)/views.tcl $(SDC_FUNC)
	@mkdir -p $(@D)
	BUILD_DIR=$(ECO) VIEW_CORNER=$* $(call layout,$(FLOW)/views.tcl,$(@D)/$*.log)

# Picture of the ECO'd block with the ECO's cells marked in red
runs/$(ECO_NAME).png: $(ECO)/final/lph.gds $(ECO)/eco/lph.odb flow/$(ECO_NAME)/image.py
	$(PYTHON_EXE) flow/$(ECO_NAME)/image.py $< $(ECO)/eco/eco.rpt $(ECO)/final/lph.png > $(ECO)/final/image.log 2>&1 \
	  || { cat $(ECO)/final/image.log; exit 1; }
	convert $(ECO)/final/lph.png -colors 8 -define png:exclude-chunks=date,time $@

eco-check_clock: $(ECO)/final/lph.odb
	@status=0; for corner in slow typ fast; do \
	  BUILD_DIR=$(ECO) CHECK_CORNER=$$corner openroad -no_init -no_splash -exit scripts/check_clock_tree.tcl \
	    > $(ECO)/final/check_clock_$$corner.log 2>&1 || status=1; \
	  grep -E '^(PASS|FAIL|clock tree check)|registers, arrival|^Error' $(ECO)/final/check_clock_$$corner.log; \
	done; exit $$status

# Scan chains as the ECO left them, in the placement stage's report format
eco-chains: $(ECO)/final/scan_chains.rpt

$(ECO)/final/scan_chains.rpt: $(ECO)/final/lph.odb scripts/scan_chains.tcl
	CHAINS_ODB=$< CHAINS_REPORT=$@.new BUILD_DIR=$(ECO) \
	  $(call layout,scripts/scan_chains.tcl,$(@D)/scan_chains.log) || { rm -f $@.new; exit 1; }
	mv $@.new $@

# The array keeps its release layout and netlist, and its GDS takes the ECO'd block's.
ECO_ARRAY := build/lph_array_eco1

eco-array-gds: $(ECO_ARRAY)/lph_array.gds $(ECO_ARRAY)/lph_array.def

# The sign-off compares the array's layout with the release's, so it reads a copy of the release DEF.
$(ECO_ARRAY)/lph_array.def: $(ARRAY_BUILD)/final/$(ARRAY).def
	@mkdir -p $(@D)
	cp $< $@

$(ECO_ARRAY)/lph_array.gds: $(ARRAY_BUILD)/final/$(ARRAY).def $(ECO)/final/lph.gds $(ECO)/views/lph.lef $(ARRAY_FLOW)/gds.py
	@mkdir -p $(@D)
	LPH_VIEWS=$(ECO)/views $(PYTHON_EXE) $(ARRAY_FLOW)/gds.py $< $(ECO)/final/lph.gds $@ > $(@D)/gds.log 2>&1 \
	  || { cat $(@D)/gds.log; exit 1; }

.PHONY: eco-chains eco-array-gds

# Wrap of OVERFLOW_LINES
# The count wraps after 65,536 overflowing lines of at least 1,024 cycles each, about 69 million cycles,
# which is far past the bench's budget, so the run stands on its own (about 32 minutes on one core).
ECO_WRAP := $(ECO)/wrap
ECO_WRAP_MODELS := $(KIT_VERILOG)/sg13g2_sram/verilog/RM_IHPSG13_1P_1024x64_c2_bm_bist.v \
  $(KIT_VERILOG)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v tests/lanes/cell_stubs.sv

eco-wrap: $(ECO_WRAP)/passed

$(ECO_WRAP)/inputs.sha: FORCE $(ECO_SRC)/done
	$(call stamp,$(ECO_WRAP_MODELS) $(ECO_RTL) $(ECO_SRC)/tb/lph_reset_tb.sv $(ECO_SRC)/tb/lph_reset_tests.svh tools/equiv.mk,$(SIM_VERSION))

$(ECO_WRAP)/passed: $(ECO_WRAP)/inputs.sha
	rm -rf $(ECO_WRAP)/obj && mkdir -p $(ECO_WRAP)/obj
	$(call bench_binary,lph_reset_tb,$(ECO_WRAP_MODELS) $(ECO_RTL) $(ECO_SRC)/tb/lph_reset_tb.sv,$(ECO_SRC)/tb,$(ECO_WRAP)/obj) \
	  || { tail -n 20 $(ECO_WRAP)/obj/build.log; exit 1; }
	$(ECO_WRAP)/obj/Vlph_reset_tb +test=overflow_wrap > $(ECO_WRAP)/run.log 2>&1 || { tail -n 5 $(ECO_WRAP)/run.log; exit 1; }
	! grep -q 'BENCH FAIL' $(ECO_WRAP)/run.log || { grep -m 5 'BENCH FAIL' $(ECO_WRAP)/run.log; exit 1; }
	grep -q '^BENCH PASS' $(ECO_WRAP)/run.log || { tail -n 5 $(ECO_WRAP)/run.log; exit 1; }
	head -n 2 $(ECO_WRAP)/run.log
	touch $@

.PHONY: eco-wrap

# DRC of the ECO'd block with the kit's extra rules, on a copy of the layout (about 100 minutes on one core)
.PHONY: eco-drc-extra

eco-drc-extra: $(ECO)/final/lph.gds $(ECO)/final/lph.def
	mkdir -p build/drc_extra_eco1
	cp $(ECO)/final/lph.gds $(ECO)/final/lph.def build/drc_extra_eco1/
	sha256sum build/drc_extra_eco1/lph.gds
	signoff run signoff/lph_eco1_extra_rules.toml --only drc -j 1 --out build/signoff/lph_eco1.extra_drc

# Hand-off package of release 1.1: the release rules on the ECO's layout, views and sign-off run, with the
# patches and the ECO stage among the sources that the manifest ties to the commit
.PHONY: eco-handoff eco-handoff-check

ECO_HANDOFF_SETTINGS = HANDOFF_LAYOUT=$(ECO)/final HANDOFF_VIEWS=$(ECO)/views \
  HANDOFF_SIGNOFF=build/signoff/$(ECO_NAME) HANDOFF_EQUIV=$(ECO)/equiv/final HANDOFF=build/handoff/$(ECO_NAME) \
  HANDOFF_SOURCES="$(HANDOFF_SOURCES) $(ECO_PATCHES) flow/$(ECO_NAME)/eco.tcl scripts/eco_patch.py"

eco-handoff eco-handoff-check: eco-%:
	$(MAKE) $(addprefix -o ,$(ECO)/final/lph.odb $(ECO)/final/lph.gds $(ECO)/views/lph.lef $(foreach corner,$(VIEW_CORNERS),$(ECO)/views/lph_$(corner).lib) $(ECO)/equiv/final/passed) \
	  $(ECO_HANDOFF_SETTINGS) $*

# The kit's density rules on the ECO'd block, which the whole run leaves out (signoff/pending)
.PHONY: eco-density

eco-density: $(ECO)/final/lph.gds $(ECO)/final/lph.def
	signoff run signoff/lph_eco1_density.toml --only drc -j 4 --out build/signoff/lph_eco1.density

# The array's layout is the release's own: its DEF must equal the release DEF byte for byte.
.PHONY: eco-array-def

eco-array-def: $(ECO_ARRAY)/lph_array.def
	cmp $(ECO_ARRAY)/lph_array.def $(ARRAY_BUILD)/final/$(ARRAY).def
	@echo "$(ECO_ARRAY)/lph_array.def is the release 1.0 array layout"

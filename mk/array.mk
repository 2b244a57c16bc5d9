# Array top: three lph macros abutted west to east, and the four-state reset check of both levels

include tools/array.mk

# The including Makefile keeps its own default goal wherever this file is included.
array_saved_goal := $(.DEFAULT_GOAL)

# $(call design_files,NAME): RTL files in order, from the design description
DESIGN_DESCRIPTIONS ?= designs
design_files = $(shell python3 -c "import json; print(' '.join(json.load(open('$(DESIGN_DESCRIPTIONS)/$(1).json'))['files']))")

ARRAY := lph_array
ARRAY_BUILD := build/$(ARRAY)
ARRAY_FLOW := flow/$(ARRAY)
ARRAY_THREADS := 4
ARRAY_SDC_FUNC := constraints/$(ARRAY)_func.sdc
ARRAY_SDC_SHIFT := constraints/$(ARRAY)_shift.sdc
ARRAY_RTL := rtl/$(ARRAY).sv

PYTHON_EXE ?= python3

# Views and layout of the hardened block
LPH_VIEWS ?= build/lph/views
LPH_GDS ?= build/lph/final/lph.gds
LPH_LEF := $(LPH_VIEWS)/lph.lef
LPH_LIBS := $(LPH_VIEWS)/lph_slow.lib $(LPH_VIEWS)/lph_fast.lib

# Every layout stage of the array reads these
array_env = BUILD_DIR=$(ARRAY_BUILD) LPH_VIEWS=$(LPH_VIEWS)

.PHONY: array array-synth array-early array-floorplan array-pdn array-place array-cts array-route array-final \
  array-gds array-picture check_tm2 xprop

array: array-gds array-picture

# Synthesis against the block's timing view
# The block enters as a library cell, so the netlist names it without parameters, as layout and timing
# tools need.
array-synth: $(ARRAY_BUILD)/synth/$(ARRAY).v

$(ARRAY_BUILD)/synth/inputs.sha: FORCE $(LPH_LEF) $(LPH_LIBS)
	$(call stamp,$(ARRAY_RTL) $(ARRAY_SDC_FUNC) $(LPH_VIEWS)/lph_slow.lib tools/array.mk,$(SYNTH_VERSION) $(ARRAY_THREADS))

$(ARRAY_BUILD)/synth/$(ARRAY).v: $(ARRAY_BUILD)/synth/inputs.sha
	$(call array_synthesize,$(ARRAY),$(LPH_VIEWS)/lph_slow.lib,$(ARRAY_SDC_FUNC),$@,$(@D)/synth.log,$(ARRAY_RTL))

# Constraints of both modes before layout
array-early: $(ARRAY_BUILD)/synth/$(ARRAY).v $(ARRAY_SDC_FUNC) $(ARRAY_SDC_SHIFT)
	signoff run signoff/$(ARRAY).toml --early $<

# Floorplan, blocks and pins
array-floorplan: $(ARRAY_BUILD)/floorplan/$(ARRAY).odb

$(ARRAY_BUILD)/floorplan/inputs.sha: FORCE $(ARRAY_BUILD)/synth/$(ARRAY).v
	$(call stamp,$(ARRAY_BUILD)/synth/inputs.sha $(LPH_LEF) $(ARRAY_SDC_FUNC) $(ARRAY_FLOW)/settings.tcl $(ARRAY_FLOW)/floorplan.tcl,$(PNR_VERSION))

$(ARRAY_BUILD)/floorplan/$(ARRAY).odb: $(ARRAY_BUILD)/floorplan/inputs.sha
	$(array_env) $(call array_layout,$(ARRAY_FLOW)/floorplan.tcl,$(@D)/floorplan.log)

# Power grid
array-pdn: $(ARRAY_BUILD)/pdn/$(ARRAY).odb

$(ARRAY_BUILD)/pdn/inputs.sha: FORCE $(ARRAY_BUILD)/floorplan/$(ARRAY).odb
	$(call stamp,$(ARRAY_BUILD)/floorplan/inputs.sha $(ARRAY_FLOW)/settings.tcl $(ARRAY_FLOW)/pdn.tcl,$(PNR_VERSION))

$(ARRAY_BUILD)/pdn/$(ARRAY).odb: $(ARRAY_BUILD)/pdn/inputs.sha
	$(array_env) $(call array_layout,$(ARRAY_FLOW)/pdn.tcl,$(@D)/pdn.log)

# Port buffers and placement
array-place: $(ARRAY_BUILD)/place/$(ARRAY).odb

$(ARRAY_BUILD)/place/inputs.sha: FORCE $(ARRAY_BUILD)/pdn/$(ARRAY).odb
	$(call stamp,$(ARRAY_BUILD)/pdn/inputs.sha $(LPH_LIBS) $(ARRAY_SDC_FUNC) $(ARRAY_FLOW)/settings.tcl $(ARRAY_FLOW)/place.tcl,$(PNR_VERSION) $(ARRAY_THREADS))

$(ARRAY_BUILD)/place/$(ARRAY).odb: $(ARRAY_BUILD)/place/inputs.sha
	$(array_env) $(call array_layout,$(ARRAY_FLOW)/place.tcl,$(@D)/place.log)

# Clock trunks and setup repair
array-cts: $(ARRAY_BUILD)/cts/$(ARRAY).odb

$(ARRAY_BUILD)/cts/inputs.sha: FORCE $(ARRAY_BUILD)/place/$(ARRAY).odb
	$(call stamp,$(ARRAY_BUILD)/place/inputs.sha $(ARRAY_FLOW)/settings.tcl $(ARRAY_FLOW)/cts.tcl,$(PNR_VERSION) $(ARRAY_THREADS))

$(ARRAY_BUILD)/cts/$(ARRAY).odb: $(ARRAY_BUILD)/cts/inputs.sha
	$(array_env) $(call array_layout,$(ARRAY_FLOW)/cts.tcl,$(@D)/cts.log)

# Hold repair, antenna diodes and routing
array-route: $(ARRAY_BUILD)/route/$(ARRAY).odb

$(ARRAY_BUILD)/route/inputs.sha: FORCE $(ARRAY_BUILD)/cts/$(ARRAY).odb
	$(call stamp,$(ARRAY_BUILD)/cts/inputs.sha $(ARRAY_SDC_SHIFT) $(ARRAY_FLOW)/settings.tcl $(ARRAY_FLOW)/route.tcl,$(PNR_VERSION) $(ARRAY_THREADS))

$(ARRAY_BUILD)/route/$(ARRAY).odb: $(ARRAY_BUILD)/route/inputs.sha
	$(array_env) $(call array_layout,$(ARRAY_FLOW)/route.tcl,$(@D)/route.log)

# Fill, final database, netlist and parasitics
array-final: $(ARRAY_BUILD)/final/$(ARRAY).def

$(ARRAY_BUILD)/final/inputs.sha: FORCE $(ARRAY_BUILD)/route/$(ARRAY).odb
	$(call stamp,$(ARRAY_BUILD)/route/inputs.sha $(ARRAY_SDC_SHIFT) $(ARRAY_FLOW)/settings.tcl $(ARRAY_FLOW)/finish.tcl,$(PNR_VERSION))

$(ARRAY_BUILD)/final/$(ARRAY).def: $(ARRAY_BUILD)/final/inputs.sha
	$(array_env) $(call array_layout,$(ARRAY_FLOW)/finish.tcl,$(@D)/finish.log)

# GDS, with the cells' and the block's layouts merged in by KLayout
array-gds: $(ARRAY_BUILD)/final/$(ARRAY).gds

$(ARRAY_BUILD)/final/$(ARRAY).gds: $(ARRAY_BUILD)/final/$(ARRAY).def $(LPH_GDS) $(ARRAY_FLOW)/gds.py
	LPH_VIEWS=$(LPH_VIEWS) $(PYTHON_EXE) $(ARRAY_FLOW)/gds.py $< $(LPH_GDS) $@ > $(@D)/gds.log 2>&1 \
	  || { cat $(@D)/gds.log; exit 1; }

# Picture of the routed array, drawn from the GDS because the block is only an outline in the DEF
array-picture: runs/$(ARRAY).png

runs/$(ARRAY).png: $(ARRAY_BUILD)/final/$(ARRAY).gds $(ARRAY_FLOW)/image.py
	$(PYTHON_EXE) $(ARRAY_FLOW)/image.py $< $(ARRAY_BUILD)/final/$(ARRAY).png > $(ARRAY_BUILD)/final/image.log 2>&1
	convert $(ARRAY_BUILD)/final/$(ARRAY).png -colors 8 -define png:exclude-chunks=date,time $@

# TopMetal2 wide-line spacing on the array's GDS
TM2_GDS ?= $(ARRAY_BUILD)/final/$(ARRAY).gds
TM2_REPORT ?= $(ARRAY_BUILD)/final/tm2_spacing.lyrdb

check_tm2: $(TM2_GDS)
	$(PYTHON_EXE) scripts/check_tm2_spacing.py $< --report $(TM2_REPORT)

# Four-state reset check
# The kit's functional SRAM model and its cell models stand in for the macros and the clock gate.
KIT_VERILOG := $(PDK_ROOT)/ihp-sg13g2/libs.ref
XPROP_BUILD ?= build/xprop
XPROP_TESTS ?= tests/xprop
XPROP_MODELS := $(KIT_VERILOG)/sg13g2_sram/verilog/RM_IHPSG13_1P_1024x64_c2_bm_bist.v \
  $(KIT_VERILOG)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(KIT_VERILOG)/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $(KIT_VERILOG)/sg13g2_stdcell/verilog/sg13g2_stdcell.v

xprop: xprop-lph xprop-$(ARRAY)

xprop-%: FORCE
	@mkdir -p $(XPROP_BUILD)
	$(call simulate_four_state,$*_xprop_tb,$(XPROP_BUILD)/$*.log,$(XPROP_MODELS) $(call design_files,$*) $(XPROP_TESTS)/$*_xprop_tb.sv) \
	  || { tail -20 $(XPROP_BUILD)/$*.log; exit 1; }
	@tail -1 $(XPROP_BUILD)/$*.log

.DEFAULT_GOAL := $(array_saved_goal)

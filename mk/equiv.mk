# Equivalence of the netlists with the RTL, and the scan flush of the block and of the array

include tools/equiv.mk

equiv_saved_goal := $(.DEFAULT_GOAL)

EQUIV := build/equiv
SCAN := build/scan
# Each proof takes about a minute while synthesis keeps lph_lane whole. With the lanes flattened into their
# neighbours, 381 product bits were still open after 45 minutes, so a budget overrun points there first.
EQUIV_THREADS := 4
EQUIV_WALL := 1200
EQUIV_LIBS := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(PLATFORM_DIR)/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_slow_1p08V_125C.lib

# Functional mode only. The scan outputs are left out on both sides because the RTL ties them to 0,
# while the stitched netlist drives them from the last flop of each chain.
EQUIV_CLOCKS := clk cfg_clk
EQUIV_CONSTANTS := scan_en=0 test_mode=0
EQUIV_REMOVED_PORTS := scan_out

# The latest layout stage that has a database. Placement is the first one with stitched chains.
LAYOUT_STAGES := final eco route cts place
EQUIV_LAYOUT := $(firstword $(foreach stage,$(LAYOUT_STAGES),$(if $(wildcard $(BUILD)/$(stage)/$(DESIGN).odb),$(stage))) place)

.PHONY: equiv equiv-synth equiv-layout scan-flush scan-flush-array

equiv: equiv-synth equiv-layout

# $(call equiv_run,FOLDER,NETLIST)
# Every input is copied into the job's own folder, so a flow stage that reruns meanwhile cannot change
# what the job reads.
define equiv_run
rm -rf $(1)/run
mkdir -p $(1)/run/in
cp -r $(BUILD)/synth/stages $(1)/run/in/stages
$(call equiv_reference,$(1)/run/in)
python3 scripts/remove_ports.py --top $(DESIGN) $(2) $(1)/run/in/net.v $(EQUIV_REMOVED_PORTS)
$(call equiv_job,$(1)/run)
$(call equiv_prove,$(1)/run)
endef

# Synthesized netlist
equiv-synth: $(EQUIV)/synth/passed

$(EQUIV)/synth/inputs.sha: FORCE $(BUILD)/synth/$(DESIGN).v
	$(call stamp,$(RTL) $(BUILD)/synth/$(DESIGN).v scripts/remove_ports.py tools/equiv.mk mk/equiv.mk,$(EQUIV_VERSION) $(SYNTH_VERSION) $(EQUIV_THREADS) $(EQUIV_WALL))

$(EQUIV)/synth/passed: $(EQUIV)/synth/inputs.sha
	rm -f $@
	$(call equiv_run,$(@D),$(BUILD)/synth/$(DESIGN).v)
	touch $@

# Netlist of the latest layout stage
# The synthesis stages still guide this proof, since placement and routing only buffer, resize, swap in
# scan flops and add the clock trees.
equiv-layout: $(EQUIV)/$(EQUIV_LAYOUT)/passed

$(EQUIV)/$(EQUIV_LAYOUT)/netlist.sha: FORCE $(BUILD)/$(EQUIV_LAYOUT)/$(DESIGN).odb
	$(call stamp,$(BUILD)/$(EQUIV_LAYOUT)/$(DESIGN).odb $(FLOW)/write_netlist.tcl,$(PNR_VERSION))

$(EQUIV)/$(EQUIV_LAYOUT)/$(DESIGN).v: $(EQUIV)/$(EQUIV_LAYOUT)/netlist.sha
	$(call write_layout_netlist,$(EQUIV_LAYOUT),$@,$(@D)/write_netlist.log)

$(EQUIV)/$(EQUIV_LAYOUT)/inputs.sha: FORCE $(EQUIV)/$(EQUIV_LAYOUT)/$(DESIGN).v $(BUILD)/synth/$(DESIGN).v
	$(call stamp,$(RTL) $(EQUIV)/$(EQUIV_LAYOUT)/$(DESIGN).v $(BUILD)/synth/$(DESIGN).v scripts/remove_ports.py tools/equiv.mk mk/equiv.mk,$(EQUIV_VERSION) $(SYNTH_VERSION) $(EQUIV_THREADS) $(EQUIV_WALL))

$(EQUIV)/$(EQUIV_LAYOUT)/passed: $(EQUIV)/$(EQUIV_LAYOUT)/inputs.sha
	rm -f $@
	$(call equiv_run,$(@D),$(EQUIV)/$(EQUIV_LAYOUT)/$(DESIGN).v)
	touch $@

# Scan flush
# test_mode and scan_en high, a random pattern through all nine chains, each checked at scan_out after
# exactly its length from the chain report. A copy with the scan input of one flop cut must then fail on
# that chain alone, which shows that the bench still sees a broken chain.
PDK_ROOT ?= /opt/pdk
SCAN_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SCAN_MODEL_FILES := $(SCAN_MODELS)/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $(SCAN_MODELS)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $(SCAN_MODELS)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(SCAN_MODELS)/sg13g2_sram/verilog/RM_IHPSG13_1P_1024x64_c2_bm_bist.v
SCAN_BENCH := tests/scan/scan_flush_check.sv
SCAN_CHAINS ?= $(BUILD)/place/scan_chains.rpt
SCAN_CUT_CHAIN := 4

scan-flush: $(SCAN)/passed

$(SCAN)/inputs.sha: FORCE $(EQUIV)/$(EQUIV_LAYOUT)/$(DESIGN).v
	$(call stamp,$(EQUIV)/$(EQUIV_LAYOUT)/$(DESIGN).v $(SCAN_CHAINS) $(SCAN_BENCH) tests/scan/scan_flush_tb.sv tests/scan/prepare.py tools/equiv.mk mk/equiv.mk,$(SIM_VERSION) $(SCAN_CUT_CHAIN))

$(SCAN)/passed: $(SCAN)/inputs.sha
	rm -f $@
	mkdir -p $(SCAN)/broken
	python3 tests/scan/prepare.py --report $(SCAN_CHAINS) --netlist $(EQUIV)/$(EQUIV_LAYOUT)/$(DESIGN).v \
	  --args $(SCAN)/chains.args --cut-chain $(SCAN_CUT_CHAIN) --cut-netlist $(SCAN)/broken/$(DESIGN).v
	printf '%s\n' $(SCAN_MODEL_FILES) > $(SCAN)/models.f
	{ cat $(SCAN)/models.f; printf '%s\n' $(EQUIV)/$(EQUIV_LAYOUT)/$(DESIGN).v $(SCAN_BENCH) tests/scan/scan_flush_tb.sv; } > $(SCAN)/flush.f
	{ cat $(SCAN)/models.f; printf '%s\n' $(SCAN)/broken/$(DESIGN).v $(SCAN_BENCH) tests/scan/scan_flush_tb.sv; } > $(SCAN)/broken.f
	$(call scan_simulate,scan_flush_tb,$(SCAN)/flush.f,$(SCAN)/chains.args,$(SCAN)/flush.log) || { tail -n 12 $(SCAN)/flush.log; exit 1; }
	grep '^chain ' $(SCAN)/flush.log
	grep -q '^scan flush: all 9 chains passed' $(SCAN)/flush.log
	! $(call scan_simulate,scan_flush_tb,$(SCAN)/broken.f,$(SCAN)/chains.args,$(SCAN)/broken.log)
	grep -q 'scan flush: 1 of 9 chains failed' $(SCAN)/broken.log
	grep -Eq '^chain $(SCAN_CUT_CHAIN) .* [1-9][0-9]* wrong$$' $(SCAN)/broken.log
	@echo "scan flush: passed, and the copy with chain $(SCAN_CUT_CHAIN) cut failed as it must"
	touch $@

# Scan flush of the array
# The same flush runs at the array's own pins, through its port buffers and hold delay cells into the three
# routed blocks. Each array chain is first traced in the netlist to the block chain that the RTL gives it,
# because two chains of equal length swapped at both ends pass the flush. The broken copy cuts one chain in
# the middle instance alone, so that array chain must fail while the same chain of the outer instances passes.
SCAN_ARRAY := build/scan_array
SCAN_ARRAY_NETLIST := $(ARRAY_BUILD)/final/$(ARRAY).v
SCAN_ARRAY_RTL ?= $(ARRAY_RTL)
SCAN_ARRAY_CUT_CHAIN := 13

scan-flush-array: $(SCAN_ARRAY)/passed

$(SCAN_ARRAY)/inputs.sha: FORCE $(EQUIV)/$(EQUIV_LAYOUT)/$(DESIGN).v $(ARRAY_BUILD)/final/$(ARRAY).def
	$(call stamp,$(EQUIV)/$(EQUIV_LAYOUT)/$(DESIGN).v $(SCAN_ARRAY_NETLIST) $(SCAN_CHAINS) $(SCAN_ARRAY_RTL) $(SCAN_BENCH) tests/scan/scan_flush_array_tb.sv tests/scan/prepare.py tests/scan/prepare_array.py tools/equiv.mk mk/equiv.mk,$(SIM_VERSION) $(SCAN_ARRAY_CUT_CHAIN))

$(SCAN_ARRAY)/passed: $(SCAN_ARRAY)/inputs.sha
	rm -f $@
	mkdir -p $(SCAN_ARRAY)/broken
	python3 tests/scan/prepare_array.py --report $(SCAN_CHAINS) --block-netlist $(EQUIV)/$(EQUIV_LAYOUT)/$(DESIGN).v \
	  --array-netlist $(SCAN_ARRAY_NETLIST) --rtl $(SCAN_ARRAY_RTL) --args $(SCAN_ARRAY)/chains.args --map $(SCAN_ARRAY)/chains.rpt \
	  --cut-array-chain $(SCAN_ARRAY_CUT_CHAIN) --cut-folder $(SCAN_ARRAY)/broken
	printf '%s\n' $(SCAN_MODEL_FILES) > $(SCAN_ARRAY)/models.f
	{ cat $(SCAN_ARRAY)/models.f; printf '%s\n' $(EQUIV)/$(EQUIV_LAYOUT)/$(DESIGN).v $(SCAN_ARRAY_NETLIST) \
	  $(SCAN_BENCH) tests/scan/scan_flush_array_tb.sv; } > $(SCAN_ARRAY)/flush.f
	{ cat $(SCAN_ARRAY)/models.f; printf '%s\n' $(EQUIV)/$(EQUIV_LAYOUT)/$(DESIGN).v $(SCAN_ARRAY)/broken/lph_cut.v \
	  $(SCAN_ARRAY)/broken/$(ARRAY).v $(SCAN_BENCH) tests/scan/scan_flush_array_tb.sv; } > $(SCAN_ARRAY)/broken.f
	$(call scan_simulate,scan_flush_array_tb,$(SCAN_ARRAY)/flush.f,$(SCAN_ARRAY)/chains.args,$(SCAN_ARRAY)/flush.log) \
	  || { tail -n 12 $(SCAN_ARRAY)/flush.log; exit 1; }
	grep '^chain ' $(SCAN_ARRAY)/flush.log
	grep -q '^scan flush: all 27 chains passed' $(SCAN_ARRAY)/flush.log
	! $(call scan_simulate,scan_flush_array_tb,$(SCAN_ARRAY)/broken.f,$(SCAN_ARRAY)/chains.args,$(SCAN_ARRAY)/broken.log)
	grep -q 'scan flush: 1 of 27 chains failed' $(SCAN_ARRAY)/broken.log
	grep -Eq '^chain $(SCAN_ARRAY_CUT_CHAIN) .* [1-9][0-9]* wrong$$' $(SCAN_ARRAY)/broken.log
	@echo "scan flush of the array: passed, and the copy with chain $(SCAN_ARRAY_CUT_CHAIN) cut failed as it must"
	touch $@

.DEFAULT_GOAL := $(equiv_saved_goal)

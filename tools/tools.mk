# Tool command lines for the Makefile

SYNTH_TOOL := gatesyn
PNR_TOOL := laypnr
SIM_TOOL := poppy
EQUIV_TOOL := eqcheck

# Versions go into each stage's input hash, so a tool update redoes the stage.
SYNTH_VERSION := $(shell $(SYNTH_TOOL) --version 2>/dev/null | head -1)
PNR_VERSION := $(shell $(PNR_TOOL) -version 2>/dev/null | head -1)

# $(call synthesize,LOG): the synthesis script reads SYNTH_* and THREADS from the environment
synthesize = $(SYNTH_TOOL) --run-record $(dir $(1))run_record.json tools/synth.tcl > $(1) 2>&1

# $(call layout,SCRIPT,LOG): one flow stage in the router's Tcl shell
layout = $(PNR_TOOL) -no_init -no_splash -exit -threads $(THREADS) -log $(2) $(1) > /dev/null

# Clock tree options of the router that OpenROAD's command lacks: a bound on skew, without which the tree
# builder spends skew on slack.
export PNR_CTS_OPTIONS := -max_skew 0.2

# Repair options of the router that OpenROAD's set_opt_config lacks. Its timing repair otherwise rebuilds
# the inverters of a signal broadcast to all lanes into one chain that runs from lane to lane (4.2 ns from
# a line tag to lane 2), so logic is kept as synthesis wrote it and only sized and buffered.
export PNR_REPAIR_OPTIONS := -keep_logic 1

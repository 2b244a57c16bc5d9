# Equivalence and scan simulation command lines

EQUIV_VERSION := $(shell $(EQUIV_TOOL) --version 2>/dev/null | head -1)
SIM_VERSION := $(shell $(SIM_TOOL) --version 2>/dev/null | head -1)

comma := ,
empty :=
space := $(empty) $(empty)
yaml_list = [$(subst $(space),$(comma)$(space),$(foreach item,$(1),'$(item)'))]

# $(call equiv_reference,FOLDER): the RTL as one flat module of word-level cells, without the ports that
# only the stitched netlist drives
equiv_reference = $(SYNTH_TOOL) ref --top $(DESIGN) $(foreach lib,$(EQUIV_LIBS),--lib $(lib)) \
  $(foreach port,$(EQUIV_REMOVED_PORTS),--remove-port $(port)) --threads $(EQUIV_THREADS) \
  --findings $(1)/ref.findings -o $(1)/ref.v $(RTL) > $(1)/ref.log 2>&1

# $(call equiv_job,FOLDER)
# The job reads its inputs from in/ below its own folder. Where the reference's findings name an x (a read
# past the end of an array, say), an x there may take any value in the netlist.
define equiv_job
{ echo "input_paths:"; \
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
  echo "verilog_design1_top: '$(DESIGN)'"; \
  echo "verilog_design2_top: '$(DESIGN)'"; \
  echo "liberty_files: $(call yaml_list,$(EQUIV_LIBS))"; \
  echo "mode: replace"; \
  if grep -qE '^(x|undriven|full_case|parallel_case) ' $(1)/in/ref.findings; then \
    echo "golden_x: dont_care"; else echo "golden_x: free"; fi; \
  echo "coarse_cells: true"; \
  echo "clock: $(call yaml_list,$(EQUIV_CLOCKS))"; \
  $(if $(word 2,$(EQUIV_CLOCKS)),echo "control_rule: off";) \
  echo "constants: {$(subst =,: ,$(subst $(space),$(comma)$(space),$(strip $(EQUIV_CONSTANTS))))}"; \
  echo "hints: ['in/stages']"; \
  echo "threads: $(EQUIV_THREADS)"; \
  echo "budget_wall_s: $(EQUIV_WALL)"; \
  echo "report_json: report.json"; \
  echo "log_file: checker.log"; \
} > $(1)/job.yaml
endef

# $(call equiv_prove,FOLDER)
# Only exit 0 is a pass: 1 is a difference, 2 no answer within the budget. The checker refuses a path
# through a symbolic link, so it runs in the real folder.
equiv_prove = cd "$$(realpath $(1))" && { $(EQUIV_TOOL) --config job.yaml > run.log 2>&1; status=$$?; \
  grep -h "Verdict" checker.log 2>/dev/null || tail -n 5 run.log; exit $$status; }

# $(call write_layout_netlist,STAGE,NETLIST,LOG)
write_layout_netlist = NETLIST_STAGE=$(1) NETLIST_FILE=$(2) \
  $(PNR_TOOL) -no_init -no_splash -exit -threads $(EQUIV_THREADS) -log $(3) flow/$(DESIGN)/write_netlist.tcl > /dev/null

# $(call scan_simulate,TOP,FILES,ARGUMENTS,LOG): the kit's cell models run without their timing
scan_simulate = $(SIM_TOOL) sim -nospecify --threads 1 --build-threads 1 --seed 1 --top $(1) -f $(2) -f $(3) > $(4) 2>&1

# $(call bench_binary,TOP,FILES,INCLUDE,FOLDER): a bench as one binary in the simulator's two-state mode,
# for runs too long for four states
bench_binary = $(SIM_TOOL) verilate --binary --timing -Wno-fatal -O2 --top-module $(1) -I$(3) -Mdir $(4) \
  -o V$(1) $(2) > $(4)/build.log 2>&1

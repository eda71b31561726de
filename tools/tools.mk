# Synthesis, layout, simulation and equivalence tools and their command lines

GATESYN ?= gatesyn
LAYPNR ?= laypnr
POPPY ?= poppy
EQCHECK ?= eqcheck

# Tool-specific hooks that the layout scripts source
export HOOKS_DIR := tools/hooks

# Synthesis at the slow corner, with the stages that guide the equivalence proof
synthesize = $(GATESYN) tools/synth.tcl $(RTL_FILES)

# Cells, registers, estimated slack and the self-check verdict from a synthesis log
synthesis_summary = grep -E "FLOW-040|PROOF-001" $(1)

# One layout stage: $(call layout,SCRIPT,LOG)
layout = $(LAYPNR) -no_init -no_splash -exit -threads $(NUM_THREADS) -log $(2) $(1)

# Netlist of a layout database: $(call layout_netlist,ODB,NETLIST,LOG)
layout_netlist = printf 'read_db %s\nwrite_verilog %s\n' $(1) $(2) > $(3).tcl && \
	$(LAYPNR) -no_init -no_splash -exit -threads $(NUM_THREADS) -log $(3) $(3).tcl

# Lint of the RTL as synthesis reads it
synthesis_lint = $(GATESYN) lint --top $(TOP) $(addprefix -D ,$(RTL_DEFINES)) $(RTL_FILES) $(MACRO_MODELS) $(RESULTS_DIR)/lint/cells.v

# One bench run: $(call simulate,PLUSARGS,LOG)
simulate = $(POPPY) sim --top $(BENCH_TOP) --seed 1 --threads $(NUM_THREADS) $(addprefix -D,$(RTL_DEFINES)) \
	$(RTL_FILES) $(MACRO_MODELS) $(KIT_CELL_MODELS) $(BENCH_FILES) $(1) +period_ns=$(CORE_PERIOD_NS) > $(2) 2>&1

# One run of another bench: $(call simulate_top,TOP,FILES AND PLUSARGS,LOG)
simulate_top = $(POPPY) sim --top $(1) --seed 1 --threads $(NUM_THREADS) $(addprefix -D,$(RTL_DEFINES)) \
	$(RTL_FILES) $(MACRO_MODELS) $(KIT_CELL_MODELS) $(2) +period_ns=$(CORE_PERIOD_NS) > $(3) 2>&1

# Equivalence of a layout netlist with the RTL in functional mode
# The reference has no scan outputs, and the netlist copy loses them too; scan_en and
# scan_mode are held low. Both clocks are listed, so the pulse rule is off.
equiv_reference = $(GATESYN) ref --top $(TOP) $(addprefix -D ,$(RTL_DEFINES)) $(addprefix --lib ,$(EQUIV_LIBS)) --remove-port scan_out \
	--findings $(EQUIV_DIR)/golden/$(TOP)_ref.found -o $(EQUIV_DIR)/golden/$(TOP)_ref.v $(RTL_FILES)
equiv_strip_scan = perl -0pe 's/\bscan_out\s*,\s*//; s/,\s*scan_out\s*\)/)/; s/\boutput\s+(\[15:0\]\s*)?scan_out\s*;/wire $$1scan_out;/' \
	$(1) > $(2)
equiv_check = cd "$$(realpath $(EQUIV_DIR))" && $(EQCHECK) --config job.yaml

define equiv_job
input_paths:
  - ['golden/$(TOP)_ref.v', 'golden/$(TOP)_ref.v.boxes']
  - ['revised/$(TOP).v', 'golden/$(TOP)_ref.v.boxes']
verilog_design1_top: '$(TOP)'
verilog_design2_top: '$(TOP)'
liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(EQUIV_LIBS),'$(abspath $(lib))'))]
mode: replace
golden_x: free
coarse_cells: true
clock: ['core_clk', 'apb_clk']
control_rule: off
constants: {scan_en: 0, scan_mode: 0}
ignored_cells: [$(subst $(space),$(comma) ,$(foreach cell,$(EQUIV_IGNORED),'$(cell)'))]
hints: ['hints']
budget_wall_s: $(EQUIV_WALL_S)
threads: $(NUM_THREADS)
report_json: 'report.json'
log_file: 'eqcheck.log'
endef
export equiv_job

# Router for the project's scripts that read layout databases
export LAYOUT_TOOL := $(LAYPNR)

# Simulator command lines for the project's own reset and scan checks
export SIMULATOR := $(POPPY) sim --seed 1 --timescale 1ns/1ps $(addprefix -D,$(RTL_DEFINES))
export GATE_SIMULATOR := $(POPPY) sim --seed 1 --timescale 1ns/1ps -nospecify

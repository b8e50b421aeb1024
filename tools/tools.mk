# ----------------------------------------------------------------
# tools.mk  Commands of the synthesis, layout, simulation and equivalence tools
# ----------------------------------------------------------------
SYNTH_TOOL ?= gatesyn
PNR_TOOL   ?= laypnr
SIM_TOOL   ?= poppy
EQUIV_TOOL ?= eqcheck

# ================================================================
# Synthesis
# ================================================================
# tools/synth.tcl reads its settings from the environment
SYNTHESIZE = TMPDIR=/tmp $(SYNTH_TOOL) tools/synth.tcl

# Reference of the RTL for the equivalence check, scan outputs removed
SYNTH_REFERENCE = TMPDIR=/tmp $(SYNTH_TOOL) ref --top $(TOP) --threads $(THREADS) \
                  $(addprefix --lib ,$(CELL_LIBS) $(MACRO_LIBS)) --remove-port scan_out

# ================================================================
# Layout
# ================================================================
# One OpenROAD Tcl script a stage
PLACE_AND_ROUTE = $(PNR_TOOL) -exit -no_splash -threads $(THREADS)

# ================================================================
# Simulation
# ================================================================
SIMULATE = $(SIM_TOOL) sim

# Four-state run without specify blocks, for RTL and netlists with the
# kit's cell models: $(call SIMULATE_FOUR_STATE,TOP,THREADS,INCLUDE_DIRS,FILES)
SIMULATE_FOUR_STATE = $(SIMULATE) -nospecify --threads $(2) --top $(1) $(addprefix +incdir+,$(3)) $(4)

# ================================================================
# Equivalence
# ================================================================
# Job file and the netlist copy without scan outputs
EQUIV_PREPARE = python3 tools/equiv_job.py
EQUIV_CHECK   = $(EQUIV_TOOL) --config

# Passes only where a run ended with a difference found (exit 1 and its
# verdict, as a job file's log or the command line prints it):
# $(EQUIV_MUST_DIFFER) EXIT_CODE LOG
EQUIV_MUST_DIFFER = sh -c 'if test "$$0" = 1 && grep -Eq "Verdict: NOT-EQUIVALENT|^NOT-EQUIVALENT " "$$1"; then \
                    echo "equivalence: the planted difference was found ($$1)"; else \
                    echo "equivalence: no difference found (exit $$0, $$1)"; exit 1; fi'

# Two netlists of one combinational top, without a job file:
# $(call EQUIV_NETLISTS,GOLDEN,CANDIDATE,TOP,FOLDER); run in FOLDER, inputs in FOLDER/in
EQUIV_NETLISTS = cd $$(realpath $(4)) && $(EQUIV_TOOL) in/$(notdir $(1)) in/$(notdir $(2)) --top $(3) \
                 $(addprefix --lib ,$(CELL_LIBS)) --report report.json --log check.log --threads $(THREADS) --wall 1800

# Reference of one module of the RTL, for a proof of that unit alone:
# $(call UNIT_REFERENCE,TOP,REFERENCE,FINDINGS) RTL_FILES...
UNIT_REFERENCE = TMPDIR=/tmp $(SYNTH_TOOL) ref --top $(1) --threads $(THREADS) \
                 $(addprefix --lib ,$(CELL_LIBS) $(MACRO_LIBS)) -o $(2) --findings $(3)

# One unit's reference against a netlist of it, both after a reset held
# for one tick of their clock, every other input free:
# $(call EQUIV_UNIT,TOP,CLOCK,RESET,LEVEL,FOLDER); run in FOLDER, inputs
# in FOLDER/in: reference.v with its .boxes, netlist.v and the stages
EQUIV_UNIT = cd $$(realpath $(5)) && printf '%s\n' "input_paths:" \
    "  - ['in/reference.v', 'in/reference.v.boxes']" "  - ['in/netlist.v', 'in/reference.v.boxes']" \
    "verilog_design1_top: '$(1)'" "verilog_design2_top: '$(1)'" \
    "liberty_files:" $(foreach lib,$(CELL_LIBS) $(MACRO_LIBS),"  - '$(lib)'") \
    "mode: reset" "reset: {$(3): $(4)}" "reset_cycles: 1" "golden_x: free" "coarse_cells: true" \
    "clock: ['$(2)']" "hints: ['in/stages']" "threads: $(THREADS)" "budget_wall_s: 1800" \
    "report_json: report.json" "log_file: check.log" > job.yaml && $(EQUIV_CHECK) job.yaml

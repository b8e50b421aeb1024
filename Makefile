# ----------------------------------------------------------------
# Makefile  Build of ymir_hzb from RTL to GDS
# ----------------------------------------------------------------
SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -ec
.DELETE_ON_ERROR:

THREADS ?= 8
TOP     := ymir_hzb

include tools/tools.mk

# ================================================================
# Design
# ================================================================
DESIGN_JSON ?= design.json
RUN         ?= build/$(TOP)
RTL_FILES   := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON))
ifeq ($(strip $(RTL_FILES)),)
$(error no RTL files in $(DESIGN_JSON))
endif

FUNC_SDC  := constraints/func.sdc
SHIFT_SDC := constraints/shift.sdc

# ================================================================
# Kit: ASAP7 at the slow corner, RVT and LVT
# ================================================================
ifeq ($(strip $(FLOW_HOME)),)
$(error FLOW_HOME must name the flow scripts' folder that holds platforms/asap7)
endif
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR      := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR      := $(PLATFORM_DIR)/lef
FLAVORS      := R L
MACROS       := fakeram7_64x21 fakeram_256x128 fakeram_256x64

CELL_LIBS  := $(foreach f,$(FLAVORS),$(LIB_DIR)/asap7sc7p5t_AO_$(f)VT_SS_nldm_211120.lib.gz \
                                     $(LIB_DIR)/asap7sc7p5t_INVBUF_$(f)VT_SS_nldm_220122.lib.gz \
                                     $(LIB_DIR)/asap7sc7p5t_OA_$(f)VT_SS_nldm_211120.lib.gz \
                                     $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(f)VT_SS_nldm_211120.lib.gz \
                                     $(LIB_DIR)/asap7sc7p5t_SEQ_$(f)VT_SS_nldm_220123.lib)
MACRO_LIBS := $(foreach m,$(MACROS),$(LIB_DIR)/$(m).lib)

# SLVT buffers for the clock tree alone; the rest of the flow may not use them
CLOCK_FLAVOR := SL
CELL_LIBS    += $(LIB_DIR)/asap7sc7p5t_INVBUF_$(CLOCK_FLAVOR)VT_SS_nldm_220122.lib.gz

# Fast corner for hold from the clock tree on; the macros have their typical view only
FAST_CELL_LIBS := $(foreach f,$(FLAVORS),$(LIB_DIR)/asap7sc7p5t_AO_$(f)VT_FF_nldm_211120.lib.gz \
                                         $(LIB_DIR)/asap7sc7p5t_INVBUF_$(f)VT_FF_nldm_220122.lib.gz \
                                         $(LIB_DIR)/asap7sc7p5t_OA_$(f)VT_FF_nldm_211120.lib.gz \
                                         $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(f)VT_FF_nldm_211120.lib.gz \
                                         $(LIB_DIR)/asap7sc7p5t_SEQ_$(f)VT_FF_nldm_220123.lib) \
                  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(CLOCK_FLAVOR)VT_FF_nldm_220122.lib.gz
TECH_LEF   := $(LEF_DIR)/asap7_tech_1x_201209.lef
CELL_LEFS  := $(foreach f,$(FLAVORS) $(CLOCK_FLAVOR),$(LEF_DIR)/asap7sc7p5t_28_$(f)_1x_220121a.lef)
MACRO_LEFS := $(foreach m,$(MACROS),$(LEF_DIR)/$(m).lef)

# Small cells crowd the routes, and scan needs a twin of every flop
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL* *_ASAP7_75t_$(CLOCK_FLAVOR)

SITE         := asap7sc7p5t
TAP_CELL     := TAPCELL_ASAP7_75t_R
TAP_DISTANCE := 25

# Width and spacing of the clock trunk's rule in um; empty for twice the least
TRUNK_WIDTH   ?=
TRUNK_SPACING ?=

# Outline of the level (flow/floorplan.py), the placer's density target
# and whether spare-cell clusters are placed
OUTLINE       ?= a0
PLACE_DENSITY ?= 0.55
SPARES        ?= 0

export TOP THREADS PLATFORM_DIR CLOCK_FLAVOR TRUNK_WIDTH TRUNK_SPACING PLACE_DENSITY SPARES CELL_LIBS FAST_CELL_LIBS MACRO_LIBS TECH_LEF CELL_LEFS MACRO_LEFS DONT_USE SITE TAP_CELL TAP_DISTANCE

# ================================================================
# Stages
# ================================================================
SYNTH_DIR := $(RUN)/synth
FP_DIR    := $(RUN)/floorplan
PLACE_DIR := $(RUN)/place
CTS_DIR   := $(RUN)/cts
ROUTE_DIR := $(RUN)/route
FINAL_DIR := $(RUN)/final
EQUIV_DIR := $(RUN)/equiv
LOG_DIR   := $(RUN)/logs

SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).v
FP_DB         := $(FP_DIR)/$(TOP).odb
PLACE_DB      := $(PLACE_DIR)/$(TOP).odb
PLACE_DEF     := $(PLACE_DIR)/$(TOP).def
PLACE_NETLIST := $(PLACE_DIR)/$(TOP).v
CTS_DB        := $(CTS_DIR)/$(TOP).odb
CTS_DEF       := $(CTS_DIR)/$(TOP).def
ROUTE_DB      := $(ROUTE_DIR)/$(TOP).odb
ROUTE_DEF     := $(ROUTE_DIR)/$(TOP).def
FINAL_DB      := $(FINAL_DIR)/$(TOP).odb
FINAL_DEF     := $(FINAL_DIR)/$(TOP).def
FINAL_GDS     := $(FINAL_DIR)/$(TOP).gds
FINAL_NETLIST := $(FINAL_DIR)/$(TOP).v

STAMP = python3 flow/stamp.py
timed = start=$$(date +%s); $(1); echo "$(2) took $$(( $$(date +%s) - start )) s" | tee $(LOG_DIR)/$(2).time

.PHONY: all synth floorplan place cts route final equiv equiv-final early check-floorplan check-floorplan-bad check-flow-bad \
        port-skew port-skew-bad clock-split eco-slew-bad \
        ci-flow clean FORCE
all: final

# ---------------- synthesis
$(SYNTH_DIR)/inputs.sha: FORCE
	@$(STAMP) $@ $(RTL_FILES) $(FUNC_SDC) tools/synth.tcl tools/tools.mk -- $(CELL_LIBS) $(MACRO_LIBS) $(DONT_USE)

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.sha
	@mkdir -p $(SYNTH_DIR)/reports $(LOG_DIR)
	rm -rf $(SYNTH_DIR)/stages
	@$(call timed,NETLIST=$@.tmp STAGES=$(SYNTH_DIR)/stages REPORTS=$(SYNTH_DIR)/reports SDC=$(FUNC_SDC) \
	    RTL_FILES="$(RTL_FILES)" $(SYNTHESIZE) 2>&1 | tee $(LOG_DIR)/synth.log,synth)
	python3 tools/check_log.py synth $(LOG_DIR)/synth.log
	mv $@.tmp $@

synth: $(SYNTH_NETLIST)

# ---------------- floorplan
$(FP_DIR)/inputs.sha: FORCE | $(SYNTH_NETLIST)
	@$(STAMP) $@ $(SYNTH_NETLIST) $(FUNC_SDC) flow/floorplan.py flow/floorplan.tcl flow/pdn.tcl \
	    flow/libraries.tcl flow/check_macros.tcl tools/tools.mk -- $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) \
	    $(SITE) $(TAP_CELL) $(TAP_DISTANCE) $(OUTLINE)

$(FP_DB): $(FP_DIR)/inputs.sha
	@mkdir -p $(FP_DIR)/reports $(LOG_DIR)
	python3 flow/floorplan.py --netlist $(SYNTH_NETLIST) --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) \
	    --outline $(OUTLINE) --out $(FP_DIR)/plan.tcl
	@$(call timed,NETLIST=$(SYNTH_NETLIST) SDC=$(FUNC_SDC) FRAGMENT=$(FP_DIR)/plan.tcl REPORTS=$(FP_DIR)/reports \
	    OUT_DB=$@.tmp OUT_DEF=$(FP_DIR)/$(TOP).def $(PLACE_AND_ROUTE) flow/floorplan.tcl 2>&1 | tee $(LOG_DIR)/floorplan.log,floorplan)
	python3 tools/check_log.py layout $(LOG_DIR)/floorplan.log
	mv $@.tmp $@

floorplan: $(FP_DB)

# ---------------- placement
$(PLACE_DIR)/inputs.sha: FORCE | $(FP_DB)
	@$(STAMP) $@ $(FP_DB) $(FUNC_SDC) flow/place.tcl flow/port_registers.tcl flow/scan_stitch.tcl flow/report_paths.tcl flow/libraries.tcl \
	    flow/check_macros.tcl flow/check_constraints.tcl tools/tools.mk $(if $(filter 1,$(SPARES)),flow/spares.tcl) \
	    -- $(PLACE_DENSITY) $(SPARES)

$(PLACE_DB): $(PLACE_DIR)/inputs.sha
	@mkdir -p $(PLACE_DIR)/reports $(LOG_DIR)
	@$(call timed,IN_DB=$(FP_DB) SDC=$(FUNC_SDC) REPORTS=$(PLACE_DIR)/reports OUT_DB=$@.tmp OUT_DEF=$(PLACE_DEF) \
	    OUT_NETLIST=$(PLACE_NETLIST) $(PLACE_AND_ROUTE) flow/place.tcl 2>&1 | tee $(LOG_DIR)/place.log,place)
	python3 tools/check_log.py layout $(LOG_DIR)/place.log
	mv $@.tmp $@

place: $(PLACE_DB)

# ---------------- clock tree and timing repair
$(CTS_DIR)/inputs.sha: FORCE | $(PLACE_DB)
	@$(STAMP) $@ $(PLACE_DB) $(FUNC_SDC) flow/cts.tcl flow/report_paths.tcl flow/libraries.tcl \
	    flow/check_macros.tcl flow/check_constraints.tcl tools/tools.mk -- $(FAST_CELL_LIBS) $(TRUNK_WIDTH) $(TRUNK_SPACING)

$(CTS_DB): $(CTS_DIR)/inputs.sha
	@mkdir -p $(CTS_DIR)/reports $(LOG_DIR)
	@$(call timed,IN_DB=$(PLACE_DB) SDC=$(FUNC_SDC) REPORTS=$(CTS_DIR)/reports OUT_DB=$@.tmp OUT_DEF=$(CTS_DEF) \
	    $(PLACE_AND_ROUTE) flow/cts.tcl 2>&1 | tee $(LOG_DIR)/cts.log,cts)
	python3 tools/check_log.py layout $(LOG_DIR)/cts.log
	mv $@.tmp $@

cts: $(CTS_DB)

# ---------------- routing
$(ROUTE_DIR)/inputs.sha: FORCE | $(CTS_DB)
	@$(STAMP) $@ $(CTS_DB) $(FUNC_SDC) flow/route.tcl flow/report_paths.tcl flow/libraries.tcl \
	    flow/check_macros.tcl flow/check_constraints.tcl tools/tools.mk

$(ROUTE_DB): $(ROUTE_DIR)/inputs.sha
	@mkdir -p $(ROUTE_DIR)/reports $(LOG_DIR)
	@$(call timed,IN_DB=$(CTS_DB) SDC=$(FUNC_SDC) REPORTS=$(ROUTE_DIR)/reports OUT_DB=$@.tmp OUT_DEF=$(ROUTE_DEF) \
	    $(PLACE_AND_ROUTE) flow/route.tcl 2>&1 | tee $(LOG_DIR)/route.log,route)
	python3 tools/check_log.py layout $(LOG_DIR)/route.log
	mv $@.tmp $@

route: $(ROUTE_DB)

# ---------------- fill, views for sign-off, GDS and picture
# The kit ships no layout of its fakeram macros, so their cells stay empty in the GDS
CELL_GDS   := $(foreach f,$(FLAVORS) $(CLOCK_FLAVOR),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(f)_220121a.gds)
MACRO_GDS  := $(wildcard $(foreach m,$(MACROS),$(PLATFORM_DIR)/gds/$(m).gds))
EMPTY_GDS  := fakeram.*
LAYERS_LYT := $(PLATFORM_DIR)/KLayout/asap7.lyt
FINAL_PNG  := $(FINAL_DIR)/$(TOP).png

$(FINAL_DIR)/inputs.sha: FORCE | $(ROUTE_DB)
	@$(STAMP) $@ $(ROUTE_DB) $(FUNC_SDC) flow/final.tcl flow/eco_slew.tcl flow/merge_gds.py flow/layout_image.tcl flow/feeds.py \
	    flow/report_paths.tcl flow/libraries.tcl flow/check_macros.tcl tools/tools.mk -- $(CELL_GDS) $(MACRO_GDS)

$(FINAL_DB): $(FINAL_DIR)/inputs.sha
	@mkdir -p $(FINAL_DIR)/reports $(LOG_DIR)
	@$(call timed,IN_DB=$(ROUTE_DB) SDC=$(FUNC_SDC) REPORTS=$(FINAL_DIR)/reports OUT_DB=$@.tmp OUT_DEF=$(FINAL_DEF) \
	    OUT_NETLIST=$(FINAL_NETLIST) $(PLACE_AND_ROUTE) flow/final.tcl 2>&1 | tee $(LOG_DIR)/final.log,final)
	python3 tools/check_log.py layout $(LOG_DIR)/final.log
	python3 flow/merge_gds.py --def $(FINAL_DEF) --lyt $(LAYERS_LYT) --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) \
	    --gds $(CELL_GDS) $(MACRO_GDS) --allow-empty '$(EMPTY_GDS)' --out $(FINAL_GDS) 2>&1 | tee $(LOG_DIR)/gds.log
	python3 flow/feeds.py --def $(FINAL_DEF) --toml $(FINAL_DIR)/feeds.toml
	QT_QPA_PLATFORM=offscreen IN_DEF=$(FINAL_DEF) OUT_PNG=$(FINAL_PNG) \
	    openroad -exit -no_splash -threads $(THREADS) flow/layout_image.tcl > $(LOG_DIR)/image.log 2>&1
	mv $@.tmp $@

final: $(FINAL_DB)

# ================================================================
# Checks
# ================================================================
# Placed design against the floorplan and scan targets
# Every flavour's LEF, so that the check sizes a cell of any threshold voltage
CHECK_LEFS := $(TECH_LEF) $(foreach f,R L SL,$(LEF_DIR)/asap7sc7p5t_28_$(f)_1x_220121a.lef) $(MACRO_LEFS)
CHECK_FLOORPLAN_FLAGS ?=

check-floorplan: $(PLACE_DB)
	python3 flow/check_floorplan.py --def $(PLACE_DEF) --lef $(CHECK_LEFS) $(CHECK_FLOORPLAN_FLAGS)

# The same check must fail on a damaged copy of the placed design
check-floorplan-bad: $(PLACE_DB)
	@mkdir -p $(RUN)/tests
	python3 tests/cases/bad_floorplan.py $(filter --spares,$(CHECK_FLOORPLAN_FLAGS)) $(PLACE_DEF) $(RUN)/tests/bad.def
	@if python3 flow/check_floorplan.py --def $(RUN)/tests/bad.def --lef $(CHECK_LEFS) $(CHECK_FLOORPLAN_FLAGS) \
	        > $(RUN)/tests/bad.log 2>&1; then \
	    echo "check-floorplan-bad: the check passed a damaged floorplan"; exit 1; fi
	python3 tests/cases/bad_floorplan.py $(filter --spares,$(CHECK_FLOORPLAN_FLAGS)) --expect $(RUN)/tests/bad.log

# The flow's own checks must fail on a damaged design and on bad constraints
check-flow-bad: $(PLACE_DB)
	@mkdir -p $(RUN)/tests
	IN_DB=$(PLACE_DB) SDC=$(FUNC_SDC) REPORTS=$(RUN)/tests $(PLACE_AND_ROUTE) tests/cases/bad_flow.tcl \
	    2>&1 | tee $(RUN)/tests/bad_flow.log
	IN_DB=$(PLACE_DB) SDC=tests/cases/bad_constraints.sdc REPORTS=$(RUN)/tests $(PLACE_AND_ROUTE) flow/read_constraints.tcl \
	    > $(RUN)/tests/bad_constraints.log 2>&1
	@if python3 tools/check_log.py layout $(RUN)/tests/bad_constraints.log; then \
	    echo "check-flow-bad: the log check passed constraints that match nothing"; exit 1; fi

# The routed slew repair must refuse clock pins over its bound
eco-slew-bad: $(ROUTE_DB)
	@mkdir -p $(RUN)/tests
	IN_DB=$(ROUTE_DB) SDC=$(FUNC_SDC) REPORTS=$(RUN)/tests $(PLACE_AND_ROUTE) tests/cases/bad_eco_slew.tcl \
	    2>&1 | tee $(RUN)/tests/bad_eco_slew.log
	@grep -q 'refused as it must' $(RUN)/tests/bad_eco_slew.log

# Spread of the port registers around the mean clock arrival, and insertion delay
# Insertion budget at SS in ps: A0's plan derives 340, D0's 303
SKEW_REPORT      := $(CTS_DIR)/reports/port_skew.rpt
INSERTION_BUDGET ?= 340
export INSERTION_BUDGET
port-skew: $(CTS_DB)
	IN_DB=$(CTS_DB) SDC=$(FUNC_SDC) SKEW_REPORT=$(SKEW_REPORT) $(PLACE_AND_ROUTE) flow/port_skew.tcl \
	    2>&1 | tee $(LOG_DIR)/port_skew.log
	@cat $(SKEW_REPORT)

# Where the routed tree gains its delay: the trunk's stages at the tree
# stage's estimate and on the sign-off's SS extraction of the final layout
SPLIT_SPEF ?= build/signoff/$(TOP)/parasitics/SS.spef
clock-split: $(CTS_DB) $(FINAL_DB)
	@test -f $(SPLIT_SPEF) || { echo "clock-split: no extraction $(SPLIT_SPEF); run the sign-off first"; exit 1; }
	IN_DB=$(CTS_DB) SDC=$(FUNC_SDC) SPEF= SPLIT_REPORT=$(RUN)/cts/reports/clock_split.rpt \
	    $(PLACE_AND_ROUTE) flow/clock_split.tcl 2>&1 | tee $(LOG_DIR)/clock_split_cts.log
	IN_DB=$(FINAL_DB) SDC=$(FUNC_SDC) SPEF=$(SPLIT_SPEF) SPLIT_REPORT=$(RUN)/final/reports/clock_split.rpt \
	    $(PLACE_AND_ROUTE) flow/clock_split.tcl 2>&1 | tee $(LOG_DIR)/clock_split_final.log
	@paste -d'|' $(RUN)/cts/reports/clock_split.rpt $(RUN)/final/reports/clock_split.rpt

# Workload power of the tree stage, with the activity that the sign-off
# simulated on a routed layout, and its breakdown on the routed layout
SIGNOFF_OUT    ?= build/signoff/$(TOP)
POWER_LIMITS   ?= signoff/$(TOP).limits.toml
POWER_ACTIVITY ?= $(SIGNOFF_OUT)/activity/activity.tcl
POWER_MW        = $(shell python3 -c 'import sys, tomllib; \
                    print(" ".join(f"{k} {v}" for k, v in tomllib.load(open(sys.argv[1], "rb"))["power"]["macro_mw"].items()))' \
                    $(POWER_LIMITS))
.PHONY: power-estimate power-breakdown power-breakdown-bad
power-estimate: $(CTS_DB)
	@test -f $(POWER_ACTIVITY) || { echo "power-estimate: no activity $(POWER_ACTIVITY); run the sign-off's power check first"; exit 1; }
	IN_DB=$(CTS_DB) SDC=$(FUNC_SDC) ACTIVITY=$(POWER_ACTIVITY) CLOCK=core_clk MACRO_MW="$(POWER_MW)" \
	    $(PLACE_AND_ROUTE) flow/power_estimate.tcl 2>&1 | tee $(LOG_DIR)/power_estimate.log
	python3 tools/check_log.py layout $(LOG_DIR)/power_estimate.log
	@grep '^power_estimate: instances' $(LOG_DIR)/power_estimate.log

power-breakdown:
	python3 flow/power_breakdown.py --instances $(SIGNOFF_OUT)/power/instances.tsv \
	    --activity $(SIGNOFF_OUT)/activity/activity.tcl --def $(SIGNOFF_OUT)/layout/final.def \
	    --limits $(POWER_LIMITS) > $(RUN)/final/reports/power_breakdown.rpt
	@cat $(RUN)/final/reports/power_breakdown.rpt

# The breakdown must refuse a damaged power table and a total that is not
# the sign-off's
power-breakdown-bad:
	@mkdir -p $(RUN)/tests
	@head -50 $(SIGNOFF_OUT)/power/instances.tsv > $(RUN)/tests/bad_instances.tsv
	@printf 'u_bad\tBUFx2_ASAP7_75t_R\t1e-06\n' >> $(RUN)/tests/bad_instances.tsv
	@if python3 flow/power_breakdown.py --instances $(RUN)/tests/bad_instances.tsv \
	        --activity $(POWER_ACTIVITY) --def $(SIGNOFF_OUT)/layout/final.def --limits $(POWER_LIMITS) \
	        > $(RUN)/tests/bad_power.log 2>&1; then \
	    echo "power-breakdown-bad: a table row with three fields passed"; exit 1; fi
	@grep -q '3 fields' $(RUN)/tests/bad_power.log && cat $(RUN)/tests/bad_power.log
	@if python3 flow/power_breakdown.py --instances $(SIGNOFF_OUT)/power/instances.tsv --expect-mw 1.0 \
	        --activity $(POWER_ACTIVITY) --def $(SIGNOFF_OUT)/layout/final.def --limits $(POWER_LIMITS) \
	        > $(RUN)/tests/bad_power.log 2>&1; then \
	    echo "power-breakdown-bad: a total of 1 mW was taken for the sign-off's"; exit 1; fi
	@grep -q 'differs from the sign-off' $(RUN)/tests/bad_power.log && cat $(RUN)/tests/bad_power.log
	@echo "power-breakdown-bad: refused as expected"

# The same report must refuse a port register whose clock comes late
port-skew-bad: $(CTS_DB)
	@mkdir -p $(RUN)/tests
	IN_DB=$(CTS_DB) SDC=$(FUNC_SDC) SKEW_REPORT=$(RUN)/tests/bad_port_skew.rpt $(PLACE_AND_ROUTE) \
	    tests/cases/bad_port_skew.tcl 2>&1 | tee $(RUN)/tests/bad_port_skew.log

# Last netlist of the flow against the RTL
equiv: $(PLACE_DB)
	rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/in
	$(SYNTH_REFERENCE) -o $(EQUIV_DIR)/in/reference.v --findings $(EQUIV_DIR)/in/findings.txt $(RTL_FILES) \
	    2>&1 | tee $(LOG_DIR)/equiv_reference.log
	$(EQUIV_PREPARE) --netlist $(PLACE_NETLIST) --stages $(SYNTH_DIR)/stages --folder $(EQUIV_DIR)
	@log=$$(realpath $(LOG_DIR))/equiv.log; \
	$(call timed,(cd $$(realpath $(EQUIV_DIR)) && $(EQUIV_CHECK) job.yaml) 2>&1 | tee $$log,equiv)

# Final netlist against the placed one, which 'equiv' proves against the RTL:
# the clock tree, its gate copies and the repairs lie between the two
EQUIV_FINAL_DIR := $(RUN)/equiv_final
equiv-final: $(PLACE_DB) $(FINAL_DB)
	rm -rf $(EQUIV_FINAL_DIR) && mkdir -p $(EQUIV_FINAL_DIR)/in
	$(SYNTH_REFERENCE) -o $(EQUIV_FINAL_DIR)/in/reference.v --findings $(EQUIV_FINAL_DIR)/in/findings.txt $(RTL_FILES) \
	    2>&1 | tee $(LOG_DIR)/equiv_final_reference.log
	$(EQUIV_PREPARE) --netlist $(FINAL_NETLIST) --golden $(PLACE_NETLIST) --folder $(EQUIV_FINAL_DIR)
	@log=$$(realpath $(LOG_DIR))/equiv_final.log; \
	$(call timed,(cd $$(realpath $(EQUIV_FINAL_DIR)) && $(EQUIV_CHECK) job.yaml) 2>&1 | tee $$log,equiv_final)

# Constraints and taps of the placed design, by the sign-off command
SIGNOFF_CONFIG ?= signoff/$(TOP).toml
early: $(PLACE_DB)
	@$(call timed,signoff run $(SIGNOFF_CONFIG) --early $(PLACE_DEF) -D design=$(DESIGN_JSON) -D run=$(RUN) 2>&1 | tee $(LOG_DIR)/early.log,early)

# The flow through global placement as CI runs it
ci-flow: place check-floorplan check-floorplan-bad check-flow-bad equiv early

clean:
	rm -rf $(RUN)

FORCE:
include checks/checks.mk
include flow/handoff.mk
include eco/b0.mk
include eco/b1.mk
include d0/d0.mk
include eco/d1.mk
include fast/fast.mk

# ================================================================
# Model, bench and CI
# ================================================================
SIGNOFF_JOBS ?= 4

.PHONY: model-test ci-bench ci signoff signoff-a0 signoff-b0 own-checks

# Reference model self-test and case files up to date
model-test:
	cd model && python3 -m unittest -q test_model
	python3 model/gen_cases.py --check

# Locked limits, design, bench, coverage and mutants by the sign-off command
CI_OUT ?= build/signoff-ci
ci-bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(CI_OUT) \
	    -j $(SIGNOFF_JOBS) -D design=$(DESIGN_JSON) -D run=$(RUN)

ci: model-test ci-bench ci-flow port-rules port-rules-bad

# ================================================================
# Full rebuild and sign-off
# ================================================================
# The project's own checks of A0 and the pin orders that the sign-off's
# rebuilt check compares with the committed copies
own-checks: final check-floorplan port-skew scan-shift four-state port-rules port-rules-bad flavors flavors-bad pin-order-a0

# SIGNOFF_FLAGS=--record renews runs/signoff.csv from the run
SIGNOFF_FLAGS ?=
SIGNOFF_JOBS_WHOLE ?= 6

signoff-a0: own-checks
	signoff run $(SIGNOFF_CONFIG) --out build/signoff/$(TOP) -j $(SIGNOFF_JOBS_WHOLE) $(SIGNOFF_FLAGS) \
	    -D design=$(DESIGN_JSON) -D run=$(RUN)

# B0 from A0's final layout, with its own checks on the B0 netlist
signoff-b0: b0 b0-check b0-equiv-chain b0-equiv-chain-bad b0-generated pin-order-b0
	+$(MAKE) --no-print-directory scan-shift four-state flavors flavors-bad SCAN_NETLIST=$(B0_NETLIST) \
	    STATE_NETLIST=$(B0_NETLIST) FLAVOR_DEF=$(B0_DEF) CHECK_DIR=$(B0_RUN)/checks
	signoff run signoff/$(TOP)_b0.toml --out build/signoff/$(TOP)_b0 -j $(SIGNOFF_JOBS_WHOLE) $(SIGNOFF_FLAGS) \
	    -D design=$(DESIGN_JSON) -D run=$(RUN) -D run_b0=$(B0_RUN)

# Every level, one whole sign-off at a time: B1 first, since it needs
# B0's layout only, then D0, which builds from its own RTL copy, and
# D1, which starts from D0's final layout
signoff: signoff-b1 signoff-a0 signoff-b0 signoff-fast signoff-d0 signoff-d1

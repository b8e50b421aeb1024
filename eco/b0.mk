# ----------------------------------------------------------------
# b0.mk  B0 stepping: ECO stage, generated files and checks
# ----------------------------------------------------------------
B0_RUN       ?= build/$(TOP)_b0
B0_DIR       := $(B0_RUN)/final
B0_LOG_DIR   := $(B0_RUN)/logs
B0_WORK      := $(B0_RUN)/work
B0_EQUIV_DIR := $(B0_RUN)/equiv
B0_TEST_DIR  := $(B0_RUN)/tests

B0_DB      := $(B0_DIR)/$(TOP).odb
B0_DEF     := $(B0_DIR)/$(TOP).def
B0_GDS     := $(B0_DIR)/$(TOP).gds
B0_NETLIST := $(B0_DIR)/$(TOP).v
B0_PNG     := $(B0_DIR)/$(TOP).png

B0_FUNC_SDC  := constraints/b0/func.sdc
B0_SHIFT_SDC := constraints/b0/shift.sdc
B0_LIMITS    := signoff/$(TOP)_b0.limits.toml
A0_LIMITS    := signoff/$(TOP).limits.toml
B0_GENERATED := build/b0_generated

# Typical corner, timed by the stage beside the slow and fast ones
TYPICAL_CELL_LIBS := $(subst _SS_,_TT_,$(CELL_LIBS))
export TYPICAL_CELL_LIBS

b0_timed = start=$$(date +%s); $(1); echo "$(2) took $$(( $$(date +%s) - start )) s" | tee $(B0_LOG_DIR)/$(2).time

.PHONY: b0 b0-constraints b0-limits b0-generated b0-constraints-bad b0-check b0-check-bad b0-equiv b0-equiv-a0 b0-equiv-chain b0-equiv-chain-bad b0-stress

# ================================================================
# Generated constraints and limits
# ================================================================
b0-constraints:
	python3 eco/b0_constraints.py --out constraints/b0 $(FUNC_SDC) $(SHIFT_SDC)

b0-limits:
	python3 eco/b0_limits.py $(A0_LIMITS) $(B0_LIMITS)

# Fresh copies for the sign-off's rebuilt check
b0-generated:
	rm -rf $(B0_GENERATED) && mkdir -p $(B0_GENERATED)/constraints $(B0_GENERATED)/signoff
	python3 eco/b0_constraints.py --out $(B0_GENERATED)/constraints $(FUNC_SDC) $(SHIFT_SDC)
	python3 eco/b0_limits.py $(A0_LIMITS) $(B0_GENERATED)/signoff/$(notdir $(B0_LIMITS))

# The generator must refuse a bare uncertainty and a second transition limit
b0-constraints-bad:
	@mkdir -p $(B0_TEST_DIR)
	@if python3 eco/b0_constraints.py --out $(B0_TEST_DIR)/constraints tests/cases/bad_b0_constraints.sdc \
	        > $(B0_TEST_DIR)/bad_constraints.log 2>&1; then \
	    echo "b0-constraints-bad: the generator passed bad constraints"; exit 1; fi
	@cat $(B0_TEST_DIR)/bad_constraints.log
	@grep -q 'without exactly one of -setup and -hold' $(B0_TEST_DIR)/bad_constraints.log
	@test ! -e $(B0_TEST_DIR)/constraints/bad_b0_constraints.sdc
	@echo "b0-constraints-bad: refused as expected"

# ================================================================
# ECO stage on A0's final layout
# ================================================================
$(B0_DIR)/inputs.sha: FORCE | $(FINAL_DB)
	@mkdir -p $(B0_DIR)
	@$(STAMP) $@ $(FINAL_DB) $(B0_FUNC_SDC) $(B0_SHIFT_SDC) eco/b0.tcl eco/spef_without.py flow/merge_gds.py flow/layout_image.tcl flow/feeds.py \
	    flow/check_macros.tcl tools/tools.mk -- $(TYPICAL_CELL_LIBS) $(FAST_CELL_LIBS) $(CELL_GDS) $(MACRO_GDS)

$(B0_DB): $(B0_DIR)/inputs.sha
	@mkdir -p $(B0_DIR)/reports $(B0_LOG_DIR) $(B0_WORK)
	@$(call b0_timed,IN_DB=$(FINAL_DB) SDC_FUNC=$(B0_FUNC_SDC) SDC_SHIFT=$(B0_SHIFT_SDC) REPORTS=$(B0_DIR)/reports \
	    WORK=$(B0_WORK) OUT_DB=$@.tmp OUT_DEF=$(B0_DEF) OUT_NETLIST=$(B0_NETLIST) \
	    $(PLACE_AND_ROUTE) eco/b0.tcl 2>&1 | tee $(B0_LOG_DIR)/b0.log,b0)
	python3 tools/check_log.py layout $(B0_LOG_DIR)/b0.log
	python3 flow/merge_gds.py --def $(B0_DEF) --lyt $(LAYERS_LYT) --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) \
	    --gds $(CELL_GDS) $(MACRO_GDS) --allow-empty '$(EMPTY_GDS)' --out $(B0_GDS) 2>&1 | tee $(B0_LOG_DIR)/gds.log
	python3 flow/feeds.py --def $(B0_DEF) --toml $(B0_DIR)/feeds.toml
	QT_QPA_PLATFORM=offscreen IN_DEF=$(B0_DEF) OUT_PNG=$(B0_PNG) \
	    openroad -exit -no_splash -threads $(THREADS) flow/layout_image.tcl > $(B0_LOG_DIR)/image.log 2>&1
	mv $@.tmp $@

b0: $(B0_DB)

# ================================================================
# Checks of B0
# ================================================================
# Hold-buffer share and frozen registers and macros, against A0's DEF
B0_CHECK = python3 eco/check_b0.py --a0 $(FINAL_DEF) --lef $(CHECK_LEFS) --lib $(CELL_LIBS)

b0-check: $(B0_DB)
	$(B0_CHECK) --b0 $(B0_DEF) | tee $(B0_DIR)/reports/check_b0.rpt

# The same check must fail on a damaged copy of the B0 layout
b0-check-bad: $(B0_DB)
	@mkdir -p $(B0_TEST_DIR)
	python3 tests/cases/bad_b0.py $(B0_DEF) $(B0_TEST_DIR)/bad_b0.def
	@if $(B0_CHECK) --b0 $(B0_TEST_DIR)/bad_b0.def > $(B0_TEST_DIR)/bad_b0.log 2>&1; then \
	    echo "b0-check-bad: the check passed a damaged layout"; exit 1; fi
	python3 tests/cases/bad_b0.py --expect $(B0_TEST_DIR)/bad_b0.log

# B0 netlist against the RTL, with the scan enable held at 0 as in A0's equiv
b0-equiv: $(B0_DB)
	rm -rf $(B0_EQUIV_DIR) && mkdir -p $(B0_EQUIV_DIR)/in $(B0_LOG_DIR)
	$(SYNTH_REFERENCE) -o $(B0_EQUIV_DIR)/in/reference.v --findings $(B0_EQUIV_DIR)/in/findings.txt $(RTL_FILES) \
	    2>&1 | tee $(B0_LOG_DIR)/equiv_reference.log
	$(EQUIV_PREPARE) --netlist $(B0_NETLIST) --stages $(SYNTH_DIR)/stages --folder $(B0_EQUIV_DIR)
	@log=$$(realpath $(B0_LOG_DIR))/equiv.log; \
	$(call b0_timed,(cd $$(realpath $(B0_EQUIV_DIR)) && $(EQUIV_CHECK) job.yaml) 2>&1 | tee $$log,equiv)

# B0 netlist against A0's final netlist, which differ by the ECO's buffers
B0_EQUIV_A0_DIR := $(B0_RUN)/equiv_a0

b0-equiv-a0: $(B0_DB)
	rm -rf $(B0_EQUIV_A0_DIR) && mkdir -p $(B0_EQUIV_A0_DIR)/in $(B0_LOG_DIR)
	$(SYNTH_REFERENCE) -o $(B0_EQUIV_A0_DIR)/in/reference.v --findings $(B0_EQUIV_A0_DIR)/in/findings.txt $(RTL_FILES) \
	    2>&1 | tee $(B0_LOG_DIR)/equiv_a0_reference.log
	$(EQUIV_PREPARE) --netlist $(B0_NETLIST) --golden $(FINAL_NETLIST) --folder $(B0_EQUIV_A0_DIR)
	@log=$$(realpath $(B0_LOG_DIR))/equiv_a0.log; \
	$(call b0_timed,(cd $$(realpath $(B0_EQUIV_A0_DIR)) && $(EQUIV_CHECK) job.yaml) 2>&1 | tee $$log,equiv_a0)

# B0 against the RTL in three proofs, each by the equivalence tool: the RTL
# against the placed netlist, that against A0's final netlist (clock tree,
# gate copies, repairs), and that against B0's (the ECO's buffers). Each
# passes only on EQUIVALENT, so the chain passes only if all three do.
b0-equiv-chain: equiv equiv-final b0-equiv-a0

# The chain's last link on a B0 netlist with one gate changed: passes only
# if the equivalence tool ends with a difference found
B0_EQUIV_BAD_DIR := $(B0_RUN)/equiv_bad
b0-equiv-chain-bad: $(B0_DB)
	rm -rf $(B0_EQUIV_BAD_DIR) && mkdir -p $(B0_EQUIV_BAD_DIR)/in $(B0_EQUIV_BAD_DIR)/src $(B0_LOG_DIR)
	python3 tests/cases/bad_netlist.py $(B0_NETLIST) $(B0_EQUIV_BAD_DIR)/src/bad.v
	$(SYNTH_REFERENCE) -o $(B0_EQUIV_BAD_DIR)/in/reference.v --findings $(B0_EQUIV_BAD_DIR)/in/findings.txt $(RTL_FILES) \
	    2>&1 | tee $(B0_LOG_DIR)/equiv_bad_reference.log
	$(EQUIV_PREPARE) --netlist $(B0_EQUIV_BAD_DIR)/src/bad.v --golden $(FINAL_NETLIST) --folder $(B0_EQUIV_BAD_DIR)
	@log=$$(realpath $(B0_LOG_DIR))/equiv_bad.log; \
	rc=0; (cd $$(realpath $(B0_EQUIV_BAD_DIR)) && $(EQUIV_CHECK) job.yaml) > $$log 2>&1 || rc=$$?; \
	$(EQUIV_MUST_DIFFER) $$rc $$log

# A trial of the stage's hold and setup repair, which B0's own limits do
# not call on: the stage on A0's layout with 20 ps of hold and 82 ps of
# setup uncertainty (A0's layout then misses both), in a folder of its own.
# It passes only if the stage closes every miss within its own limits.
B0_STRESS_RUN   := build/$(TOP)_b0_stress
B0_STRESS_HOLD  ?= 20
B0_STRESS_SETUP ?= 82
b0-stress: $(FINAL_DB)
	rm -rf $(B0_STRESS_RUN) && mkdir -p $(B0_STRESS_RUN)/constraints
	python3 tests/cases/stress_b0_sdc.py --hold $(B0_STRESS_HOLD) --setup $(B0_STRESS_SETUP) \
	    --out $(B0_STRESS_RUN)/constraints $(B0_FUNC_SDC) $(B0_SHIFT_SDC)
	+$(MAKE) --no-print-directory b0 B0_RUN=$(B0_STRESS_RUN) \
	    B0_FUNC_SDC=$(B0_STRESS_RUN)/constraints/func.sdc B0_SHIFT_SDC=$(B0_STRESS_RUN)/constraints/shift.sdc
	@cat $(B0_STRESS_RUN)/final/reports/changes.rpt

# ----------------------------------------------------------------
# b1.mk  B1 stepping: patched copies, ECO stage and checks
# ----------------------------------------------------------------
B1_RUN    ?= build/$(TOP)_b1
B1_RTL    := $(B1_RUN)/rtl
B1_TB     := $(B1_RUN)/tb
B1_DESIGN := design_b1.json
B1_CONFIG := signoff/$(TOP)_b1.toml

.PHONY: b1 b1-rtl b1-synth b1-cones b1-check

# ================================================================
# Patched copies of the frozen RTL and bench
# ================================================================
# The patch must apply without fuzz to the files as released. An
# unchanged copy is left in place, because a run may be reading it.
b1_copy = rm -rf $(2).tmp && mkdir -p $(2).tmp && cp $(1) $(2).tmp/ && \
          patch -p2 --fuzz=0 --no-backup-if-mismatch -s -d $(2).tmp < $(3) && \
          if diff -rq $(2).tmp $(2) > /dev/null 2>&1; then rm -rf $(2).tmp; \
          else rm -rf $(2) && mv $(2).tmp $(2); fi

b1-rtl:
	$(call b1_copy,rtl/*.sv,$(B1_RTL),eco/b1_rtl.patch)

# ================================================================
# Synthesis of the patched RTL
# ================================================================
# Only the changed registers' cones of this netlist reach the layout.
# Synthesized at 888.8 ps they held a ripple compare 21 gates deep, and
# with B0's wires and the prep clock's later arrival they missed setup by
# 203 ps (run 24), so synthesis times the patched RTL at a shorter period.
B1_SYNTH_PERIOD ?= 500.0
B1_SYNTH_SDC    := $(B1_RUN)/synth_$(B1_SYNTH_PERIOD).sdc
B1_VARS         := RUN=$(B1_RUN) DESIGN_JSON=$(B1_DESIGN) FUNC_SDC=$(B1_SYNTH_SDC)

$(B1_SYNTH_SDC): $(FUNC_SDC)
	@mkdir -p $(dir $@)
	sed -E 's/^set core_period +888\.8$$/set core_period $(B1_SYNTH_PERIOD)/' $(FUNC_SDC) > $@.tmp
	@test "$$(grep -c '^set core_period $(B1_SYNTH_PERIOD)$$' $@.tmp)" = 1 || \
	    { echo "b1: the core period of $(FUNC_SDC) was not found exactly once"; rm -f $@.tmp; exit 1; }
	mv $@.tmp $@

b1-synth: b1-rtl $(B1_SYNTH_SDC)
	+$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(B1_VARS) synth

# ================================================================
# ECO stages on B0's final layout
# ================================================================
B1_CONES_DIR := $(B1_RUN)/cones
B1_CONES_DB  := $(B1_CONES_DIR)/$(TOP).odb
B1_DIR       := $(B1_RUN)/final
B1_LOG_DIR   := $(B1_RUN)/logs
B1_SYNTH     := $(B1_RUN)/synth/$(TOP).v

# Registers whose next state reads the new rejection term
B1_REGISTERS := u_cmd.entry_reject* u_cmd.walk_slot* u_cmd.walk_start* u_cmd.walking*

b1_timed = start=$$(date +%s); $(1); echo "$(2) took $$(( $$(date +%s) - start )) s" | tee $(B1_LOG_DIR)/$(2).time

# The synthesis of the patched copy runs in a make whose RUN is B1's own
# folder, where the flow's final stage names B1's layout too
ifneq ($(RUN),$(B1_RUN))
$(B1_CONES_DIR)/inputs.sha: FORCE | $(B0_DB) b1-synth
	@mkdir -p $(B1_CONES_DIR)
	@$(STAMP) $@ $(B0_DB) $(SYNTH_NETLIST) $(B1_SYNTH) $(B0_FUNC_SDC) eco/b1_cones.py eco/b1.tcl flow/libraries.tcl \
	    flow/check_macros.tcl tools/tools.mk -- $(CELL_LIBS) $(B1_REGISTERS)

$(B1_CONES_DB): $(B1_CONES_DIR)/inputs.sha
	@mkdir -p $(B1_CONES_DIR)/reports $(B1_LOG_DIR)
	python3 eco/b1_cones.py --released $(SYNTH_NETLIST) --patched $(B1_SYNTH) --lib $(CELL_LIBS) \
	    --tcl $(B1_CONES_DIR)/cones.tcl --report $(B1_CONES_DIR)/reports/endpoints.rpt --expect $(B1_REGISTERS) \
	    --term u_cmd.range_overlap
	@$(call b1_timed,IN_DB=$(B0_DB) SDC=$(B0_FUNC_SDC) CONES=$(B1_CONES_DIR)/cones.tcl REPORTS=$(B1_CONES_DIR)/reports \
	    OUT_DB=$@.tmp $(PLACE_AND_ROUTE) eco/b1.tcl 2>&1 | tee $(B1_LOG_DIR)/cones.log,cones)
	python3 tools/check_log.py layout $(B1_LOG_DIR)/cones.log
	mv $@.tmp $@

b1-cones: $(B1_CONES_DB)

# The B0 stage as B1's repair to B0's limits, on the layout with the cones
B1_DB      := $(B1_DIR)/$(TOP).odb
B1_DEF     := $(B1_DIR)/$(TOP).def
B1_GDS     := $(B1_DIR)/$(TOP).gds
B1_NETLIST := $(B1_DIR)/$(TOP).v
B1_PNG     := $(B1_DIR)/$(TOP).png
B1_WORK    := $(B1_RUN)/work

$(B1_DIR)/inputs.sha: FORCE | $(B1_CONES_DB)
	@mkdir -p $(B1_DIR)
	@$(STAMP) $@ $(B1_CONES_DB) $(B0_FUNC_SDC) $(B0_SHIFT_SDC) eco/b0.tcl eco/spef_without.py flow/merge_gds.py \
	    flow/layout_image.tcl flow/feeds.py flow/check_macros.tcl tools/tools.mk -- $(TYPICAL_CELL_LIBS) $(FAST_CELL_LIBS) \
	    $(CELL_GDS) $(MACRO_GDS)

$(B1_DB): $(B1_DIR)/inputs.sha
	@mkdir -p $(B1_DIR)/reports $(B1_LOG_DIR) $(B1_WORK)
	@$(call b1_timed,STEPPING=B1 START='the cone stage' CHANGE_BUDGET=0.02 MOVABLE='eco_b1_*' IN_DB=$(B1_CONES_DB) SDC_FUNC=$(B0_FUNC_SDC) \
	    SDC_SHIFT=$(B0_SHIFT_SDC) REPORTS=$(B1_DIR)/reports WORK=$(B1_WORK) OUT_DB=$@.tmp OUT_DEF=$(B1_DEF) \
	    OUT_NETLIST=$(B1_NETLIST) $(PLACE_AND_ROUTE) eco/b0.tcl 2>&1 | tee $(B1_LOG_DIR)/repair.log,repair)
	python3 tools/check_log.py layout $(B1_LOG_DIR)/repair.log
	python3 flow/merge_gds.py --def $(B1_DEF) --lyt $(LAYERS_LYT) --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) \
	    --gds $(CELL_GDS) $(MACRO_GDS) --allow-empty '$(EMPTY_GDS)' --out $(B1_GDS) 2>&1 | tee $(B1_LOG_DIR)/gds.log
	python3 flow/feeds.py --def $(B1_DEF) --toml $(B1_DIR)/feeds.toml
	QT_QPA_PLATFORM=offscreen IN_DEF=$(B1_DEF) OUT_PNG=$(B1_PNG) \
	    openroad -exit -no_splash -threads $(THREADS) flow/layout_image.tcl > $(B1_LOG_DIR)/image.log 2>&1
	mv $@.tmp $@

endif

b1: $(B1_DB)

# ================================================================
# Proofs of B1's netlists
# ================================================================
# The patched RTL against its synthesized netlist, the files.synth of
# B1's sign-off
B1_RTL_FILES     := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(B1_DESIGN))
B1_EQUIV_SYNTH   := $(B1_RUN)/equiv_synth
B1_EQUIV_B0      := $(B1_RUN)/equiv_b0
B1_EQUIV_B0_BAD  := $(B1_RUN)/equiv_b0_bad
B1_EQUIV_TERM    := $(B1_RUN)/equiv_term
B1_EQUIV_TERM_BAD := $(B1_RUN)/equiv_term_bad
B1_TERM_SYNTH    := u_cmd.range_overlap
B1_TERM_NET      := eco_b1_range_overlap

.PHONY: b1-equiv-synth b1-equiv-b0 b1-equiv-b0-bad b1-equiv-term b1-equiv-term-bad b1-equiv-chain

b1-equiv-synth: b1-synth
	rm -rf $(B1_EQUIV_SYNTH) && mkdir -p $(B1_EQUIV_SYNTH)/in $(B1_LOG_DIR)
	$(SYNTH_REFERENCE) -o $(B1_EQUIV_SYNTH)/in/reference.v --findings $(B1_EQUIV_SYNTH)/in/findings.txt $(B1_RTL_FILES) \
	    2>&1 | tee $(B1_LOG_DIR)/equiv_synth_reference.log
	$(EQUIV_PREPARE) --netlist $(B1_SYNTH) --stages $(B1_RUN)/synth/stages --folder $(B1_EQUIV_SYNTH)
	@log=$$(realpath $(B1_LOG_DIR))/equiv_synth.log; \
	$(call b1_timed,(cd $$(realpath $(B1_EQUIV_SYNTH)) && $(EQUIV_CHECK) job.yaml) 2>&1 | tee $$log,equiv_synth)

# B0's final netlist against B1's with the new term cut from its driver
# and tied low: everything but the term's cones must be B0's
b1_equiv_b0 = rm -rf $(1) && mkdir -p $(1)/in $(1)/src $(B1_LOG_DIR) && \
    $(SYNTH_REFERENCE) -o $(1)/in/reference.v --findings $(1)/in/findings.txt $(RTL_FILES) > $(1)/reference.log 2>&1 && \
    $(EQUIV_PREPARE) --netlist $(2) --golden $(B0_NETLIST) --folder $(1)

b1-equiv-b0: $(B1_DB)
	python3 eco/b1_term_cone.py --netlist $(B1_NETLIST) --net $(B1_TERM_NET) --tie-off --out $(B1_RUN)/netlist_term_low.v
	$(call b1_equiv_b0,$(B1_EQUIV_B0),$(B1_RUN)/netlist_term_low.v)
	@log=$$(realpath $(B1_LOG_DIR))/equiv_b0.log; \
	$(call b1_timed,(cd $$(realpath $(B1_EQUIV_B0)) && $(EQUIV_CHECK) job.yaml) 2>&1 | tee $$log,equiv_b0)

# The same link with the term left as it is must find the change
b1-equiv-b0-bad: $(B1_DB)
	$(call b1_equiv_b0,$(B1_EQUIV_B0_BAD),$(B1_NETLIST))
	@log=$$(realpath $(B1_LOG_DIR))/equiv_b0_bad.log; \
	rc=0; (cd $$(realpath $(B1_EQUIV_B0_BAD)) && $(EQUIV_CHECK) job.yaml) > $$log 2>&1 || rc=$$?; \
	$(EQUIV_MUST_DIFFER) $$rc $$log

# The term and the five changed registers' inputs in B1's final netlist
# against the same in the synthesized patched netlist, each cut at
# registers and ports, so that B1 is also seen with the term at 1
B1_CONE_PINS := 'u_cmd.entry_reject[0]$$_DFFE_PP_/D' 'u_cmd.entry_reject[1]$$_DFFE_PP_/D' \
                'u_cmd.walk_slot$$_DFFE_PP_/D' 'u_cmd.walk_start$$_DFF_P_/D' 'u_cmd.walking$$_DFFE_PP_/D'

b1_term_cones = rm -rf $(1) && mkdir -p $(1)/in && cd eco && \
    python3 b1_term_cone.py --netlist ../$(B1_SYNTH) --net $(B1_TERM_SYNTH) --pin $(B1_CONE_PINS) \
        --out ../$(1)/in/golden.v && \
    python3 b1_term_cone.py --netlist ../$(B1_NETLIST) --net $(B1_TERM_NET) --pin $(B1_CONE_PINS) --out ../$(1)/in/$(2)

b1-equiv-term: $(B1_DB) b1-synth
	$(call b1_term_cones,$(B1_EQUIV_TERM),candidate.v)
	@$(call b1_timed,($(call EQUIV_NETLISTS,golden.v,candidate.v,$(TOP),$(B1_EQUIV_TERM))) 2>&1 \
	    | tee $$(realpath $(B1_LOG_DIR))/equiv_term.log,equiv_term)

# A cone with one gate changed must differ
b1-equiv-term-bad: $(B1_DB) b1-synth
	$(call b1_term_cones,$(B1_EQUIV_TERM_BAD),good.v)
	python3 tests/cases/bad_netlist.py $(B1_EQUIV_TERM_BAD)/in/good.v $(B1_EQUIV_TERM_BAD)/in/candidate.v
	@log=$$(realpath $(B1_LOG_DIR))/equiv_term_bad.log; \
	rc=0; ($(call EQUIV_NETLISTS,golden.v,candidate.v,$(TOP),$(B1_EQUIV_TERM_BAD))) > $$log 2>&1 || rc=$$?; \
	$(EQUIV_MUST_DIFFER) $$rc $$log

# B1's final netlist against the patched RTL, each link by the
# equivalence tool and passing only on its verdict of equal
b1-equiv-chain: b1-equiv-synth b1-equiv-b0 b1-equiv-term

# ================================================================
# Generated limits
# ================================================================
B1_LIMITS    := signoff/$(TOP)_b1.limits.toml
B1_GENERATED := build/b1_generated

.PHONY: b1-limits b1-generated b1-changes b1-own-checks signoff-b1 handoff-b1 pin-order-b1

b1-limits:
	python3 eco/b0_limits.py $(A0_LIMITS) $(B1_LIMITS) B1

b1-generated:
	rm -rf $(B1_GENERATED) && mkdir -p $(B1_GENERATED)/signoff
	python3 eco/b0_limits.py $(A0_LIMITS) $(B1_GENERATED)/signoff/$(notdir $(B1_LIMITS)) B1

# ================================================================
# Changes against B0, hand-off and sign-off
# ================================================================
b1-changes: $(B1_DB)
	python3 eco/b1_changes.py --start $(B0_DEF) --final $(B1_DEF) --placed 80305 | tee $(B1_DIR)/reports/changes_b0.rpt
	python3 eco/b1_picture.py --start $(B0_DEF) --final $(B1_DEF) --lef $(CHECK_LEFS) --out $(B1_DIR)/$(TOP)_b1_marked.png

HANDOFF_B1_LAYOUT  ?= $(B1_DIR)
HANDOFF_B1_SDCS    ?= $(B0_FUNC_SDC) $(B0_SHIFT_SDC)
HANDOFF_B1_SIGNOFF ?= build/signoff/$(TOP)_b1
HANDOFF_B1_LIMITS  ?= $(B1_LIMITS)

handoff-b1:   ; $(call handoff_make,handoff-views,b1,B1)
pin-order-b1: ; $(call handoff_make,handoff-pins,b1,B1)

handoff: handoff-b1
pin-order: pin-order-b1

# B1's own checks: the cones' and the layout's changes, the proofs of
# section 5 of the B1 plan with their bad inputs, scan shift and
# four-state on the final netlist, the SLVT share, pin orders and generated files. The
# bench copy is built here too, since the sign-off runs the bench.
b1-own-checks: b1-rtl b1-tb b1 b1-changes b1-check b1-equiv-chain b1-equiv-b0-bad b1-equiv-term-bad b1-formal b1-formal-bad \
               b1-formal-chain2 b1-formal-chain2-bad \
               b1-equiv-tied b1-equiv-tied-bad b1-equiv-free b1-equiv-free-bad b1-generated pin-order-b1
	+$(MAKE) --no-print-directory scan-shift four-state flavors flavors-bad SCAN_NETLIST=$(B1_NETLIST) \
	    STATE_NETLIST=$(B1_NETLIST) FLAVOR_DEF=$(B1_DEF) CHECK_DIR=$(B1_RUN)/checks DESIGN_JSON=$(B1_DESIGN)

# Hold-buffer share and frozen registers and macros, against B0's DEF
b1-check: $(B1_DB)
	python3 eco/check_b0.py --a0 $(B0_DEF) --lef $(CHECK_LEFS) --lib $(CELL_LIBS) --b0 $(B1_DEF) \
	    | tee $(B1_DIR)/reports/check_b1.rpt

signoff-b1: b1-own-checks
	signoff run $(B1_CONFIG) --out build/signoff/$(TOP)_b1 -j $(SIGNOFF_JOBS_WHOLE) $(SIGNOFF_FLAGS) \
	    -D design=$(B1_DESIGN) -D run_b0=$(B0_RUN) -D run_b1=$(B1_RUN)


# ================================================================
# CI
# ================================================================
# Constraints of B1's synthesized netlist by the early sign-off, the
# bench, coverage and mutants of the patched RTL, and the proofs of the
# patch that need no layout
.PHONY: b1-early ci-b1
b1-early: b1-synth
	@mkdir -p $(B1_LOG_DIR)
	@$(call b1_timed,signoff run $(B1_CONFIG) --early $(B1_SYNTH) -D design=$(B1_DESIGN) -D run_b1=$(B1_RUN) \
	    2>&1 | tee $(B1_LOG_DIR)/early.log,early)

ci-b1: b1-model-test b1-bench b1-released-bench b1-early b1-formal b1-formal-bad b1-equiv-tied b1-equiv-tied-bad \
       b1-equiv-free b1-equiv-free-bad

ci: ci-b1

# Bench copies and cases, and the proofs of the command unit
include eco/b1_bench.mk eco/b1_free.mk
include eco/b1_proofs.mk

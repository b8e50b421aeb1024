# ----------------------------------------------------------------
# fast.mk  Fast grade ymir_hzb_fast: RTL copy, flow and checks
# ----------------------------------------------------------------
FAST_RUN       ?= build/$(TOP)_fast
FAST_RTL       := $(FAST_RUN)/rtl
FAST_DESIGN    := design_fast.json
FAST_CONFIG    := signoff/$(TOP)_fast.toml
FAST_SDCS      := constraints/fast/func.sdc constraints/fast/shift.sdc
FAST_GENERATED := build/fast_generated

.PHONY: fast fast-rtl fast-constraints fast-generated fast-constraints-bad fast-own-checks signoff-fast ci-fast

# ================================================================
# RTL: A0's files with the grade's patch, in a copy
# ================================================================
# A0's RTL stays frozen, so the grade's difference is a patch that must
# apply without fuzz to the files as released. An unchanged copy is left
# in place, because a run in progress may be reading it.
fast-rtl:
	rm -rf $(FAST_RTL).tmp && mkdir -p $(FAST_RTL).tmp
	cp rtl/*.sv $(FAST_RTL).tmp/
	patch -p2 --fuzz=0 --no-backup-if-mismatch -s -d $(FAST_RTL).tmp < fast/rtl.patch
	if diff -rq $(FAST_RTL).tmp $(FAST_RTL) > /dev/null 2>&1; then rm -rf $(FAST_RTL).tmp; \
	else rm -rf $(FAST_RTL) && mv $(FAST_RTL).tmp $(FAST_RTL); fi

# ================================================================
# Generated constraints
# ================================================================
fast-constraints:
	python3 fast/constraints.py --out constraints/fast $(FUNC_SDC) $(SHIFT_SDC)

# Fresh copies for the sign-off's rebuilt check
fast-generated:
	rm -rf $(FAST_GENERATED) && mkdir -p $(FAST_GENERATED)/constraints
	python3 fast/constraints.py --out $(FAST_GENERATED)/constraints $(FUNC_SDC) $(SHIFT_SDC)

# The generator must refuse a file set without the core period
fast-constraints-bad:
	@mkdir -p $(FAST_GENERATED)/tests
	@if python3 fast/constraints.py --out $(FAST_GENERATED)/tests/constraints $(SHIFT_SDC) \
	        > $(FAST_GENERATED)/tests/bad_constraints.log 2>&1; then \
	    echo "fast-constraints-bad: the generator passed a set without the core period"; exit 1; fi
	@cat $(FAST_GENERATED)/tests/bad_constraints.log
	@grep -q 'core period is set in 0 files' $(FAST_GENERATED)/tests/bad_constraints.log
	@test ! -e $(FAST_GENERATED)/tests/constraints/shift.sdc
	@echo "fast-constraints-bad: refused as expected"

# ================================================================
# Flow and checks of the grade, each in a make of its own
# ================================================================
FAST_VARS := RUN=$(FAST_RUN) DESIGN_JSON=$(FAST_DESIGN) SIGNOFF_CONFIG=$(FAST_CONFIG) \
             FUNC_SDC=$(word 1,$(FAST_SDCS)) SHIFT_SDC=$(word 2,$(FAST_SDCS)) CI_OUT=build/signoff-ci-fast \
             SIGNOFF_OUT=build/signoff/$(TOP)_fast POWER_LIMITS=signoff/$(TOP)_fast.limits.toml

FAST_TARGETS := synth floorplan place cts route final equiv equiv-final early check-floorplan check-floorplan-bad \
                check-flow-bad port-skew port-skew-bad clock-split eco-slew-bad power-estimate power-breakdown \
                power-breakdown-bad scan-shift four-state flavors flavors-bad ci-bench ci-flow clean

.PHONY: $(addprefix fast-,$(FAST_TARGETS))

$(addprefix fast-,$(FAST_TARGETS)): fast-%: fast-rtl
	+$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(FAST_VARS) $*

fast: fast-final

# ================================================================
# Hand-off views and pin orders
# ================================================================
HANDOFF_FAST_LAYOUT  ?= $(FAST_RUN)/final
HANDOFF_FAST_SDCS    ?= $(FAST_SDCS)
HANDOFF_FAST_SIGNOFF ?= build/signoff/$(TOP)_fast
HANDOFF_FAST_LIMITS  ?= signoff/$(TOP)_fast.limits.toml

.PHONY: handoff-fast pin-order-fast

handoff-fast:   ; $(call handoff_make,handoff-views,fast,FAST)
pin-order-fast: ; $(call handoff_make,handoff-pins,fast,FAST)

handoff: handoff-fast
pin-order: pin-order-fast

# ================================================================
# Hold-buffer share of the final layout
# ================================================================
.PHONY: fast-hold-share
fast-hold-share: fast-final
	@mkdir -p $(FAST_RUN)/checks
	python3 eco/check_b0.py --b0 $(FAST_RUN)/final/$(TOP).def --lef $(CHECK_LEFS) --lib $(CELL_LIBS) \
	    | tee $(FAST_RUN)/checks/hold_share.rpt

# ================================================================
# Sign-off
# ================================================================
# The grade's own checks: floorplan, clock tree, scan, four-state, SLVT share, the
# equivalence chain from the RTL to the final netlist, pin orders,
# generated files and the hold-buffer share
fast-own-checks: fast-final fast-check-floorplan fast-port-skew fast-scan-shift fast-four-state fast-flavors fast-flavors-bad \
                 fast-equiv fast-equiv-final pin-order-fast fast-generated fast-constraints-bad fast-hold-share

signoff-fast: fast-own-checks
	signoff run $(FAST_CONFIG) --out build/signoff/$(TOP)_fast -j $(SIGNOFF_JOBS_WHOLE) $(SIGNOFF_FLAGS) \
	    -D design=$(FAST_DESIGN) -D run=$(FAST_RUN)


# Bench, coverage and mutants of the grade's RTL, and its flow through
# global placement with the early sign-off
ci-fast: fast-ci-bench fast-ci-flow

ci: ci-fast

# ================================================================
# Listed miss: the released bench's reset_both case at 0.8 ns
# ================================================================
# With the shared case the core reset falls between a ring response and
# the bench's judgement of it, which clears the bench's record of written
# values. The grade's own case seeds the ring traffic instead; this run
# keeps the shared case and fails until the bench changes.
FAST_RACE_DESIGN := $(FAST_RUN)/reset_race.json

.PHONY: fast-reset-race
fast-reset-race: fast-rtl
	python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); \
	    d["bench"]["plusargs"] = ["+test=reset_both +verilator+rand+reset+2"]; \
	    json.dump(d, open(sys.argv[2], "w"), indent=1)' $(FAST_DESIGN) $(FAST_RACE_DESIGN)
	signoff run $(FAST_CONFIG) --only bench --out build/signoff-fast-race -D design=$(FAST_RACE_DESIGN) -D run=$(FAST_RUN)

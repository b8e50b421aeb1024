# ----------------------------------------------------------------
# d0.mk  D0 derivative ymir_hzb_d0: flow, spares and checks
# ----------------------------------------------------------------
D0_RUN     ?= build/$(TOP)_d0
D0_CONFIG  := signoff/$(TOP)_d0.toml
D0_SDCS    := constraints/b0/func.sdc constraints/b0/shift.sdc
D0_SIGNOFF := build/signoff/$(TOP)_d0

.PHONY: d0 d0-spare-map d0-own-checks signoff-d0 ci-d0

# ================================================================
# Flow and checks of the derivative, each in a make of its own
# ================================================================
# B1's RTL and bench copies, A0's flow in the shorter strip with B0's
# constraints from the start, and spare-cell clusters after global
# placement. The density target rises with the utilization: the cells
# fill about 53% of the area between the macros, against 37% in A0.
D0_VARS := RUN=$(D0_RUN) DESIGN_JSON=$(B1_DESIGN) SIGNOFF_CONFIG=$(D0_CONFIG) \
           FUNC_SDC=$(word 1,$(D0_SDCS)) SHIFT_SDC=$(word 2,$(D0_SDCS)) CI_OUT=build/signoff-ci-d0 \
           SIGNOFF_OUT=$(D0_SIGNOFF) POWER_LIMITS=signoff/$(TOP)_d0.limits.toml SPLIT_SPEF=$(D0_SIGNOFF)/parasitics/SS.spef \
           OUTLINE=d0 SPARES=1 PLACE_DENSITY=0.65 CHECK_FLOORPLAN_FLAGS="--outline d0 --spares" INSERTION_BUDGET=303

D0_TARGETS := synth floorplan place cts route final equiv equiv-final early check-floorplan check-floorplan-bad \
              check-flow-bad port-skew port-skew-bad clock-split eco-slew-bad power-estimate power-breakdown \
              scan-shift four-state flavors flavors-bad ci-flow clean

.PHONY: $(addprefix d0-,$(D0_TARGETS))

$(addprefix d0-,$(D0_TARGETS)): d0-%: b1-rtl
	+$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(D0_VARS) $*

d0: d0-final

# ================================================================
# Spare-cell map and hold-buffer share of the final layout
# ================================================================
D0_SPARE_MAP := $(D0_RUN)/final/spare_map.csv

d0-spare-map: d0-final
	python3 flow/spare_map.py --def $(D0_RUN)/final/$(TOP).def --out $(D0_SPARE_MAP)

# The map must refuse a signal wire on M1 and an untied spare input
D0_BAD_MAP := m1 untied

.PHONY: d0-spare-map-bad
d0-spare-map-bad: d0-final
	@mkdir -p $(D0_RUN)/tests
	@for fault in $(D0_BAD_MAP); do \
	    bad=$(D0_RUN)/tests/bad_map_$$fault; \
	    python3 tests/cases/bad_spare_map.py $$fault $(D0_RUN)/final/$(TOP).def $$bad.def; \
	    if python3 flow/spare_map.py --def $$bad.def --out $$bad.csv > $$bad.log 2>&1; then \
	        echo "d0-spare-map-bad: the map passed a layout with the $$fault fault"; exit 1; fi; \
	    cat $$bad.log; \
	    python3 tests/cases/bad_spare_map.py --expect $$fault $$bad.log; \
	    rm $$bad.def; \
	done

.PHONY: d0-hold-share
d0-hold-share: d0-final
	@mkdir -p $(D0_RUN)/checks
	python3 eco/check_b0.py --b0 $(D0_RUN)/final/$(TOP).def --lef $(CHECK_LEFS) --lib $(CELL_LIBS) \
	    | tee $(D0_RUN)/checks/hold_share.rpt

# ================================================================
# Hand-off views, pin orders and the spare-cell map
# ================================================================
HANDOFF_D0_LAYOUT  ?= $(D0_RUN)/final
HANDOFF_D0_SDCS    ?= $(D0_SDCS)
HANDOFF_D0_SIGNOFF ?= $(D0_SIGNOFF)
HANDOFF_D0_LIMITS  ?= signoff/$(TOP)_d0.limits.toml

.PHONY: handoff-d0 pin-order-d0

handoff-d0: d0-spare-map
	$(call handoff_make,handoff-views,d0,D0)
	cp $(D0_SPARE_MAP) $(HANDOFF_DIR)/d0/spare_map.csv

pin-order-d0: ; $(call handoff_make,handoff-pins,d0,D0)

handoff: handoff-d0
pin-order: pin-order-d0

# ================================================================
# Sign-off
# ================================================================
# D0's own checks: floorplan and spares, clock tree, scan, four-state, SLVT share,
# the equivalence chain from the patched RTL to the final netlist, pin
# orders, the spare-cell map and the hold-buffer share
d0-own-checks: d0-final d0-check-floorplan d0-port-skew d0-scan-shift d0-four-state d0-flavors d0-flavors-bad d0-equiv \
               d0-equiv-final \
               pin-order-d0 d0-spare-map d0-spare-map-bad d0-hold-share b1-tb

signoff-d0: d0-own-checks
	signoff run $(D0_CONFIG) --out $(D0_SIGNOFF) -j $(SIGNOFF_JOBS_WHOLE) $(SIGNOFF_FLAGS) \
	    -D design=$(B1_DESIGN) -D run=$(D0_RUN)

# Flow through global placement with the floorplan and spare-cell check,
# the flow's bad cases, the equivalence of the placed netlist and the
# early sign-off on the placed layout
ci-d0: d0-ci-flow

ci: ci-d0

# ----------------------------------------------------------------
# d1.mk  D1 stepping: metal-only ECO on D0's spare cells
# ----------------------------------------------------------------
D1_RUN     ?= build/$(TOP)_d1
D1_RTL     := $(D1_RUN)/rtl
D1_TB      := $(D1_RUN)/tb
D1_MODEL   := $(D1_RUN)/model
D1_DESIGN  := design_d1.json
D1_CONFIG  := signoff/$(TOP)_d1.toml
D1_SIGNOFF := build/signoff/$(TOP)_d1

.PHONY: d1 d1-rtl d1-tb d1-model

# ================================================================
# Patched copies: B1's patch, then D1's
# ================================================================
# $(call d1_copy,FILES,FOLDER,PATCHES) applies the patches in order
# without fuzz. An unchanged copy is left in place, because a run may be
# reading it.
d1_copy = rm -rf $(2).tmp && mkdir -p $(2).tmp && cp $(1) $(2).tmp/ && \
          for patch in $(3); do \
              patch -p2 --fuzz=0 --no-backup-if-mismatch -s -d $(2).tmp < $$patch \
                  || { echo "d1: $$patch does not apply"; exit 1; }; \
          done && \
          if diff -rq $(2).tmp $(2) > /dev/null 2>&1; then rm -rf $(2).tmp; \
          else rm -rf $(2) && mv $(2).tmp $(2); fi

d1-rtl:
	$(call d1_copy,rtl/*.sv,$(D1_RTL),eco/b1_rtl.patch eco/d1_rtl.patch)

d1-tb:
	$(call d1_copy,tb/*.sv,$(D1_TB),eco/b1_tb.patch eco/d1_tb.patch)

d1-model:
	$(call d1_copy,model/*.py,$(D1_MODEL),eco/b1_model.patch eco/d1_model.patch)

# ================================================================
# ECO on D0's final layout
# ================================================================
# D1 starts from D0's released layout: d1-base fails when the rebuilt D0
# differs from the committed digests of its DEF and base layers.
D0_FINAL_DEF     := $(D0_RUN)/final/$(TOP).def
D0_FINAL_NETLIST := $(D0_RUN)/final/$(TOP).v
D0_FINAL_GDS     := $(D0_RUN)/final/$(TOP).gds

D1_ECO_DIR  := $(D1_RUN)/eco
D1_DIR      := $(D1_RUN)/final
D1_LOG_DIR  := $(D1_RUN)/logs
D1_DEF      := $(D1_DIR)/$(TOP).def
D1_DB       := $(D1_DIR)/$(TOP).odb
D1_GDS      := $(D1_DIR)/$(TOP).gds
D1_NETLIST  := $(D1_DIR)/$(TOP).v
D1_PNG      := $(D1_DIR)/$(TOP).png
D1_CHANGES  := $(D1_DIR)/changes.csv
D1_NETS     := $(D1_ECO_DIR)/nets.txt

d1_timed = start=$$(date +%s); $(1); echo "$(2) took $$(( $$(date +%s) - start )) s" | tee $(D1_LOG_DIR)/$(2).time

# The synthesis of the patched copy runs in a make whose RUN is D1's own
# folder, where the flow's final stage would name D1's layout too
ifneq ($(RUN),$(D1_RUN))
$(D1_ECO_DIR)/inputs.sha: FORCE | d1-base
	@mkdir -p $(D1_ECO_DIR)
	@$(STAMP) $@ $(D0_FINAL_DEF) $(D0_FINAL_NETLIST) eco/d1_eco.py eco/d1_scratch.py eco/d1_route.tcl tools/tools.mk \
	    -- $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)

# Connections on the spares, the other nets held as special wires, the
# changed nets routed among them on M2 to M4, and their wires spliced
# into D0's DEF
$(D1_ECO_DIR)/final.def: $(D1_ECO_DIR)/inputs.sha
	@mkdir -p $(D1_ECO_DIR)/reports $(D1_LOG_DIR)
	python3 eco/d1_eco.py --def $(D0_FINAL_DEF) --netlist $(D0_FINAL_NETLIST) --out $(D1_ECO_DIR)/patched.def \
	    --changes $(D1_ECO_DIR)/changes.csv --nets $(D1_NETS) | tee $(D1_LOG_DIR)/eco.log
	python3 eco/d1_scratch.py hold --def $(D1_ECO_DIR)/patched.def --nets $(D1_NETS) --lef $(TECH_LEF) \
	    --out $(D1_ECO_DIR)/scratch.def | tee -a $(D1_LOG_DIR)/eco.log
	@$(call d1_timed,IN_DEF=$(D1_ECO_DIR)/scratch.def OUT_DEF=$(D1_ECO_DIR)/routed.def REPORTS=$(D1_ECO_DIR)/reports \
	    $(PLACE_AND_ROUTE) eco/d1_route.tcl 2>&1 | tee $(D1_LOG_DIR)/route.log,route)
	python3 tools/check_log.py layout $(D1_LOG_DIR)/route.log
	python3 eco/d1_scratch.py splice --def $(D1_ECO_DIR)/patched.def --routed $(D1_ECO_DIR)/routed.def \
	    --nets $(D1_NETS) --start $(D0_FINAL_DEF) --changes $(D1_ECO_DIR)/changes.csv --out $@.tmp \
	    | tee -a $(D1_LOG_DIR)/eco.log
	rm -f $(D1_ECO_DIR)/scratch.def
	mv $@.tmp $@

# The script must refuse a tapped net with an M1 wire or without its
# load and a register cluster short of a spare; the splice an M5 wire or
# an M1 patch in a routed net and a changed net that the list lacks
D1_ECO_BAD    := m1 load tied
D1_SPLICE_BAD := upper pin_m1 other

.PHONY: d1-eco-bad
d1-eco-bad: $(D1_ECO_DIR)/final.def
	@mkdir -p $(D1_RUN)/tests
	@for fault in $(D1_ECO_BAD); do \
	    bad=$(D1_RUN)/tests/bad_eco_$$fault; \
	    python3 tests/cases/bad_d1_eco.py $$fault $(D0_FINAL_DEF) $$bad.def; \
	    if python3 eco/d1_eco.py --def $$bad.def --netlist $(D0_FINAL_NETLIST) --out $$bad.out.def \
	        --changes $$bad.csv --nets $$bad.nets > $$bad.log 2>&1; then \
	        echo "d1-eco-bad: the ECO script passed the $$fault fault"; exit 1; fi; \
	    cat $$bad.log; python3 tests/cases/bad_d1_eco.py --expect $$fault $$bad.log; \
	    rm -f $$bad.def $$bad.out.def; \
	done
	@for fault in $(D1_SPLICE_BAD); do \
	    bad=$(D1_RUN)/tests/bad_splice_$$fault; \
	    patched=$(D1_ECO_DIR)/patched.def; routed=$(D1_ECO_DIR)/routed.def; \
	    case $$fault in other) input=$$patched; patched=$$bad.def;; *) input=$$routed; routed=$$bad.def;; esac; \
	    python3 tests/cases/bad_d1_eco.py $$fault $$input $$bad.def; \
	    if python3 eco/d1_scratch.py splice --def $$patched --routed $$routed --nets $(D1_NETS) \
	        --start $(D0_FINAL_DEF) --changes $(D1_ECO_DIR)/changes.csv --out $$bad.out.def > $$bad.log 2>&1; then \
	        echo "d1-eco-bad: the splice passed the $$fault fault"; exit 1; fi; \
	    cat $$bad.log; python3 tests/cases/bad_d1_eco.py --expect $$fault $$bad.log; \
	    rm -f $$bad.def $$bad.out.def; \
	done

$(D1_DIR)/inputs.sha: FORCE | $(D1_ECO_DIR)/final.def
	@mkdir -p $(D1_DIR)
	@$(STAMP) $@ $(D1_ECO_DIR)/final.def $(D1_ECO_DIR)/changes.csv $(word 1,$(D0_SDCS)) eco/d1_final.tcl flow/merge_gds.py flow/layout_image.tcl \
	    flow/feeds.py flow/check_macros.tcl flow/report_paths.tcl flow/libraries.tcl tools/tools.mk \
	    -- $(CELL_LIBS) $(FAST_CELL_LIBS) $(CELL_GDS) $(MACRO_GDS)

$(D1_DB): $(D1_DIR)/inputs.sha
	@mkdir -p $(D1_DIR)/reports $(D1_LOG_DIR)
	cp $(D1_ECO_DIR)/final.def $(D1_DEF)
	cp $(D1_ECO_DIR)/changes.csv $(D1_CHANGES)
	@$(call d1_timed,IN_DEF=$(D1_DEF) SDC=$(word 1,$(D0_SDCS)) NETS=$(D1_NETS) REPORTS=$(D1_DIR)/reports OUT_DB=$@.tmp \
	    OUT_NETLIST=$(D1_NETLIST) $(PLACE_AND_ROUTE) eco/d1_final.tcl 2>&1 | tee $(D1_LOG_DIR)/final.log,final)
	python3 tools/check_log.py layout $(D1_LOG_DIR)/final.log
	python3 flow/merge_gds.py --def $(D1_DEF) --lyt $(LAYERS_LYT) --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) \
	    --gds $(CELL_GDS) $(MACRO_GDS) --allow-empty '$(EMPTY_GDS)' --out $(D1_GDS) 2>&1 | tee $(D1_LOG_DIR)/gds.log
	python3 flow/feeds.py --def $(D1_DEF) --toml $(D1_DIR)/feeds.toml
	QT_QPA_PLATFORM=offscreen IN_DEF=$(D1_DEF) OUT_PNG=$(D1_PNG) \
	    openroad -exit -no_splash -threads $(THREADS) flow/layout_image.tcl > $(D1_LOG_DIR)/image.log 2>&1
	mv $@.tmp $@

endif

d1: $(D1_DB)

# ================================================================
# Synthesis of the patched RTL, the sign-off's files.synth
# ================================================================
# The layout takes none of this netlist: the equivalence check compares
# D1's final netlist with it.
.PHONY: d1-synth
d1-synth: d1-rtl
	+$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) RUN=$(D1_RUN) DESIGN_JSON=$(D1_DESIGN) \
	    FUNC_SDC=$(word 1,$(D0_SDCS)) synth

# ================================================================
# Picture of the change
# ================================================================
.PHONY: d1-picture
d1-picture: $(D1_DB)
	python3 eco/d1_picture.py --start $(D0_FINAL_DEF) --final $(D1_DEF) --changes $(D1_CHANGES) --nets $(D1_NETS) \
	    --lef $(CHECK_LEFS) --out $(D1_DIR)/$(TOP)_d1_eco.png --scale 8
include eco/d1_layers.mk
include eco/d1_bench.mk

# ================================================================
# Spare-cell map with the taken spares marked
# ================================================================
D1_SPARE_MAP := $(D1_DIR)/spare_map.csv

.PHONY: d1-spare-map
d1-spare-map: $(D1_DB)
	python3 flow/spare_map.py --def $(D1_DEF) --out $(D1_SPARE_MAP) --used $(D1_CHANGES)

# ================================================================
# Own checks of the final layout
# ================================================================
# The chains keep D0's orders, so the scan shift reads D0's chain report
D1_CHECK_DIR := $(D1_RUN)/checks

.PHONY: d1-scan-shift d1-four-state d1-flavors d1-flavors-bad d1-port-skew d1-hold-share pin-order-d1 handoff-d1 d1-own-checks signoff-d1

d1-scan-shift d1-four-state d1-flavors d1-flavors-bad: d1-%: $(D1_DB) d1-rtl
	+$(MAKE) --no-print-directory $* SCAN_NETLIST=$(D1_NETLIST) STATE_NETLIST=$(D1_NETLIST) FLAVOR_DEF=$(D1_DEF) \
	    CHECK_DIR=$(D1_CHECK_DIR) SCAN_REPORT=$(D0_RUN)/place/reports/scan_chains.rpt DESIGN_JSON=$(D1_DESIGN)

# D1 has no tree stage of its own, so the port registers and the mean are
# read on the final layout's extracted wires, against D0's budget
d1-port-skew: $(D1_DB)
	@mkdir -p $(D1_CHECK_DIR) $(D1_LOG_DIR)
	IN_DB=$(D1_DB) SDC=$(word 1,$(D0_SDCS)) SKEW_REPORT=$(D1_CHECK_DIR)/port_skew.rpt INSERTION_BUDGET=303 EXTRACT=1 \
	    $(PLACE_AND_ROUTE) flow/port_skew.tcl 2>&1 | tee $(D1_LOG_DIR)/port_skew.log

d1-hold-share: $(D1_DB)
	@mkdir -p $(D1_CHECK_DIR)
	python3 eco/check_b0.py --b0 $(D1_DEF) --lef $(CHECK_LEFS) --lib $(CELL_LIBS) | tee $(D1_CHECK_DIR)/hold_share.rpt

# ================================================================
# Hand-off views, pin orders, change list, masks and spare map
# ================================================================
HANDOFF_D1_LAYOUT  ?= $(D1_DIR)
HANDOFF_D1_SDCS    ?= $(D0_SDCS)
HANDOFF_D1_SIGNOFF ?= $(D1_SIGNOFF)
HANDOFF_D1_LIMITS  ?= signoff/$(TOP)_d0.limits.toml

handoff-d1: d1-spare-map d1-masks
	$(call handoff_make,handoff-views,d1,D1)
	cp $(D1_SPARE_MAP) $(D1_CHANGES) $(D1_MASKS) $(HANDOFF_DIR)/d1/

pin-order-d1: ; $(call handoff_make,handoff-pins,d1,D1)

handoff: handoff-d1
pin-order: pin-order-d1

# ================================================================
# Sign-off
# ================================================================
# D1's own checks: the released base, the masks with their bad inputs,
# the spare map, scan shift, four-state, SLVT share, port skew, hold share, pin
# orders, the proofs and the bench copy, which the sign-off runs
d1-own-checks: d1-base d1-base-bad d1 d1-eco-bad d1-masks d1-masks-bad d1-spare-map d1-scan-shift d1-four-state d1-flavors \
               d1-flavors-bad d1-port-skew \
               d1-hold-share pin-order-d1 d1-tb d1-synth d1-picture d1-mutants d1-equiv-chain d1-equiv-chain-bad

signoff-d1: d1-own-checks
	signoff run $(D1_CONFIG) --out $(D1_SIGNOFF) -j $(SIGNOFF_JOBS_WHOLE) $(SIGNOFF_FLAGS) \
	    -D design=$(D1_DESIGN) -D run=$(D1_RUN) -D run_d0=$(D0_RUN)
include eco/d1_proofs.mk

# ================================================================
# CI
# ================================================================
# The patched model's self-test and case check, D1's bench, coverage and
# the sign-off's mutants, and the masked RTL proof with one planted
# change. The planted mutants of the change (make d1-mutants, 10 minutes)
# and the other two planted changes of the proof run with D1's own checks.
.PHONY: ci-d1
ci-d1: d1-model-test d1-bench d1-equiv-masked
	+$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) d1-equiv-masked-bad D1_MASKED_CASES=d1_proof_elsewhere

ci: ci-d1

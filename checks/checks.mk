# ----------------------------------------------------------------
# checks.mk  Scan shift, four-state, port rules and SLVT share checks
# ----------------------------------------------------------------
CHECK_DIR     ?= $(RUN)/checks
CHECK_THREADS := 4
CHECK_TIMEOUT := 300
SCAN_NETLIST  ?= $(FINAL_NETLIST)
SCAN_REPORT   ?= $(PLACE_DIR)/reports/scan_chains.rpt
STATE_NETLIST ?= $(FINAL_NETLIST)

CELL_MODELS  := $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*.v)
MACRO_MODELS := $(wildcard $(foreach m,$(MACROS),tb/macros/$(m).v))

.PHONY: scan-shift scan-shift-bad four-state four-state-bad port-rules port-rules-bad

# The kit models only the RVT cells. Every flavour has the same function,
# so the copy of the netlist takes the RVT cell for each LVT and SLVT one.
sim_netlist = sed -E 's/^( [A-Za-z0-9]+_ASAP7_75t_)(L|SL) /\1R /' $(1) > $(2)

models_present = test -n '$(CELL_MODELS)' -a $(words $(MACRO_MODELS)) -eq $(words $(MACROS)) \
                 || { echo "cell or macro models missing"; exit 1; }

# ================================================================
# Scan shift through every chain of a netlist
# ================================================================
# $(call scan_shift,NETLIST,FOLDER)
scan_shift = mkdir -p $(2) && \
    $(call sim_netlist,$(1),$(2)/netlist.v) && \
    python3 checks/scan_chains.py --netlist $(2)/netlist.v --report $(SCAN_REPORT) --out $(2)/scan_chains.svh && \
    timeout $(CHECK_TIMEOUT) $(call SIMULATE_FOUR_STATE,scan_shift_tb,$(CHECK_THREADS),$(2), \
        checks/scan_shift_tb.sv $(2)/netlist.v $(MACRO_MODELS) $(CELL_MODELS))

scan-shift: $(SCAN_NETLIST) $(SCAN_REPORT)
	@$(models_present)
	@mkdir -p $(CHECK_DIR)
	@start=$$(date +%s); \
	($(call scan_shift,$(SCAN_NETLIST),$(CHECK_DIR)/scan_shift)) 2>&1 | tee $(CHECK_DIR)/scan_shift.log; \
	echo "scan-shift took $$(( $$(date +%s) - start )) s"
	@grep -q '^scan-shift: PASS$$' $(CHECK_DIR)/scan_shift.log

# Each damaged copy of the netlist must fail with its own report
SCAN_FAULTS := swap cut enable

scan-shift-bad: $(SCAN_NETLIST) $(SCAN_REPORT)
	@$(models_present)
	@mkdir -p $(CHECK_DIR)/scan_shift_bad
	@for fault in $(SCAN_FAULTS); do \
	    folder=$(CHECK_DIR)/scan_shift_bad/$$fault; \
	    python3 tests/cases/bad_scan_chain.py $$fault $(SCAN_NETLIST) $$folder.v; \
	    if ($(call scan_shift,$$folder.v,$$folder)) > $$folder.log 2>&1; then \
	        echo "scan-shift-bad: the check passed the fault '$$fault'"; exit 1; fi; \
	    grep 'FAIL' $$folder.log | head -3 || true; \
	    python3 tests/cases/bad_scan_chain.py --expect $$fault $$folder.log; \
	done

# ================================================================
# Control outputs known after both resets, RTL and routed netlist
# ================================================================
# $(call four_state,FILES,LOG)
four_state = timeout $(CHECK_TIMEOUT) $(call SIMULATE_FOUR_STATE,four_state_tb,$(CHECK_THREADS),, \
    checks/four_state_tb.sv $(1) $(MACRO_MODELS) $(CELL_MODELS)) > $(2) 2>&1

four-state: $(STATE_NETLIST)
	@$(models_present)
	@mkdir -p $(CHECK_DIR)/four_state
	@echo "four-state: RTL"
	@$(call four_state,$(RTL_FILES),$(CHECK_DIR)/four_state/rtl.log) || true
	@grep '^four-state' $(CHECK_DIR)/four_state/rtl.log || cat $(CHECK_DIR)/four_state/rtl.log
	@echo "four-state: $(STATE_NETLIST)"
	@$(call sim_netlist,$(STATE_NETLIST),$(CHECK_DIR)/four_state/netlist.v)
	@$(call four_state,$(CHECK_DIR)/four_state/netlist.v,$(CHECK_DIR)/four_state/netlist.log) || true
	@grep '^four-state' $(CHECK_DIR)/four_state/netlist.log || cat $(CHECK_DIR)/four_state/netlist.log
	@grep -q '^four-state: PASS$$' $(CHECK_DIR)/four_state/rtl.log
	@grep -q '^four-state: PASS$$' $(CHECK_DIR)/four_state/netlist.log

# An RTL copy with rop_done_valid out of reset must fail
four-state-bad:
	@$(models_present)
	@mkdir -p $(CHECK_DIR)/four_state_bad
	@python3 tests/cases/bad_reset.py $(CHECK_DIR)/four_state_bad/rtl $(RTL_FILES)
	@if $(call four_state,$(addprefix $(CHECK_DIR)/four_state_bad/rtl/,$(notdir $(RTL_FILES))),$(CHECK_DIR)/four_state_bad/rtl.log); then \
	    echo "four-state-bad: the check passed an RTL copy with a reset removed"; exit 1; fi
	@grep 'four-state' $(CHECK_DIR)/four_state_bad/rtl.log
	@python3 tests/cases/bad_reset.py --expect $(CHECK_DIR)/four_state_bad/rtl.log

# ================================================================
# Port rules of the RTL: outstanding counts, core reset at walk start
# ================================================================
PORT_BENCH := tests/ymir_hzb_port_tb.sv
PORT_RUNS  := outstanding reset_walk
PORT_DIR   := build/port_rules

# $(call port_run,RTL_FILES,RUN,LOG)
port_run = timeout $(CHECK_TIMEOUT) $(call SIMULATE_FOUR_STATE,ymir_hzb_port_tb,$(CHECK_THREADS),, \
    $(1) $(MACRO_MODELS) $(CELL_MODELS) $(PORT_BENCH)) +test=$(2) > $(3) 2>&1

# A run passes when it exits 0 and its last line is BENCH PASS
port_passed = test "$$(tail -n 1 $(1))" = "BENCH PASS" && ! grep -q 'BENCH FAIL' $(1)

port-rules:
	@$(models_present)
	@mkdir -p $(PORT_DIR)
	@for run in $(PORT_RUNS); do \
	    log=$(PORT_DIR)/$$run.log; \
	    $(call port_run,$(RTL_FILES),$$run,$$log) || { tail -n 5 $$log; echo "port-rules: $$run FAIL"; exit 1; }; \
	    $(call port_passed,$$log) || { tail -n 5 $$log; echo "port-rules: $$run FAIL"; exit 1; }; \
	    grep -E '^(outstanding|walk start|core reset|run )' $$log; \
	    echo "port-rules: $$run PASS"; \
	done

# Each planted fault, in an RTL copy, must fail its run with its own report
# $(call port_fault,PATCH,RUN,REPORT)
port_fault = folder=$(PORT_DIR)/bad/$(1); rm -rf $$folder $$folder.log && mkdir -p $$folder && cp -r rtl $$folder/ && \
    patch -p1 --fuzz=0 --no-backup-if-mismatch -s -d $$folder < tests/cases/$(1).patch \
        || { echo "port-rules-bad: $(1) does not apply"; exit 1; }; \
    if $(call port_run,$(addprefix $$folder/,$(RTL_FILES)),$(2),$$folder.log) && $(call port_passed,$$folder.log); then \
        echo "port-rules-bad: $(2) passed the fault $(1)"; exit 1; fi; \
    grep -m 1 'BENCH FAIL' $$folder.log; \
    grep -q 'BENCH FAIL.*$(3)' $$folder.log || { echo "port-rules-bad: $(1) failed without '$(3)'"; exit 1; }; \
    echo "port-rules-bad: $(2) refused $(1)"

port-rules-bad:
	@$(models_present)
	@$(call port_fault,fault_pf_ahead,outstanding,9 metadata fills on ID 1 outstanding)
	@$(call port_fault,fault_walk_start,reset_walk,after the reset arvalid 1)

# ================================================================
# SLVT share of a final layout
# ================================================================
FLAVOR_DEF ?= $(FINAL_DEF)

.PHONY: flavors flavors-bad

flavors: $(FLAVOR_DEF)
	@mkdir -p $(CHECK_DIR)
	python3 flow/check_flavors.py --def $(FLAVOR_DEF) | tee $(CHECK_DIR)/flavors.rpt

# A copy one cell over each share must fail
FLAVOR_FAULTS := cells fill

flavors-bad: $(FLAVOR_DEF)
	@mkdir -p $(CHECK_DIR)/flavors_bad
	@for fault in $(FLAVOR_FAULTS); do \
	    bad=$(CHECK_DIR)/flavors_bad/$$fault; \
	    python3 tests/cases/bad_flavors.py $$fault $(FLAVOR_DEF) $$bad.def; \
	    if python3 flow/check_flavors.py --def $$bad.def > $$bad.log 2>&1; then \
	        echo "flavors-bad: the check passed a layout over the SLVT share ($$fault)"; exit 1; fi; \
	    cat $$bad.log; \
	    python3 tests/cases/bad_flavors.py --expect $$fault $$bad.log; \
	    rm $$bad.def; \
	done

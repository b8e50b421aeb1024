# ----------------------------------------------------------------
# b1_free.mk  Free-term proof of the B1 patch
# ----------------------------------------------------------------
B1_RUN          ?= build/$(TOP)_b1
B1_FREE         := $(B1_RUN)/equiv_free
B1_FREE_BAD     := $(B1_RUN)/equiv_free_bad
B1_FREE_LOGS    := $(B1_RUN)/logs
B1_FREE_THREADS := 4
B1_FREE_UNIT    := hzb_cmd
B1_FREE_PERIOD  := 888.8

b1_free_tools = $(if $(and $(value UNIT_REFERENCE),$(value EQUIV_UNIT)),,$(error tools/tools.mk lacks UNIT_REFERENCE or EQUIV_UNIT))

b1_free_timed = start=$$(date +%s); $(1); echo "$(2) took $$(( $$(date +%s) - start )) s" | tee $(B1_FREE_LOGS)/$(2).time

.PHONY: b1-equiv-free b1-equiv-free-bad b1-free-unchanged

b1-equiv-free b1-equiv-free-bad: THREADS := $(B1_FREE_THREADS)

# The patch may change no RTL file but the command unit
b1-free-unchanged: b1-rtl
	@$(b1_free_tools)
	@for file in rtl/*.sv; do \
	    test "$$(basename $$file)" = $(B1_FREE_UNIT).sv && continue; \
	    cmp -s $$file $(B1_RTL)/$$(basename $$file) \
	        || { echo "b1-free: the patch changes $$file"; exit 1; }; \
	done
	@test "$$(ls $(B1_RTL)/*.sv | wc -l)" = "$$(ls rtl/*.sv | wc -l)" \
	    || { echo "b1-free: the patched copy has other files than rtl/"; exit 1; }

# ================================================================
# Command units with the term as an input
# ================================================================
# The equivalence tool takes word-level references as golden only, so
# the candidate is synthesized once and that netlist is proved against
# the references of both units, each after one tick of reset.

# $(call b1_free_synth,FOLDER)
b1_free_synth = mkdir -p $(1)/synth/reports && rm -rf $(1)/synth/stages && \
    printf '%s\n' 'create_clock -name clk -period $(B1_FREE_PERIOD) [get_ports clk]' \
        'set_input_delay 0 -clock clk [delete_from_list [all_inputs] [get_ports clk]]' \
        'set_output_delay 0 -clock clk [all_outputs]' > $(1)/synth/$(B1_FREE_UNIT).sdc && \
    TOP=$(B1_FREE_UNIT) NETLIST=$(1)/synth/$(B1_FREE_UNIT).v STAGES=$(1)/synth/stages REPORTS=$(1)/synth/reports \
        SDC=$(1)/synth/$(B1_FREE_UNIT).sdc RTL_FILES="$(B1_RTL)/hzb_pkg.sv $(B1_RTL)/hzb_clock_gate.sv $(1)/rtl/candidate/$(B1_FREE_UNIT).sv" \
        $(SYNTHESIZE) > $(1)/synth.log 2>&1 && \
    python3 tools/check_log.py synth $(1)/synth.log

# $(call b1_free_prepare,FOLDER,SIDE,PACKAGE_FOLDER)
b1_free_prepare = rm -rf $(1)/$(2) && mkdir -p $(1)/$(2)/in && \
    $(call UNIT_REFERENCE,$(B1_FREE_UNIT),$(1)/$(2)/in/reference.v,$(1)/$(2)/in/findings.txt) \
        $(3)/hzb_pkg.sv $(3)/hzb_clock_gate.sv $(1)/rtl/$(2)/$(B1_FREE_UNIT).sv > $(1)/$(2)/reference.log 2>&1 && \
    cp $(1)/synth/$(B1_FREE_UNIT).v $(1)/$(2)/in/netlist.v && cp -r $(1)/synth/stages $(1)/$(2)/in/stages

b1_free_check = $(call EQUIV_UNIT,$(B1_FREE_UNIT),clk,rst,1,$(1)/$(2))

# $(call b1_free_proof,FOLDER,SIDE,PACKAGE_FOLDER,NAME)
b1_free_proof = $(call b1_free_prepare,$(1),$(2),$(3)) && \
    log=$$(realpath $(B1_FREE_LOGS))/$(4).log && \
    $(call b1_free_timed,($(b1_free_check)) 2>&1 | tee $$log,$(4))

b1-equiv-free: b1-free-unchanged
	rm -rf $(B1_FREE) && mkdir -p $(B1_FREE) $(B1_FREE_LOGS)
	python3 eco/b1_free_term.py rtl/$(B1_FREE_UNIT).sv $(B1_RTL)/$(B1_FREE_UNIT).sv $(B1_FREE)/rtl
	$(call b1_free_synth,$(B1_FREE))
	@$(call b1_free_proof,$(B1_FREE),golden,rtl,equiv_free_golden)
	@$(call b1_free_proof,$(B1_FREE),candidate,$(B1_RTL),equiv_free_candidate)
	@echo "b1-equiv-free: the patch adds the term to range_over and changes nothing else"

# The term also marking the other slot rejected must differ from the
# golden, while the bad unit's netlist still matches its own RTL
b1-equiv-free-bad: b1-free-unchanged
	rm -rf $(B1_FREE_BAD) && mkdir -p $(B1_FREE_BAD) $(B1_FREE_LOGS)
	python3 eco/b1_free_term.py rtl/$(B1_FREE_UNIT).sv $(B1_RTL)/$(B1_FREE_UNIT).sv $(B1_FREE_BAD)/rtl
	python3 tests/cases/b1_free_term_bad.py $(B1_FREE_BAD)/rtl/candidate/$(B1_FREE_UNIT).sv $(B1_FREE_BAD)/bad.sv
	mv $(B1_FREE_BAD)/bad.sv $(B1_FREE_BAD)/rtl/candidate/$(B1_FREE_UNIT).sv
	$(call b1_free_synth,$(B1_FREE_BAD))
	@$(call b1_free_proof,$(B1_FREE_BAD),candidate,$(B1_RTL),equiv_free_bad_own)
	@$(call b1_free_prepare,$(B1_FREE_BAD),golden,rtl)
	@log=$$(realpath $(B1_FREE_LOGS))/equiv_free_bad.log; \
	rc=0; ($(call b1_free_check,$(B1_FREE_BAD),golden)) > $$log 2>&1 || rc=$$?; \
	$(EQUIV_MUST_DIFFER) $$rc $$log

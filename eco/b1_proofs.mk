# ----------------------------------------------------------------
# b1_proofs.mk  Proofs of the B1 rejection rule
# ----------------------------------------------------------------
B1_RUN        ?= build/$(TOP)_b1
B1_FORMAL_DIR := $(B1_RUN)/formal
B1_TIED_DIR   := $(B1_RUN)/equiv_tied
B1_UNTIED_DIR := $(B1_RUN)/equiv_tied_bad

B1_PROOF_THREADS := 4
B1_FORMAL_TASKS  := rule
B1_CHAIN_TASKS   := multiply products decision cover
B1_BAD_PATCHES   := b1_closed_compare b1_closed_depth_base b1_closed_pyr_meta b1_closed_meta_base \
                    b1_dropped_carry b1_dropped_carry_depth b1_dropped_carry_pyr

B1_CHAIN2_DIR   := $(B1_RUN)/formal_chain2
B1_CHAIN2_TASKS := queue product decision offsets multiply cover
# planted bug, task, and the assertions of which one must fail
B1_CHAIN2_BAD   := b1_chain_push_slot:queue:prepared_fields \
                   b1_chain_dropped_product_bit:product:stage_pairs \
                   b1_chain_dropped_depth_carry:decision:depth_lemma \
                   b1_chain_offset_round:decision:addend_lemma \
                   b1_closed_compare:decision:reject_decision/accept_decision \
                   b1_chain_short_bound:offsets:offset_bound \
                   b1_chain_short_rows:multiply:multiply_lemma

design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))
B1_RELEASED_FILES := $(call design_files,design.json)
B1_PATCHED_FILES  := $(call design_files,design_b1.json)

# $(call b1_proof_timed,COMMAND,NAME,FOLDER)
b1_proof_timed = start=$$(date +%s); $(1); echo "$(2) took $$(( $$(date +%s) - start )) s" | tee $(3)/$(2).time

.PHONY: b1-formal b1-formal-bad b1-formal-chain b1-formal-chain2 b1-formal-chain2-bad \
        b1-equiv-tied b1-equiv-tied-bad

# ================================================================
# Rejection rule of the command unit, by model checking
# ================================================================
# $(call b1_formal_run,RTL_FOLDER,PREFIX,TASKS) runs the tasks one
# after another and passes only if every one of them passes.
b1_formal_run = TMPDIR=/tmp B1_FORMAL_RTL=$$(realpath $(1)) \
    sby -f --sequential -j 1 --prefix $(2) eco/b1_formal.sby $(3)

# $(call b1_formal_tasks,TASKS,NAME) passes only if every task passes
b1_formal_tasks = mkdir -p $(B1_FORMAL_DIR) && \
    $(call b1_proof_timed,$(call b1_formal_run,$(B1_RTL),$(B1_FORMAL_DIR)/proof,$(1)) \
        2>&1 | tee $(B1_FORMAL_DIR)/$(2).log,$(2),$(B1_FORMAL_DIR)) && \
    for task in $(1); do \
        grep -q '^PASS' $(B1_FORMAL_DIR)/proof_$$task/status \
            || { echo "$(2): task $$task did not pass"; exit 1; }; \
    done && echo "$(2): PASS ($(1))"

# The decision step against the rule, from every value of the bases and
# range ends that it reads
b1-formal: b1-rtl
	@$(call b1_formal_tasks,$(B1_FORMAL_TASKS),b1-formal)

# From the descriptor's fields through the unit's multiplier and sums to
# the decision, within two descriptors of a run from reset (z3 takes
# hours, and this chain has not yet passed)
b1-formal-chain: b1-rtl
	@$(call b1_formal_tasks,$(B1_CHAIN_TASKS),b1-formal-chain)

# Each planted bug must end the rule task with a failed assertion
b1-formal-bad: b1-rtl
	@mkdir -p $(B1_FORMAL_DIR)
	@for bug in $(B1_BAD_PATCHES); do \
	    folder=$(B1_FORMAL_DIR)/bad_$$bug; \
	    rm -rf $$folder && mkdir -p $$folder/rtl; \
	    cp $(B1_RTL)/hzb_pkg.sv $(B1_RTL)/hzb_clock_gate.sv $(B1_RTL)/hzb_cmd.sv $$folder/rtl/; \
	    patch -p2 --fuzz=0 --no-backup-if-mismatch -s -d $$folder/rtl < tests/cases/$$bug.patch \
	        || { echo "b1-formal-bad: $$bug.patch does not apply"; exit 1; }; \
	    start=$$(date +%s); status=0; \
	    $(call b1_formal_run,$$folder/rtl,$$folder/proof,rule) > $$folder/formal.log 2>&1 || status=$$?; \
	    echo "formal took $$(( $$(date +%s) - start )) s, exit $$status" > $$folder/formal.time; \
	    grep -q '^FAIL' $$folder/proof_rule/status \
	        || { echo "b1-formal-bad: the proof did not fail on $$bug"; tail -5 $$folder/formal.log; exit 1; }; \
	    failed=$$(sed -n 's/.*failed assertion b1_rule\.\([a-z_]*\).*/\1/p' $$folder/formal.log | sort -u | tr '\n' ' '); \
	    echo "b1-formal-bad: $$bug failed $$failed"; \
	    case " $$failed" in *" rule_reject "*|*" rule_walk "*) ;; \
	        *) echo "b1-formal-bad: $$bug failed no decision assertion"; exit 1;; esac; \
	done

# ================================================================
# Decision chain of the command unit by induction
# ================================================================
# $(call b1_chain2_run,RTL_FOLDER,HARNESS_FOLDER,PREFIX,TASKS) runs the
# tasks one after another, each under the time-out of eco/b1_chain2.sby.
b1_chain2_run = TMPDIR=/tmp B1_FORMAL_RTL=$$(realpath $(1)) B1_FORMAL_ECO=$$(realpath $(2)) \
    sby -f --sequential -j 1 --prefix $(3) eco/b1_chain2.sby $(4)

# From the descriptor accepted in order through the queue, the
# multiplier, the offset sums and the range ends to the decision, each
# lemma by induction and assumed by the next
b1-formal-chain2: b1-rtl
	@rm -rf $(B1_CHAIN2_DIR)/proof_* && mkdir -p $(B1_CHAIN2_DIR)
	@$(call b1_proof_timed,$(call b1_chain2_run,$(B1_RTL),eco,$(B1_CHAIN2_DIR)/proof,$(B1_CHAIN2_TASKS)) \
	    2>&1 | tee $(B1_CHAIN2_DIR)/b1-formal-chain2.log,b1-formal-chain2,$(B1_CHAIN2_DIR))
	@for task in $(B1_CHAIN2_TASKS); do \
	    grep -q '^PASS' $(B1_CHAIN2_DIR)/proof_$$task/status \
	        || { echo "b1-formal-chain2: task $$task did not pass"; exit 1; }; \
	done
	@echo "b1-formal-chain2: PASS ($(B1_CHAIN2_TASKS))"

# Each planted bug must end its task FAIL with a trace from reset that
# fails one of the named assertions
b1-formal-chain2-bad: b1-rtl
	@mkdir -p $(B1_CHAIN2_DIR)
	@for case in $(B1_CHAIN2_BAD); do \
	    bug=$${case%%:*}; rest=$${case#*:}; task=$${rest%%:*}; expected=$${rest#*:}; \
	    folder=$(B1_CHAIN2_DIR)/bad_$$bug; \
	    rm -rf $$folder && mkdir -p $$folder/rtl $$folder/eco; \
	    cp $(B1_RTL)/hzb_pkg.sv $(B1_RTL)/hzb_clock_gate.sv $(B1_RTL)/hzb_cmd.sv $$folder/rtl/; \
	    cp eco/b1_formal.sv eco/b1_chain2.sv $$folder/eco/; \
	    patch -p1 --fuzz=0 --no-backup-if-mismatch -s -d $$folder < tests/cases/$$bug.patch \
	        || { echo "b1-formal-chain2-bad: $$bug.patch does not apply"; exit 1; }; \
	    start=$$(date +%s); status=0; \
	    $(call b1_chain2_run,$$folder/rtl,$$folder/eco,$$folder/proof,$$task) > $$folder/formal.log 2>&1 || status=$$?; \
	    echo "$$task took $$(( $$(date +%s) - start )) s, exit $$status" > $$folder/formal.time; \
	    grep -q '^FAIL' $$folder/proof_$$task/status \
	        || { echo "b1-formal-chain2-bad: the $$task task did not fail on $$bug"; tail -5 $$folder/formal.log; exit 1; }; \
	    failed=$$(sed -n 's/.*failed assertion .*\.\([a-z0-9_]*\) at .*/\1/p' $$folder/formal.log | sort -u | tr '\n' ' '); \
	    echo "b1-formal-chain2-bad: $$bug failed $$task on $$failed"; \
	    caught=0; \
	    for name in $$(echo $$expected | tr '/' ' '); do \
	        case " $$failed" in *" $$name "*) caught=1;; esac; \
	    done; \
	    [ $$caught = 1 ] || { echo "b1-formal-chain2-bad: $$bug failed none of $$expected"; exit 1; }; \
	done

# ================================================================
# Released RTL against the patched RTL with its overlap term tied off
# ================================================================
# The equivalence tool compares a reference with a netlist, so the
# tied copy is synthesized and proved twice: against the released RTL's
# reference and against its own. Both must end EQUIVALENT.

# $(call b1_synth,FOLDER,FILES)
b1_synth = mkdir -p $(1)/synth/reports && rm -rf $(1)/synth/stages && \
    NETLIST=$(1)/synth/$(TOP).v STAGES=$(1)/synth/stages REPORTS=$(1)/synth/reports SDC=$(FUNC_SDC) \
    RTL_FILES="$(2)" $(SYNTHESIZE) > $(1)/synth.log 2>&1 && \
    python3 tools/check_log.py synth $(1)/synth.log

# $(call b1_equiv_prepare,FOLDER,REFERENCE_FILES,NETLIST_FOLDER)
b1_equiv_prepare = rm -rf $(1) && mkdir -p $(1)/in && \
    $(SYNTH_REFERENCE) -o $(1)/in/reference.v --findings $(1)/in/findings.txt $(2) > $(1)/reference.log 2>&1 && \
    $(EQUIV_PREPARE) --netlist $(3)/synth/$(TOP).v --stages $(3)/synth/stages --folder $(1)

b1_equiv_check = cd $$(realpath $(1)) && $(EQUIV_CHECK) job.yaml

b1-equiv-tied b1-equiv-tied-bad: THREADS := $(B1_PROOF_THREADS)

b1-equiv-tied: b1-rtl
	rm -rf $(B1_TIED_DIR) && mkdir -p $(B1_TIED_DIR)
	python3 eco/b1_tie.py $(B1_TIED_DIR)/rtl $(B1_PATCHED_FILES)
	$(call b1_synth,$(B1_TIED_DIR),$(addprefix $(B1_TIED_DIR)/rtl/,$(notdir $(B1_PATCHED_FILES))))
	$(call b1_equiv_prepare,$(B1_TIED_DIR)/released,$(B1_RELEASED_FILES),$(B1_TIED_DIR))
	@log=$$(realpath $(B1_TIED_DIR))/equiv_released.log; \
	$(call b1_proof_timed,($(call b1_equiv_check,$(B1_TIED_DIR)/released)) 2>&1 | tee $$log,equiv_released,$(B1_TIED_DIR))
	$(call b1_equiv_prepare,$(B1_TIED_DIR)/tied,$(addprefix $(B1_TIED_DIR)/rtl/,$(notdir $(B1_PATCHED_FILES))),$(B1_TIED_DIR))
	@log=$$(realpath $(B1_TIED_DIR))/equiv_tied.log; \
	$(call b1_proof_timed,($(call b1_equiv_check,$(B1_TIED_DIR)/tied)) 2>&1 | tee $$log,equiv_tied,$(B1_TIED_DIR))

# The same proof on the patched RTL with the term in place must find a
# difference against the released RTL
b1-equiv-tied-bad: b1-rtl
	rm -rf $(B1_UNTIED_DIR) && mkdir -p $(B1_UNTIED_DIR)
	$(call b1_synth,$(B1_UNTIED_DIR),$(B1_PATCHED_FILES))
	$(call b1_equiv_prepare,$(B1_UNTIED_DIR)/released,$(B1_RELEASED_FILES),$(B1_UNTIED_DIR))
	@log=$$(realpath $(B1_UNTIED_DIR))/equiv_released.log; \
	rc=0; ($(call b1_equiv_check,$(B1_UNTIED_DIR)/released)) > $$log 2>&1 || rc=$$?; \
	$(EQUIV_MUST_DIFFER) $$rc $$log

# ----------------------------------------------------------------
# d1_proofs.mk  Equivalence proofs of the D1 stepping
# ----------------------------------------------------------------
D1_RUN           ?= build/$(TOP)_d1
# The proofs keep 4 threads whatever THREADS make is given, so that a run
# repeats
D1_PROOF_THREADS := 4
D1_PATCHED_FILES := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(D1_DESIGN))
D1_SYNTH         := $(D1_RUN)/synth/$(TOP).v
D1_STAGES        := $(D1_RUN)/synth/stages

# $(call d1_proof_timed,COMMAND,NAME,FOLDER)
d1_proof_timed = start=$$(date +%s); $(1); echo "$(2) took $$(( $$(date +%s) - start )) s" | tee $(3)/$(2).time

d1_equiv_check = cd $$(realpath $(1)) && $(EQUIV_CHECK) job.yaml

# $(call d1_must_differ,FOLDER,NAME) runs the job of FOLDER and passes
# only on a difference found
d1_must_differ = log=$$(realpath $(1))/$(2).log; start=$$(date +%s); rc=0; \
    ($(call d1_equiv_check,$(1))) > $$log 2>&1 || rc=$$?; \
    echo "$(2) took $$(( $$(date +%s) - start )) s, exit $$rc" | tee $(1)/$(2).time; \
    $(EQUIV_MUST_DIFFER) $$rc $$log

# $(call d1_role,KIND,ROLE,PIN,FIELD) is a field of D1's change list
# (4 the cell, 7 the old net, 8 the new net), whose lines end in CR LF
d1_role = $$(awk -F, '{ sub(/\r$$/, "") } $$1 == "$(1)" && $$2 == "$(2)" && $$6 == "$(3)" { print $$$(4) }' $(D1_CHANGES))

.PHONY: d1-equiv-masked d1-equiv-masked-bad d1-equiv-final d1-equiv-final-bad d1-equiv-d0-direct d1-equiv-synth \
        d1-equiv-synth-bad d1-equiv-held d1-equiv-held-bad d1-equiv-cone d1-equiv-cone-bad d1-equiv-d0 d1-equiv-d0-bad \
        d1-equiv-chain d1-equiv-chain-bad

d1-equiv-masked d1-equiv-masked-bad d1-equiv-final d1-equiv-final-bad d1-equiv-d0-direct d1-equiv-synth \
d1-equiv-synth-bad d1-equiv-held d1-equiv-held-bad d1-equiv-cone d1-equiv-cone-bad d1-equiv-d0 d1-equiv-d0-bad: override THREADS := $(D1_PROOF_THREADS)

# ================================================================
# D1's RTL against B1's, with the changed read bits masked
# ================================================================
# Both copies read 0 in ID bits 1:0 and STATUS bit 4, and every other
# read bit, output and register stays. The proof compares a reference
# with a netlist in one direction, so each masked copy is synthesized,
# and each netlist is proved against both references.
D1_MASKED       := $(D1_RUN)/equiv_masked
D1_MASKED_BAD   := $(D1_RUN)/equiv_masked_bad
D1_MASK_ORDER   := $(notdir $(D1_PATCHED_FILES))
D1_MASKED_CASES := d1_proof_elsewhere d1_proof_id_bit d1_proof_error_input

# $(call d1_masked_rtl,FOLDER,RTL,PATCHES) copies RTL/*.sv into
# FOLDER/rtl with the patches applied in order
d1_masked_rtl = rm -rf $(1) && mkdir -p $(1) && $(call d1_copy,$(2)/*.sv,$(1)/rtl,$(3))
d1_masked_files = $(addprefix $(1)/rtl/,$(D1_MASK_ORDER))

# $(call d1_masked_proof,FOLDER,GOLDEN,CANDIDATE,NAME) proves the
# netlist of CANDIDATE against the reference of GOLDEN
d1_masked_proof = { $(call b1_equiv_prepare,$(1)/$(4),$(call d1_masked_files,$(2)),$(3)); } || exit 1; \
    log=$$(realpath $(1)/$(4))/equiv.log; \
    $(call d1_proof_timed,($(call d1_equiv_check,$(1)/$(4))) 2>&1 | tee $$log,$(4),$(1))

d1-equiv-masked: b1-rtl d1-rtl
	rm -rf $(D1_MASKED) && mkdir -p $(D1_MASKED)
	$(call d1_masked_rtl,$(D1_MASKED)/b1,$(B1_RTL),eco/d1_mask_b1.patch)
	$(call d1_masked_rtl,$(D1_MASKED)/d1,$(D1_RTL),eco/d1_mask_d1.patch)
	@$(call d1_proof_timed,{ $(call b1_synth,$(D1_MASKED)/d1,$(call d1_masked_files,$(D1_MASKED)/d1)); } || exit 1,synth_d1,$(D1_MASKED))
	@$(call d1_proof_timed,{ $(call b1_synth,$(D1_MASKED)/b1,$(call d1_masked_files,$(D1_MASKED)/b1)); } || exit 1,synth_b1,$(D1_MASKED))
	@$(call d1_masked_proof,$(D1_MASKED),$(D1_MASKED)/b1,$(D1_MASKED)/d1,b1_d1)
	@$(call d1_masked_proof,$(D1_MASKED),$(D1_MASKED)/d1,$(D1_MASKED)/d1,d1_d1)
	@$(call d1_masked_proof,$(D1_MASKED),$(D1_MASKED)/d1,$(D1_MASKED)/b1,d1_b1)
	@$(call d1_masked_proof,$(D1_MASKED),$(D1_MASKED)/b1,$(D1_MASKED)/b1,b1_b1)
	@echo "d1-equiv-masked: D1 and B1 equal but for ID bits 1:0 and STATUS bit 4"

# Each planted change in D1's copy, masked as above, must be found
# against masked B1
d1-equiv-masked-bad: b1-rtl d1-rtl
	rm -rf $(D1_MASKED_BAD) && mkdir -p $(D1_MASKED_BAD)
	$(call d1_masked_rtl,$(D1_MASKED_BAD)/b1,$(B1_RTL),eco/d1_mask_b1.patch)
	@for case in $(D1_MASKED_CASES); do \
	    folder=$(D1_MASKED_BAD)/$$case; \
	    { $(call d1_masked_rtl,$$folder,$(D1_RTL),tests/cases/$$case.patch eco/d1_mask_d1.patch); } || exit 1; \
	    { $(call b1_synth,$$folder,$(call d1_masked_files,$$folder)); } || exit 1; \
	    { $(call b1_equiv_prepare,$$folder/proof,$(call d1_masked_files,$(D1_MASKED_BAD)/b1),$$folder); } || exit 1; \
	    $(call d1_must_differ,$$folder/proof,$$case) || exit 1; \
	    grep -m 1 'Found difference for' $$(realpath $$folder/proof)/check.log || true; \
	done

# ================================================================
# D1's final netlist against its RTL in one proof
# ================================================================
# The job of the layout netlists: registers free, so the search pairs
# the taken spare flops with the flag and its delay line by behaviour.
# On D0's and D1's final netlists it ends with no answer (exit 2), since
# the registers behind the clock tree's copies of the clock gates find no
# partner, also in mode settled, with both resets named, with the clock
# gates as enables or with the placed netlist as a hint. The chain below
# stands in for it.
D1_EQUIV_FINAL     := $(D1_RUN)/equiv_final
D1_EQUIV_FINAL_BAD := $(D1_RUN)/equiv_final_bad
D1_R25_NETLIST     := $(D1_EQUIV_FINAL_BAD)/netlist_r25.v

# The flag set from the completion on offer instead of the registered
# handshake (design review, R25)
D1_R25_FAULT := --reader 'u_csr.count_up[1]*/QN' --loads 'spare_*' --to 'u_cmd.rop_done_valid*/QN'

# $(call d1_direct,FOLDER,NETLIST)
d1_direct = rm -rf $(1) && mkdir -p $(1)/in && \
    $(SYNTH_REFERENCE) -o $(1)/in/reference.v --findings $(1)/in/findings.txt $(D1_PATCHED_FILES) > $(1)/reference.log 2>&1 && \
    $(EQUIV_PREPARE) --netlist $(2) --stages $(D1_STAGES) --folder $(1)

d1-equiv-final: $(D1_DB) d1-synth
	$(call d1_direct,$(D1_EQUIV_FINAL),$(D1_NETLIST))
	@log=$$(realpath $(D1_EQUIV_FINAL))/equiv.log; \
	$(call d1_proof_timed,($(call d1_equiv_check,$(D1_EQUIV_FINAL))) 2>&1 | tee $$log,equiv,$(D1_EQUIV_FINAL))

d1-equiv-final-bad: $(D1_DB) d1-synth
	rm -rf $(D1_EQUIV_FINAL_BAD) && mkdir -p $(D1_EQUIV_FINAL_BAD)
	python3 tests/cases/d1_proof_rewire.py $(D1_NETLIST) $(D1_R25_NETLIST) $(D1_R25_FAULT)
	$(call d1_direct,$(D1_EQUIV_FINAL_BAD)/proof,$(D1_R25_NETLIST))
	@$(call d1_must_differ,$(D1_EQUIV_FINAL_BAD)/proof,equiv)

# The same job on D0's final netlist and B1's RTL
D1_DIRECT_D0 := $(D1_RUN)/equiv_d0_direct

d1-equiv-d0-direct: b1-rtl
	rm -rf $(D1_DIRECT_D0) && mkdir -p $(D1_DIRECT_D0)/in
	$(SYNTH_REFERENCE) -o $(D1_DIRECT_D0)/in/reference.v --findings $(D1_DIRECT_D0)/in/findings.txt $(B1_RTL_FILES) \
	    > $(D1_DIRECT_D0)/reference.log 2>&1
	$(EQUIV_PREPARE) --netlist $(D0_FINAL_NETLIST) --stages $(D0_RUN)/synth/stages --folder $(D1_DIRECT_D0)
	@log=$$(realpath $(D1_DIRECT_D0))/equiv.log; \
	$(call d1_proof_timed,($(call d1_equiv_check,$(D1_DIRECT_D0))) 2>&1 | tee $$log,equiv,$(D1_DIRECT_D0))

# ================================================================
# Chain of links from D1's final netlist to the RTL
# ================================================================
# (a) D1 against D0 with the new logic's inputs held inactive, (b) the
# new cones against those of the synthesized patched RTL, which (b0)
# proves against the RTL, and (c) D0's two links rerun here: D0's placed
# netlist against B1's RTL and D0's final netlist against the placed one.

# ---------------- (b0) synthesized patched RTL
D1_EQUIV_SYNTH     := $(D1_RUN)/equiv_synth
D1_EQUIV_SYNTH_BAD := $(D1_RUN)/equiv_synth_bad

d1-equiv-synth: d1-synth
	rm -rf $(D1_EQUIV_SYNTH) && mkdir -p $(D1_EQUIV_SYNTH)/in
	$(SYNTH_REFERENCE) -o $(D1_EQUIV_SYNTH)/in/reference.v --findings $(D1_EQUIV_SYNTH)/in/findings.txt \
	    $(D1_PATCHED_FILES) > $(D1_EQUIV_SYNTH)/reference.log 2>&1
	$(EQUIV_PREPARE) --netlist $(D1_SYNTH) --stages $(D1_STAGES) --folder $(D1_EQUIV_SYNTH)
	@log=$$(realpath $(D1_EQUIV_SYNTH))/equiv.log; \
	$(call d1_proof_timed,($(call d1_equiv_check,$(D1_EQUIV_SYNTH))) 2>&1 | tee $$log,equiv,$(D1_EQUIV_SYNTH))

d1-equiv-synth-bad: d1-synth
	rm -rf $(D1_EQUIV_SYNTH_BAD) && mkdir -p $(D1_EQUIV_SYNTH_BAD)/in
	python3 tests/cases/d1_proof_rewire.py $(D1_SYNTH) $(D1_EQUIV_SYNTH_BAD)/synth_bad.v $(d1_d0_fault)
	$(SYNTH_REFERENCE) -o $(D1_EQUIV_SYNTH_BAD)/in/reference.v --findings $(D1_EQUIV_SYNTH_BAD)/in/findings.txt \
	    $(D1_PATCHED_FILES) > $(D1_EQUIV_SYNTH_BAD)/reference.log 2>&1
	$(EQUIV_PREPARE) --netlist $(D1_EQUIV_SYNTH_BAD)/synth_bad.v --stages $(D1_STAGES) --folder $(D1_EQUIV_SYNTH_BAD)
	@$(call d1_must_differ,$(D1_EQUIV_SYNTH_BAD),equiv)

# ---------------- (a) D1 against D0, new logic held
# The ID-row select is held off at the input of the new bit-1 gate in D1
# and at the bit-0 pin that D1 moved off it in D0, and the flag is held
# at 0 at the input of the STATUS gate. Holding the new gates' outputs
# instead would make read-data bits 0, 1 and 4 constant and hide a wrong
# term behind them (design review, R25). The taken spare flops get D on
# a low tie as in D0, because the search pairs them with D0's spares by
# name and gives no answer where their D pins differ.
D1_EQUIV_HELD     := $(D1_RUN)/equiv_held
D1_EQUIV_HELD_BAD := $(D1_RUN)/equiv_held_bad

d1_hold_d1 = $(call d1_role,spare,id_bit_1_n,A,4)/A=0 $(call d1_role,spare,status_sel,A,4)/A=0 \
             $(foreach role,reject_0 reject_1 reject_2 flag,$(call d1_role,spare,$(role),D,4)/D=0)
d1_hold_d0 = $(call d1_role,moved,read_0_or,D,4)/D=0

# Read-data bit 1 taken from the new NOR ahead of its inverter
d1_held_fault = --pin $(call d1_role,moved,read_1_mux,A1,4)/A1 --to-net $(call d1_role,spare,id_bit_1_n,Y,8)

# $(call d1_held,FOLDER,D1_NETLIST); the reference of B1's RTL only
# gives both netlists its box file
d1_held = rm -rf $(1) && mkdir -p $(1)/in && \
    python3 eco/d1_proof_hold.py --netlist $(2) --hold $(d1_hold_d1) --out $(1)/d1_held.v && \
    python3 eco/d1_proof_hold.py --netlist $(D0_FINAL_NETLIST) --hold $(d1_hold_d0) --out $(1)/d0_held.v && \
    $(SYNTH_REFERENCE) -o $(1)/in/reference.v --findings $(1)/in/findings.txt $(B1_RTL_FILES) > $(1)/reference.log 2>&1 && \
    $(EQUIV_PREPARE) --netlist $(1)/d1_held.v --golden $(1)/d0_held.v --folder $(1) && rm $(1)/d1_held.v $(1)/d0_held.v

d1-equiv-held: $(D1_DB) b1-rtl
	$(call d1_held,$(D1_EQUIV_HELD),$(D1_NETLIST))
	@log=$$(realpath $(D1_EQUIV_HELD))/equiv.log; \
	$(call d1_proof_timed,($(call d1_equiv_check,$(D1_EQUIV_HELD))) 2>&1 | tee $$log,equiv,$(D1_EQUIV_HELD))

d1-equiv-held-bad: $(D1_DB) b1-rtl
	rm -rf $(D1_EQUIV_HELD_BAD) && mkdir -p $(D1_EQUIV_HELD_BAD)
	python3 tests/cases/d1_proof_rewire.py $(D1_NETLIST) $(D1_EQUIV_HELD_BAD)/netlist_bad.v $(d1_held_fault)
	$(call d1_held,$(D1_EQUIV_HELD_BAD)/proof,$(D1_EQUIV_HELD_BAD)/netlist_bad.v)
	@$(call d1_must_differ,$(D1_EQUIV_HELD_BAD)/proof,equiv)

# ---------------- (b) new cones
# The D pins of the taken spare flops and of read-data bits 0, 1 and 4,
# each cone cut at registers and ports, with the spare flops under the
# names of the registers that they hold
D1_EQUIV_CONE     := $(D1_RUN)/equiv_cone
D1_EQUIV_CONE_BAD := $(D1_RUN)/equiv_cone_bad
D1_CONE_PINS      := 'u_csr.reject_delay[0]$$_DFF_P_/D' 'u_csr.reject_delay[1]$$_DFF_P_/D' \
                     'u_csr.reject_delay[2]$$_DFF_P_/D' 'u_csr.rejected$$_DFF_P_/D' \
                     'u_csr.xrdata[0]$$_DFFE_PP_/D' 'u_csr.xrdata[1]$$_DFFE_PP_/D' 'u_csr.xrdata[4]$$_DFFE_PP_/D'

d1_cone_flops = $(call d1_role,spare,reject_0,D,4)='u_csr.reject_delay[0]$$_DFF_P_' \
                $(call d1_role,spare,reject_1,D,4)='u_csr.reject_delay[1]$$_DFF_P_' \
                $(call d1_role,spare,reject_2,D,4)='u_csr.reject_delay[2]$$_DFF_P_' \
                $(call d1_role,spare,flag,D,4)='u_csr.rejected$$_DFF_P_'

# $(call d1_cones,FOLDER,D1_NETLIST)
d1_cones = rm -rf $(1) && mkdir -p $(1)/in && \
    python3 eco/d1_proof_cone.py --golden $(D1_SYNTH) --candidate $(2) --pin $(D1_CONE_PINS) --rename $(d1_cone_flops) \
        --out-golden $(1)/in/golden.v --out-candidate $(1)/in/candidate.v

d1-equiv-cone: $(D1_DB) d1-synth
	$(call d1_cones,$(D1_EQUIV_CONE),$(D1_NETLIST))
	@$(call d1_proof_timed,($(call EQUIV_NETLISTS,golden.v,candidate.v,$(TOP),$(D1_EQUIV_CONE))) 2>&1 \
	    | tee $$(realpath $(D1_EQUIV_CONE))/equiv.log,equiv,$(D1_EQUIV_CONE))

d1-equiv-cone-bad: $(D1_DB) d1-synth
	rm -rf $(D1_EQUIV_CONE_BAD) && mkdir -p $(D1_EQUIV_CONE_BAD)
	python3 tests/cases/d1_proof_rewire.py $(D1_NETLIST) $(D1_EQUIV_CONE_BAD)/netlist_r25.v $(D1_R25_FAULT)
	$(call d1_cones,$(D1_EQUIV_CONE_BAD)/proof,$(D1_EQUIV_CONE_BAD)/netlist_r25.v)
	@log=$$(realpath $(D1_EQUIV_CONE_BAD)/proof)/equiv.log; rc=0; \
	($(call EQUIV_NETLISTS,golden.v,candidate.v,$(TOP),$(D1_EQUIV_CONE_BAD)/proof)) > $$log 2>&1 || rc=$$?; \
	$(EQUIV_MUST_DIFFER) $$rc $$log

# ---------------- (c) D0's links
D1_EQUIV_D0     := $(D1_RUN)/equiv_d0
D1_EQUIV_D0_BAD := $(D1_RUN)/equiv_d0_bad

# Read-data bit 4 loaded with bit 3's next value, in D0's netlists and
# in the synthesized patched RTL
d1_d0_fault = --pin 'u_csr.xrdata[4]$$_DFFE_PP_/D' --to 'u_csr.xrdata[3]*/D'

# In the final netlist against the placed one, a planted fault ends with
# no answer from any power-up, since the search then pairs too few
# registers (989 clock-gate copies without partner). The link must not
# pass it, and from the two resets it must find the difference. The
# final link's fault drives the port rop_done_status[6] from status bit 5.
d1_d0_final_fault = --pin '_076632_/A' --to 'u_cmd.done_status[5]*/QN'

d1_d0_placed = rm -rf $(1) && mkdir -p $(1)/in && \
    $(SYNTH_REFERENCE) -o $(1)/in/reference.v --findings $(1)/in/findings.txt $(B1_RTL_FILES) > $(1)/reference.log 2>&1 && \
    $(EQUIV_PREPARE) --netlist $(2) --stages $(D0_RUN)/synth/stages --folder $(1)
d1_d0_final = rm -rf $(1) && mkdir -p $(1)/in && \
    $(SYNTH_REFERENCE) -o $(1)/in/reference.v --findings $(1)/in/findings.txt $(B1_RTL_FILES) > $(1)/reference.log 2>&1 && \
    $(EQUIV_PREPARE) --netlist $(2) --golden $(D0_RUN)/place/$(TOP).v --folder $(1)

d1-equiv-d0: b1-rtl
	$(call d1_d0_placed,$(D1_EQUIV_D0)/placed,$(D0_RUN)/place/$(TOP).v)
	@log=$$(realpath $(D1_EQUIV_D0)/placed)/equiv.log; \
	$(call d1_proof_timed,($(call d1_equiv_check,$(D1_EQUIV_D0)/placed)) 2>&1 | tee $$log,placed,$(D1_EQUIV_D0))
	$(call d1_d0_final,$(D1_EQUIV_D0)/final,$(D0_FINAL_NETLIST))
	@log=$$(realpath $(D1_EQUIV_D0)/final)/equiv.log; \
	$(call d1_proof_timed,($(call d1_equiv_check,$(D1_EQUIV_D0)/final)) 2>&1 | tee $$log,final,$(D1_EQUIV_D0))

# The fault in each of D0's two netlists must be found by its link
d1-equiv-d0-bad: b1-rtl
	rm -rf $(D1_EQUIV_D0_BAD) && mkdir -p $(D1_EQUIV_D0_BAD)
	python3 tests/cases/d1_proof_rewire.py $(D0_RUN)/place/$(TOP).v $(D1_EQUIV_D0_BAD)/placed_bad.v $(d1_d0_fault)
	$(call d1_d0_placed,$(D1_EQUIV_D0_BAD)/placed,$(D1_EQUIV_D0_BAD)/placed_bad.v)
	@$(call d1_must_differ,$(D1_EQUIV_D0_BAD)/placed,equiv)
	python3 tests/cases/d1_proof_rewire.py $(D0_FINAL_NETLIST) $(D1_EQUIV_D0_BAD)/final_bad.v $(d1_d0_final_fault)
	$(call d1_d0_final,$(D1_EQUIV_D0_BAD)/final,$(D1_EQUIV_D0_BAD)/final_bad.v)
	@log=$$(realpath $(D1_EQUIV_D0_BAD)/final)/equiv.log; rc=0; \
	($(call d1_equiv_check,$(D1_EQUIV_D0_BAD)/final)) > $$log 2>&1 || rc=$$?; \
	if test $$rc = 0; then echo "d1-equiv-d0-bad: the final link passed the planted fault"; exit 1; fi; \
	echo "d1-equiv-d0-bad: the final link does not pass the planted fault (exit $$rc)"
	$(call d1_d0_final,$(D1_EQUIV_D0_BAD)/final_reset,$(D1_EQUIV_D0_BAD)/final_bad.v) --reset
	@$(call d1_must_differ,$(D1_EQUIV_D0_BAD)/final_reset,equiv)

d1-equiv-chain: d1-equiv-masked d1-equiv-synth d1-equiv-held d1-equiv-cone d1-equiv-d0

# Each link must find its planted fault
d1-equiv-chain-bad: d1-equiv-masked-bad d1-equiv-synth-bad d1-equiv-held-bad d1-equiv-cone-bad d1-equiv-d0-bad

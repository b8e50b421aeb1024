# ----------------------------------------------------------------
# d1_layers.mk  D1 frozen base layers and changed masks
# ----------------------------------------------------------------
D1_RELEASED   := eco/d0_released.toml
D1_MASKS      := $(D1_RUN)/final/masks.csv
D1_MASKS_WORK := $(D1_RUN)/masks_work
D1_MASK_JOBS  ?= 4

# Digest of D0's released final DEF, which a new digest file must match
D0_RELEASED_DEF := 2cde9110bb8bb56a02f21d55be9070d2c3f9a715fb789f556b7c1794c259d2eb

.PHONY: d1-base d1-base-write d1-base-bad d1-masks d1-masks-bad

# ================================================================
# Base layers of the rebuilt D0 against the released digests
# ================================================================
d0_base = python3 eco/d0_base.py --def $(1) --gds $(2) --lyt $(LAYERS_LYT)

d1-base: d0-final
	$(call d0_base,$(D0_FINAL_DEF),$(D0_FINAL_GDS)) --check $(D1_RELEASED)

d1-base-write: d0-final
	$(call d0_base,$(D0_FINAL_DEF),$(D0_FINAL_GDS)) --write $(D1_RELEASED) --def-sha256 $(D0_RELEASED_DEF)

# A cell moved by one site in the DEF, an M1 box added to the GDS
d1-base-bad: d0-final
	@mkdir -p $(D1_MASKS_WORK)
	@for fault in def gds; do \
	    bad=$(D1_MASKS_WORK)/bad_base.$$fault; \
	    case $$fault in \
	        def) good=$(D0_FINAL_DEF); def=$$bad; gds=$(D0_FINAL_GDS);; \
	        gds) good=$(D0_FINAL_GDS); def=$(D0_FINAL_DEF); gds=$$bad;; \
	    esac; \
	    python3 tests/cases/bad_d0_base.py $$fault $$good $$bad; \
	    rc=0; $(call d0_base,$$def,$$gds) --check $(D1_RELEASED) > $$bad.log 2>&1 || rc=$$?; \
	    cat $$bad.log; \
	    python3 tests/cases/bad_d0_base.py --expect $$fault $$bad.log $$rc; \
	    rm $$bad; \
	done

# ================================================================
# Changed masks of D1 against D0
# ================================================================
d1-masks: $(D1_RUN)/final/$(TOP).gds $(D0_FINAL_GDS)
	python3 eco/d1_masks.py --d0 $(D0_FINAL_GDS) --d1 $< --lyt $(LAYERS_LYT) --out $(D1_MASKS) --jobs $(D1_MASK_JOBS)

# A V1 cut and M2 pad (V1 and M2 change), an M1 box (refused) and a V1
# cut whose M1 enclosure lies inside a cell's M1 shape (V1 alone changes)
D1_BAD_MASKS := upper m1 inside

d1-masks-bad: d0-final
	@mkdir -p $(D1_MASKS_WORK)
	@for fault in $(D1_BAD_MASKS); do \
	    bad=$(D1_MASKS_WORK)/bad_masks_$$fault; \
	    rm -f $$bad.csv; \
	    python3 tests/cases/bad_d1_masks.py $$fault $(D0_FINAL_GDS) $$bad.gds; \
	    rc=0; python3 eco/d1_masks.py --d0 $(D0_FINAL_GDS) --d1 $$bad.gds --lyt $(LAYERS_LYT) --out $$bad.csv \
	        --jobs $(D1_MASK_JOBS) > $$bad.log 2>&1 || rc=$$?; \
	    grep -v ' xor ' $$bad.log || true; \
	    python3 tests/cases/bad_d1_masks.py --expect $$fault $$bad.csv $$bad.log $$rc; \
	    rm $$bad.gds; \
	done

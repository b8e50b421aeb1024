# ----------------------------------------------------------------
# b1_bench.mk  B1 bench copies, cases and runs
# ----------------------------------------------------------------
B1_MODEL          = $(B1_RUN)/model
B1_CASES         := tests/cases
B1_RELEASED_JSON  = $(B1_RUN)/bench_released.json
B1_BENCH_OUT     := build/signoff-b1-bench
B1_RELEASED_OUT  := build/signoff-b1-released
B1_BENCH_JOBS    ?= 4

.PHONY: b1-tb b1-model b1-model-test b1-cases b1-bench b1-released-bench

# ================================================================
# Patched copies of the locked bench and model
# ================================================================
b1-tb:
	$(call b1_copy,tb/*.sv,$(B1_TB),eco/b1_tb.patch)

b1-model:
	$(call b1_copy,model/*.py,$(B1_MODEL),eco/b1_model.patch)

# ================================================================
# Model self-test and case files
# ================================================================
# The copy's generator writes only the B1 runs, into tests/cases/b1.
# Its default folder would be the copy's own, so the folder is named.
b1-model-test: b1-model
	cd $(B1_MODEL) && python3 -B -m unittest -q test_model
	python3 -B $(B1_MODEL)/gen_cases.py --check --out $(B1_CASES)

b1-cases: b1-model
	python3 -B $(B1_MODEL)/gen_cases.py --out $(B1_CASES)

# ================================================================
# Sign-off runs
# ================================================================
b1-bench: b1-rtl b1-tb
	signoff run $(B1_CONFIG) --only lock,design,bench,coverage,mutants --out $(B1_BENCH_OUT) \
	    -j $(B1_BENCH_JOBS) -D design=$(B1_DESIGN)

# The twelve released runs on the patched RTL, with B1's bench copy
b1-released-bench: b1-rtl b1-tb
	python3 -c 'import json, sys; \
	    design = json.load(open("design.json")); b1 = json.load(open(sys.argv[1])); \
	    design["files"] = b1["files"]; design["bench"]["files"] = b1["bench"]["files"]; \
	    json.dump(design, open(sys.argv[2], "w"), indent=1)' $(B1_DESIGN) $(B1_RELEASED_JSON)
	signoff run $(B1_CONFIG) --only bench --out $(B1_RELEASED_OUT) -j $(B1_BENCH_JOBS) \
	    -D design=$(B1_RELEASED_JSON)

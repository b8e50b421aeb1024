# ----------------------------------------------------------------
# d1_bench.mk  D1 bench cases, runs and planted mutants
# ----------------------------------------------------------------
D1_CASES       := tests/cases
D1_BENCH_OUT   := build/signoff-d1-bench
D1_BENCH_JOBS  ?= 4
D1_MUTANT_DIR  := build/d1-mutants
D1_MUTANT_JOBS ?= 4
D1_MUTANTS     := $(basename $(notdir $(wildcard tests/cases/d1_mutants/*.patch)))

.PHONY: d1-model-test d1-cases d1-bench d1-mutants d1-mutant-runs

# ================================================================
# Model self-test and case files
# ================================================================
# The copy's generator writes only the D1 run, into tests/cases/d1
d1-model-test: d1-model
	cd $(D1_MODEL) && python3 -B -m unittest -q test_model
	python3 -B $(D1_MODEL)/gen_cases.py --check --out $(D1_CASES)

d1-cases: d1-model
	python3 -B $(D1_MODEL)/gen_cases.py --out $(D1_CASES)

# ================================================================
# Sign-off runs
# ================================================================
d1-bench: d1-rtl d1-tb
	signoff run $(D1_CONFIG) --only lock,design,bench,coverage,mutants --out $(D1_BENCH_OUT) \
	    -j $(D1_BENCH_JOBS) -D design=$(D1_DESIGN)

# ================================================================
# Planted mutants of the D1 change
# ================================================================
# Each patch is applied to a copy of the D1 RTL, and the sign-off's
# bench check runs every run of the design file on it. A mutant is
# caught when a run fails in a bench that was built; a failed build
# catches nothing. The copy without a patch (none) must pass.
d1_design_copy = python3 -c 'import json, sys; \
    design = json.load(open(sys.argv[1])); \
    design["files"] = [sys.argv[2] + "/" + name.rsplit("/", 1)[1] for name in design["files"]]; \
    json.dump(design, open(sys.argv[3], "w"), indent=1)'

d1_verdict = python3 -c 'import json, sys; \
    checks = json.load(open(sys.argv[1]))["checks"]; \
    items = checks["bench"]["items"] if "bench" in checks else []; \
    runs = [i for i in items if i["name"].startswith("run/")]; \
    failed = [i["name"] for i in runs if i["status"] != "pass"]; \
    broken = [i["name"] for i in items if not i["name"].startswith("run/") and i["status"] != "pass"]; \
    verdict = "error" if broken or not runs else "caught" if failed else "passed"; \
    print(verdict, " ".join(failed) or "-")'

$(D1_MUTANT_DIR)/%/verdict: FORCE
	@rm -rf $(@D) && mkdir -p $(@D)/rtl
	@cp $(D1_RTL)/*.sv $(@D)/rtl/
	@if test $* != none; then patch -p2 --fuzz=0 --no-backup-if-mismatch -s -d $(@D)/rtl \
	    < tests/cases/d1_mutants/$*.patch || { echo "error patch-does-not-apply" > $@; exit 0; }; fi
	@$(d1_design_copy) $(D1_DESIGN) $(@D)/rtl $(@D)/design.json
	@start=$$(date +%s); \
	signoff run $(D1_CONFIG) --only bench --out $(@D)/signoff -j 1 -D design=$(@D)/design.json \
	    > $(@D)/signoff.log 2>&1 || true; \
	if test -f $(@D)/signoff/report.json; then $(d1_verdict) $(@D)/signoff/report.json > $@; \
	else echo "error no-report" > $@; fi; \
	echo "d1-mutants: $* $$(cat $@) ($$(( $$(date +%s) - start )) s)"

d1-mutant-runs: $(addprefix $(D1_MUTANT_DIR)/,$(addsuffix /verdict,none $(D1_MUTANTS)))

d1-mutants: d1-rtl d1-tb
	@test -n "$(D1_MUTANTS)" || { echo "d1-mutants: no patch in tests/cases/d1_mutants"; exit 1; }
	+$(MAKE) --no-print-directory -j $(D1_MUTANT_JOBS) d1-mutant-runs
	@for name in none $(D1_MUTANTS); do printf '%-20s %s\n' $$name "$$(cat $(D1_MUTANT_DIR)/$$name/verdict)"; done \
	    | tee $(D1_MUTANT_DIR)/summary.txt
	@read verdict rest < $(D1_MUTANT_DIR)/none/verdict; test "$$verdict" = passed || \
	    { echo "d1-mutants: the unmutated RTL does not pass ($$verdict)"; exit 1; }
	@missed=$$(for name in $(D1_MUTANTS); do read verdict rest < $(D1_MUTANT_DIR)/$$name/verdict; \
	    test "$$verdict" = caught || echo $$name; done); \
	if test -n "$$missed"; then echo "d1-mutants: survivors or errors:" $$missed; exit 1; fi; \
	echo "d1-mutants: every one of $(words $(D1_MUTANTS)) planted mutants caught, the unmutated RTL passes"

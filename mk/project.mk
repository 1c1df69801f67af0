# ============================================================================
# project.mk
# Model, testbench, sign-off and CI targets
# ============================================================================

SIGNOFF_CONFIG := signoff/allerion_rdc.toml
SIGNOFF_JOBS   ?= $(NUM_CORES)

.PHONY: vectors model-check bench signoff-bench signoff-early ci

# ----------------------------------------------------------------------------
# Model and vectors
# ----------------------------------------------------------------------------

vectors:
	python3 model/gen_cases.py

model-check:
	python3 model/test_model.py

# ----------------------------------------------------------------------------
# Testbench
# ----------------------------------------------------------------------------

bench:
	JOBS=$(NUM_CORES) BUILD=build/bench tb/run_bench.sh

signoff-bench:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --only lock,design,bench,mutants --out build/signoff/bench

# ----------------------------------------------------------------------------
# Early sign-off on the placed database
# ----------------------------------------------------------------------------

signoff-early: $(RESULTS)/3_place.odb
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --early $(RESULTS)/3_place.odb --out build/signoff/early

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

ci:
	scripts/ci.sh

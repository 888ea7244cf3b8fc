# Continuous integration

CI_OUT := build/ci
SIGNOFF ?= signoff
SIGNOFF_JOBS ?= 5

.PHONY: ci ci-function-top ci-function-partition ci-flow ci-early

ci:
	$(SIGNOFF) lock
	$(MAKE) check-stamps test-stamps
	$(PYTHON) model/test_model.py
	$(MAKE) test-kit
	$(MAKE) test-floorplan-check
	$(MAKE) -j 3 ci-function-top ci-function-partition ci-flow
	$(MAKE) ci-early
	$(MAKE) partition-check
	@echo "ci: every step passed"

# Run the bench, coverage and mutants at each level
ci-function-top:
	mkdir -p $(CI_OUT)
	$(SIGNOFF) run signoff/$(TOP).toml --only lock,design,bench,coverage,mutants \
	  -j $(SIGNOFF_JOBS) --out $(CI_OUT)/function-top

ci-function-partition:
	mkdir -p $(CI_OUT)
	$(SIGNOFF) run signoff/$(PARTITION).toml --only lock,design,bench,coverage,mutants \
	  -j $(SIGNOFF_JOBS) --out $(CI_OUT)/function-partition

# Place the partition and synthesise the top
ci-flow:
	$(MAKE) place
	$(MAKE) synth-top

# Hold each level's constraints to the limits before routing
ci-early:
	$(SIGNOFF) run signoff/$(PARTITION).toml --early $(PART)/place.odb -j $(SIGNOFF_JOBS) \
	  --out $(CI_OUT)/early-partition
	$(SIGNOFF) run signoff/$(TOP).toml --early $(TOP_BUILD)/synth.v -j $(SIGNOFF_JOBS) \
	  --out $(CI_OUT)/early-top

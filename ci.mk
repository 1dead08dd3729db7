# Continuous integration

include checks.mk

.PHONY: ci ci-model ci-units ci-bench ci-bench-dual

CI_OUT := build/ci

ci: ci-model ci-units ci-bench ci-flow checks-ci ci-bench-dual ci-flow-dual checks-dual-ci

# Reference model
ci-model:
	@echo "ci: model tests"
	python3 -m pytest -q tests/model

# Unit benches of the lane, the engine and the top
ci-units:
	@echo "ci: unit benches"
	cd tests/unit/engine && ./run.sh
	cd tests/unit/lane && ./run.sh
	cd tests/unit/control && ./run.sh
	cd tests/unit/top && ./run.sh

# Lock, design, bench, coverage and mutant checks of both levels
ci-bench:
	@echo "ci: sign-off of the sources"
	$(SIGNOFF) run signoff/prach_top.toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/top
	$(SIGNOFF) run signoff/prach_lane.toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/lane

# The derivative's lock, design, bench, coverage and mutant checks
ci-bench-dual:
	@echo "ci: sign-off of the derivative's sources"
	$(SIGNOFF) run signoff/prach_top_dual.toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/top_dual
	$(SIGNOFF) run signoff/prach_lane_dual.toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/lane_dual

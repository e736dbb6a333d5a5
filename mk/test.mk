# ============================================================================
# test.mk : CI test suite
# ============================================================================

.PHONY: test mutants

test:
	python3 scripts/run_tests.py tests/suite.txt

mutants:
	python3 scripts/mutate.py run

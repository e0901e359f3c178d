# continuous integration: the test command that the README names

CI_OUT := build/signoff-ci
CI_JOBS ?= 8
CI_STEPS := ci-signoff-top ci-signoff-tile ci-bench ci-flow check-equivalence

.PHONY: ci ci-signoff-top ci-signoff-tile ci-bench

# every step runs, and the summary line counts them
ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
		echo "== $$step"; \
		if $(MAKE) --no-print-directory $$step; then \
			passed=$$((passed + 1)); echo "PASS $$step"; \
		else \
			failed=$$((failed + 1)); echo "FAIL $$step"; \
		fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

ci-signoff-top:
	signoff run signoff/tse_top.toml --only lock,design,bench,mutants,coverage --out $(CI_OUT)/tse_top -j $(CI_JOBS)

ci-signoff-tile:
	signoff run signoff/tse_tile.toml --only lock,design,bench,mutants,coverage --out $(CI_OUT)/tse_tile -j $(CI_JOBS)

# the bench with the tile clock gate probe, which the sign-off's bench leaves
# out, the reset sweep across a START's crossing, a keystream cut by hresetn,
# and their bad cases
ci-bench: bench bench-bad check-start-reset check-start-reset-bad check-keystream-reset check-keystream-reset-bad

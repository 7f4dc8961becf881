# TESTS AND CI
# make ci is the test command: model tests, the sign-off command's function checks, coverage and
# mutants, the partition's flow through global placement with its equivalence proof, the early
# checks of both levels, and the floorplan and scan targets.
SIGNOFF_OUT := build/signoff

.PHONY: ci model-test unit-test function-check
ci: model-test unit-test function-check ci-flow early-demod early-giresun_rx targets

model-test:
	$(PYTHON) -m pytest -q tests/test_model.py
	$(PYTHON) -m model.cases --check

# Unit testbenches of the channelizer, the partition's front and back ends, the router, the
# record path and the top's smoke and trigger tests. The channelizer's bins reach no pin, so
# their bit-exact check against the model runs on the channelizer's own testbench.
UNIT_TESTS = channelizer demod_front demod_back router record_path top_smoke

unit-test:
	status=0; for test in $(UNIT_TESTS); do tests/$$test/run.sh || status=1; done; exit $$status

# Mutants joined with the first landing whose bench passed, and coverage at RTL freeze.
function-check:
	signoff run signoff/giresun_rx.toml -j 12 --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/ci_giresun_rx
	signoff run signoff/demod.toml --only lock,design --out $(SIGNOFF_OUT)/ci_demod

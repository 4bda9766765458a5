# The README's test command: reference model, simulations, sign-off function checks and the flow

.PHONY: test model-test trace-check bench-check

model-test:
	python3 -m pytest -q tests/test_model.py

# Every bench run's trace, replayed through the Python reference model
trace-check: sim
	for log in $(BUILD)/sim/*.log; do \
		echo "replay $$log"; python3 model/check_trace.py $$log || exit 1; \
	done

# The sign-off command's function checks on both levels, mutants and coverage included
SIGNOFF_JOBS ?= 6
bench-check:
	signoff run signoff/pct_bank.toml --only lock,design,bench,mutants,coverage -j $(SIGNOFF_JOBS) \
		--out $(BUILD)/signoff/pct_bank.function
	signoff run signoff/euphrates_pct.toml --only lock,design,bench,mutants,coverage -j $(SIGNOFF_JOBS) \
		--out $(BUILD)/signoff/euphrates_pct.function

test: model-test trace-check sim-bank bench-check ci

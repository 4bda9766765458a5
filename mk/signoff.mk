# The whole sign-off, outside CI: both levels rebuilt to GDS, the sign-off command on each, then
# the project's own checks. A level that fails to build stops the run. Every other step runs
# whatever the ones before it gave, and the target fails at the end if any of them failed, so
# one run shows every miss. SIGNOFF_FLAGS=--record writes runs/signoff.csv.

.PHONY: signoff

SIGNOFF_FLAGS ?=
SIGNOFF_JOBS ?= 6
SIGNOFF_SUMMARY := $(BUILD)/signoff/summary.txt

signoff:
	$(MAKE) bank-final bank-views
	$(MAKE) top-final
	@mkdir -p $(BUILD)/signoff
	@: > $(SIGNOFF_SUMMARY); \
	for step in "signoff run signoff/pct_bank.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)" \
		"signoff run signoff/euphrates_pct.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)" \
		"$(MAKE) sim" "$(MAKE) scan-sim-bank" "$(MAKE) scan-sim-top" "$(MAKE) reset-x" \
		"$(MAKE) flat-timing" "$(MAKE) check-targets"; do \
		echo "== $$step"; \
		if $$step; then echo "PASS $$step" >> $(SIGNOFF_SUMMARY); else echo "FAIL $$step" >> $(SIGNOFF_SUMMARY); fi; \
	done; \
	echo "== summary"; cat $(SIGNOFF_SUMMARY); \
	! grep -q '^FAIL' $(SIGNOFF_SUMMARY)

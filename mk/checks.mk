# Flat timing across the levels, and the block targets that sign-off does not measure

CHECKS := $(BUILD)/checks

# Inputs default to what sign-off last judged: its netlists are those of the DEFs it read, and
# its parasitics are extracted for each corner with the kit's via resistances, which the flow's
# own SPEF leaves out, so flat slack compares directly with each level's sign-off slack. Every
# sign-off run empties its folder first, so these run once both levels' runs have ended. The
# flow's files serve too, for example before the top is signed off:
#   make flat-timing FLAT_TOP_NETLIST=build/euphrates_pct/6_final.v FLAT_TOP_SPEF=build/euphrates_pct/6_final.spef
# A % in a parasitics path stands for the corner.
FLAT_TOP_NETLIST ?= $(BUILD)/signoff/euphrates_pct/layout/final.v
FLAT_TOP_SPEF ?= $(BUILD)/signoff/euphrates_pct/parasitics/%.spef
FLAT_BANK_NETLIST ?= $(BUILD)/signoff/pct_bank/layout/final.v
FLAT_BANK_SPEF ?= $(BUILD)/signoff/pct_bank/parasitics/%.spef
FLAT_SDC ?= constraints/euphrates_pct.sdc
# MODE:CORNER, one layout session each
FLAT_RUNS ?= func:SS func:FF shift:SS shift:FF
FLAT_DIR := $(CHECKS)/flat
FLAT_SUMMARY ?= $(CHECKS)/flat_summary.rpt

# Layouts, sign-off reports and the testbench's logs for the targets. The layouts are sign-off's
# copies, so that they are those of the reports' drop figures.
TARGET_BANK_DEF ?= $(BUILD)/signoff/pct_bank/layout/final.def
TARGET_TOP_DEF ?= $(BUILD)/signoff/euphrates_pct/layout/final.def
TARGET_BANK_LEF ?= $(BUILD)/pct_bank/views/pct_bank.lef
TARGET_BANK_REPORT ?= $(BUILD)/signoff/pct_bank/report.json
TARGET_TOP_REPORT ?= $(BUILD)/signoff/euphrates_pct/report.json
TARGET_SIM_LOGS ?= $(BUILD)/sim/*.log
# A metal-only change's mapping, whose spares are in use and count no more
TARGET_USED_SPARES ?=

.PHONY: flat-timing check-targets

# Every session runs, and the target fails afterwards if any of them failed or wrote no figures.
flat-timing: PLACE_THREADS = $(THREADS)
flat-timing:
	rm -rf $(FLAT_DIR)
	mkdir -p $(FLAT_DIR) $(dir $(FLAT_SUMMARY))
	rm -f $(FLAT_SUMMARY)
	@failed=""; \
	for run in $(FLAT_RUNS); do \
		mode=$${run%%:*}; corner=$${run#*:}; name=$(FLAT_DIR)/$${mode}_$${corner}; start=$$(date +%s); \
		if FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_SDC=$(FLAT_SDC) \
			FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TOP_SPEF=$(subst %,$$corner,$(FLAT_TOP_SPEF)) \
			FLAT_BANK_NETLIST=$(FLAT_BANK_NETLIST) FLAT_BANK_SPEF=$(subst %,$$corner,$(FLAT_BANK_SPEF)) \
			FLAT_REPORT=$$name.rpt FLAT_FIGURES=$$name.figures \
			$(PNR_RUN) scripts/flat_timing.tcl > $$name.log 2>&1 && test -s $$name.figures; then \
			grep -h "^flat timing:" $$name.log; \
		else \
			failed="$$failed $$run"; \
			grep -h "^flat timing:" $$name.log || tail -5 $$name.log; \
		fi; \
		echo "# $$mode $$corner: $$(( $$(date +%s) - start )) s" >> $(FLAT_DIR)/times.txt; \
	done; \
	{ echo "# top $(FLAT_TOP_NETLIST) $(FLAT_TOP_SPEF)"; echo "# bank $(FLAT_BANK_NETLIST) $(FLAT_BANK_SPEF)"; \
	  cat $(FLAT_DIR)/times.txt; \
	  cat $(FLAT_DIR)/*.figures 2>/dev/null; \
	  if [ -n "$$failed" ]; then echo "# FAIL in$$failed"; else echo "# PASS"; fi; } > $(FLAT_SUMMARY); \
	cat $(FLAT_SUMMARY); \
	test -z "$$failed"

# The routed layouts judged on the router's own extraction before sign-off extracts them again:
# flat setup and hold with margins and the boundary skew against 45 ps, for the differences
# that doc/plan.rst ("Correlation") measured, so that a layout that passes here passes there.
JUDGE_SUMMARY := $(CHECKS)/judge_summary.rpt
.PHONY: judge-layout
judge-layout:
	$(MAKE) flat-timing FLAT_TOP_NETLIST=$(BUILD)/euphrates_pct/6_final.v FLAT_TOP_SPEF=$(BUILD)/euphrates_pct/6_final.spef \
		FLAT_BANK_NETLIST=$(BUILD)/pct_bank/6_final.v FLAT_BANK_SPEF=$(BUILD)/pct_bank/6_final.spef \
		FLAT_DIR=$(CHECKS)/judge FLAT_SUMMARY=$(JUDGE_SUMMARY) FLAT_RUNS="func:SS func:FF" \
		FLAT_SKEW_LIMIT=0.045 FLAT_SETUP_MARGIN=0.015 FLAT_HOLD_MARGIN=0.002

# Reads the summary that flat-timing wrote last, for the skew between the levels.
check-targets:
	python3 scripts/check_targets.py --bank-def $(TARGET_BANK_DEF) --top-def $(TARGET_TOP_DEF) \
		--bank-lef $(TARGET_BANK_LEF) --bank-report $(TARGET_BANK_REPORT) --top-report $(TARGET_TOP_REPORT) \
		--flat-summary $(FLAT_SUMMARY) --sim-logs '$(TARGET_SIM_LOGS)' \
		$(if $(TARGET_USED_SPARES),--used-spares $(TARGET_USED_SPARES))

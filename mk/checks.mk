# Flat timing across the levels, and the block targets that sign-off does not measure

CHECKS := $(BUILD)/checks
# The derivative's checks write beside the base's, as flat_s256 and the like.
CHECKS_SUFFIX := $(if $(filter 256,$(SETS)),_s256)

# Inputs default to what sign-off last judged: its netlists are those of the DEFs it read, and
# its parasitics are extracted for each corner with the kit's via resistances, which the flow's
# own SPEF leaves out, so flat slack compares directly with each level's sign-off slack. Every
# sign-off run empties its folder first, so these run once both levels' runs have ended. The
# flow's files serve too, for example before the top is signed off:
#   make flat-timing FLAT_TOP_NETLIST=build/euphrates_pct/6_final.v FLAT_TOP_SPEF=build/euphrates_pct/6_final.spef
# A % in a parasitics path stands for the corner.
FLAT_TOP_NETLIST ?= $(BUILD)/signoff/$(TOP_NAME)/layout/final.v
FLAT_TOP_SPEF ?= $(BUILD)/signoff/$(TOP_NAME)/parasitics/%.spef
FLAT_BANK_NETLIST ?= $(BUILD)/signoff/$(BANK_NAME)/layout/final.v
FLAT_BANK_SPEF ?= $(BUILD)/signoff/$(BANK_NAME)/parasitics/%.spef
FLAT_SDC ?= constraints/$(TOP_NAME).sdc
# MODE:CORNER, one layout session each
FLAT_RUNS ?= func:SS func:FF shift:SS shift:FF
FLAT_DIR := $(CHECKS)/flat$(CHECKS_SUFFIX)
FLAT_SUMMARY ?= $(CHECKS)/flat$(CHECKS_SUFFIX)_summary.rpt

# Layouts, sign-off reports and the testbench's logs for the targets. The layouts are sign-off's
# copies, so that they are those of the reports' drop figures.
TARGET_BANK_DEF ?= $(BUILD)/signoff/$(BANK_NAME)/layout/final.def
TARGET_TOP_DEF ?= $(BUILD)/signoff/$(TOP_NAME)/layout/final.def
TARGET_BANK_LEF ?= $(BUILD)/$(BANK_NAME)/views/$(BANK_NAME).lef
TARGET_BANK_REPORT ?= $(BUILD)/signoff/$(BANK_NAME)/report.json
TARGET_TOP_REPORT ?= $(BUILD)/signoff/$(TOP_NAME)/report.json
TARGET_SIM_LOGS ?= $(SIM_DIR)/*.log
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
JUDGE_SUMMARY := $(CHECKS)/judge$(CHECKS_SUFFIX)_summary.rpt
.PHONY: judge-layout
judge-layout:
	$(MAKE) flat-timing FLAT_TOP_NETLIST=$(BUILD)/$(TOP_NAME)/6_final.v FLAT_TOP_SPEF=$(BUILD)/$(TOP_NAME)/6_final.spef \
		FLAT_BANK_NETLIST=$(BUILD)/$(BANK_NAME)/6_final.v FLAT_BANK_SPEF=$(BUILD)/$(BANK_NAME)/6_final.spef \
		FLAT_DIR=$(CHECKS)/judge$(CHECKS_SUFFIX) FLAT_SUMMARY=$(JUDGE_SUMMARY) FLAT_RUNS="func:SS func:FF" \
		FLAT_SKEW_LIMIT=0.045 FLAT_SETUP_MARGIN=0.015 FLAT_HOLD_MARGIN=0.002

# Reads the summary that flat-timing wrote last, for the skew between the levels.
check-targets:
	python3 scripts/check_targets.py --bank-def $(TARGET_BANK_DEF) --top-def $(TARGET_TOP_DEF) \
		--bank-lef $(TARGET_BANK_LEF) --bank-report $(TARGET_BANK_REPORT) --top-report $(TARGET_TOP_REPORT) \
		--flat-summary $(FLAT_SUMMARY) --sim-logs '$(TARGET_SIM_LOGS)' \
		$(if $(TARGET_USED_SPARES),--used-spares $(TARGET_USED_SPARES))

# Setup at SS and hold at FF by path class, on the layouts and parasitics that flat-timing reads:
# the bank alone and both levels flat, in the functional mode
PATHS_DIR := $(CHECKS)/paths$(CHECKS_SUFFIX)
PATHS_RUNS ?= bank:max:SS bank:min:FF flat:max:SS flat:min:FF
.PHONY: path-classes power-parts
path-classes: PLACE_THREADS = $(THREADS)
path-classes:
	mkdir -p $(PATHS_DIR)
	@failed=""; \
	for run in $(PATHS_RUNS); do \
		IFS=: read level side corner <<< "$$run"; name=$(PATHS_DIR)/$${level}_$${side}_$$corner; \
		sdc=constraints/$(TOP_NAME).sdc; [ $$level = bank ] && sdc=constraints/$(BANK_NAME).sdc; \
		if PATHS_LEVEL=$$level PATHS_MODE=func PATHS_CORNER=$$corner PATHS_SIDE=$$side PATHS_SDC=$$sdc \
			PATHS_BANK_NETLIST=$(FLAT_BANK_NETLIST) PATHS_BANK_SPEF=$(subst %,$$corner,$(FLAT_BANK_SPEF)) \
			PATHS_TOP_NETLIST=$(FLAT_TOP_NETLIST) PATHS_TOP_SPEF=$(subst %,$$corner,$(FLAT_TOP_SPEF)) \
			PATHS_REPORT=$$name.rpt $(PNR_RUN) scripts/path_classes.tcl > $$name.log 2>&1; then \
			sed -n '1,/^Worst path/p' $$name.rpt; \
		else \
			failed="$$failed $$run"; grep -h "^path classes:" $$name.log || tail -5 $$name.log; \
		fi; \
	done; \
	test -z "$$failed"

# Power by part from each level's sign-off power run. The top counts each bank at the figure of
# the bank's own run.
power_figure = python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["figures"]["power_mw"])' $(1)
power-parts:
	bank=$$($(call power_figure,$(TARGET_BANK_REPORT))) && \
	top=$$($(call power_figure,$(TARGET_TOP_REPORT))) && \
	python3 scripts/power_parts.py --instances $(dir $(TARGET_BANK_REPORT))power/instances.tsv \
		--limits signoff/$(BANK_NAME).limits.toml --total $$bank && \
	python3 scripts/power_parts.py --instances $(dir $(TARGET_TOP_REPORT))power/instances.tsv \
		--limits signoff/$(TOP_NAME).limits.toml --total $$top --block $(BANK_NAME)=$$bank

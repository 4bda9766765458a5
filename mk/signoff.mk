# The whole sign-off, outside CI: both levels of both revisions rebuilt to GDS, then for the
# base and then the respin the sign-off command on each level and the project's own checks. A level that
# fails to build, or whose routed layout misses the margins of judge-layout, stops the run. Every other step runs whatever the ones before it gave, and the
# target fails at the end if any of them failed, so one run shows every miss.
# SIGNOFF_FLAGS=--record writes runs/signoff.csv.
# The derivative has no respin, so make SETS=256 signoff (or make signoff-s256) builds and
# checks its two levels alone.

.PHONY: signoff signoff-base signoff-respin signoff-build signoff-s256 release release-s256

SIGNOFF_FLAGS ?=
SIGNOFF_JOBS ?= 6
SIGNOFF_SUMMARY := $(BUILD)/signoff/summary$(if $(filter 256,$(SETS)),_s256).txt

# Inputs of the respin's own checks: its sign-off runs' layouts and parasitics, its routed
# bank, and its simulator runs. RESPIN=1 lets the constraints time the banks' bit 15.
RESPIN_CHECKS = RESPIN=1 FLAT_TOP_NETLIST=$(BUILD)/signoff/euphrates_pct_respin/layout/final.v \
	FLAT_TOP_SPEF=$(BUILD)/signoff/euphrates_pct_respin/parasitics/%.spef \
	FLAT_BANK_NETLIST=$(BUILD)/signoff/pct_bank_respin/layout/final.v \
	FLAT_BANK_SPEF=$(BUILD)/signoff/pct_bank_respin/parasitics/%.spef \
	FLAT_DIR=$(BUILD)/checks/flat_respin FLAT_SUMMARY=$(BUILD)/checks/flat_respin_summary.rpt \
	TARGET_BANK_DEF=$(BUILD)/signoff/pct_bank_respin/layout/final.def \
	TARGET_TOP_DEF=$(BUILD)/signoff/euphrates_pct_respin/layout/final.def \
	TARGET_BANK_LEF=$(BUILD)/pct_bank_respin/views/pct_bank.lef \
	TARGET_BANK_REPORT=$(BUILD)/signoff/pct_bank_respin/report.json \
	TARGET_TOP_REPORT=$(BUILD)/signoff/euphrates_pct_respin/report.json \
	'TARGET_SIM_LOGS=$(BUILD)/sim-respin/*.log' TARGET_USED_SPARES=$(BUILD)/pct_bank_respin/respin_map.csv \
	SCAN_BANK_DEF=$(BUILD)/pct_bank_respin/6_final.def SCAN_BANK_NETLIST=$(BUILD)/pct_bank_respin/6_final.v \
	GATESIM=$(BUILD)/gatesim_respin \
	'RESET_X_REPLACE=$(addprefix $(RESPIN_SRC)/rtl/bank/,pct_bank.sv pct_bank_min_tree.sv pct_bank_status.sv)'

# One step a line: NAME|COMMAND
SIGNOFF_STEPS = \
	"$(BANK_NAME)|signoff run signoff/$(BANK_NAME).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)" \
	"$(TOP_NAME)|signoff run signoff/$(TOP_NAME).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)" \
	"sim|$(MAKE) sim" \
	"scan-sim-bank|$(MAKE) scan-sim-bank" \
	"scan-sim-top|$(MAKE) scan-sim-top" \
	"reset-x|$(MAKE) reset-x" \
	"flat-timing|$(MAKE) flat-timing" \
	"check-targets|$(MAKE) check-targets" \
	$(SIGNOFF_RESPIN_STEPS)

ifeq ($(SETS),64)
signoff-build:
	$(MAKE) bank-final bank-views
	$(MAKE) top-final
	$(MAKE) judge-layout
	$(MAKE) respin
	$(MAKE) views
	$(MAKE) views VIEWS_REVISION=respin VIEWS_BANK_LAYOUT=$(BUILD)/pct_bank_respin \
		VIEWS_TOP_GDS=$(BUILD)/euphrates_pct_respin/6_final.gds

SIGNOFF_RESPIN_STEPS = \
	"pct_bank_respin|signoff run signoff/pct_bank_respin.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)" \
	"euphrates_pct_respin|signoff run signoff/euphrates_pct_respin.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)" \
	"sim-respin|$(MAKE) sim-respin sim-bank-respin" \
	"scan-sim-bank-respin|$(MAKE) scan-sim-bank $(RESPIN_CHECKS)" \
	"scan-sim-top-respin|$(MAKE) scan-sim-top $(RESPIN_CHECKS)" \
	"reset-x-respin|$(MAKE) reset-x $(RESPIN_CHECKS)" \
	"flat-timing-respin|$(MAKE) flat-timing $(RESPIN_CHECKS)" \
	"check-targets-respin|$(MAKE) check-targets $(RESPIN_CHECKS)" \
	"respin-layers|$(MAKE) respin-layers"
else
# The derivative's benches are written from the base's first, since its sign-off runs read them.
signoff-build:
	$(MAKE) tb-s256
	$(MAKE) bank-final bank-views
	$(MAKE) top-final
	$(MAKE) judge-layout
	$(MAKE) views
endif

signoff: signoff-build
	@mkdir -p $(BUILD)/signoff
	@: > $(SIGNOFF_SUMMARY); \
	for step in $(SIGNOFF_STEPS); do \
		name=$${step%%|*}; command=$${step#*|}; start=$$(date +%s); \
		echo "== $$name: $$command"; \
		if eval "$$command"; then result=PASS; else result=FAIL; fi; \
		echo "$$result $$name ($$(( $$(date +%s) - start )) s)" >> $(SIGNOFF_SUMMARY); \
	done; \
	echo "== summary"; cat $(SIGNOFF_SUMMARY); \
	! grep -q '^FAIL' $(SIGNOFF_SUMMARY)

# The release runs of both levels, after a whole sign-off on the same build
release:
	signoff run signoff/$(BANK_NAME).toml --release -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)
	signoff run signoff/$(TOP_NAME).toml --release -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

# The derivative from its own folders: make signoff-s256, then make release-s256
signoff-s256 release-s256:
	$(MAKE) SETS=256 $(@:-s256=)

# Release 1.3 from a clean clone: the derivative's whole sign-off, then its release runs
.PHONY: signoff-release-s256
signoff-release-s256:
	$(MAKE) signoff-s256
	$(MAKE) release-s256

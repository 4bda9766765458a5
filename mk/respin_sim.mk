# Simulator runs of the respin: the patched testbenches on the patched RTL, outside CI

ifeq ($(SETS),64)
.PHONY: sim-respin sim-bank-respin

SIM_RESPIN_DIR = $(BUILD)/sim-respin
# Every run of the base, and the respin's own
SIM_RESPIN_RUNS = $(SIM_RUNS) respin_tie respin_status respin_reset

SIM_RESPIN_TOP_BIN = $(SIM_RESPIN_DIR)/obj-top/Veuphrates_pct_tb
SIM_RESPIN_BANK_BIN = $(SIM_RESPIN_DIR)/obj-bank/Vpct_bank_tb

# The patched copy holds the same files as the tree, so its lists are made when the recipe runs.
# The benches include their respin runs from their own folders.
sim_respin_rtl = $$(ls $(RESPIN_SRC)/rtl/common/*.sv $(RESPIN_SRC)/rtl/macros/*.sv $(RESPIN_SRC)/rtl/bank/*.sv $(1))
sim_respin_cells = $(RESPIN_SRC)/tb/asap7_icg.sv $(RESPIN_SRC)/tb/asap7_tie.sv

$(SIM_RESPIN_TOP_BIN) $(SIM_RESPIN_BANK_BIN): SIM_RTL_ROOT = $(RESPIN_SRC)/rtl

$(SIM_RESPIN_TOP_BIN): $(RESPIN_SRC)/applied
	mkdir -p $(SIM_RESPIN_DIR)
	$(SIM_BUILD) --top-module euphrates_pct_tb --Mdir $(SIM_RESPIN_DIR)/obj-top -I$(RESPIN_SRC)/tb \
		$(sim_respin_cells) $(RESPIN_SRC)/tb/pct_tb_pkg.sv $(call sim_respin_rtl,$(RESPIN_SRC)/rtl/top/*.sv) \
		$(RESPIN_SRC)/tb/euphrates_pct_tb.sv > $(SIM_RESPIN_DIR)/build-top.txt 2>&1 \
		|| { tail -n 40 $(SIM_RESPIN_DIR)/build-top.txt; exit 1; }

$(SIM_RESPIN_BANK_BIN): $(RESPIN_SRC)/applied
	mkdir -p $(SIM_RESPIN_DIR)
	$(SIM_BUILD) --top-module pct_bank_tb --Mdir $(SIM_RESPIN_DIR)/obj-bank -I$(RESPIN_SRC)/tests \
		$(sim_respin_cells) $(RESPIN_SRC)/tb/pct_tb_pkg.sv $(call sim_respin_rtl) \
		$(RESPIN_SRC)/tests/pct_bank_tb.sv > $(SIM_RESPIN_DIR)/build-bank.txt 2>&1 \
		|| { tail -n 40 $(SIM_RESPIN_DIR)/build-bank.txt; exit 1; }

# A run passes when the bench passes and its trace replays against the respin's model. Each
# run's log is kept as $(SIM_RESPIN_DIR)/RUN.log.
sim-respin: $(SIM_RESPIN_TOP_BIN)
	@failed=""; \
	for run in $(SIM_RESPIN_RUNS); do \
		test=$${run%%:*}; seed=$${run#*:}; [ "$$seed" = "$$run" ] && seed=1; \
		log=$(SIM_RESPIN_DIR)/$${run/:/-}.log; \
		start=$$(date +%s); \
		timeout $(SIM_TIMEOUT) $(SIM_RESPIN_TOP_BIN) +test=$$test +seed=$$seed +period_ns=$(SIM_PERIOD_NS) > $$log 2>&1; \
		seconds=$$(( $$(date +%s) - start )); \
		if ! $(call sim_passed,$$log); then \
			echo "FAIL $$run in $$seconds s, see $$log"; grep -m 5 -e ERROR -e '%Error' $$log; failed="$$failed $$run"; \
		elif ! python3 model/check_trace.py --revision respin $$log > $$log.replay; then \
			echo "FAIL $$run in $$seconds s, replay: see $$log.replay"; grep -m 5 FAIL $$log.replay; failed="$$failed $$run"; \
		else \
			echo "PASS $$run in $$seconds s, replay: $$(tail -n 1 $$log.replay)"; \
		fi; \
	done; \
	test -z "$$failed"

sim-bank-respin: $(SIM_RESPIN_BANK_BIN)
	@mkdir -p $(SIM_RESPIN_DIR)/bank
	@log=$(SIM_RESPIN_DIR)/bank/pct_bank.log; \
	start=$$(date +%s); \
	timeout $(SIM_TIMEOUT) $(SIM_RESPIN_BANK_BIN) +period_ns=$(SIM_PERIOD_NS) > $$log 2>&1; \
	seconds=$$(( $$(date +%s) - start )); \
	if $(call sim_passed,$$log); then \
		echo "PASS pct_bank in $$seconds s"; \
	else \
		echo "FAIL pct_bank in $$seconds s, see $$log"; grep -m 5 -e ERROR -e '%Error' $$log; exit 1; \
	fi
else
# The derivative has no respin.
sim-respin sim-bank-respin:
	@echo "$@: the derivative has no respin"; exit 1
endif

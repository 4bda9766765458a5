# Simulator runs: every run of the top-level testbench, and the bank unit bench

.PHONY: sim sim-bank

SIM_DIR := $(BUILD)/sim
SIM_PERIOD_NS := 1.000
# A run is a test name, or NAME:SEED for another seed of the same test
SIM_RUNS := workload idle_latency same_row flowlet replacement backpressure config core_reset reg_reset \
	status_regs backpressure:2 config:3 hol_latency
SIM_TIMEOUT := 300

# The RTL of the design description, the memories' own models, and a model of
# the one library cell that the RTL instantiates
SIM_BANK_RTL = $(wildcard rtl/common/*.sv) $(wildcard rtl/macros/*.sv) $(wildcard rtl/bank/*.sv)
SIM_TOP_RTL = $(SIM_BANK_RTL) $(wildcard rtl/top/*.sv)
SIM_CELLS := tb/asap7_icg.sv tb/asap7_tie.sv
# The runs are short, so the C++ is compiled without optimization. That takes
# a third of the build time of -Os, and the runs take a few seconds more.
SIM_BUILD = verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -j $(THREADS) \
	-MAKEFLAGS "OPT_FAST=-O0 OPT_GLOBAL=-O0"

SIM_TOP_BIN := $(SIM_DIR)/obj-top/Veuphrates_pct_tb

# The bank bench at another SCORERS value (make sim-bank SCORERS=4) builds and logs apart
SIM_BANK_SCORERS := $(filter-out 8,$(SCORERS))
SIM_BANK_NAME := bank$(if $(SIM_BANK_SCORERS),-scorers$(SIM_BANK_SCORERS))
SIM_BANK_BIN := $(SIM_DIR)/obj-$(SIM_BANK_NAME)/Vpct_bank_tb

# A run passes when the last line it prints itself is BENCH PASS (the
# simulator's own closing lines start with "- ") and no error came before it
sim_passed = [ "$$(grep -v '^- ' $(1) | tail -n 1)" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '%Error' $(1)

$(SIM_TOP_BIN): $(SIM_TOP_RTL) $(SIM_CELLS) tb/pct_tb_pkg.sv tb/euphrates_pct_tb.sv
	mkdir -p $(SIM_DIR)
	$(SIM_BUILD) --top-module euphrates_pct_tb --Mdir $(SIM_DIR)/obj-top \
		$(SIM_CELLS) tb/pct_tb_pkg.sv $(SIM_TOP_RTL) tb/euphrates_pct_tb.sv > $(SIM_DIR)/build-top.txt 2>&1 \
		|| { tail -n 40 $(SIM_DIR)/build-top.txt; exit 1; }

$(SIM_BANK_BIN): $(SIM_BANK_RTL) $(SIM_CELLS) tb/pct_tb_pkg.sv tests/pct_bank_tb.sv
	mkdir -p $(SIM_DIR)
	$(SIM_BUILD) --top-module pct_bank_tb --Mdir $(dir $@) $(if $(SIM_BANK_SCORERS),-DBANK_SCORERS=$(SIM_BANK_SCORERS)) \
		$(SIM_CELLS) tb/pct_tb_pkg.sv $(SIM_BANK_RTL) tests/pct_bank_tb.sv > $(SIM_DIR)/build-$(SIM_BANK_NAME).txt 2>&1 \
		|| { tail -n 40 $(SIM_DIR)/build-$(SIM_BANK_NAME).txt; exit 1; }

# Each run's log is kept as $(SIM_DIR)/RUN.log
sim: $(SIM_TOP_BIN)
	@failed=""; \
	for run in $(SIM_RUNS); do \
		test=$${run%%:*}; seed=$${run#*:}; [ "$$seed" = "$$run" ] && seed=1; \
		log=$(SIM_DIR)/$${run/:/-}.log; \
		timeout $(SIM_TIMEOUT) $(SIM_TOP_BIN) +test=$$test +seed=$$seed +period_ns=$(SIM_PERIOD_NS) > $$log 2>&1; \
		if $(call sim_passed,$$log); then \
			echo "PASS $$run"; \
		else \
			echo "FAIL $$run, see $$log"; grep -m 5 -e ERROR -e '%Error' $$log; failed="$$failed $$run"; \
		fi; \
	done; \
	test -z "$$failed"

sim-bank: $(SIM_BANK_BIN)
	@mkdir -p $(SIM_DIR)/$(SIM_BANK_NAME)
	@log=$(SIM_DIR)/$(SIM_BANK_NAME)/pct_bank.log; \
	timeout $(SIM_TIMEOUT) $(SIM_BANK_BIN) +period_ns=$(SIM_PERIOD_NS) > $$log 2>&1; \
	if $(call sim_passed,$$log); then \
		echo "PASS pct_bank$(if $(SIM_BANK_SCORERS), at SCORERS = $(SIM_BANK_SCORERS))"; \
	else \
		echo "FAIL pct_bank$(if $(SIM_BANK_SCORERS), at SCORERS = $(SIM_BANK_SCORERS)), see $$log"; \
		grep -m 5 -e ERROR -e '%Error' $$log; exit 1; \
	fi

# Simulator runs: every run of the top-level testbench, and the bank unit bench

.PHONY: sim sim-bank sim-order sim-s256 sim-bank-s256 tb-s256

# The base's runs log into $(BUILD)/sim, the derivative's (SETS=256) into $(BUILD)/sim-s256
SIM_DIR := $(BUILD)/sim$(if $(filter 256,$(SETS)),-s256)
SIM_PERIOD_NS := 1.000
# A run is a test name, or NAME:SEED for another seed of the same test
SIM_RUNS := workload idle_latency same_row flowlet replacement backpressure config core_reset reg_reset \
	status_regs backpressure:2 config:3 hol_latency
SIM_TIMEOUT := 300

# The RTL of the design description, the memories' own models, and a model of
# the one library cell that the RTL instantiates. The derivative takes the
# memory wrappers of rtl/bank_s256/ in place of those of the same name in
# rtl/bank/, and its own bank and top modules in place of the base's.
ifeq ($(SETS),256)
SIM_BANK_FILES = $(wildcard rtl/bank_s256/*.sv) \
	$(filter-out rtl/bank/pct_bank.sv $(patsubst rtl/bank_s256/%,rtl/bank/%,$(wildcard rtl/bank_s256/*.sv)),$(wildcard rtl/bank/*.sv))
SIM_TOP_FILES = $(wildcard rtl/top_s256/*.sv) $(filter-out rtl/top/euphrates_pct.sv,$(wildcard rtl/top/*.sv))
else
SIM_BANK_FILES = $(wildcard rtl/bank/*.sv)
SIM_TOP_FILES = $(wildcard rtl/top/*.sv)
endif
SIM_BANK_RTL = $(wildcard rtl/common/*.sv) $(wildcard rtl/macros/*.sv) $(SIM_BANK_FILES)
SIM_TOP_RTL = $(SIM_BANK_RTL) $(SIM_TOP_FILES)
# Bodies that the bank and top modules of both revisions include
SIM_INCLUDES = $(wildcard rtl/bank/*.svh rtl/top/*.svh)
SIM_CELLS := tb/asap7_icg.sv tb/asap7_tie.sv
# The simulator searches these folders for the included bodies before the including file's
# own folder, so a patched copy of the tree (the respin's) names its own root.
SIM_RTL_ROOT = rtl
# The runs are short, so the C++ is compiled without optimization. That takes
# a third of the build time of -Os, and the runs take a few seconds more.
SIM_BUILD = verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -j $(THREADS) \
	-MAKEFLAGS "OPT_FAST=-O0 OPT_GLOBAL=-O0" -I$(SIM_RTL_ROOT)/bank -I$(SIM_RTL_ROOT)/top

# The derivative's top-level bench is the locked bench with tests/tb_s256.patch applied, which
# changes the set count, the fold and the widths that follow, and the design under test. The
# patch must apply exactly, so that any change to the locked files stops the build here. The
# files are written beside the folder and moved in, because make -j may run two derivative
# builds, each of which makes them.
TB_S256 := $(BUILD)/tb_s256
TB_S256_FILES := $(addprefix $(TB_S256)/,pct_tb_pkg.sv euphrates_pct_tb.sv $(notdir $(SIM_CELLS)))

tb-s256: $(TB_S256_FILES)
$(TB_S256_FILES) &: tb/pct_tb_pkg.sv tb/euphrates_pct_tb.sv $(SIM_CELLS) tests/tb_s256.patch
	@new=$(TB_S256).new$$$$; \
	rm -rf $$new; mkdir -p $$new $(TB_S256); \
	cp tb/pct_tb_pkg.sv tb/euphrates_pct_tb.sv $(SIM_CELLS) $$new/; \
	if ! patch -d $$new -p1 -s --fuzz=0 --no-backup-if-mismatch < tests/tb_s256.patch; then \
		echo "tb-s256: tests/tb_s256.patch does not apply to tb/"; rm -rf $$new; exit 1; \
	fi; \
	mv -f $$new/*.sv $(TB_S256)/; \
	rmdir $$new; \
	echo "tb-s256: $(TB_S256_FILES)"

ifeq ($(SETS),256)
SIM_TB := $(TB_S256)
else
SIM_TB := tb
endif

SIM_TOP_BIN := $(SIM_DIR)/obj-top/Veuphrates_pct_tb

# The bank bench at another SCORERS value (make sim-bank SCORERS=4) builds and logs apart
SIM_BANK_SCORERS := $(filter-out 8,$(SCORERS))
SIM_BANK_NAME := bank$(if $(SIM_BANK_SCORERS),-scorers$(SIM_BANK_SCORERS))
SIM_BANK_BIN := $(SIM_DIR)/obj-$(SIM_BANK_NAME)/Vpct_bank_tb
SIM_BANK_DEFINES := $(if $(SIM_BANK_SCORERS),-DBANK_SCORERS=$(SIM_BANK_SCORERS)) \
	$(if $(filter 256,$(SETS)),-DBANK_SETS=256)
SIM_BANK_TITLE := pct_bank$(if $(filter 256,$(SETS)),_s256)$(if $(SIM_BANK_SCORERS), at SCORERS = $(SIM_BANK_SCORERS))

# A run passes when the last line it prints itself is BENCH PASS (the
# simulator's own closing lines start with "- ") and no error came before it
sim_passed = [ "$$(grep -v '^- ' $(1) | tail -n 1)" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '%Error' $(1)

$(SIM_TOP_BIN): $(SIM_TOP_RTL) $(SIM_INCLUDES) $(SIM_TB)/asap7_icg.sv $(SIM_TB)/asap7_tie.sv $(SIM_TB)/pct_tb_pkg.sv \
		$(SIM_TB)/euphrates_pct_tb.sv
	mkdir -p $(SIM_DIR)
	$(SIM_BUILD) --top-module euphrates_pct_tb --Mdir $(SIM_DIR)/obj-top \
		$(SIM_TB)/asap7_icg.sv $(SIM_TB)/asap7_tie.sv $(SIM_TB)/pct_tb_pkg.sv $(SIM_TOP_RTL) $(SIM_TB)/euphrates_pct_tb.sv \
		> $(SIM_DIR)/build-top.txt 2>&1 || { tail -n 40 $(SIM_DIR)/build-top.txt; exit 1; }

# The bank bench takes the revision's package, so at 256 sets the derivative's
$(SIM_BANK_BIN): $(SIM_BANK_RTL) $(SIM_INCLUDES) $(SIM_CELLS) $(SIM_TB)/pct_tb_pkg.sv tests/pct_bank_tb.sv
	mkdir -p $(SIM_DIR)
	$(SIM_BUILD) --top-module pct_bank_tb --Mdir $(dir $@) $(SIM_BANK_DEFINES) \
		$(SIM_CELLS) $(SIM_TB)/pct_tb_pkg.sv $(SIM_BANK_RTL) tests/pct_bank_tb.sv > $(SIM_DIR)/build-$(SIM_BANK_NAME).txt 2>&1 \
		|| { tail -n 40 $(SIM_DIR)/build-$(SIM_BANK_NAME).txt; exit 1; }

# The dispatch order bench of the top, at the revision's set count
SIM_ORDER_BIN := $(SIM_DIR)/obj-order/Vdispatch_order_tb

$(SIM_ORDER_BIN): $(SIM_TOP_RTL) $(SIM_INCLUDES) $(SIM_CELLS) $(SIM_TB)/pct_tb_pkg.sv tests/dispatch_order_tb.sv
	mkdir -p $(SIM_DIR)
	$(SIM_BUILD) --top-module dispatch_order_tb --Mdir $(dir $@) $(if $(filter 256,$(SETS)),-DBANK_SETS=256) \
		$(SIM_CELLS) $(SIM_TB)/pct_tb_pkg.sv $(SIM_TOP_RTL) tests/dispatch_order_tb.sv > $(SIM_DIR)/build-order.txt 2>&1 \
		|| { tail -n 40 $(SIM_DIR)/build-order.txt; exit 1; }

# The dispatch order bench's run, which fails the recipe line when it fails
order_run = log=$(SIM_DIR)/dispatch_order.log; \
	timeout $(SIM_TIMEOUT) $(SIM_ORDER_BIN) +period_ns=$(SIM_PERIOD_NS) > $$log 2>&1; \
	if $(call sim_passed,$$log); then \
		echo "PASS dispatch_order"; \
	else \
		echo "FAIL dispatch_order, see $$log"; grep -m 5 -e ERROR -e '%Error' $$log; false; \
	fi

# Each run's log is kept as $(SIM_DIR)/RUN.log, and so is the dispatch order bench's
sim: $(SIM_TOP_BIN) $(SIM_ORDER_BIN)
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
	( $(order_run) ) || failed="$$failed dispatch_order"; \
	test -z "$$failed"

sim-order: $(SIM_ORDER_BIN)
	@$(order_run)

sim-bank: $(SIM_BANK_BIN)
	@mkdir -p $(SIM_DIR)/$(SIM_BANK_NAME)
	@log=$(SIM_DIR)/$(SIM_BANK_NAME)/pct_bank.log; \
	timeout $(SIM_TIMEOUT) $(SIM_BANK_BIN) +period_ns=$(SIM_PERIOD_NS) > $$log 2>&1; \
	if $(call sim_passed,$$log); then \
		echo "PASS $(SIM_BANK_TITLE)"; \
	else \
		echo "FAIL $(SIM_BANK_TITLE), see $$log"; \
		grep -m 5 -e ERROR -e '%Error' $$log; exit 1; \
	fi

# The derivative's runs from a base make
sim-s256 sim-bank-s256: %-s256:
	$(MAKE) --no-print-directory $* SETS=256

# Scan shift runs on the layout netlists, and a four-state reset run of the RTL

.PHONY: scan-sim-bank scan-sim-top reset-x

GATESIM := $(BUILD)/gatesim$(if $(filter 256,$(SETS)),-s256)
GATESIM_TIMEOUT := 1800

# The kit's cell models, read where they lie, and the memories' own models. The base reads
# every memory model, as it did before the derivative's were added.
CELL_MODEL_DIR := $(PLATFORM_DIR)/verilog/stdcell
CELL_MODELS = $(wildcard $(CELL_MODEL_DIR)/asap7sc7p5t_*.v)
ifeq ($(SETS),256)
MEMORY_MODELS = $(foreach memory,$(MEMORIES),rtl/macros/$(memory).sv)
else
MEMORY_MODELS = $(wildcard rtl/macros/*.sv)
endif

# The benches test the derivative's modules, at its set and tag widths, when BANK_SETS is 256
GATESIM_DEFINES := $(if $(filter 256,$(SETS)),BANK_SETS=256)

# Layouts under test. The chains are traced in the DEF and shifted through the netlist, so a
# netlist that has lost a link fails against its layout. The top takes its final layout once
# there is one, else its placement.
SCAN_BANK_DEF ?= $(BUILD)/$(BANK_NAME)/6_final.def
SCAN_BANK_NETLIST ?= $(BUILD)/$(BANK_NAME)/6_final.v
SCAN_TOP_STAGE ?= $(if $(wildcard $(BUILD)/$(TOP_NAME)/6_final.v),6_final,3_place)
SCAN_TOP_DEF ?= $(BUILD)/$(TOP_NAME)/$(SCAN_TOP_STAGE).def
SCAN_TOP_NETLIST ?= $(BUILD)/$(TOP_NAME)/$(SCAN_TOP_STAGE).v

# RTL files that replace those of the same name in the reset run. The derivative takes the
# simulator's file lists (mk/sim.mk), with its own bank, top and memory wrappers, and names the
# folders of the bodies that its bank and top include.
RESET_X_REPLACE ?=
ifeq ($(SETS),256)
RESET_X_FILES = $(wildcard rtl/common/*.sv) $(MEMORY_MODELS) $(SIM_BANK_FILES) $(SIM_TOP_FILES)
RESET_X_INCLUDES := rtl/bank rtl/top
else
RESET_X_FILES = $(wildcard rtl/common/*.sv) $(MEMORY_MODELS) $(wildcard rtl/bank/*.sv) $(wildcard rtl/top/*.sv)
RESET_X_INCLUDES :=
endif
RESET_X_RTL = $(filter-out $(addprefix %/,$(notdir $(RESET_X_REPLACE))),$(RESET_X_FILES)) $(RESET_X_REPLACE)

# A run passes when it exits 0 and prints BENCH PASS. An error or a failed assertion in the
# design ends it with another status, and so do a missing input, a crash and the time-out.
# $(call gatesim_run,NAME,TOP,FILES,DEFINES,INCLUDE FOLDERS,LOG)
gatesim_run = start=$$(date +%s); \
	timeout $(GATESIM_TIMEOUT) $(call simulate,$(2),$(3),$(4),$(5),$(6)); status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	grep -E '^(scan shift|chain |ERROR (chain|[0-9])|[0-9.]+ ns:|checked at|BENCH)' $(6) | head -n 40; \
	if [ $$status -eq 0 ] && grep -qx 'BENCH PASS' $(6) && ! grep -q 'BENCH FAIL' $(6); then \
		echo "PASS $(1) in $$seconds s"; \
	else \
		echo "FAIL $(1) (exit $$status) in $$seconds s, see $(6)"; exit 1; \
	fi
inputs_exist = for file in $(2); do test -f $$file || { echo "$(1): there is no $$file"; exit 1; }; done

# The inputs are copied first, because the layout runs may rewrite them during a run.
scan-sim-bank:
	@$(call inputs_exist,$@,$(SCAN_BANK_DEF) $(SCAN_BANK_NETLIST))
	mkdir -p $(GATESIM)/bank
	cp $(SCAN_BANK_DEF) $(GATESIM)/bank/$(BANK_NAME).def
	cp $(SCAN_BANK_NETLIST) $(GATESIM)/bank/$(BANK_NAME).v
	python3 scripts/scan_chains.py --def $(GATESIM)/bank/$(BANK_NAME).def --out $(GATESIM)/bank/chains.svh
	python3 scripts/cell_aliases.py --models $(CELL_MODEL_DIR) --out $(GATESIM)/bank/cells_vt.v $(GATESIM)/bank/$(BANK_NAME).v
	@$(call gatesim_run,$@,scan_shift_tb,$(CELL_MODELS) $(GATESIM)/bank/cells_vt.v $(MEMORY_MODELS) \
		$(GATESIM)/bank/$(BANK_NAME).v tests/scan_shift_tb.sv,$(GATESIM_DEFINES),$(GATESIM)/bank,$(GATESIM)/bank/scan_shift.log)

# The banks are their routed netlist, so that chains 0 to 15 run through their own chains.
scan-sim-top:
	@$(call inputs_exist,$@,$(SCAN_TOP_DEF) $(SCAN_TOP_NETLIST) $(SCAN_BANK_DEF) $(SCAN_BANK_NETLIST))
	mkdir -p $(GATESIM)/top
	cp $(SCAN_BANK_DEF) $(GATESIM)/top/$(BANK_NAME).def
	cp $(SCAN_BANK_NETLIST) $(GATESIM)/top/$(BANK_NAME).v
	cp $(SCAN_TOP_DEF) $(GATESIM)/top/$(TOP_NAME).def
	cp $(SCAN_TOP_NETLIST) $(GATESIM)/top/$(TOP_NAME).v
	python3 scripts/scan_chains.py --def $(GATESIM)/top/$(TOP_NAME).def --bank-def $(GATESIM)/top/$(BANK_NAME).def \
		--out $(GATESIM)/top/chains.svh
	python3 scripts/cell_aliases.py --models $(CELL_MODEL_DIR) --out $(GATESIM)/top/cells_vt.v \
		$(GATESIM)/top/$(BANK_NAME).v $(GATESIM)/top/$(TOP_NAME).v
	@$(call gatesim_run,$@,scan_shift_tb,$(CELL_MODELS) $(GATESIM)/top/cells_vt.v $(MEMORY_MODELS) \
		$(GATESIM)/top/$(BANK_NAME).v $(GATESIM)/top/$(TOP_NAME).v \
		tests/scan_shift_tb.sv,SCAN_TOP $(GATESIM_DEFINES),$(GATESIM)/top,$(GATESIM)/top/scan_shift.log)

# The clock gate and the tie cell are the kit's own cell models, which the RTL instantiates.
RESET_X_CELLS = $(CELL_MODEL_DIR)/asap7sc7p5t_SEQ_RVT_TT_220101.v $(CELL_MODEL_DIR)/asap7sc7p5t_SIMPLE_RVT_TT_201020.v
reset-x:
	@$(call inputs_exist,$@,$(RESET_X_CELLS) $(RESET_X_REPLACE))
	mkdir -p $(GATESIM)/reset
	@$(call gatesim_run,$@,reset_x_tb,$(RESET_X_CELLS) $(RESET_X_RTL) \
		tests/reset_x_tb.sv,$(GATESIM_DEFINES),$(RESET_X_INCLUDES),$(GATESIM)/reset/reset_x.log)

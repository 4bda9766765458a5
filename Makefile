# Euphrates-PCT build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

BUILD := build
THREADS ?= 4
PLACE_THREADS ?= 8
export FLOW_HOME ?= /opt/orfs/flow
export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

.DEFAULT_GOAL := ci

include tools/tools.mk
-include mk/*.mk

BANK := $(BUILD)/pct_bank
TOP := $(BUILD)/euphrates_pct
BANK_NETLIST := $(BANK)/synth/pct_bank.v
TOP_NETLIST := $(TOP)/synth/euphrates_pct.v
BANK_DEF := $(BANK)/3_place.def

# RTL as the design descriptions list it, less the memories' simulation models
sources = python3 -c 'import glob, json, sys; \
	files = [f for p in json.load(open(sys.argv[1]))["files"] for f in sorted(glob.glob(p))]; \
	print("\n".join(f for f in dict.fromkeys(files) if not f.startswith("rtl/macros/")))' $(1)
RTL := $(wildcard rtl/*/*.sv)

.PHONY: synth-bank synth-top floorplan pdn place cts image early early-bank early-top check-floorplan equiv-bank ci clean-bank

# Synthesis
synth-bank: $(BANK_NETLIST)
$(BANK_NETLIST): designs/pct_bank.json constraints/pct_bank.sdc tools/synth.tcl $(RTL)
	mkdir -p $(BANK)/synth
	$(call sources,designs/pct_bank.json) > $(BANK)/synth/sources.txt
	$(call synthesize,pct_bank,$(BANK)/synth,constraints/pct_bank.sdc,$(BANK)/synth/sources.txt)
	cat $(BANK)/synth/results.rpt $(BANK)/synth/vt_mix.rpt

synth-top: $(TOP_NETLIST)
$(TOP_NETLIST): designs/euphrates_pct.json constraints/euphrates_pct.sdc tools/synth.tcl $(RTL)
	mkdir -p $(TOP)/synth
	$(call sources,designs/euphrates_pct.json) > $(TOP)/synth/sources.txt
	$(call synthesize,euphrates_pct,$(TOP)/synth,constraints/euphrates_pct.sdc,$(TOP)/synth/sources.txt,pct_bank)
	cat $(TOP)/synth/results.rpt $(TOP)/synth/vt_mix.rpt

# Bank layout through global placement. A constraint that matches nothing is only a warning
# to the timer, so the log is searched for one.
unmatched = ! grep -E "WARNING STA-[0-9]+\] .* not found" $(1)
BANK_ENV = BANK_BUILD=$(BANK) BANK_NETLIST=$(BANK_NETLIST) BANK_SDC=constraints/pct_bank.sdc THREADS=$(PLACE_THREADS)

floorplan: $(BANK)/2_1_floorplan.odb
$(BANK)/2_1_floorplan.odb: $(BANK_NETLIST) flow/pct_bank/setup.tcl flow/pct_bank/floorplan.tcl flow/common/scan.tcl
	$(BANK_ENV) $(PNR_RUN) flow/pct_bank/floorplan.tcl 2>&1 | tee $(BANK)/2_1_floorplan.log
	$(call unmatched,$(BANK)/2_1_floorplan.log)
	test -f $@

pdn: $(BANK)/2_2_pdn.odb
$(BANK)/2_2_pdn.odb: $(BANK)/2_1_floorplan.odb flow/pct_bank/pdn.tcl
	$(BANK_ENV) $(PNR_RUN) flow/pct_bank/pdn.tcl 2>&1 | tee $(BANK)/2_2_pdn.log
	test -f $@

place: $(BANK_DEF)
$(BANK_DEF): $(BANK)/2_2_pdn.odb flow/pct_bank/place.tcl flow/common/scan.tcl flow/common/spares.tcl
	$(BANK_ENV) $(PNR_RUN) flow/pct_bank/place.tcl 2>&1 | tee $(BANK)/3_place.log
	$(call unmatched,$(BANK)/3_place.log)
	test -f $@

# Clock tree and timing repair, outside CI
cts: $(BANK)/4_cts.odb
$(BANK)/4_cts.odb: $(BANK_DEF) flow/pct_bank/cts.tcl
	$(BANK_ENV) $(PNR_RUN) flow/pct_bank/cts.tcl 2>&1 | tee $(BANK)/4_cts.log
	test -f $@

image: doc/images/pct_bank_placed.png
doc/images/pct_bank_placed.png: $(BANK_DEF) flow/common/image.tcl
	mkdir -p doc/images
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(BANK_DEF) LAYOUT_IMAGE=$@ \
		openroad -exit -no_init flow/common/image.tcl > $(BANK)/image.log 2>&1 || { tail $(BANK)/image.log; exit 1; }

# The placed netlist against the RTL
equiv-bank: $(BANK_DEF)
	$(call prove,pct_bank,$(BANK)/synth/sources.txt,$(BANK)/3_place.v,$(BANK)/synth/stages,$(BANK)/equivalence)

check-floorplan: $(BANK_DEF)
	python3 scripts/check_floorplan.py --def $(BANK_DEF)

# Constraints and taps before routing; signoff writes to build/signoff/NAME.early
early: early-bank early-top
early-bank: $(BANK_DEF)
	signoff run signoff/pct_bank.toml --early $(BANK_DEF)
early-top: $(TOP_NETLIST)
	signoff run signoff/euphrates_pct.toml --early $(TOP_NETLIST)

# What CI runs at every landing
ci: place equiv-bank early check-floorplan

clean-bank:
	rm -rf $(BANK)

# Euphrates-PCT build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

BUILD := build
THREADS ?= 4
PLACE_THREADS ?= 8
# Scorers per bank for the bank bench and synth-bank-scorers; the delivered RTL has 8
SCORERS ?= 8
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
TOP_DEF := $(TOP)/3_place.def

# RTL as the design descriptions list it, less the memories' simulation models
sources = python3 -c 'import glob, json, sys; \
	files = [f for p in json.load(open(sys.argv[1]))["files"] for f in sorted(glob.glob(p))]; \
	print("\n".join(f for f in dict.fromkeys(files) if not f.startswith("rtl/macros/")))' $(1)
BANK_RTL := $(wildcard rtl/bank/*.sv rtl/common/*.sv)
RTL := $(wildcard rtl/*/*.sv)

.PHONY: synth-bank synth-top floorplan pdn place cts bank-views image early early-bank early-top \
	check-floorplan check-floorplan-bank check-floorplan-top equiv-bank ci clean-bank

# Synthesis
synth-bank: $(BANK_NETLIST)
$(BANK_NETLIST): designs/pct_bank.json constraints/pct_bank.sdc tools/synth.tcl $(BANK_RTL)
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
$(BANK)/2_1_floorplan.odb: $(BANK_NETLIST) flow/pct_bank/setup.tcl flow/pct_bank/floorplan.tcl flow/common/scan.tcl \
		flow/common/pins.tcl doc/pct_bank_pin_order.csv
	$(BANK_ENV) $(PNR_RUN) flow/pct_bank/floorplan.tcl 2>&1 | tee $(BANK)/2_1_floorplan.log
	$(call unmatched,$(BANK)/2_1_floorplan.log)
	test -f $@

pdn: $(BANK)/2_2_pdn.odb
$(BANK)/2_2_pdn.odb: $(BANK)/2_1_floorplan.odb flow/pct_bank/pdn.tcl
	$(BANK_ENV) $(PNR_RUN) flow/pct_bank/pdn.tcl 2>&1 | tee $(BANK)/2_2_pdn.log
	test -f $@

place: $(BANK_DEF)
$(BANK_DEF) $(BANK)/3_place.odb &: $(BANK)/2_2_pdn.odb flow/pct_bank/place.tcl flow/common/scan.tcl flow/common/spares.tcl
	$(BANK_ENV) $(PNR_RUN) flow/pct_bank/place.tcl 2>&1 | tee $(BANK)/3_place.log
	$(call unmatched,$(BANK)/3_place.log)
	test -f $(BANK_DEF)

# Clock tree and timing repair, outside CI
cts: $(BANK)/4_cts.odb
$(BANK)/4_cts.odb: $(BANK_DEF) flow/pct_bank/cts.tcl $(BANK_STAGE_COMMON) flow/common/scan.tcl
	$(BANK_ENV) $(PNR_RUN) flow/pct_bank/cts.tcl 2>&1 | tee $(BANK)/4_cts.log
	test -f $@

# Views for the top level, from the bank's latest database. Each timing model is written in a
# session of its own corner, from constraints without the driving cell, which the model would
# otherwise count into every arc. The set is replaced only once all four files are written.
# The stage is kept in a file that changes only with it, so that views of another stage are
# rewritten even where they are newer than the database.
BANK_VIEW_STAGE ?= 6_final
BANK_VIEWS := $(BANK)/views
BANK_VIEW_FILES := $(BANK_VIEWS)/pct_bank.lef $(foreach corner,SS TT FF,$(BANK_VIEWS)/pct_bank_$(corner).lib)
BANK_VIEW_STAMP := $(BANK)/views.stage
$(shell mkdir -p $(BANK); [ "$$(cat $(BANK_VIEW_STAMP) 2>/dev/null)" = "$(BANK_VIEW_STAGE)" ] || echo $(BANK_VIEW_STAGE) > $(BANK_VIEW_STAMP))

# The routed bank's abstract is trimmed to its outline with the shapes that stand past it added
# back from its GDS (scripts/abstract_edges.py), so that the top reaches the edge pins.
BANK_VIEW_GDS := $(if $(filter 6_final,$(BANK_VIEW_STAGE)),$(BANK)/6_final.gds)

bank-views: $(BANK_VIEW_FILES)
$(BANK_VIEW_FILES) &: $(BANK)/$(BANK_VIEW_STAGE).odb $(BANK_VIEW_STAMP) flow/pct_bank/views.tcl flow/pct_bank/setup.tcl constraints/pct_bank.sdc \
		$(BANK_VIEW_GDS) scripts/abstract_edges.py
	rm -rf $(BANK_VIEWS).new
	mkdir -p $(BANK_VIEWS).new
	sed '/set_driving_cell/d' constraints/pct_bank.sdc > $(BANK_VIEWS).new/pct_bank.sdc
	for corner in SS TT FF; do \
		$(BANK_ENV) BANK_SDC=$(BANK_VIEWS).new/pct_bank.sdc BANK_CORNER=$$corner BANK_VIEW_STAGE=$(BANK_VIEW_STAGE) \
			BANK_VIEWS=$(BANK_VIEWS).new $(PNR_RUN) flow/pct_bank/views.tcl > $(BANK_VIEWS).new/$$corner.log 2>&1 \
			|| { tail -20 $(BANK_VIEWS).new/$$corner.log; exit 1; }; \
	done
	for file in $(notdir $(BANK_VIEW_FILES)); do test -s $(BANK_VIEWS).new/$$file || { echo "views: no $$file"; exit 1; }; done
	$(if $(BANK_VIEW_GDS),python3 scripts/abstract_edges.py --lef $(BANK_VIEWS).new/pct_bank.lef --gds $(BANK_VIEW_GDS))
	mkdir -p $(BANK_VIEWS)
	mv $(BANK_VIEWS).new/* $(BANK_VIEWS)/
	rmdir $(BANK_VIEWS).new

image: doc/images/pct_bank_placed.png
doc/images/pct_bank_placed.png: $(BANK_DEF) flow/common/image.tcl
	mkdir -p doc/images
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(BANK_DEF) LAYOUT_IMAGE=$@ \
		openroad -exit -no_init flow/common/image.tcl > $(BANK)/image.log 2>&1 || { tail $(BANK)/image.log; exit 1; }

# The placed netlist against the RTL
equiv-bank: $(BANK_DEF)
	$(call prove,pct_bank,$(BANK)/synth/sources.txt,$(BANK)/3_place.v,$(BANK)/synth/stages,$(BANK)/equivalence)

# Floorplan and scan rules on both placed levels
check-floorplan: check-floorplan-bank check-floorplan-top
check-floorplan-bank: $(BANK_DEF)
	python3 scripts/check_floorplan.py --def $(BANK_DEF)
	python3 scripts/check_scan.py --def $(BANK_DEF)
check-floorplan-top: $(TOP_DEF) $(BANK_VIEW_FILES)
	python3 scripts/check_floorplan.py --def $(TOP_DEF) --lef $(BANK_VIEWS)/pct_bank.lef
	python3 scripts/check_scan.py --def $(TOP_DEF) --bank-def $(BANK_DEF)

# Constraints and taps before routing; signoff writes to build/signoff/NAME.early. The top is
# checked on its placed layout, or on its netlist with TOP_EARLY=$(TOP_NETLIST).
TOP_EARLY ?= $(TOP_DEF)
early: early-bank early-top
# Without -j the command takes every core of the machine.
early-bank: $(BANK_DEF)
	signoff run signoff/pct_bank.toml --early $(BANK_DEF) -j $(SIGNOFF_JOBS)
early-top: $(TOP_EARLY) $(BANK_VIEW_FILES)
	signoff run signoff/euphrates_pct.toml --early $(TOP_EARLY) -j $(SIGNOFF_JOBS)

# What CI runs at every landing. The bank is not routed there, so the top is placed on the views
# of the placed bank. One make runs all the steps, with the stage on its command line, because
# the stage also picks the views' prerequisites. Under make -j every step is then built once.
.PHONY: ci-steps

ci:
	$(MAKE) BANK_VIEW_STAGE=3_place ci-steps

ci-steps: place equiv-bank top-place check-floorplan early-bank early-top

# The bank's views stay, so that the top can be rebuilt without the bank.
clean-bank:
	rm -rf $(filter-out $(BANK_VIEWS),$(wildcard $(BANK)/*))

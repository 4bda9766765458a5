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

# Revision: the released base with 64 sets, or the derivative with 256 (make SETS=256 ...).
# Each revision has its own two levels, and every design description, constraint file,
# sign-off configuration and build folder is named after them.
SETS ?= 64
ifeq ($(SETS),64)
BANK_NAME := pct_bank
TOP_NAME := euphrates_pct
MEMORIES := fakeram7_64x256 fakeram7_64x28 fakeram_256x64
RTL_FOLDERS := bank common macros top
else ifeq ($(SETS),256)
BANK_NAME := pct_bank_s256
TOP_NAME := euphrates_pct_s256
MEMORIES := fakeram7_256x256 fakeram7_256x32 fakeram_256x64
RTL_FOLDERS := bank bank_s256 common macros top top_s256
# Synthesis and the layout scripts take the base's levels and memories unless told otherwise.
export BANK_NAME TOP_NAME MEMORIES
else
$(error SETS is 64 for the base or 256 for the derivative, not $(SETS))
endif

BANK := $(BUILD)/$(BANK_NAME)
TOP := $(BUILD)/$(TOP_NAME)
BANK_NETLIST := $(BANK)/synth/$(BANK_NAME).v
TOP_NETLIST := $(TOP)/synth/$(TOP_NAME).v
BANK_DEF := $(BANK)/3_place.def
TOP_DEF := $(TOP)/3_place.def

# A stage's script: the level's own under flow/NAME/ where there is one, else the base level's
bank_script = $(firstword $(wildcard flow/$(BANK_NAME)/$(1).tcl) flow/pct_bank/$(1).tcl)
top_script = $(firstword $(wildcard flow/$(TOP_NAME)/$(1).tcl) flow/euphrates_pct/$(1).tcl)

# Both revisions place their pins from the base's committed pin order. The derivative's taller
# floorplans raise the pins of the north half with the north edge.
BANK_PIN_ORDER := doc/pct_bank_pin_order.csv
TOP_PIN_ORDER := doc/pin_order.csv

# Stage of the bank's layout that its views for the top come from (bank-views)
BANK_VIEW_STAGE ?= 6_final

include tools/tools.mk
-include mk/*.mk

# RTL as the design descriptions list it, less the memories' simulation models
sources = python3 -c 'import glob, json, sys; \
	files = [f for p in json.load(open(sys.argv[1]))["files"] for f in sorted(glob.glob(p))]; \
	print("\n".join(f for f in dict.fromkeys(files) if not f.startswith("rtl/macros/")))' $(1)
BANK_RTL := $(wildcard $(foreach folder,$(filter-out macros top%,$(RTL_FOLDERS)),rtl/$(folder)/*.sv rtl/$(folder)/*.svh))
RTL := $(wildcard $(foreach folder,$(RTL_FOLDERS),rtl/$(folder)/*.sv rtl/$(folder)/*.svh))

.PHONY: synth-bank synth-top floorplan pdn place cts bank-views image early early-bank early-top \
	check-floorplan check-floorplan-bank check-floorplan-top equiv-bank ci clean-bank

# Synthesis
synth-bank: $(BANK_NETLIST)
$(BANK_NETLIST): designs/$(BANK_NAME).json constraints/$(BANK_NAME).sdc tools/synth.tcl $(BANK_RTL)
	mkdir -p $(BANK)/synth
	$(call sources,designs/$(BANK_NAME).json) > $(BANK)/synth/sources.txt
	$(call synthesize,$(BANK_NAME),$(BANK)/synth,constraints/$(BANK_NAME).sdc,$(BANK)/synth/sources.txt)
	cat $(BANK)/synth/results.rpt $(BANK)/synth/vt_mix.rpt

synth-top: $(TOP_NETLIST)
$(TOP_NETLIST): designs/$(TOP_NAME).json constraints/$(TOP_NAME).sdc tools/synth.tcl $(RTL)
	mkdir -p $(TOP)/synth
	$(call sources,designs/$(TOP_NAME).json) > $(TOP)/synth/sources.txt
	$(call synthesize,$(TOP_NAME),$(TOP)/synth,constraints/$(TOP_NAME).sdc,$(TOP)/synth/sources.txt,$(BANK_NAME))
	cat $(TOP)/synth/results.rpt $(TOP)/synth/vt_mix.rpt

# Bank layout through global placement. A constraint that matches nothing is only a warning
# to the timer, so the log is searched for one.
unmatched = ! grep -E "WARNING STA-[0-9]+\] .* not found" $(1)
BANK_ENV = BANK_BUILD=$(BANK) BANK_NETLIST=$(BANK_NETLIST) BANK_SDC=constraints/$(BANK_NAME).sdc THREADS=$(PLACE_THREADS)

floorplan: $(BANK)/2_1_floorplan.odb
$(BANK)/2_1_floorplan.odb: $(BANK_NETLIST) $(call bank_script,setup) $(call bank_script,floorplan) flow/common/scan.tcl \
		flow/common/pins.tcl $(BANK_PIN_ORDER)
	$(BANK_ENV) $(PNR_RUN) $(call bank_script,floorplan) 2>&1 | tee $(BANK)/2_1_floorplan.log
	$(call unmatched,$(BANK)/2_1_floorplan.log)
	test -f $@

pdn: $(BANK)/2_2_pdn.odb
$(BANK)/2_2_pdn.odb: $(BANK)/2_1_floorplan.odb $(call bank_script,pdn)
	$(BANK_ENV) $(PNR_RUN) $(call bank_script,pdn) 2>&1 | tee $(BANK)/2_2_pdn.log
	test -f $@

place: $(BANK_DEF)
$(BANK_DEF) $(BANK)/3_place.odb &: $(BANK)/2_2_pdn.odb $(call bank_script,place) flow/common/scan.tcl flow/common/spares.tcl
	$(BANK_ENV) $(PNR_RUN) $(call bank_script,place) 2>&1 | tee $(BANK)/3_place.log
	$(call unmatched,$(BANK)/3_place.log)
	test -f $(BANK_DEF)

# Clock tree and timing repair, outside CI
cts: $(BANK)/4_cts.odb
$(BANK)/4_cts.odb: $(BANK_DEF) $(call bank_script,cts) $(BANK_STAGE_COMMON) flow/common/scan.tcl
	$(BANK_ENV) $(PNR_RUN) $(call bank_script,cts) 2>&1 | tee $(BANK)/4_cts.log
	test -f $@

# Views for the top level, from the bank's latest database. Each timing model is written in a
# session of its own corner, from constraints without the driving cell, which the model would
# otherwise count into every arc. The set is replaced only once all four files are written.
# The stage is kept in a file that changes only with it, so that views of another stage are
# rewritten even where they are newer than the database.
BANK_VIEWS := $(BANK)/views
BANK_VIEW_FILES := $(BANK_VIEWS)/$(BANK_NAME).lef $(foreach corner,SS TT FF,$(BANK_VIEWS)/$(BANK_NAME)_$(corner).lib)
BANK_VIEW_STAMP := $(BANK)/views.stage
$(shell mkdir -p $(BANK); [ "$$(cat $(BANK_VIEW_STAMP) 2>/dev/null)" = "$(BANK_VIEW_STAGE)" ] || echo $(BANK_VIEW_STAGE) > $(BANK_VIEW_STAMP))

# The routed bank's abstract is trimmed to its outline with the shapes that stand past it added
# back from its GDS (scripts/abstract_edges.py), so that the top reaches the edge pins.
BANK_VIEW_GDS := $(if $(filter 6_final,$(BANK_VIEW_STAGE)),$(BANK)/6_final.gds)

# The derivative's routed bank also gives the offset (ps) by which the top's tree clocks each
# bank pin later than plain balance. The base keeps the 30 ps of release 1.2 in its tree script.
# The file keeps the SS figure, the corner the tree is balanced at; FF's is printed beside it.
BANK_CLOCK_OFFSET := $(if $(and $(filter 256,$(SETS)),$(BANK_VIEW_GDS)),$(BANK_VIEWS)/$(BANK_NAME)_clock_offset.txt)

bank-views: $(BANK_VIEW_FILES)
$(BANK_VIEW_FILES) $(BANK_CLOCK_OFFSET) &: $(BANK)/$(BANK_VIEW_STAGE).odb $(BANK_VIEW_STAMP) $(call bank_script,views) $(call bank_script,setup) \
		constraints/$(BANK_NAME).sdc $(BANK_VIEW_GDS) scripts/abstract_edges.py $(if $(BANK_CLOCK_OFFSET),scripts/bank_clock_offset.tcl)
	rm -rf $(BANK_VIEWS).new
	mkdir -p $(BANK_VIEWS).new
	sed '/set_driving_cell/d' constraints/$(BANK_NAME).sdc > $(BANK_VIEWS).new/$(BANK_NAME).sdc
	for corner in SS TT FF; do \
		$(BANK_ENV) BANK_SDC=$(BANK_VIEWS).new/$(BANK_NAME).sdc BANK_CORNER=$$corner BANK_VIEW_STAGE=$(BANK_VIEW_STAGE) \
			BANK_VIEWS=$(BANK_VIEWS).new $(PNR_RUN) $(call bank_script,views) > $(BANK_VIEWS).new/$$corner.log 2>&1 \
			|| { tail -20 $(BANK_VIEWS).new/$$corner.log; exit 1; }; \
	done
	for file in $(notdir $(BANK_VIEW_FILES)); do test -s $(BANK_VIEWS).new/$$file || { echo "views: no $$file"; exit 1; }; done
	$(if $(BANK_VIEW_GDS),python3 scripts/abstract_edges.py --lef $(BANK_VIEWS).new/$(BANK_NAME).lef --gds $(BANK_VIEW_GDS))
	$(if $(BANK_CLOCK_OFFSET),for corner in FF SS; do \
		$(BANK_ENV) BANK_SDC=$(BANK_VIEWS).new/$(BANK_NAME).sdc BANK_CORNER=$$corner BANK_VIEWS=$(BANK_VIEWS).new \
			BANK_DESIGN=$(BANK_NAME) OFFSET_FILE=$(BANK_VIEWS).new/$(notdir $(BANK_CLOCK_OFFSET)) \
			$(PNR_RUN) scripts/bank_clock_offset.tcl > $(BANK_VIEWS).new/offset_$$corner.log 2>&1 \
			|| { tail -20 $(BANK_VIEWS).new/offset_$$corner.log; exit 1; }; \
		grep "^offset:" $(BANK_VIEWS).new/offset_$$corner.log; \
	done)
	mkdir -p $(BANK_VIEWS)
	mv $(BANK_VIEWS).new/* $(BANK_VIEWS)/
	rmdir $(BANK_VIEWS).new

image: doc/images/$(BANK_NAME)_placed.png
doc/images/$(BANK_NAME)_placed.png: $(BANK_DEF) flow/common/image.tcl
	mkdir -p doc/images
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(BANK_DEF) LAYOUT_IMAGE=$@ \
		openroad -exit -no_init flow/common/image.tcl > $(BANK)/image.log 2>&1 || { tail $(BANK)/image.log; exit 1; }

# The placed netlist against the RTL
equiv-bank: $(BANK_DEF)
	$(call prove,$(BANK_NAME),$(BANK)/synth/sources.txt,$(BANK)/3_place.v,$(BANK)/synth/stages,$(BANK)/equivalence)

# Floorplan and scan rules on both placed levels
check-floorplan: check-floorplan-bank check-floorplan-top
check-floorplan-bank: $(BANK_DEF)
	python3 scripts/check_floorplan.py --def $(BANK_DEF)
	python3 scripts/check_scan.py --def $(BANK_DEF)
check-floorplan-top: $(TOP_DEF) $(BANK_VIEW_FILES)
	python3 scripts/check_floorplan.py --def $(TOP_DEF) --lef $(BANK_VIEWS)/$(BANK_NAME).lef
	python3 scripts/check_scan.py --def $(TOP_DEF) --bank-def $(BANK_DEF)

# Constraints and taps before routing; signoff writes to build/signoff/NAME.early. The top is
# checked on its placed layout, or on its netlist with TOP_EARLY=$(TOP_NETLIST).
TOP_EARLY ?= $(TOP_DEF)
early: early-bank early-top
# Without -j the command takes every core of the machine.
early-bank: $(BANK_DEF)
	signoff run signoff/$(BANK_NAME).toml --early $(BANK_DEF) -j $(SIGNOFF_JOBS)
early-top: $(TOP_EARLY) $(BANK_VIEW_FILES)
	signoff run signoff/$(TOP_NAME).toml --early $(TOP_EARLY) -j $(SIGNOFF_JOBS)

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

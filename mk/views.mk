# Hand-off views of one revision, and the pin order for the neighbors

# The respin writes its own set beside the base's, from its own layouts, for example
#   make views VIEWS_REVISION=respin VIEWS_BANK_LAYOUT=... VIEWS_TOP_GDS=...
# and the derivative (make SETS=256 views) its own in views/s256.
VIEWS_REVISION ?= $(if $(filter 256,$(SETS)),s256,base)
VIEWS_DIR = $(BUILD)/views/$(VIEWS_REVISION)
VIEWS_LOG = $(VIEWS_DIR)/log
VIEWS_CORNERS := SS TT FF
VIEWS_MODES := func shift

# Inputs: each level's final layout, and the bank's abstract, models and parasitics from
# bank-views, which are taken as they are
VIEWS_TOP_LAYOUT ?= $(BUILD)/$(TOP_NAME)
VIEWS_BANK_LAYOUT ?= $(BUILD)/$(BANK_NAME)
VIEWS_TOP_ODB ?= $(VIEWS_TOP_LAYOUT)/6_final.odb
VIEWS_TOP_DEF ?= $(VIEWS_TOP_LAYOUT)/6_final.def
VIEWS_TOP_GDS ?= $(VIEWS_TOP_LAYOUT)/6_final.gds
VIEWS_TOP_NETLIST ?= $(VIEWS_TOP_LAYOUT)/6_final.v
VIEWS_BANK_NETLIST ?= $(VIEWS_BANK_LAYOUT)/6_final.v
VIEWS_BANK_VIEWS ?= $(VIEWS_BANK_LAYOUT)/views

VIEWS_TOP_TIMING := $(VIEWS_DIR)/$(TOP_NAME).lef \
	$(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/$(TOP_NAME)_$(corner).lib $(VIEWS_DIR)/$(TOP_NAME)_$(corner).spef)
VIEWS_SDC := $(foreach mode,$(VIEWS_MODES),$(VIEWS_DIR)/$(TOP_NAME)_$(mode).sdc)
VIEWS_FILES := $(VIEWS_DIR)/$(TOP_NAME).gds $(VIEWS_DIR)/$(TOP_NAME).v $(VIEWS_DIR)/$(BANK_NAME).v \
	$(VIEWS_DIR)/$(BANK_NAME).lef $(VIEWS_TOP_TIMING) $(VIEWS_SDC) $(VIEWS_DIR)/pin_order.csv \
	$(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/$(BANK_NAME)_$(corner).lib $(VIEWS_DIR)/$(BANK_NAME)_$(corner).spef)

# The respin's constraints time each bank's status bit 15 (constraints/euphrates_pct.sdc).
VIEWS_ENV = VIEWS_TOP_ODB=$(VIEWS_TOP_ODB) THREADS=$(THREADS) RESPIN=$(if $(filter respin,$(VIEWS_REVISION)),1,0)

.PHONY: views pin-order

views: $(VIEWS_FILES)
	for file in $(VIEWS_FILES); do test -s $$file || { echo "views: $$file is missing or empty"; exit 1; }; done
	ls -l $(VIEWS_FILES)

$(VIEWS_FILES): PLACE_THREADS = $(THREADS)

# Copies of what the level flows made: the GDS with the banks merged, the final netlists and the
# bank's views
$(VIEWS_DIR)/$(TOP_NAME).gds: $(VIEWS_TOP_GDS)
	mkdir -p $(@D)
	cp $< $@
$(VIEWS_DIR)/$(TOP_NAME).v: $(VIEWS_TOP_NETLIST)
	mkdir -p $(@D)
	cp $< $@
$(VIEWS_DIR)/$(BANK_NAME).v: $(VIEWS_BANK_NETLIST)
	mkdir -p $(@D)
	cp $< $@
$(VIEWS_DIR)/$(BANK_NAME).lef: $(VIEWS_BANK_VIEWS)/$(BANK_NAME).lef
	mkdir -p $(@D)
	cp $< $@
$(VIEWS_DIR)/$(BANK_NAME)_%: $(VIEWS_BANK_VIEWS)/$(BANK_NAME)_%
	mkdir -p $(@D)
	cp $< $@

# The top's abstract, timing models and parasitics
# One session a corner, each with only its own corner's libraries and the bank's model of that
# corner, and from constraints without the driving cell, which a model counts into every arc.
# The set is replaced only once every file is written.
$(VIEWS_TOP_TIMING) &: $(VIEWS_TOP_ODB) $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_BANK_VIEWS)/$(BANK_NAME)_$(corner).lib) \
		$(call top_script,views) constraints/$(TOP_NAME).sdc
	rm -rf $(VIEWS_DIR)/top.new
	mkdir -p $(VIEWS_DIR)/top.new $(VIEWS_LOG)
	sed '/set_driving_cell/d' constraints/$(TOP_NAME).sdc > $(VIEWS_LOG)/model.sdc
	for corner in $(VIEWS_CORNERS); do \
		$(VIEWS_ENV) VIEWS_CORNER=$$corner VIEWS_BANK_LIB=$(VIEWS_BANK_VIEWS)/$(BANK_NAME)_$$corner.lib \
			VIEWS_SDC=$(VIEWS_LOG)/model.sdc VIEWS_OUT=$(VIEWS_DIR)/top.new \
			$(PNR_RUN) $(call top_script,views) > $(VIEWS_LOG)/$$corner.log 2>&1 \
			|| { tail -20 $(VIEWS_LOG)/$$corner.log; exit 1; }; \
	done
	for file in $(notdir $(VIEWS_TOP_TIMING)); do \
		test -s $(VIEWS_DIR)/top.new/$$file || { echo "views: no $$file"; exit 1; }; \
	done
	mv $(VIEWS_DIR)/top.new/* $(VIEWS_DIR)/
	rmdir $(VIEWS_DIR)/top.new

# The top's constraints of each mode, as the sign-off command reads them, with every budget's
# reference pin resolved on the extracted layout at SS
$(VIEWS_DIR)/$(TOP_NAME)_%.sdc: $(VIEWS_DIR)/$(TOP_NAME)_SS.spef $(VIEWS_TOP_ODB) $(VIEWS_BANK_VIEWS)/$(BANK_NAME)_SS.lib \
		$(call top_script,views) constraints/$(TOP_NAME).sdc
	mkdir -p $(VIEWS_LOG)
	$(VIEWS_ENV) VIEWS_MODE=$* VIEWS_CORNER=SS VIEWS_BANK_LIB=$(VIEWS_BANK_VIEWS)/$(BANK_NAME)_SS.lib \
		VIEWS_SDC=constraints/$(TOP_NAME).sdc VIEWS_OUT=$(@D) \
		$(PNR_RUN) $(call top_script,views) > $(VIEWS_LOG)/$*.log 2>&1 \
		|| { tail -20 $(VIEWS_LOG)/$*.log; exit 1; }
	test -s $@

# Pin order
# doc/pin_order.csv is the committed copy of the base's file, which the sign-off run holds equal
# to this one. Both floorplans place their pins from the committed files, so a rebuilt level
# whose rows differ from them has moved a pin.
pin-order: $(VIEWS_DIR)/pin_order.csv $(VIEWS_DIR)/$(BANK_NAME)_pin_order.csv
$(VIEWS_DIR)/pin_order.csv: $(VIEWS_TOP_DEF) scripts/pin_order.py
	mkdir -p $(@D)
	python3 scripts/pin_order.py --def $< --out $@
$(VIEWS_DIR)/$(BANK_NAME)_pin_order.csv: $(VIEWS_BANK_LAYOUT)/6_final.def scripts/pin_order.py
	mkdir -p $(@D)
	python3 scripts/pin_order.py --def $< --out $@

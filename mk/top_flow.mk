# Top level layout through global placement, on the bank's abstract

TOP_LAYOUT := $(BUILD)/euphrates_pct
TOP_SYNTH_NETLIST := $(TOP_LAYOUT)/synth/euphrates_pct.v
# The bank's views, as signoff/euphrates_pct.toml names them. Layout runs at SS, and the other
# corners' models are kept in step with it.
BANK_ABSTRACT_LEF ?= $(BUILD)/pct_bank/views/pct_bank.lef
BANK_ABSTRACT_LIB ?= $(BUILD)/pct_bank/views/pct_bank_SS.lib
BANK_CORNER_LIBS ?= $(BUILD)/pct_bank/views/pct_bank_TT.lib $(BUILD)/pct_bank/views/pct_bank_FF.lib
TOP_FLOW := flow/euphrates_pct

TOP_ENV = TOP_BUILD=$(TOP_LAYOUT) TOP_NETLIST=$(TOP_SYNTH_NETLIST) TOP_SDC=constraints/euphrates_pct.sdc \
	BANK_LEF=$(BANK_ABSTRACT_LEF) BANK_LIB=$(BANK_ABSTRACT_LIB) THREADS=$(PLACE_THREADS)

.PHONY: top-floorplan top-place top-image

# Floorplan and power grid
top-floorplan: $(TOP_LAYOUT)/2_2_pdn.odb
$(TOP_LAYOUT)/2_1_floorplan.odb: $(TOP_SYNTH_NETLIST) $(BANK_ABSTRACT_LEF) $(BANK_ABSTRACT_LIB) $(BANK_CORNER_LIBS) \
		constraints/euphrates_pct.sdc $(TOP_FLOW)/setup.tcl $(TOP_FLOW)/floorplan.tcl flow/common/scan.tcl
	mkdir -p $(TOP_LAYOUT)
	$(TOP_ENV) $(PNR_RUN) $(TOP_FLOW)/floorplan.tcl 2>&1 | tee $(TOP_LAYOUT)/2_1_floorplan.log
	$(call unmatched,$(TOP_LAYOUT)/2_1_floorplan.log)
	test -f $@

$(TOP_LAYOUT)/2_2_pdn.odb: $(TOP_LAYOUT)/2_1_floorplan.odb $(TOP_FLOW)/pdn.tcl
	$(TOP_ENV) $(PNR_RUN) $(TOP_FLOW)/pdn.tcl 2>&1 | tee $(TOP_LAYOUT)/2_2_pdn.log
	test -f $@

# Global placement and repair
top-place: $(TOP_LAYOUT)/3_place.def
$(TOP_LAYOUT)/3_place.def $(TOP_LAYOUT)/3_place.odb &: $(TOP_LAYOUT)/2_2_pdn.odb $(TOP_FLOW)/place.tcl flow/common/scan.tcl
	$(TOP_ENV) $(PNR_RUN) $(TOP_FLOW)/place.tcl 2>&1 | tee $(TOP_LAYOUT)/3_place.log
	$(call unmatched,$(TOP_LAYOUT)/3_place.log)
	test -f $(TOP_LAYOUT)/3_place.def

# Picture
top-image: doc/images/euphrates_pct_placed.png
doc/images/euphrates_pct_placed.png: $(TOP_LAYOUT)/3_place.def $(TOP_FLOW)/image.tcl
	mkdir -p doc/images
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$< LAYOUT_IMAGE=$@ BANK_LEF=$(BANK_ABSTRACT_LEF) \
		openroad -exit -no_init $(TOP_FLOW)/image.tcl > $(TOP_LAYOUT)/image.log 2>&1 \
		|| { tail $(TOP_LAYOUT)/image.log; exit 1; }

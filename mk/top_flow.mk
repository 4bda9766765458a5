# Top level layout through global placement, on the bank's abstract

TOP_LAYOUT := $(BUILD)/$(TOP_NAME)
TOP_SYNTH_NETLIST := $(TOP_LAYOUT)/synth/$(TOP_NAME).v
# The bank's views, as signoff/$(TOP_NAME).toml names them. Layout runs at SS, and the other
# corners' models are kept in step with it.
BANK_ABSTRACT_LEF ?= $(BUILD)/$(BANK_NAME)/views/$(BANK_NAME).lef
BANK_ABSTRACT_LIB ?= $(BUILD)/$(BANK_NAME)/views/$(BANK_NAME)_SS.lib
BANK_CORNER_LIBS ?= $(BUILD)/$(BANK_NAME)/views/$(BANK_NAME)_TT.lib $(BUILD)/$(BANK_NAME)/views/$(BANK_NAME)_FF.lib

TOP_ENV = TOP_BUILD=$(TOP_LAYOUT) TOP_NETLIST=$(TOP_SYNTH_NETLIST) TOP_SDC=constraints/$(TOP_NAME).sdc \
	BANK_LEF=$(BANK_ABSTRACT_LEF) BANK_LIB=$(BANK_ABSTRACT_LIB) THREADS=$(PLACE_THREADS)

.PHONY: top-floorplan top-place top-image

# Floorplan and power grid
top-floorplan: $(TOP_LAYOUT)/2_2_pdn.odb
$(TOP_LAYOUT)/2_1_floorplan.odb: $(TOP_SYNTH_NETLIST) $(BANK_ABSTRACT_LEF) $(BANK_ABSTRACT_LIB) $(BANK_CORNER_LIBS) \
		constraints/$(TOP_NAME).sdc $(call top_script,setup) $(call top_script,floorplan) flow/common/scan.tcl \
		flow/common/pins.tcl $(TOP_PIN_ORDER)
	mkdir -p $(TOP_LAYOUT)
	$(TOP_ENV) $(PNR_RUN) $(call top_script,floorplan) 2>&1 | tee $(TOP_LAYOUT)/2_1_floorplan.log
	$(call unmatched,$(TOP_LAYOUT)/2_1_floorplan.log)
	test -f $@

$(TOP_LAYOUT)/2_2_pdn.odb: $(TOP_LAYOUT)/2_1_floorplan.odb $(call top_script,pdn)
	$(TOP_ENV) $(PNR_RUN) $(call top_script,pdn) 2>&1 | tee $(TOP_LAYOUT)/2_2_pdn.log
	test -f $@

# Global placement and repair
top-place: $(TOP_LAYOUT)/3_place.def
$(TOP_LAYOUT)/3_place.def $(TOP_LAYOUT)/3_place.odb &: $(TOP_LAYOUT)/2_2_pdn.odb $(call top_script,place) flow/common/scan.tcl
	$(TOP_ENV) $(PNR_RUN) $(call top_script,place) 2>&1 | tee $(TOP_LAYOUT)/3_place.log
	$(call unmatched,$(TOP_LAYOUT)/3_place.log)
	test -f $(TOP_LAYOUT)/3_place.def

# Picture
top-image: doc/images/$(TOP_NAME)_placed.png
doc/images/$(TOP_NAME)_placed.png: $(TOP_LAYOUT)/3_place.def $(call top_script,image)
	mkdir -p doc/images
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$< LAYOUT_IMAGE=$@ BANK_LEF=$(BANK_ABSTRACT_LEF) \
		openroad -exit -no_init $(call top_script,image) > $(TOP_LAYOUT)/image.log 2>&1 \
		|| { tail $(TOP_LAYOUT)/image.log; exit 1; }

# Clock tree, routing, timing ECO and final layout, outside CI
BANK_FAST_LIB ?= $(BUILD)/$(BANK_NAME)/views/$(BANK_NAME)_FF.lib
BANK_LAYOUT_GDS ?= $(BUILD)/$(BANK_NAME)/6_final.gds
TOP_ROUTE_ENV = $(TOP_ENV) BANK_FAST_LIB=$(BANK_FAST_LIB)
# The derivative's tree takes the clock-pin offset of its own routed bank (bank-views). On the
# views of a placed bank it keeps the base's.
TOP_CLOCK_OFFSET := $(if $(filter 256,$(SETS)),$(if $(filter 6_final,$(BANK_VIEW_STAGE)),$(dir $(BANK_ABSTRACT_LEF))$(BANK_NAME)_clock_offset.txt))
ifneq ($(TOP_CLOCK_OFFSET),)
TOP_ROUTE_ENV += BANK_CLOCK_OFFSET=$(TOP_CLOCK_OFFSET)
endif
# Scripts that every later stage sources besides its own
TOP_STAGE_COMMON := $(call top_script,setup) flow/common/stage.tcl

.PHONY: top-cts top-route top-eco top-final top-routed-image

top-cts: $(TOP_LAYOUT)/4_cts.odb
$(TOP_LAYOUT)/4_cts.odb $(TOP_LAYOUT)/4_cts.def &: $(TOP_LAYOUT)/3_place.odb $(BANK_FAST_LIB) $(call top_script,cts) $(TOP_STAGE_COMMON) flow/common/scan.tcl tools/estimates.tcl \
		$(TOP_CLOCK_OFFSET)
	$(TOP_ROUTE_ENV) $(PNR_RUN) $(call top_script,cts) 2>&1 | tee $(TOP_LAYOUT)/4_cts.log
	$(call unmatched,$(TOP_LAYOUT)/4_cts.log)
	test -f $(TOP_LAYOUT)/4_cts.def

# Global and detailed routing. The script stops after global routing on overflow or a setup
# miss of more than 3% of the clock.
top-route: $(TOP_LAYOUT)/5_route.odb
$(TOP_LAYOUT)/5_1_grt.odb $(TOP_LAYOUT)/5_route.odb $(TOP_LAYOUT)/5_route.def &: $(TOP_LAYOUT)/4_cts.odb $(call top_script,route) $(TOP_STAGE_COMMON)
	$(TOP_ROUTE_ENV) $(PNR_RUN) $(call top_script,route) 2>&1 | tee $(TOP_LAYOUT)/5_route.log
	test -f $(TOP_LAYOUT)/5_route.def
	echo "router violations: $$(grep -c '^violation type' $(TOP_LAYOUT)/5_route_drc.rpt)"

# Timing ECO on the routed database: repair and reroute of the touched nets, or the database
# unchanged when nothing is violated
top-eco: $(TOP_LAYOUT)/5_2_eco.odb
$(TOP_LAYOUT)/5_2_eco.odb $(TOP_LAYOUT)/5_2_eco.def &: $(TOP_LAYOUT)/5_route.odb $(call top_script,timing_eco) flow/common/timing_eco.tcl $(TOP_STAGE_COMMON)
	$(TOP_ROUTE_ENV) $(PNR_RUN) $(call top_script,timing_eco) 2>&1 | tee $(TOP_LAYOUT)/5_2_eco.log
	test -f $(TOP_LAYOUT)/5_2_eco.def

# Fill, final database, extraction and timing
$(TOP_LAYOUT)/6_final.def $(TOP_LAYOUT)/6_final.odb &: $(TOP_LAYOUT)/5_2_eco.odb $(call top_script,finish) $(TOP_STAGE_COMMON)
	$(TOP_ROUTE_ENV) $(PNR_RUN) $(call top_script,finish) 2>&1 | tee $(TOP_LAYOUT)/6_final.log
	test -f $(TOP_LAYOUT)/6_final.def

# GDS
# The technology file names its LEFs by absolute path, as for the bank, and takes the bank's
# abstract, so that the DEF's banks become cells that the bank's layout then fills.
TOP_ROUTE_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(BANK_ABSTRACT_LEF)
TOP_CELL_GDS = $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(TOP_LAYOUT)/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt $(BANK_ABSTRACT_LEF)
	lefs=""; for lef in $(TOP_ROUTE_LEFS); do lefs="$$lefs<lef-files>$$(realpath $$lef)</lef-files>"; done; \
		sed -e "s|<lef-files>.*</lef-files>|$$lefs|" -e "s|<base-path>.*</base-path>|<base-path>$(PLATFORM_DIR)/KLayout/</base-path>|" $< > $@

# Cells are merged by name. The copy of the bank's layout keeps its own cell whole, leaves the
# standard cells empty, since the cell libraries bring them, and gives its vias the bank's name
# as a prefix, so that no cell gets its shapes twice or takes another's.
$(TOP_LAYOUT)/$(BANK_NAME).gds: $(BANK_LAYOUT_GDS)
	python3 -c 'import sys, klayout.db as db; \
		layout = db.Layout(); layout.read(sys.argv[1]); library = db.Layout(); \
		[library.read(name) for name in sys.argv[3:]]; \
		cells = [cell for cell in layout.each_cell() if cell.name != "$(BANK_NAME)"]; \
		[cell.clear_shapes() for cell in cells if library.cell(cell.name) is not None]; \
		[layout.rename_cell(cell.cell_index(), "$(BANK_NAME)_" + cell.name) for cell in cells if cell.name.startswith("VIA_")]; \
		layout.write(sys.argv[2])' $< $@ $(TOP_CELL_GDS)

$(TOP_LAYOUT)/6_final.gds: $(TOP_LAYOUT)/6_final.def $(TOP_LAYOUT)/klayout.lyt $(TOP_LAYOUT)/$(BANK_NAME).gds
	GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=$(TOP_NAME) -rd in_def=$(TOP_LAYOUT)/6_final.def \
		-rd in_files="$(TOP_CELL_GDS) $(TOP_LAYOUT)/$(BANK_NAME).gds" -rd seal_file="" -rd out_file=$@ \
		-rd tech_file=$(TOP_LAYOUT)/klayout.lyt -rd layer_map="" \
		-r $(FLOW_HOME)/util/def2stream.py > $(TOP_LAYOUT)/6_gds.log 2>&1 || { tail -20 $(TOP_LAYOUT)/6_gds.log; exit 1; }
	! grep -E "^\[ERROR\]|[Ww]arning.*(LEF|via)" $(TOP_LAYOUT)/6_gds.log
	python3 scripts/gds_time.py $@
	$(call check_merged_gds,$@,$(TOP_CELL_GDS))

# Every bank instance must carry the bank's layout, and every standard cell its library's
# shapes exactly once, with no cell renamed for a clash.
check_merged_gds = python3 -c 'import sys, klayout.db as db; \
	layout = db.Layout(); layout.read(sys.argv[1]); library = db.Layout(); \
	[library.read(name) for name in sys.argv[2:]]; \
	count = lambda cell: sum(cell.shapes(layer).size() for layer in cell.layout().layer_indexes()); \
	bank = layout.cell("$(BANK_NAME)"); top = layout.cell("$(TOP_NAME)"); \
	banks = sum(1 for inst in top.each_inst() if inst.cell.name == "$(BANK_NAME)"); \
	faults = ["no $(BANK_NAME) cell"] if bank is None else []; \
	faults += [] if bank is None or count(bank) and bank.child_cells() else ["$(BANK_NAME) is empty"]; \
	faults += [] if banks == 8 else ["%d $(BANK_NAME) instances" % banks]; \
	faults += ["renamed cell " + cell.name for cell in layout.each_cell() if "$$" in cell.name]; \
	faults += ["%s has %d shapes, its library %d" % (cell.name, count(cell), count(library.cell(cell.name))) \
		for cell in layout.each_cell() if library.cell(cell.name) is not None and count(cell) != count(library.cell(cell.name))]; \
	print("gds: $(BANK_NAME) with %d shapes and %d child cells, %d instances, %d cells in all" % \
		(count(bank) if bank else 0, bank.child_cells() if bank else 0, banks, layout.cells())); \
	[print("gds: " + fault) for fault in faults]; sys.exit(1 if faults else 0)' $(1) $(2)

top-final: $(TOP_LAYOUT)/6_final.gds

# Picture
top-routed-image: doc/images/$(TOP_NAME)_routed.png
doc/images/$(TOP_NAME)_routed.png: $(TOP_LAYOUT)/6_final.def $(call top_script,image)
	mkdir -p doc/images
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$< LAYOUT_IMAGE=$@ BANK_LEF=$(BANK_ABSTRACT_LEF) \
		openroad -exit -no_init $(call top_script,image) > $(TOP_LAYOUT)/image_routed.log 2>&1 \
		|| { tail $(TOP_LAYOUT)/image_routed.log; exit 1; }

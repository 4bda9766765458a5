# Bank clock tree, routing and final layout, outside CI

BANK_ROUTE := $(BUILD)/$(BANK_NAME)
BANK_ROUTE_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(foreach memory,$(MEMORIES),$(PLATFORM_DIR)/lef/$(memory).lef)
# Scripts that every stage from the clock tree on sources besides its own
BANK_STAGE_COMMON := $(call bank_script,setup) flow/common/stage.tcl
BANK_CELL_GDS = $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

.PHONY: bank-cts route bank-eco bank-final bank-routed-image

# The Makefile's own rule builds the tree; this is its name beside the later stages.
bank-cts: $(BANK_ROUTE)/4_cts.odb

# Global and detailed routing. The script stops after global routing on a far setup miss.
route: $(BANK_ROUTE)/5_route.odb
$(BANK_ROUTE)/5_1_grt.odb $(BANK_ROUTE)/5_route.odb &: $(BANK_ROUTE)/4_cts.odb $(call bank_script,route) $(BANK_STAGE_COMMON)
	$(BANK_ENV) $(PNR_RUN) $(call bank_script,route) 2>&1 | tee $(BANK_ROUTE)/5_route.log
	test -f $(BANK_ROUTE)/5_route.odb
	echo "router violations: $$(grep -c '^violation type' $(BANK_ROUTE)/5_route_drc.rpt)"

# Timing ECO on the routed database: repair and reroute of the touched nets, or the database
# unchanged when nothing is violated
bank-eco: $(BANK_ROUTE)/5_2_eco.odb
$(BANK_ROUTE)/5_2_eco.odb: $(BANK_ROUTE)/5_route.odb $(call bank_script,timing_eco) flow/common/timing_eco.tcl $(BANK_STAGE_COMMON)
	$(BANK_ENV) $(PNR_RUN) $(call bank_script,timing_eco) 2>&1 | tee $(BANK_ROUTE)/5_2_eco.log
	test -f $@

# Fill, final database and timing
$(BANK_ROUTE)/6_final.def $(BANK_ROUTE)/6_final.odb &: $(BANK_ROUTE)/5_2_eco.odb $(call bank_script,finish) $(BANK_STAGE_COMMON)
	$(BANK_ENV) $(PNR_RUN) $(call bank_script,finish) 2>&1 | tee $(BANK_ROUTE)/6_final.log
	test -f $(BANK_ROUTE)/6_final.def

# GDS
# The technology file names its LEFs relative to the DEF's folder, which build/ reaches through
# a link, so the copy names them by absolute path. The memories have no layout and stay empty.
$(BANK_ROUTE)/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt
	lefs=""; for lef in $(BANK_ROUTE_LEFS); do lefs="$$lefs<lef-files>$$(realpath $$lef)</lef-files>"; done; \
		sed -e "s|<lef-files>.*</lef-files>|$$lefs|" -e "s|<base-path>.*</base-path>|<base-path>$(PLATFORM_DIR)/KLayout/</base-path>|" $< > $@

$(BANK_ROUTE)/6_final.gds: $(BANK_ROUTE)/6_final.def $(BANK_ROUTE)/klayout.lyt
	GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=$(BANK_NAME) -rd in_def=$(BANK_ROUTE)/6_final.def \
		-rd in_files="$(BANK_CELL_GDS)" -rd seal_file="" -rd out_file=$@ \
		-rd tech_file=$(BANK_ROUTE)/klayout.lyt -rd layer_map="" \
		-r $(FLOW_HOME)/util/def2stream.py > $(BANK_ROUTE)/6_gds.log 2>&1 || { tail -20 $(BANK_ROUTE)/6_gds.log; exit 1; }
	! grep -E "^\[ERROR\]|[Ww]arning.*(LEF|via)" $(BANK_ROUTE)/6_gds.log
	python3 scripts/gds_time.py $@

bank-final: $(BANK_ROUTE)/6_final.gds

# Picture
bank-routed-image: doc/images/$(BANK_NAME)_routed.png
doc/images/$(BANK_NAME)_routed.png: $(BANK_ROUTE)/6_final.def flow/common/image.tcl
	mkdir -p doc/images
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$< LAYOUT_IMAGE=$@ \
		openroad -exit -no_init flow/common/image.tcl > $(BANK_ROUTE)/image_routed.log 2>&1 \
		|| { tail $(BANK_ROUTE)/image_routed.log; exit 1; }

# Metal-only respin, outside CI
# The respin's RTL and test changes are patches in eco/, applied to a copy of the frozen tree,
# so that the base still builds from the tree as it stands. The bank's ECO wires the respin's
# logic into spare cells of the base's final database. The top keeps its layout and takes the
# respun bank's views and GDS.

ifeq ($(SETS),64)
RESPIN_PATCHES := $(sort $(wildcard eco/*.patch))
RESPIN_SRC := $(BUILD)/respin/src
BANK_RESPIN := $(BUILD)/pct_bank_respin
# The base's layouts
RESPIN_BASE_BANK := $(BUILD)/pct_bank
RESPIN_BASE_TOP := $(BUILD)/euphrates_pct
TOP_RESPIN := $(BUILD)/euphrates_pct_respin
BANK_RESPIN_LOGIC := $(BANK_RESPIN)/logic/pct_bank_respin_logic.v
# The spare cells' gate masters (flow/pct_bank/place.tcl)
SPARE_GATES := INVx2_ASAP7_75t_L BUFx2_ASAP7_75t_L NAND2x1_ASAP7_75t_L NOR2x1_ASAP7_75t_L \
	AOI22x1_ASAP7_75t_L OAI22x1_ASAP7_75t_L XNOR2x1_ASAP7_75t_L

.PHONY: respin-src bank-respin-trial bank-respin bank-respin-views top-respin respin respin-layers

# The frozen tree's RTL and tests with the patches applied
respin-src: $(RESPIN_SRC)/applied
$(RESPIN_SRC)/applied: $(RESPIN_PATCHES) $(wildcard rtl/*/*.sv tb/*.sv tests/*.sv)
	rm -rf $(RESPIN_SRC)
	mkdir -p $(RESPIN_SRC)
	cp -r rtl tb tests $(RESPIN_SRC)/
	for patch in $(RESPIN_PATCHES); do \
		patch -d $(RESPIN_SRC) -p1 -s --no-backup-if-mismatch < $$patch || { echo "respin: $$patch does not apply"; exit 1; }; \
	done
	touch $@

# The patched bank, synthesized as the base is: the reference for the respun netlist
$(BANK_RESPIN)/synth/pct_bank.v: $(RESPIN_SRC)/applied designs/pct_bank_respin.json constraints/pct_bank.sdc tools/synth.tcl
	mkdir -p $(BANK_RESPIN)/synth
	$(call sources,designs/pct_bank_respin.json) > $(BANK_RESPIN)/synth/sources.txt
	$(call synthesize,pct_bank,$(BANK_RESPIN)/synth,constraints/pct_bank.sdc,$(BANK_RESPIN)/synth/sources.txt)
	cat $(BANK_RESPIN)/synth/results.rpt

# The respin's logic on the spare cells' masters
$(BANK_RESPIN_LOGIC): eco/pct_bank_respin_logic.sv eco/pct_bank_respin_logic.sdc tools/synth_spares.tcl
	mkdir -p $(dir $@)
	$(call synthesize_spares,pct_bank_respin_logic,$(dir $@),eco/pct_bank_respin_logic.sv,eco/pct_bank_respin_logic.sdc,$(SPARE_GATES))
	cat $(dir $@)cells.rpt

# RESPIN=1 times the respun bank against the whole cycle, without the base's reserve on the tree.
BANK_RESPIN_ENV = RESPIN=1 BANK_BUILD=$(BANK_RESPIN) BANK_SDC=constraints/pct_bank.sdc THREADS=$(PLACE_THREADS) \
	BANK_RESPIN_BASE=$(RESPIN_BASE_BANK)/6_final.odb BANK_RESPIN_LOGIC=$(BANK_RESPIN_LOGIC)

# The mapping of every gate to a spare of the base, without any change
bank-respin-trial: $(RESPIN_BASE_BANK)/6_final.odb $(BANK_RESPIN_LOGIC) flow/pct_bank/respin.tcl flow/pct_bank/respin_edits.tcl
	mkdir -p $(BANK_RESPIN)/trial
	$(BANK_RESPIN_ENV) BANK_RESPIN_TRIAL=1 BANK_RESPIN_MAP=$(BANK_RESPIN)/trial/respin_map.csv \
		$(PNR_RUN) flow/pct_bank/respin.tcl > $(BANK_RESPIN)/trial/trial.log 2>&1 || { tail -20 $(BANK_RESPIN)/trial/trial.log; exit 1; }
	grep "^respin:" $(BANK_RESPIN)/trial/trial.log
	cat $(BANK_RESPIN)/trial/respin_map.csv

# ECO on the base's final database, with routing of the touched nets and extraction
bank-respin: $(BANK_RESPIN)/6_final.gds
$(BANK_RESPIN)/6_final.odb $(BANK_RESPIN)/6_final.def $(BANK_RESPIN)/6_final.v &: $(RESPIN_BASE_BANK)/6_final.odb $(BANK_RESPIN_LOGIC) \
		flow/pct_bank/respin.tcl flow/pct_bank/respin_edits.tcl $(BANK_STAGE_COMMON)
	mkdir -p $(BANK_RESPIN)
	$(BANK_RESPIN_ENV) BANK_RESPIN_MAP=$(BANK_RESPIN)/respin_map.csv \
		$(PNR_RUN) flow/pct_bank/respin.tcl 2>&1 | tee $(BANK_RESPIN)/6_final.log
	test -f $(BANK_RESPIN)/6_final.def
	echo "router violations: $$(grep -c '^violation type' $(BANK_RESPIN)/6_route_drc.rpt)"

$(BANK_RESPIN)/klayout.lyt: $(RESPIN_BASE_BANK)/klayout.lyt
	mkdir -p $(BANK_RESPIN)
	cp $< $@

$(BANK_RESPIN)/6_final.gds: $(BANK_RESPIN)/6_final.def $(BANK_RESPIN)/klayout.lyt
	GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=pct_bank -rd in_def=$(BANK_RESPIN)/6_final.def \
		-rd in_files="$(BANK_CELL_GDS)" -rd seal_file="" -rd out_file=$@ \
		-rd tech_file=$(BANK_RESPIN)/klayout.lyt -rd layer_map="" \
		-r $(FLOW_HOME)/util/def2stream.py > $(BANK_RESPIN)/6_gds.log 2>&1 || { tail -20 $(BANK_RESPIN)/6_gds.log; exit 1; }
	! grep -E "^\[ERROR\]|[Ww]arning.*(LEF|via)" $(BANK_RESPIN)/6_gds.log
	python3 scripts/gds_time.py $@

# The respun bank's views for the top, made as the base's are
BANK_RESPIN_VIEWS := $(BANK_RESPIN)/views
bank-respin-views: $(BANK_RESPIN_VIEWS)/pct_bank.lef
$(BANK_RESPIN_VIEWS)/pct_bank.lef: $(BANK_RESPIN)/6_final.odb $(BANK_RESPIN)/6_final.gds flow/pct_bank/views.tcl \
		flow/pct_bank/setup.tcl constraints/pct_bank.sdc scripts/abstract_edges.py
	rm -rf $(BANK_RESPIN_VIEWS).new
	mkdir -p $(BANK_RESPIN_VIEWS).new
	sed '/set_driving_cell/d' constraints/pct_bank.sdc > $(BANK_RESPIN_VIEWS).new/pct_bank.sdc
	for corner in SS TT FF; do \
		RESPIN=1 BANK_BUILD=$(BANK_RESPIN) BANK_NETLIST=$(BANK_RESPIN)/6_final.v THREADS=$(PLACE_THREADS) \
			BANK_SDC=$(BANK_RESPIN_VIEWS).new/pct_bank.sdc BANK_CORNER=$$corner BANK_VIEW_STAGE=6_final \
			BANK_VIEWS=$(BANK_RESPIN_VIEWS).new $(PNR_RUN) flow/pct_bank/views.tcl > $(BANK_RESPIN_VIEWS).new/$$corner.log 2>&1 \
			|| { tail -20 $(BANK_RESPIN_VIEWS).new/$$corner.log; exit 1; }; \
	done
	for file in $(notdir $(BANK_VIEW_FILES)); do test -s $(BANK_RESPIN_VIEWS).new/$$file || { echo "views: no $$file"; exit 1; }; done
	python3 scripts/abstract_edges.py --lef $(BANK_RESPIN_VIEWS).new/pct_bank.lef --gds $(BANK_RESPIN)/6_final.gds
	rm -rf $(BANK_RESPIN_VIEWS)
	mv $(BANK_RESPIN_VIEWS).new $(BANK_RESPIN_VIEWS)

# The top: its base layout, as the respin's own copy for the layer comparison, streamed with
# the respun bank's GDS
top-respin: $(TOP_RESPIN)/6_final.gds $(TOP_RESPIN)/6_final.def
$(TOP_RESPIN)/6_final.def: $(RESPIN_BASE_TOP)/6_final.def
	mkdir -p $(TOP_RESPIN)
	cp $< $@

$(TOP_RESPIN)/pct_bank.gds: $(BANK_RESPIN)/6_final.gds
	mkdir -p $(TOP_RESPIN)
	python3 -c 'import sys, klayout.db as db; \
		layout = db.Layout(); layout.read(sys.argv[1]); library = db.Layout(); \
		[library.read(name) for name in sys.argv[3:]]; \
		cells = [cell for cell in layout.each_cell() if cell.name != "pct_bank"]; \
		[cell.clear_shapes() for cell in cells if library.cell(cell.name) is not None]; \
		[layout.rename_cell(cell.cell_index(), "pct_bank_" + cell.name) for cell in cells if cell.name.startswith("VIA_")]; \
		layout.write(sys.argv[2])' $< $@ $(TOP_CELL_GDS)

$(TOP_RESPIN)/6_final.gds: $(TOP_RESPIN)/6_final.def $(RESPIN_BASE_TOP)/klayout.lyt $(TOP_RESPIN)/pct_bank.gds
	GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=euphrates_pct -rd in_def=$(TOP_RESPIN)/6_final.def \
		-rd in_files="$(TOP_CELL_GDS) $(TOP_RESPIN)/pct_bank.gds" -rd seal_file="" -rd out_file=$@ \
		-rd tech_file=$(RESPIN_BASE_TOP)/klayout.lyt -rd layer_map="" \
		-r $(FLOW_HOME)/util/def2stream.py > $(TOP_RESPIN)/6_gds.log 2>&1 || { tail -20 $(TOP_RESPIN)/6_gds.log; exit 1; }
	! grep -E "^\[ERROR\]|[Ww]arning.*(LEF|via)" $(TOP_RESPIN)/6_gds.log
	python3 scripts/gds_time.py $@
	$(call check_merged_gds,$@,$(TOP_CELL_GDS))

# Layer-by-layer comparison of each level's base and respin GDS: every layer below V1 must
# be the same, which the sign-off command's frozen table cannot show (signoff/pending).
respin-layers: $(BANK_RESPIN)/layer_compare.txt $(TOP_RESPIN)/layer_compare.txt
$(BANK_RESPIN)/layer_compare.txt: $(RESPIN_BASE_BANK)/6_final.gds $(BANK_RESPIN)/6_final.gds scripts/layer_compare.py
	python3 scripts/layer_compare.py $(RESPIN_BASE_BANK)/6_final.gds $(BANK_RESPIN)/6_final.gds > $@.new || { cat $@.new; exit 1; }
	mv $@.new $@
	cat $@
$(TOP_RESPIN)/layer_compare.txt: $(RESPIN_BASE_TOP)/6_final.gds $(TOP_RESPIN)/6_final.gds scripts/layer_compare.py
	python3 scripts/layer_compare.py $(RESPIN_BASE_TOP)/6_final.gds $(TOP_RESPIN)/6_final.gds > $@.new || { cat $@.new; exit 1; }
	mv $@.new $@
	cat $@

respin: $(RESPIN_SRC)/applied $(BANK_RESPIN)/synth/pct_bank.v bank-respin bank-respin-views top-respin
else
# The derivative has no respin.
respin-src bank-respin-trial bank-respin bank-respin-views top-respin respin respin-layers:
	@echo "$@: the derivative has no respin"; exit 1
endif

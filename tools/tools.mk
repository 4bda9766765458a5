# The flow's tools. Only this folder names them; the Makefile and the flow scripts go through
# these variables and recipes.

SYNTH := gatesyn
PNR := laypnr
SIM := poppy
EQUIV := eqcheck

# Layout session: OpenROAD's command line
PNR_RUN = $(PNR) -exit -no_init -threads $(PLACE_THREADS)

# Synthesis: $(call synthesize,TOP,OUT,SDC,SOURCES,BLACKBOXES,PARAMETERS), a parameter as NAME=VALUE
synthesize = THREADS=$(THREADS) $(SYNTH) tools/synth.tcl $(1) $(2) $(3) $(4) "$(5)" "$(6)" > $(2)/synth.log 2>&1 \
	|| { tail -20 $(2)/synth.log; exit 1; }

# Equivalence of a layout netlist with the RTL: $(call prove,TOP,SOURCES,NETLIST,STAGES,OUT)
prove = THREADS=$(THREADS) tools/equivalence.sh $(1) $(2) $(3) $(4) $(5)

# Simulation in four states, with specify blocks off so that the kit's cell models run
# without timing: $(call simulate,TOP,FILES,DEFINES,INCLUDE FOLDERS,LOG)
SIM_RUN = $(SIM) sim --threads $(THREADS) --build-threads $(THREADS) -nospecify
simulate = $(SIM_RUN) --top $(1) $(addprefix -D ,$(3)) $(addprefix +incdir+,$(4)) $(2) > $(5) 2>&1

# Synthesis of ECO logic onto the spare cells' masters alone:
# $(call synthesize_spares,TOP,OUT,SOURCE,SDC,CELLS)
synthesize_spares = $(SYNTH) tools/synth_spares.tcl $(1) $(2) $(3) $(4) "$(5)" > $(2)/synth.log 2>&1 \
	|| { tail -20 $(2)/synth.log; exit 1; }

# Tool commands and their options, included by the Makefile

SYNTH_EFFORT ?= medium

# Synthesis (gatesyn). The run record makes a dropped constraint fail the run.
SYNTH = gatesyn --run-record $(SYNTH_DIR)/run.json tools/synth.tcl
SYNTH_UNITS = gatesyn tools/synth.tcl
SYNTH_ENV = THREADS=$(THREADS) LANES=$(LANES) \
    SYNTH_TOP=$(TOP) SYNTH_RTL="$(RTL)" SYNTH_SDC=$(SDC_FUNC) SIGNOFF_SDC_DIR=/opt/signoff \
    SYNTH_LIBS="$(SLOW_LIBS)" SYNTH_MACRO_LIBS="$(MACRO_LIBS)" \
    SYNTH_LEFS="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)" \
    SYNTH_DONT_USE="$(DONT_USE)" SCAN_SKIP_MODULES="$(SCAN_SKIP_MODULES)" \
    SCAN_SKIP_LIST=$(SYNTH_DIR)/unscanned.txt \
    SYNTH_EFFORT=$(SYNTH_EFFORT)

# Place and route (laypnr, which takes OpenROAD's Tcl): $(call pnr,LOG,SCRIPT)
pnr = laypnr -threads $(THREADS) -no_splash -exit -log $(1) $(2) > /dev/null
# Pictures (OpenROAD): $(call picture,LOG,SCRIPT)
picture = QT_QPA_PLATFORM=offscreen openroad -threads $(THREADS) -no_splash -no_init -exit $(2) > $(1) 2>&1

# Simulation (poppy), in four states: $(call sim,LOG,FILE LIST,TOP,OPTIONS).
# A netlist adds SIM_GATE, which runs the kit's cell models with their timing off.
SIM = poppy sim --threads $(THREADS)
sim = $(SIM) -f $(2) --top $(3) $(4) > $(1) 2>&1
SIM_GATE = -nospecify
SIM_LIBRARY = -v
SIM_INCDIR = +incdir+

# Equivalence (eqcheck) of a netlist with the RTL: $(EQUIV) NETLIST STAGES
EQUIV = tools/eqcheck.sh

# Commands of the tools, for the prerequisite check
SYNTH_COMMAND = gatesyn
PNR_COMMAND = laypnr
SIM_COMMAND = poppy

# Sailfish-PFV build: synthesis through routing, GDS and the hand-off views

TOP = pfv
BUILD = build
RTL ?= $(sort $(wildcard rtl/*.sv))
SDC_FUNC ?= constraints/pfv_func.sdc
SDC_SHIFT ?= constraints/pfv_shift.sdc
SDC_MBIST ?= constraints/pfv_mbist.sdc
SDC_SOURCES = $(SDC_FUNC) $(wildcard $(dir $(SDC_FUNC))pfv_common.sdc)
MODE_SDCS = $(SDC_SOURCES) $(SDC_SHIFT) $(SDC_MBIST)

THREADS ?= 8
# Lane count as the RTL sets it; reported only, never passed to synthesis
LANES := $(shell sed -n 's/^ *parameter int LANES = \([0-9]*\).*/\1/p' rtl/pfv.sv)
PYTHON = python3
# The pictures and IR maps need the packages of requirements.txt. The build
# makes its own Python environment for them in the build folder, from PyPI,
# and makes it again when requirements.txt changes. PLOT_PYTHON set to a
# Python that already has the packages skips the environment.
PLOT_ENV = $(BUILD)/python
PLOT_PYTHON ?= $(PLOT_ENV)/bin/python
PLOT_ENV_STAMP = $(if $(filter $(PLOT_ENV)/bin/python,$(PLOT_PYTHON)),$(PLOT_ENV)/requirements.md5)
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
LIB_DIR = $(PLATFORM_DIR)/lib/NLDM

# Kit: slow-corner views of the RVT, LVT and SLVT cells (RVT first, since the
# first Liberty file sets the units), then the SRAMs
VT_TAGS = R L SL
VT_NAMES = RVT LVT SLVT
SLOW_LIBS = $(foreach vt,$(VT_NAMES), \
    $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
    $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz)
# Fast-corner views of the same cells, for hold from the clock tree on
FAST_LIBS = $(foreach vt,$(VT_NAMES), \
    $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_FF_nldm_211120.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_FF_nldm_220122.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_FF_nldm_211120.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_FF_nldm_220123.lib \
    $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_FF_nldm_211120.lib.gz)
MACROS = fakeram_256x128 fakeram7_64x256 fakeram7_128x64
MACRO_LIBS = $(foreach m,$(MACROS),$(LIB_DIR)/$(m).lib)
TECH_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS = $(foreach vt,$(VT_TAGS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
MACRO_LEFS = $(foreach m,$(MACROS),$(PLATFORM_DIR)/lef/$(m).lef)

# The platform's congestion list, then flops and latches without a scan twin,
# then scan flops and clock gates, which only the scan step and the RTL place
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* \
    DFFHQx4_* DFFLQx4_* DHLx* DLLx* \
    SDF* ICG*

# Modules whose flops stay out of the scan chains
SCAN_SKIP_MODULES = pfv_tap pfv_sync pfv_rst_sync
# Port that enables the gates in front of scan_out
SCAN_OUT_ENABLE = scan_en

include tools/tools.mk

SYNTH_DIR = $(BUILD)/synth
FLOOR_DIR = $(BUILD)/floorplan
PLACE_DIR = $(BUILD)/place
LANES_DIR = $(BUILD)/lanes

# From the clock tree on, the sequential views are run-time copies in which
# a clock gate held open by case analysis (SE in scan shift) still passes
# its rising edge. The kit's condition on that arc disables the gate's other
# arcs in the timer, which then leaves every register behind it untimed.
TIMING_LIB_DIR = $(BUILD)/liberty
timing_libs = $(foreach lib,$(1),$(if $(findstring _SEQ_,$(lib)),$(TIMING_LIB_DIR)/$(notdir $(lib)),$(lib)))
TIMING_SLOW_LIBS = $(call timing_libs,$(SLOW_LIBS))
TIMING_FAST_LIBS = $(call timing_libs,$(FAST_LIBS))
MENDED_LIBS = $(filter $(TIMING_LIB_DIR)/%,$(TIMING_SLOW_LIBS) $(TIMING_FAST_LIBS))

CTS_DIR = $(BUILD)/cts
ROUTE_DIR = $(BUILD)/route
GDS_DIR = $(BUILD)/gds
VIEWS_DIR = $(BUILD)/handoff

# Settings that the layout scripts read
export PLATFORM_DIR THREADS TOP SDC_FUNC SDC_SHIFT SDC_MBIST TECH_LEF CELL_LEFS MACRO_LEFS DONT_USE SCAN_OUT_ENABLE
export SLOW_LIBS := $(SLOW_LIBS)
export FAST_LIBS := $(FAST_LIBS)
export TIMING_SLOW_LIBS := $(TIMING_SLOW_LIBS)
export TIMING_FAST_LIBS := $(TIMING_FAST_LIBS)
export MACRO_LIBS := $(MACRO_LIBS)
export FLOOR_DIR PLACE_DIR CTS_DIR ROUTE_DIR VIEWS_DIR

.PHONY: all synth floorplan place cts route upf gds views lanes-check clean force
.DELETE_ON_ERROR:
all: place

# The build folder may be a link whose target is gone, or missing
$(BUILD)/.exists:
	@if [ -L $(BUILD) ]; then mkdir -p "$$(readlink $(BUILD))"; else mkdir -p $(BUILD); fi
	@touch $@

# The Python environment of the pictures and IR maps
$(PLOT_ENV)/requirements.md5: requirements.txt | $(BUILD)/.exists
	@echo "Python environment $(PLOT_ENV) with the packages of requirements.txt"
	@rm -rf $(PLOT_ENV)
	@python3 -m venv $(PLOT_ENV)
	@$(PLOT_ENV)/bin/python -m pip install --quiet --disable-pip-version-check -r requirements.txt \
	    || { echo "the packages of requirements.txt did not install into $(PLOT_ENV) (PyPI is needed;"\
	        "or set PLOT_PYTHON to a Python that has them)"; rm -rf $(PLOT_ENV); exit 1; }
	@md5sum requirements.txt > $@

# A stage reruns when the content of its inputs changes. Each stamp holds the
# sums of its inputs and settings, and is rewritten only when they differ.
define stamp
	@mkdir -p $(dir $@)
	@{ md5sum $(1); echo "$(2)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Synthesis
SYNTH_INPUTS = $(RTL) $(SDC_SOURCES) tools/synth.tcl tools/tools.mk
SYNTH_SETTINGS = $(TOP) $(LANES) $(SYNTH_EFFORT) $(SLOW_LIBS) $(MACRO_LIBS) $(DONT_USE) $(SCAN_SKIP_MODULES)
SYNTH_NETLIST = $(SYNTH_DIR)/$(TOP).v

synth: $(SYNTH_NETLIST)

$(SYNTH_DIR)/inputs.md5: force | $(BUILD)/.exists
	$(call stamp,$(SYNTH_INPUTS),$(SYNTH_SETTINGS))

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.md5
	@test -f $(SDC_FUNC) || { echo "missing constraints $(SDC_FUNC)"; exit 1; }
	@echo "synthesis of $(TOP), LANES=$(LANES)"
	@SYNTH_OUT=$(SYNTH_DIR) SYNTH_HIERARCHY=flat $(SYNTH_ENV) $(SYNTH) > $(SYNTH_DIR)/synth.log 2>&1 \
	    || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	@echo "cell count by unit"
	@SYNTH_OUT=$(SYNTH_DIR)/units SYNTH_HIERARCHY=units $(SYNTH_ENV) $(SYNTH_UNITS) \
	    > $(SYNTH_DIR)/units.log 2>&1 || { tail -20 $(SYNTH_DIR)/units.log; exit 1; }
	@$(PYTHON) flow/units.py --netlist $(SYNTH_DIR)/units/$(TOP).v \
	    --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) > $(SYNTH_DIR)/units.rpt
	@cat $(SYNTH_DIR)/units.rpt

# Floorplan: outline and plan from the netlist, then die, macros, pins,
# power grid and scan flops
FLOOR_INPUTS = $(SYNTH_NETLIST) $(SYNTH_DIR)/unscanned.txt tools/tools.mk \
    flow/floorplan.py flow/units.py flow/floorplan.tcl flow/pdn.tcl flow/supply.tcl flow/scan.tcl
FLOOR_SETTINGS = $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) $(SLOW_LIBS) $(MACRO_LIBS)
FLOOR_DB = $(FLOOR_DIR)/floorplan.odb

floorplan: $(FLOOR_DB)

$(FLOOR_DIR)/inputs.md5: force $(SYNTH_NETLIST)
	$(call stamp,$(FLOOR_INPUTS),$(FLOOR_SETTINGS))

$(FLOOR_DB): $(FLOOR_DIR)/inputs.md5
	@echo "floorplan"
	@cd flow && $(PYTHON) floorplan.py --netlist ../$(SYNTH_NETLIST) \
	    --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) \
	    --tcl ../$(FLOOR_DIR)/plan.tcl --sources ../$(FLOOR_DIR)/power_sources.toml \
	    --summary ../$(FLOOR_DIR)/plan.json $(FLOORPLAN_OPTIONS)
	@NETLIST=$(SYNTH_NETLIST) PLAN_TCL=$(FLOOR_DIR)/plan.tcl UNSCANNED=$(SYNTH_DIR)/unscanned.txt \
	    $(call pnr,$(FLOOR_DIR)/floorplan.log,flow/floorplan.tcl) \
	    || { tail -20 $(FLOOR_DIR)/floorplan.log; exit 1; }
	@PICTURE_DEF=$(FLOOR_DIR)/floorplan.def PICTURE_PNG=$(FLOOR_DIR)/floorplan.png \
	    $(call picture,$(FLOOR_DIR)/picture.log,flow/picture.tcl)

# Placement, with scan stitching and timing at the slow corner
PLACE_INPUTS = $(FLOOR_DIR)/inputs.md5 $(SDC_SOURCES) tools/tools.mk \
    flow/place.tcl flow/scan.tcl flow/supply.tcl
PLACE_SETTINGS = $(DONT_USE) $(SCAN_OUT_ENABLE)
PLACE_DB = $(PLACE_DIR)/$(TOP)_placed.odb

place: $(PLACE_DB)

$(PLACE_DIR)/inputs.md5: force $(FLOOR_DB)
	$(call stamp,$(PLACE_INPUTS),$(PLACE_SETTINGS))

$(PLACE_DB): $(PLACE_DIR)/inputs.md5
	@echo "placement"
	@$(call pnr,$(PLACE_DIR)/place.log,flow/place.tcl) \
	    || { tail -20 $(PLACE_DIR)/place.log; exit 1; }
	@PICTURE_DEF=$(PLACE_DIR)/$(TOP)_placed.def PICTURE_PNG=$(PLACE_DIR)/$(TOP)_placed.png \
	    $(call picture,$(PLACE_DIR)/picture.log,flow/picture.tcl)
	@cat $(PLACE_DIR)/reports/summary.txt

# The project's own check of the placed design against the floorplan and
# scan targets
CHECK_LEFS = $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)

$(PLACE_DIR)/check.txt: $(PLACE_DB) flow/check_placed.py
	@cd flow && $(PYTHON) check_placed.py --def ../$(PLACE_DIR)/$(TOP)_placed.def \
	    --plan ../$(FLOOR_DIR)/plan.json --lef $(CHECK_LEFS) --flow place.tcl \
	    --chains ../$(PLACE_DIR)/scan_chains.txt --unscanned ../$(SYNTH_DIR)/unscanned.txt \
	    --scan-out-enable $(SCAN_OUT_ENABLE) > ../$@.new; status=$$?; cat ../$@.new; \
	    if [ $$status -eq 0 ]; then mv ../$@.new ../$@; else exit $$status; fi

place: $(PLACE_DIR)/check.txt

# Floorplan trials at every lane count from 6 to 10, each with the outline
# that its logic would get, as macro-only netlists
LANE_COUNTS = 6 7 8 9 10

lanes-check: $(SYNTH_NETLIST)
	@status=0; for lanes in $(LANE_COUNTS); do \
	    dir=$(LANES_DIR)/$$lanes; mkdir -p $$dir; \
	    $(PYTHON) flow/lane_trial.py --netlist $(SYNTH_NETLIST) --lanes $$lanes --out $$dir/trial.v && \
	    ( cd flow && $(PYTHON) floorplan.py --netlist ../$$dir/trial.v --area-from ../$(SYNTH_NETLIST) \
	        --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) --tcl ../$$dir/plan.tcl \
	        --sources ../$$dir/power_sources.toml --summary ../$$dir/plan.json > ../$$dir/plan.txt ) && \
	    FLOOR_DIR=$$dir NETLIST=$$dir/trial.v PLAN_TCL=$$dir/plan.tcl UNSCANNED=$(SYNTH_DIR)/unscanned.txt \
	        $(call pnr,$$dir/floorplan.log,flow/floorplan.tcl) && \
	    ( cd flow && $(PYTHON) check_placed.py --def ../$$dir/floorplan.def --plan ../$$dir/plan.json \
	        --lef $(CHECK_LEFS) --flow place.tcl > ../$$dir/check.txt ); \
	    result=$$?; [ $$result -eq 0 ] || status=1; \
	    PICTURE_DEF=$$dir/floorplan.def PICTURE_PNG=$$dir/floorplan.png \
	        $(call picture,$$dir/picture.log,flow/picture.tcl); \
	    echo "LANES=$$lanes: $$(head -1 $$dir/plan.txt 2>/dev/null); $$(tail -1 $$dir/check.txt 2>/dev/null)"; \
	done; exit $$status

$(TIMING_LIB_DIR)/%.lib: $(LIB_DIR)/%.lib | $(BUILD)/.exists
	@mkdir -p $(dir $@)
	@sed '/timing_type : combinational_fall;/{n;/when : "(ENA) + (!ENA \* SE)";/d}' $< > $@.new
	@test $$(grep -c 'when : "(ENA) + (!ENA \* SE)"' $@.new) -lt $$(grep -c 'when : "(ENA) + (!ENA \* SE)"' $<) \
	    || { echo "no clock-gate arc mended in $<"; exit 1; }
	@mv $@.new $@

# Clock tree, with repair at both corners in every mode
CTS_INPUTS = $(PLACE_DIR)/inputs.md5 $(MODE_SDCS) tools/tools.mk \
    flow/cts.tcl flow/timing.tcl flow/clock_report.tcl flow/supply.tcl
CTS_SETTINGS = $(TIMING_SLOW_LIBS) $(TIMING_FAST_LIBS) $(DONT_USE)
CTS_DB = $(CTS_DIR)/$(TOP)_cts.odb

cts: $(CTS_DB)

$(CTS_DIR)/inputs.md5: force $(PLACE_DB)
	$(call stamp,$(CTS_INPUTS),$(CTS_SETTINGS))

$(CTS_DB): $(CTS_DIR)/inputs.md5 $(MENDED_LIBS)
	@echo "clock tree"
	@$(call pnr,$(CTS_DIR)/cts.log,flow/cts.tcl) \
	    || { tail -20 $(CTS_DIR)/cts.log; exit 1; }
	@cat $(CTS_DIR)/reports/clocks.rpt $(CTS_DIR)/reports/summary.txt

# Routing, fill and timing on extracted wires
ROUTE_INPUTS = $(CTS_DIR)/inputs.md5 tools/tools.mk flow/route.tcl
ROUTE_DB = $(ROUTE_DIR)/$(TOP)_routed.odb
ROUTE_DEF = $(ROUTE_DIR)/$(TOP)_routed.def

route: $(ROUTE_DB)

$(ROUTE_DIR)/inputs.md5: force $(CTS_DB)
	$(call stamp,$(ROUTE_INPUTS),)

$(ROUTE_DB): $(ROUTE_DIR)/inputs.md5
	@echo "routing"
	@$(call pnr,$(ROUTE_DIR)/route.log,flow/route.tcl) \
	    || { tail -20 $(ROUTE_DIR)/route.log; exit 1; }
	@PICTURE_DEF=$(ROUTE_DEF) PICTURE_PNG=$(ROUTE_DIR)/$(TOP)_routed.png \
	    $(call picture,$(ROUTE_DIR)/picture.log,flow/picture.tcl)
	@cat $(ROUTE_DIR)/reports/clocks.rpt $(ROUTE_DIR)/reports/summary.txt

# Power intent: the SRAM supply connections, by instance name, from the
# floorplan database, checked against the grid's list
UPF = constraints/pfv.upf
UPF_SRAMS = $(BUILD)/upf/pfv_srams.upf
export UPF_SRAMS

upf: $(UPF_SRAMS)

$(BUILD)/upf/inputs.md5: force $(FLOOR_DB)
	$(call stamp,$(FLOOR_DIR)/inputs.md5 flow/upf.tcl $(UPF),)

$(UPF_SRAMS): $(BUILD)/upf/inputs.md5
	@$(call pnr,$(BUILD)/upf/upf.log,flow/upf.tcl) || { tail -20 $(BUILD)/upf/upf.log; exit 1; }
	@tail -1 $(BUILD)/upf/upf.log

# GDS: the routed DEF with the kit's cell layouts. The SRAMs have no layout
# in the platform and stay black boxes.
CELL_GDS = $(foreach vt,$(VT_TAGS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
LAYOUT_TECH = $(PLATFORM_DIR)/KLayout/asap7.lyt
STREAM_PYTHON = $(or $(PYTHON_EXE),python3)
GDS = $(GDS_DIR)/$(TOP).gds

gds: $(GDS)

$(GDS_DIR)/inputs.md5: force $(ROUTE_DB)
	$(call stamp,$(ROUTE_DIR)/inputs.md5 flow/stream.py,$(CELL_GDS) $(LAYOUT_TECH))

$(GDS): $(GDS_DIR)/inputs.md5
	@echo "GDS"
	@$(STREAM_PYTHON) flow/stream.py --def $(ROUTE_DEF) --top $(TOP) --tech $(LAYOUT_TECH) \
	    --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) --gds $(CELL_GDS) \
	    --black-box $(MACROS) --out $@.new > $(GDS_DIR)/stream.log 2>&1 \
	    || { tail -20 $(GDS_DIR)/stream.log; rm -f $@.new; exit 1; }
	@mv $@.new $@
	@tail -1 $(GDS_DIR)/stream.log

# ECO 1 on the routed 1.1 database. The frozen RTL and scripts above still
# build 1.1; the patch in eco/ goes into a copy of the RTL, testbench and
# models, the copy is synthesized, the difference between its netlist and
# the routed one becomes edits, and the ECO stage makes the new database.
ECO = $(TOP)_eco1
ECO_PREFIX = eco1
ECO_BUILD = $(BUILD)/eco
ECO_SRC = $(ECO_BUILD)/src
ECO_PATCH = eco/$(ECO).patch
ECO_COPIED := $(RTL) tb/pfv_tb.sv $(foreach m,$(MACROS),sim/macros/$(m).sv) $(wildcard sim/cells/*.sv)
ECO_RTL := $(addprefix $(ECO_SRC)/,$(RTL))
ECO_SYNTH_DIR = $(ECO_BUILD)/synth
ECO_NETLIST = $(ECO_SYNTH_DIR)/$(TOP).v
ECO_PATCH_DIR = $(ECO_BUILD)/patch
ECO_EDITS = $(ECO_PATCH_DIR)/edits.tcl
ECO_ROUTE_DIR = $(ECO_BUILD)/route
ECO_DB = $(ECO_ROUTE_DIR)/$(TOP)_routed.odb
ECO_DEF = $(ECO_ROUTE_DIR)/$(TOP)_routed.def
ECO_GDS_DIR = $(ECO_BUILD)/gds
ECO_GDS = $(ECO_GDS_DIR)/$(TOP).gds

# Spare cells: groups on a grid of columns and rows over the core
ECO_SPARE_COLUMNS = 5
ECO_SPARE_ROWS = 4
ECO_SPARE_MASTERS = INVx2_ASAP7_75t_R INVx2_ASAP7_75t_R NAND2x1_ASAP7_75t_R NAND2x1_ASAP7_75t_R \
    NOR2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R AO22x1_ASAP7_75t_R OAI22x1_ASAP7_75t_R XOR2x2_ASAP7_75t_R \
    BUFx4_ASAP7_75t_R DFFHQNx1_ASAP7_75t_R

.PHONY: eco-src eco-synth eco-route eco-gds eco
eco-src: $(ECO_SRC)/.patched
eco-synth: $(ECO_NETLIST)
eco-route: $(ECO_DB)
eco-gds eco: $(ECO_GDS)

$(ECO_SRC)/inputs.md5: force | $(BUILD)/.exists
	$(call stamp,$(ECO_PATCH) $(ECO_COPIED),)

$(ECO_SRC)/.patched: $(ECO_SRC)/inputs.md5
	@rm -rf $(ECO_SRC)/rtl $(ECO_SRC)/tb $(ECO_SRC)/sim
	@mkdir -p $(ECO_SRC)
	@tar -cf - $(ECO_COPIED) | tar -xf - -C $(ECO_SRC)
	@patch -p1 -s -d $(ECO_SRC) --no-backup-if-mismatch < $(ECO_PATCH) || { echo "$(ECO_PATCH) does not apply"; exit 1; }
	@touch $@

# Synthesis of the copy, as of the frozen RTL
$(ECO_SYNTH_DIR)/inputs.md5: force $(ECO_SRC)/.patched
	$(call stamp,$(ECO_SRC)/inputs.md5 $(SDC_SOURCES) tools/synth.tcl tools/tools.mk,$(SYNTH_SETTINGS))

$(ECO_NETLIST): SYNTH_DIR = $(ECO_SYNTH_DIR)
$(ECO_NETLIST): RTL = $(ECO_RTL)
$(ECO_NETLIST): $(ECO_SYNTH_DIR)/inputs.md5
	@echo "synthesis of the ECO copy"
	@SYNTH_OUT=$(SYNTH_DIR) SYNTH_HIERARCHY=flat $(SYNTH_ENV) $(SYNTH) > $(SYNTH_DIR)/synth.log 2>&1 \
	    || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }

# Edits: what differs between the routed 1.1 netlist and the copy's
$(ECO_PATCH_DIR)/inputs.md5: force $(ECO_NETLIST) $(ROUTE_DB)
	$(call stamp,$(ECO_NETLIST) $(ROUTE_DIR)/inputs.md5 flow/eco_patch.py,$(SLOW_LIBS) $(MACRO_LIBS) $(ECO_PREFIX))

$(ECO_EDITS): $(ECO_PATCH_DIR)/inputs.md5
	@echo "ECO edits"
	@$(PYTHON) flow/eco_patch.py --old $(ROUTE_DIR)/$(TOP)_routed.v --new $(ECO_NETLIST) \
	    --liberty $(SLOW_LIBS) $(MACRO_LIBS) --prefix $(ECO_PREFIX) \
	    --tcl $@.new --summary $(ECO_PATCH_DIR)/summary.json > $(ECO_PATCH_DIR)/patch.log 2>&1; \
	    status=$$?; cat $(ECO_PATCH_DIR)/patch.log; [ $$status -eq 0 ] || { rm -f $@.new; exit 1; }
	@mv $@.new $@

# ECO stage on the routed database
$(ECO_ROUTE_DIR)/inputs.md5: force $(ECO_EDITS)
	$(call stamp,$(ECO_PATCH_DIR)/inputs.md5 $(ECO_EDITS) $(MODE_SDCS) tools/tools.mk \
	    flow/eco.tcl flow/timing.tcl flow/supply.tcl flow/clock_report.tcl,$(ECO_SPARE_COLUMNS) $(ECO_SPARE_ROWS) $(ECO_SPARE_MASTERS))

$(ECO_DB): $(ECO_ROUTE_DIR)/inputs.md5 $(MENDED_LIBS) | $(PLOT_ENV_STAMP)
	@echo "ECO stage on $(ROUTE_DB)"
	@ECO_DIR=$(ECO_ROUTE_DIR) ECO_START_DB=$(ROUTE_DB) ECO_PATCH=$(ECO_EDITS) ECO_PREFIX=$(ECO_PREFIX) \
	    ECO_SPARE_COLUMNS=$(ECO_SPARE_COLUMNS) ECO_SPARE_ROWS=$(ECO_SPARE_ROWS) ECO_SPARE_MASTERS="$(ECO_SPARE_MASTERS)" \
	    $(call pnr,$(ECO_ROUTE_DIR)/eco.log,flow/eco.tcl) || { tail -20 $(ECO_ROUTE_DIR)/eco.log; exit 1; }
	@PICTURE_DEF=$(ECO_DEF) PICTURE_PNG=$(ECO_ROUTE_DIR)/$(TOP)_routed.png \
	    $(call picture,$(ECO_ROUTE_DIR)/picture.log,flow/picture.tcl)
	@$(PLOT_PYTHON) scripts/eco_picture.py --def $(ECO_DEF) --lef $(MACRO_LEFS) --cells $(ECO_ROUTE_DIR)/eco_cells.txt \
	    --title "$(ECO): cells of the ECO on the routed 1.1 layout" --out $(ECO_ROUTE_DIR)/$(TOP)_eco.png
	@cat $(ECO_ROUTE_DIR)/reports/summary.txt

$(ECO_GDS_DIR)/inputs.md5: force $(ECO_DB)
	$(call stamp,$(ECO_ROUTE_DIR)/inputs.md5 flow/stream.py,$(CELL_GDS) $(LAYOUT_TECH))

$(ECO_GDS): $(ECO_GDS_DIR)/inputs.md5
	@echo "GDS of the ECO"
	@$(STREAM_PYTHON) flow/stream.py --def $(ECO_DEF) --top $(TOP) --tech $(LAYOUT_TECH) \
	    --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) --gds $(CELL_GDS) \
	    --black-box $(MACROS) --out $@.new > $(ECO_GDS_DIR)/stream.log 2>&1 \
	    || { tail -20 $(ECO_GDS_DIR)/stream.log; rm -f $@.new; exit 1; }
	@mv $@.new $@
	@tail -1 $(ECO_GDS_DIR)/stream.log

# The ECO configuration's [frozen] table names the cells that the patch
# removes and the registers it adds. signoff/pfv_eco1.frozen.toml is that
# list, committed; a changed patch must be copied into it.
ECO_FROZEN = signoff/$(ECO).frozen.toml
eco_frozen = $(PYTHON) scripts/eco_frozen.py --summary $(ECO_PATCH_DIR)/summary.json \
    --start $(ROUTE_DEF) --name $(ECO) --spares "$(ECO_PREFIX)_spare_*" --out $(1)

# Scan capture after the ECO: with test_mode = 1 every register, macro input
# and output of the routed 1.1 netlist must take the same value in the ECO's,
# so the scan patterns of release 1.1 still hold
.PHONY: eco-capture
eco-capture: $(ECO_DB)
	@$(PYTHON) scripts/eco_capture.py --old $(ROUTE_DIR)/$(TOP)_routed.v --new $(ECO_ROUTE_DIR)/$(TOP)_routed.v \
	    --liberty $(SLOW_LIBS) $(MACRO_LIBS) --hold scan_en=0 test_mode=1

# Worst paths through the ECO's logic in each mode at SS and FF, on the
# parasitics of the ECO's sign-off run (a report, not a check)
ECO_PATHS_DIR = $(ECO_BUILD)/paths
ECO_SIGNOFF_DIR ?= $(BUILD)/signoff/$(ECO)
.PHONY: eco-paths
eco-paths: $(ECO_DB)
	@mkdir -p $(ECO_PATHS_DIR)
	@for mode in $(VIEW_MODES); do for corner in SS FF; do \
	    test -s $(ECO_SIGNOFF_DIR)/parasitics/$$corner.spef || { echo "eco-paths: no $(ECO_SIGNOFF_DIR)/parasitics/$$corner.spef"; exit 1; }; \
	    ECO_ROUTE_DIR=$(ECO_ROUTE_DIR) PATHS_MODE=$$mode PATHS_CORNER=$$corner PATHS_SDC=constraints/pfv_$$mode.sdc \
	    PATHS_SPEF=$(ECO_SIGNOFF_DIR)/parasitics/$$corner.spef PATHS_REPORT=$(ECO_PATHS_DIR)/$${mode}_$$corner.rpt \
	        $(call pnr,$(ECO_PATHS_DIR)/$${mode}_$$corner.log,flow/eco_paths.tcl) \
	        || { tail -5 $(ECO_PATHS_DIR)/$${mode}_$$corner.log; exit 1; }; \
	    echo "$$mode $$corner: $$(grep -m1 -B0 'slack' $(ECO_PATHS_DIR)/$${mode}_$$corner.rpt | awk '{print $$1}') ps setup through the patch"; \
	done; done

.PHONY: eco-frozen-check eco-frozen-update
eco-frozen-check: $(ECO_EDITS)
	@$(call eco_frozen,$(ECO_PATCH_DIR)/frozen.compare)
	@cmp -s $(ECO_FROZEN) $(ECO_PATCH_DIR)/frozen.compare \
	    || { echo "$(ECO_FROZEN) differs from the ECO's patch; run make eco-frozen-update"; exit 1; }
	@echo "$(ECO_FROZEN) matches the ECO's patch"

eco-frozen-update: $(ECO_EDITS)
	@$(call eco_frozen,$(ECO_FROZEN))

# ECO 2, metal-only, on the routed database of ECO 1. Its patch goes on top
# of ECO 1's in a copy of its own, the copy is synthesized, and a script maps
# the change onto the spare cells that ECO 1 placed.
ECO2 = $(TOP)_eco2
ECO2_BUILD = $(BUILD)/eco2
ECO2_SRC = $(ECO2_BUILD)/src
ECO2_PATCH = eco/$(ECO2).patch
ECO2_RTL := $(addprefix $(ECO2_SRC)/,$(RTL))
ECO2_SYNTH_DIR = $(ECO2_BUILD)/synth
ECO2_NETLIST = $(ECO2_SYNTH_DIR)/$(TOP).v

.PHONY: eco2-src eco2-synth
eco2-src: $(ECO2_SRC)/.patched
eco2-synth: $(ECO2_NETLIST)

$(ECO2_SRC)/inputs.md5: force | $(BUILD)/.exists
	$(call stamp,$(ECO_PATCH) $(ECO2_PATCH) $(ECO_COPIED),)

$(ECO2_SRC)/.patched: $(ECO2_SRC)/inputs.md5
	@rm -rf $(ECO2_SRC)/rtl $(ECO2_SRC)/tb $(ECO2_SRC)/sim
	@mkdir -p $(ECO2_SRC)
	@tar -cf - $(ECO_COPIED) | tar -xf - -C $(ECO2_SRC)
	@patch -p1 -s -d $(ECO2_SRC) --no-backup-if-mismatch < $(ECO_PATCH) || { echo "$(ECO_PATCH) does not apply"; exit 1; }
	@patch -p1 -s -d $(ECO2_SRC) --no-backup-if-mismatch < $(ECO2_PATCH) || { echo "$(ECO2_PATCH) does not apply"; exit 1; }
	@touch $@

$(ECO2_SYNTH_DIR)/inputs.md5: force $(ECO2_SRC)/.patched
	$(call stamp,$(ECO2_SRC)/inputs.md5 $(SDC_SOURCES) tools/synth.tcl tools/tools.mk,$(SYNTH_SETTINGS))

$(ECO2_NETLIST): SYNTH_DIR = $(ECO2_SYNTH_DIR)
$(ECO2_NETLIST): RTL = $(ECO2_RTL)
$(ECO2_NETLIST): $(ECO2_SYNTH_DIR)/inputs.md5
	@echo "synthesis of the ECO 2 copy"
	@SYNTH_OUT=$(SYNTH_DIR) SYNTH_HIERARCHY=flat $(SYNTH_ENV) $(SYNTH) > $(SYNTH_DIR)/synth.log 2>&1 \
	    || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }

# Mapping of the change onto the spare cells of ECO 1
ECO2_PREFIX = eco2
ECO2_MAP_DIR = $(ECO2_BUILD)/map
ECO2_EDITS = $(ECO2_MAP_DIR)/edits.tcl
ECO2_ROUTE_DIR = $(ECO2_BUILD)/route
ECO2_DB = $(ECO2_ROUTE_DIR)/$(TOP)_routed.odb
ECO2_DEF = $(ECO2_ROUTE_DIR)/$(TOP)_routed.def
ECO2_GDS_DIR = $(ECO2_BUILD)/gds
ECO2_GDS = $(ECO2_GDS_DIR)/$(TOP).gds
ECO2_SDCS = $(foreach mode,func shift mbist,constraints/pfv_eco2_$(mode).sdc) constraints/pfv_eco2.sdc
KEEPOUT = 221.240 152.120 246.240 177.120

.PHONY: eco2-map eco2-route eco2-gds eco2 eco2-wires
eco2-map: $(ECO2_EDITS)
eco2-route: $(ECO2_DB)
eco2-gds eco2: $(ECO2_GDS)

$(ECO2_MAP_DIR)/inputs.md5: force $(ECO2_NETLIST) $(ECO_DB)
	$(call stamp,$(ECO2_NETLIST) $(ECO_ROUTE_DIR)/inputs.md5 flow/eco_spares.py flow/eco_patch.py,$(SLOW_LIBS) $(MACRO_LIBS) $(ECO2_PREFIX))

$(ECO2_EDITS): $(ECO2_MAP_DIR)/inputs.md5
	@echo "ECO 2 mapping onto the spare cells"
	@$(PYTHON) flow/eco_spares.py --old $(ECO_ROUTE_DIR)/$(TOP)_routed.v --new $(ECO2_NETLIST) --def $(ECO_DEF) \
	    --liberty $(SLOW_LIBS) $(MACRO_LIBS) --spares $(ECO_PREFIX)_spare_ --prefix $(ECO2_PREFIX) \
	    --tcl $@.new --summary $(ECO2_MAP_DIR)/summary.json > $(ECO2_MAP_DIR)/map.log 2>&1; \
	    status=$$?; cat $(ECO2_MAP_DIR)/map.log; [ $$status -eq 0 ] || { rm -f $@.new; exit 1; }
	@mv $@.new $@

# Metal-only stage on the routed ECO 1 database
$(ECO2_ROUTE_DIR)/inputs.md5: force $(ECO2_EDITS)
	$(call stamp,$(ECO2_MAP_DIR)/inputs.md5 $(ECO2_EDITS) $(MODE_SDCS) $(ECO2_SDCS) tools/tools.mk \
	    flow/eco_metal.tcl flow/timing.tcl flow/clock_report.tcl,)

$(ECO2_DB): $(ECO2_ROUTE_DIR)/inputs.md5 $(MENDED_LIBS)
	@echo "ECO 2 stage on $(ECO_DB)"
	@ECO_DIR=$(ECO2_ROUTE_DIR) ECO_START_DB=$(ECO_DB) ECO_EDITS=$(ECO2_EDITS) \
	    SDC_FUNC=constraints/pfv_eco2_func.sdc SDC_SHIFT=constraints/pfv_eco2_shift.sdc SDC_MBIST=constraints/pfv_eco2_mbist.sdc \
	    $(call pnr,$(ECO2_ROUTE_DIR)/eco.log,flow/eco_metal.tcl) || { tail -20 $(ECO2_ROUTE_DIR)/eco.log; exit 1; }
	@PICTURE_DEF=$(ECO2_DEF) PICTURE_PNG=$(ECO2_ROUTE_DIR)/$(TOP)_routed.png \
	    $(call picture,$(ECO2_ROUTE_DIR)/picture.log,flow/picture.tcl)
	@$(PYTHON) scripts/eco_wires.py --start $(ECO_DEF) --def $(ECO2_DEF) --keepout $(KEEPOUT) \
	    --out $(ECO2_ROUTE_DIR)/rerouted.txt
	@cat $(ECO2_ROUTE_DIR)/reports/summary.txt

# Picture of ECO 2: the spares used and the rerouted nets
.PHONY: eco2-picture
eco2-picture: $(ECO2_DB) | $(PLOT_ENV_STAMP)
	@$(PLOT_PYTHON) scripts/eco2_picture.py --def $(ECO2_DEF) --lef $(MACRO_LEFS) --nets $(ECO2_ROUTE_DIR)/rerouted.txt \
	    --used $$($(PYTHON) -c 'import json; print(" ".join(json.load(open("$(ECO2_MAP_DIR)/summary.json"))["spares_used"]))') \
	    --title "$(ECO2): spare cells used and rerouted nets on the routed 1.2 layout" --out $(ECO2_ROUTE_DIR)/$(TOP)_eco2.png

# Nets rewired by ECO 2, with nothing else of the start changed
eco2-wires: $(ECO2_DB)
	@$(PYTHON) scripts/eco_wires.py --start $(ECO_DEF) --def $(ECO2_DEF) --keepout $(KEEPOUT) \
	    --out $(ECO2_ROUTE_DIR)/rerouted.txt

$(ECO2_GDS_DIR)/inputs.md5: force $(ECO2_DB)
	$(call stamp,$(ECO2_ROUTE_DIR)/inputs.md5 flow/stream.py,$(CELL_GDS) $(LAYOUT_TECH))

$(ECO2_GDS): $(ECO2_GDS_DIR)/inputs.md5
	@echo "GDS of ECO 2"
	@$(STREAM_PYTHON) flow/stream.py --def $(ECO2_DEF) --top $(TOP) --tech $(LAYOUT_TECH) \
	    --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) --gds $(CELL_GDS) \
	    --black-box $(MACROS) --out $@.new > $(ECO2_GDS_DIR)/stream.log 2>&1 \
	    || { tail -20 $(ECO2_GDS_DIR)/stream.log; rm -f $@.new; exit 1; }
	@mv $@.new $@
	@tail -1 $(ECO2_GDS_DIR)/stream.log

# The [frozen] table of ECO 2, generated from its spare mapping
ECO2_FROZEN = signoff/$(ECO2).frozen.toml
eco2_frozen = $(PYTHON) scripts/eco_frozen.py --metal --summary $(ECO2_MAP_DIR)/summary.json \
    --start $(ECO_DEF) --name $(ECO2) --out $(1)

.PHONY: eco2-frozen-check eco2-frozen-update
eco2-frozen-check: $(ECO2_EDITS)
	@$(call eco2_frozen,$(ECO2_MAP_DIR)/frozen.compare)
	@cmp -s $(ECO2_FROZEN) $(ECO2_MAP_DIR)/frozen.compare \
	    || { echo "$(ECO2_FROZEN) differs from the spare mapping; run make eco2-frozen-update"; exit 1; }
	@echo "$(ECO2_FROZEN) matches the spare mapping"

eco2-frozen-update: $(ECO2_EDITS)
	@$(call eco2_frozen,$(ECO2_FROZEN))

# Worst setup and hold slack through every rerouted net before (ECO 1) and
# after (ECO 2), and the paths through the fix, in each mode at SS and FF on
# the parasitics of each configuration's sign-off run (a report, not a check)
ECO2_PATHS_DIR = $(ECO2_BUILD)/paths
ECO2_SIGNOFF_DIR ?= $(BUILD)/signoff/$(ECO2)
.PHONY: eco2-paths
eco2-paths: $(ECO2_DB)
	@mkdir -p $(ECO2_PATHS_DIR)
	@fix="$$($(PYTHON) -c 'import json; print(" ".join(json.load(open("$(ECO2_MAP_DIR)/summary.json"))["spares_used"]))')"; \
	for mode in $(VIEW_MODES); do for corner in SS FF; do \
	    for side in before after; do \
	        if [ $$side = before ]; then db=$(ECO_DB); spef=$(ECO_SIGNOFF_DIR)/parasitics/$$corner.spef; sdc=constraints/pfv_$$mode.sdc; cells=; \
	        else db=$(ECO2_DB); spef=$(ECO2_SIGNOFF_DIR)/parasitics/$$corner.spef; sdc=constraints/pfv_eco2_$$mode.sdc; cells="$$fix"; fi; \
	        test -s $$spef || { echo "eco2-paths: no $$spef"; exit 1; }; \
	        PATHS_DB=$$db PATHS_SPEF=$$spef PATHS_SDC=$$sdc PATHS_MODE=$$mode PATHS_CORNER=$$corner FIX_CELLS="$$cells" \
	        PATHS_NETS=$(ECO2_ROUTE_DIR)/rerouted.txt PATHS_PORTS="fs_ready vd_valid" PATHS_REPORT=$(ECO2_PATHS_DIR)/$${side}_$${mode}_$$corner.txt \
	        PATHS_FIX_REPORT=$(ECO2_PATHS_DIR)/fix_$${mode}_$$corner.rpt \
	            $(call pnr,$(ECO2_PATHS_DIR)/$${side}_$${mode}_$$corner.log,flow/eco2_paths.tcl) \
	            || { tail -5 $(ECO2_PATHS_DIR)/$${side}_$${mode}_$$corner.log; exit 1; }; \
	    done; \
	    echo "$$mode $$corner: slack through each rerouted net, before and after (ps)"; \
	    awk 'NR == FNR { as[FNR] = $$(NF - 1); ah[FNR] = $$NF; next } \
	        FNR == 2 { printf "%-28s %12s %12s %12s %12s\n", "net", "setup before", "hold before", "setup after", "hold after"; next } \
	        FNR > 2 { name = $$1; for (i = 2; i <= NF - 2; i++) name = name " " $$i; \
	            printf "%-28s %12s %12s %12s %12s\n", name, $$(NF - 1), $$NF, as[FNR], ah[FNR] }' \
	        $(ECO2_PATHS_DIR)/after_$${mode}_$$corner.txt $(ECO2_PATHS_DIR)/before_$${mode}_$$corner.txt; \
	done; done

# ECO 3 on the routed database of ECO 2: the short-reset port gate, the
# ring's reset flag, the memory test's stop with enable low and the TAP's
# falling-edge updates. Its patch goes on top of ECO 1's and ECO 2's in a copy
# of its own, the copy is synthesized, and the difference from the routed
# ECO 2 netlist becomes edits for the ECO stage, as in ECO 1. No spares are
# placed, and the spare cells of ECO 1 stay as they are.
ECO3 = $(TOP)_eco3
ECO3_PREFIX = eco3
ECO3_BUILD = $(BUILD)/eco3
ECO3_SRC = $(ECO3_BUILD)/src
ECO3_PATCH = eco/$(ECO3).patch
ECO3_RTL := $(addprefix $(ECO3_SRC)/,$(RTL))
ECO3_SYNTH_DIR = $(ECO3_BUILD)/synth
ECO3_NETLIST = $(ECO3_SYNTH_DIR)/$(TOP).v
ECO3_PATCH_DIR = $(ECO3_BUILD)/patch
ECO3_EDITS = $(ECO3_PATCH_DIR)/edits.tcl
ECO3_ROUTE_DIR = $(ECO3_BUILD)/route
ECO3_DB = $(ECO3_ROUTE_DIR)/$(TOP)_routed.odb
ECO3_DEF = $(ECO3_ROUTE_DIR)/$(TOP)_routed.def
ECO3_GDS_DIR = $(ECO3_BUILD)/gds
ECO3_GDS = $(ECO3_GDS_DIR)/$(TOP).gds
ECO3_SDC_SOURCES = constraints/pfv_eco3_func.sdc constraints/pfv_eco3_common.sdc constraints/pfv_eco3.sdc constraints/pfv_eco2.sdc $(SDC_SOURCES)
ECO3_SDCS = $(foreach mode,func shift mbist,constraints/pfv_eco3_$(mode).sdc) constraints/pfv_eco3_common.sdc constraints/pfv_eco3.sdc $(ECO2_SDCS)

.PHONY: eco3-src eco3-synth eco3-route eco3-gds eco3
eco3-src: $(ECO3_SRC)/.patched
eco3-synth: $(ECO3_NETLIST)
eco3-route: $(ECO3_DB)
eco3-gds eco3: $(ECO3_GDS)

$(ECO3_SRC)/inputs.md5: force | $(BUILD)/.exists
	$(call stamp,$(ECO_PATCH) $(ECO2_PATCH) $(ECO3_PATCH) $(ECO_COPIED),)

$(ECO3_SRC)/.patched: $(ECO3_SRC)/inputs.md5
	@rm -rf $(ECO3_SRC)/rtl $(ECO3_SRC)/tb $(ECO3_SRC)/sim
	@mkdir -p $(ECO3_SRC)
	@tar -cf - $(ECO_COPIED) | tar -xf - -C $(ECO3_SRC)
	@for patch in $(ECO_PATCH) $(ECO2_PATCH) $(ECO3_PATCH); do \
	    patch -p1 -s -d $(ECO3_SRC) --no-backup-if-mismatch < $$patch || { echo "$$patch does not apply"; exit 1; }; \
	done
	@touch $@

# Synthesis of the copy, on the ECO's own functional constraints
$(ECO3_SYNTH_DIR)/inputs.md5: force $(ECO3_SRC)/.patched
	$(call stamp,$(ECO3_SRC)/inputs.md5 $(ECO3_SDC_SOURCES) tools/synth.tcl tools/tools.mk,$(SYNTH_SETTINGS))

$(ECO3_NETLIST): SYNTH_DIR = $(ECO3_SYNTH_DIR)
$(ECO3_NETLIST): RTL = $(ECO3_RTL)
$(ECO3_NETLIST): SDC_FUNC = constraints/pfv_eco3_func.sdc
$(ECO3_NETLIST): $(ECO3_SYNTH_DIR)/inputs.md5
	@echo "synthesis of the ECO 3 copy"
	@SYNTH_OUT=$(SYNTH_DIR) SYNTH_HIERARCHY=flat $(SYNTH_ENV) $(SYNTH) > $(SYNTH_DIR)/synth.log 2>&1 \
	    || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }

# Edits: what differs between the routed ECO 2 netlist and the copy's
$(ECO3_PATCH_DIR)/inputs.md5: force $(ECO3_NETLIST) $(ECO2_DB)
	$(call stamp,$(ECO3_NETLIST) $(ECO2_ROUTE_DIR)/inputs.md5 flow/eco_patch.py flow/eco_clocks.py flow/eco_unused.py flow/eco_scan_out.tcl,$(SLOW_LIBS) $(MACRO_LIBS) $(ECO3_PREFIX))

# The start netlist without the unused spares of ECO 1, whose flops would
# read as registers that the change removes
ECO3_START_NETLIST = $(ECO3_PATCH_DIR)/start.v

$(ECO3_EDITS): $(ECO3_PATCH_DIR)/inputs.md5
	@echo "ECO 3 edits"
	@$(PYTHON) flow/eco_unused.py --netlist $(ECO2_ROUTE_DIR)/$(TOP)_routed.v --pattern '$(ECO_PREFIX)_spare_*' \
	    --out $(ECO3_START_NETLIST)
	@$(PYTHON) flow/eco_patch.py --old $(ECO3_START_NETLIST) --new $(ECO3_NETLIST) \
	    --liberty $(SLOW_LIBS) $(MACRO_LIBS) --prefix $(ECO3_PREFIX) \
	    --tcl $@.new --summary $(ECO3_PATCH_DIR)/summary.json > $(ECO3_PATCH_DIR)/patch.log 2>&1; \
	    status=$$?; cat $(ECO3_PATCH_DIR)/patch.log; [ $$status -eq 0 ] || { rm -f $@.new; exit 1; }
	@$(PYTHON) flow/eco_clocks.py --old $(ECO3_START_NETLIST) --new $(ECO3_NETLIST) \
	    --liberty $(SLOW_LIBS) $(MACRO_LIBS) --tcl $@.new --summary $(ECO3_PATCH_DIR)/clocks.json \
	    > $(ECO3_PATCH_DIR)/clocks.log 2>&1; \
	    status=$$?; cat $(ECO3_PATCH_DIR)/clocks.log; [ $$status -eq 0 ] || { rm -f $@.new; exit 1; }
	@echo "source flow/eco_scan_out.tcl" >> $@.new
	@mv $@.new $@

# ECO stage on the routed ECO 2 database
$(ECO3_ROUTE_DIR)/inputs.md5: force $(ECO3_EDITS)
	$(call stamp,$(ECO3_PATCH_DIR)/inputs.md5 $(ECO3_EDITS) $(MODE_SDCS) $(ECO3_SDCS) tools/tools.mk \
	    flow/eco.tcl flow/timing.tcl flow/supply.tcl flow/clock_report.tcl,)

$(ECO3_DB): $(ECO3_ROUTE_DIR)/inputs.md5 $(MENDED_LIBS) | $(PLOT_ENV_STAMP)
	@echo "ECO 3 stage on $(ECO2_DB)"
	@ECO_DIR=$(ECO3_ROUTE_DIR) ECO_START_DB=$(ECO2_DB) ECO_PATCH=$(ECO3_EDITS) ECO_PREFIX=$(ECO3_PREFIX) \
	    ECO_SPARE_COLUMNS=0 ECO_SPARE_ROWS=0 ECO_SPARE_MASTERS= ECO_READ_MODES_AGAIN=1 \
	    SDC_FUNC=constraints/pfv_eco3_func.sdc SDC_SHIFT=constraints/pfv_eco3_shift.sdc SDC_MBIST=constraints/pfv_eco3_mbist.sdc \
	    $(call pnr,$(ECO3_ROUTE_DIR)/eco.log,flow/eco.tcl) || { tail -20 $(ECO3_ROUTE_DIR)/eco.log; exit 1; }
	@PICTURE_DEF=$(ECO3_DEF) PICTURE_PNG=$(ECO3_ROUTE_DIR)/$(TOP)_routed.png \
	    $(call picture,$(ECO3_ROUTE_DIR)/picture.log,flow/picture.tcl)
	@$(PLOT_PYTHON) scripts/eco_picture.py --def $(ECO3_DEF) --lef $(MACRO_LEFS) --cells $(ECO3_ROUTE_DIR)/eco_cells.txt \
	    --title "$(ECO3): cells of the ECO on the routed 1.3 layout" --out $(ECO3_ROUTE_DIR)/$(TOP)_eco3.png
	@cat $(ECO3_ROUTE_DIR)/reports/summary.txt

$(ECO3_GDS_DIR)/inputs.md5: force $(ECO3_DB)
	$(call stamp,$(ECO3_ROUTE_DIR)/inputs.md5 flow/stream.py,$(CELL_GDS) $(LAYOUT_TECH))

$(ECO3_GDS): $(ECO3_GDS_DIR)/inputs.md5
	@echo "GDS of ECO 3"
	@$(STREAM_PYTHON) flow/stream.py --def $(ECO3_DEF) --top $(TOP) --tech $(LAYOUT_TECH) \
	    --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) --gds $(CELL_GDS) \
	    --black-box $(MACROS) --out $@.new > $(ECO3_GDS_DIR)/stream.log 2>&1 \
	    || { tail -20 $(ECO3_GDS_DIR)/stream.log; rm -f $@.new; exit 1; }
	@mv $@.new $@
	@tail -1 $(ECO3_GDS_DIR)/stream.log

# The configuration's [frozen] table names the cells that the patch removes,
# the registers it adds and those whose clock edge it changes.
# signoff/pfv_eco3.frozen.toml is that list, committed.
ECO3_FROZEN = signoff/$(ECO3).frozen.toml
eco3_frozen = $(PYTHON) scripts/eco_frozen.py --summary $(ECO3_PATCH_DIR)/summary.json \
    --clocks $(ECO3_PATCH_DIR)/clocks.json --start $(ECO2_DEF) --name $(ECO3) --release 1.3 --out $(1)

.PHONY: eco3-frozen-check eco3-frozen-update
eco3-frozen-check: $(ECO3_EDITS)
	@$(call eco3_frozen,$(ECO3_PATCH_DIR)/frozen.compare)
	@cmp -s $(ECO3_FROZEN) $(ECO3_PATCH_DIR)/frozen.compare \
	    || { echo "$(ECO3_FROZEN) differs from the ECO's patch; run make eco3-frozen-update"; exit 1; }
	@echo "$(ECO3_FROZEN) matches the ECO's patch"

eco3-frozen-update: $(ECO3_EDITS)
	@$(call eco3_frozen,$(ECO3_FROZEN))

# ECO 3's wiring against release 1.3's: nothing changed on V7 to M9, no
# changed wire reaches into the keep-out, and no cell lies in it. The cells
# themselves are the frozen check's.
.PHONY: eco3-wires
eco3-wires: $(ECO3_DB)
	@$(PYTHON) scripts/eco_wires.py --start $(ECO2_DEF) --def $(ECO3_DEF) --held V7 M8 V8 M9 \
	    --keepout $(KEEPOUT) --cells-may-change --out $(ECO3_ROUTE_DIR)/rerouted.txt

# Hand-off views: abstract, netlists, SPEF at each corner, and each mode's
# self-contained SDC and Liberty model at each corner, the power intent and
# the GDS. The abstract leaves the keep-out open below M8, where the chip
# places its monitor.
VIEW_CORNERS = SS FF
VIEW_MODES = func shift mbist
VIEW_SETS = $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(mode)_$(corner)))
VIEWS_WORK = $(BUILD)/handoff_work
VIEWS_LOG_DIR = $(VIEWS_WORK)/logs
VIEWS_ABSTRACT = $(VIEWS_DIR)/$(TOP).lef
VIEWS_UPF = $(VIEWS_DIR)/$(notdir $(UPF))
VIEWS_SPEF = $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(TOP)_$(corner).spef)
VIEWS_SDC = $(foreach set,$(VIEW_SETS),$(VIEWS_DIR)/sdc/$(TOP)_$(set).sdc)
VIEWS_LIB = $(foreach set,$(VIEW_SETS),$(VIEWS_DIR)/$(TOP)_$(set).lib)
# The hand-off comes from the database of ECO 3, with its constraints
HANDOFF_ROUTE_DIR = $(ECO3_ROUTE_DIR)
HANDOFF_DB = $(ECO3_DB)
HANDOFF_GDS = $(ECO3_GDS)
HANDOFF_CONFIG = signoff/$(ECO3).toml
HANDOFF_SOURCE = ECO 3 ($(ECO3)), on the routed database of release 1.3
HANDOFF_SDC_func = constraints/pfv_eco3_func.sdc
HANDOFF_SDC_shift = constraints/pfv_eco3_shift.sdc
HANDOFF_SDC_mbist = constraints/pfv_eco3_mbist.sdc
VIEWS = $(VIEWS_ABSTRACT) $(VIEWS_DIR)/$(TOP).v $(VIEWS_DIR)/$(TOP)_logic.v $(VIEWS_DIR)/$(TOP).gds \
    $(VIEWS_UPF) $(VIEWS_DIR)/$(notdir $(UPF_SRAMS)) $(VIEWS_SPEF) $(VIEWS_SDC) $(VIEWS_LIB)

views: $(VIEWS_ABSTRACT) $(VIEWS_UPF) $(VIEWS_SPEF) $(VIEWS_SDC) $(VIEWS_LIB)

$(VIEWS_WORK)/views.md5: force $(HANDOFF_DB)
	$(call stamp,$(HANDOFF_ROUTE_DIR)/inputs.md5 $(MODE_SDCS) $(ECO3_SDCS) flow/views.tcl flow/sdc_flatten.tcl flow/lef_keepout.py,$(VIEW_SETS))

# The hand-off power intent loads its SRAM list from its own folder, whatever
# the folder that a tool runs in, so neither file may hold a path into the
# build folder or an absolute one
$(VIEWS_UPF): $(UPF_SRAMS) | $(BUILD)/.exists
	@mkdir -p $(VIEWS_DIR)
	@cp $(UPF_SRAMS) $(VIEWS_DIR)/
	@sed 's|^load_upf .*|load_upf [file join [file dirname [info script]] $(notdir $(UPF_SRAMS))]|' $(UPF) > $@.new
	@! grep -nE '$(BUILD)/|(^|[[:space:]"{])/' $@.new $(VIEWS_DIR)/$(notdir $(UPF_SRAMS)) \
	    || { echo "the hand-off power intent names a path outside its folder"; rm -f $@.new; exit 1; }
	@mv $@.new $@

# Abstract, netlists and GDS
$(VIEWS_ABSTRACT): $(VIEWS_WORK)/views.md5 $(HANDOFF_GDS)
	@echo "hand-off abstract and netlists"
	@mkdir -p $(VIEWS_DIR) $(VIEWS_LOG_DIR)
	@cp $(HANDOFF_GDS) $(VIEWS_DIR)/$(TOP).gds
	@ROUTE_DIR=$(HANDOFF_ROUTE_DIR) VIEW_STEP=abstract $(call pnr,$(VIEWS_LOG_DIR)/abstract.log,flow/views.tcl) \
	    || { tail -20 $(VIEWS_LOG_DIR)/abstract.log; exit 1; }
	@$(PYTHON) flow/lef_keepout.py --lef $(VIEWS_DIR)/$(TOP).lef --plan $(FLOOR_DIR)/plan.json \
	    --out $(VIEWS_DIR)/$(TOP).lef.open && mv $(VIEWS_DIR)/$(TOP).lef.open $(VIEWS_DIR)/$(TOP).lef

# Parasitics of each corner
$(VIEWS_DIR)/$(TOP)_%.spef: $(VIEWS_WORK)/views.md5
	@echo "hand-off SPEF at $*"
	@mkdir -p $(VIEWS_DIR) $(VIEWS_LOG_DIR)
	@ROUTE_DIR=$(HANDOFF_ROUTE_DIR) VIEW_STEP=spef VIEW_CORNER=$* $(call pnr,$(VIEWS_LOG_DIR)/spef_$*.log,flow/views.tcl) \
	    || { tail -20 $(VIEWS_LOG_DIR)/spef_$*.log; exit 1; }
	@test -s $@

# Each mode's SDC at each corner, with the mean clock arrivals as numbers, and
# its copy without the driving cell; then the Liberty model from that copy.
# Each corner's model comes from a session of its own.
define view_rules
$(VIEWS_DIR)/sdc/$(TOP)_$(1)_$(2).sdc: $(VIEWS_DIR)/$(TOP)_$(2).spef $(HANDOFF_SDC_$(1))
	@echo "hand-off SDC of $(1) at $(2)"
	@mkdir -p $(VIEWS_DIR)/sdc $(VIEWS_DIR)/model_sdc
	@ROUTE_DIR=$(HANDOFF_ROUTE_DIR) VIEW_STEP=sdc VIEW_MODE=$(1) VIEW_CORNER=$(2) VIEW_SDC=$(HANDOFF_SDC_$(1)) \
	    $$(call pnr,$(VIEWS_LOG_DIR)/sdc_$(1)_$(2).log,flow/views.tcl) \
	    || { tail -20 $(VIEWS_LOG_DIR)/sdc_$(1)_$(2).log; exit 1; }
	@test -s $(VIEWS_DIR)/model_sdc/$(TOP)_$(1)_$(2).sdc && test -s $$@

$(VIEWS_DIR)/$(TOP)_$(1)_$(2).lib: $(VIEWS_DIR)/sdc/$(TOP)_$(1)_$(2).sdc
	@echo "hand-off Liberty model of $(1) at $(2)"
	@ROUTE_DIR=$(HANDOFF_ROUTE_DIR) VIEW_STEP=model VIEW_MODE=$(1) VIEW_CORNER=$(2) \
	    $$(call pnr,$(VIEWS_LOG_DIR)/model_$(1)_$(2).log,flow/views.tcl) \
	    || { tail -20 $(VIEWS_LOG_DIR)/model_$(1)_$(2).log; exit 1; }
	@test -s $$@
endef
$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(eval $(call view_rules,$(mode),$(corner)))))

# Hand-off timing: each mode at each corner in a session of its own, on the
# routed database with the hand-off SPEF of that corner
TIMING_DIR = $(VIEWS_DIR)/timing
TIMING_SUMMARY = $(TIMING_DIR)/summary.txt

$(VIEWS_WORK)/timing.md5: force $(VIEWS_SDC) $(VIEWS_SPEF)
	$(call stamp,$(VIEWS_WORK)/views.md5 $(VIEWS_SDC) flow/handoff_timing.tcl,$(VIEW_MODES) $(VIEW_CORNERS))

$(TIMING_SUMMARY): $(VIEWS_WORK)/timing.md5
	@echo "hand-off timing"
	@mkdir -p $(VIEWS_LOG_DIR) $(TIMING_DIR)
	@rm -f $(TIMING_DIR)/*.row
	@for mode in $(VIEW_MODES); do for corner in $(VIEW_CORNERS); do \
	    ROUTE_DIR=$(HANDOFF_ROUTE_DIR) REPORT_MODE=$$mode REPORT_CORNER=$$corner REPORT_SDC=$(VIEWS_DIR)/sdc/$(TOP)_$${mode}_$$corner.sdc \
	    REPORT_SPEF=$(VIEWS_DIR)/$(TOP)_$$corner.spef REPORT_FILE=$(TIMING_DIR)/$${mode}_$$corner.rpt \
	        $(call pnr,$(VIEWS_LOG_DIR)/timing_$${mode}_$$corner.log,flow/handoff_timing.tcl) \
	        || { tail -20 $(VIEWS_LOG_DIR)/timing_$${mode}_$$corner.log; exit 1; }; \
	    test -s $(TIMING_DIR)/$${mode}_$$corner.rpt.row || { echo "no summary from $$mode at $$corner"; exit 1; }; \
	done; done
	@{ echo "Hand-off timing of $(TOP) on the routed layout, with the hand-off SPEF and 5% OCV, at"; \
	    echo "SS (0.63 V, 100 C) and FF (0.77 V, 0 C). This is not a sign-off result. Slack and TNS"; \
	    echo "are in ps, and failing counts the endpoints with negative slack."; echo; \
	    printf '%-6s %-6s %-6s %12s %12s %10s\n' mode corner check worst TNS failing; \
	    cat $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(TIMING_DIR)/$(mode)_$(corner).rpt.row)) \
	        | awk '{ printf "%-6s %-6s %-6s %12s %12s %10s\n", $$1, $$2, $$3, $$4, $$5, $$6 }'; } > $@.new
	@rm -f $(TIMING_DIR)/*.row
	@mv $@.new $@
	@cat $@

# IR maps for the hand-off. The voltage files are those of the sign-off run
# in HANDOFF_SIGNOFF_IR when that run judged the files as they are now; otherwise the
# sign-off command runs its power and drop checks alone, in HANDOFF_IR_DIR.
HANDOFF_IR_DIR = $(BUILD)/handoff_ir
HANDOFF_SIGNOFF_IR ?= $(BUILD)/signoff/$(ECO3)/ir
HANDOFF_IR_SOURCE = $(HANDOFF_IR_DIR).source
HANDOFF_IR_INPUTS = $(HANDOFF_ROUTE_DIR)/inputs.md5 $(MODE_SDCS) $(HANDOFF_CONFIG) $(wildcard signoff/$(TOP).*.toml) \
    $(wildcard signoff/$(ECO).*.toml) $(ECO_SRC)/inputs.md5 eco/design.json \
    $(wildcard signoff/$(ECO2).*.toml) $(ECO2_SRC)/inputs.md5 eco/design_eco2.json $(ECO2_SDCS) \
    $(wildcard signoff/$(ECO3).*.toml) $(ECO3_SRC)/inputs.md5 eco/design_eco3.json $(ECO3_SDCS) \
    $(wildcard signoff/pending) design.json tb/pfv_tb.sv $(MACRO_MODELS) $(sort $(wildcard tests/cases/*))
HANDOFF_IR_MAPS = $(VIEWS_DIR)/ir/summary.txt

$(HANDOFF_IR_DIR).md5: force $(HANDOFF_DB)
	$(call stamp,$(HANDOFF_IR_INPUTS),$(HANDOFF_SIGNOFF_IR))

$(HANDOFF_IR_SOURCE): $(HANDOFF_IR_DIR).md5 | $(PLOT_ENV_STAMP)
	@if $(PLOT_PYTHON) scripts/ir_maps.py --current $(HANDOFF_SIGNOFF_IR); then \
	    echo $(HANDOFF_SIGNOFF_IR) > $@; \
	else \
	    echo "signoff run --only power,ir on the ECO's routed layout, in $(HANDOFF_IR_DIR)"; \
	    signoff run $(HANDOFF_CONFIG) --only power,ir --out $(HANDOFF_IR_DIR) -j $(THREADS) \
	        > $(HANDOFF_IR_DIR).log 2>&1 || { tail -20 $(HANDOFF_IR_DIR).log; exit 1; }; \
	    grep -E '^(PASS|FAIL|OPEN) +(power|ir) ' $(HANDOFF_IR_DIR).log; \
	    $(PLOT_PYTHON) scripts/ir_maps.py --current $(HANDOFF_IR_DIR)/ir && echo $(HANDOFF_IR_DIR)/ir > $@; \
	fi

$(VIEWS_WORK)/ir.md5: force $(HANDOFF_IR_SOURCE)
	$(call stamp,$(HANDOFF_IR_DIR).md5 $(HANDOFF_IR_SOURCE) scripts/ir_maps.py \
	    $(FLOOR_DIR)/plan.json $(FLOOR_DIR)/power_sources.toml,)

# A drop over the limit is drawn and tabulated like any other, and stands in
# the summary; only a run that cannot read its inputs stops the hand-off.
$(HANDOFF_IR_MAPS): $(VIEWS_WORK)/ir.md5 | $(PLOT_ENV_STAMP)
	@echo "hand-off IR maps from $$(cat $(HANDOFF_IR_SOURCE))"
	@$(PLOT_PYTHON) scripts/ir_maps.py --ir $$(cat $(HANDOFF_IR_SOURCE)) --label "the sign-off command's ir check" \
	    --plan $(FLOOR_DIR)/plan.json \
	    --sources $(FLOOR_DIR)/power_sources.toml --worst 20 --out $(VIEWS_DIR)/ir; \
	    status=$$?; [ $$status -le 1 ] && test -s $@ && test -s $(VIEWS_DIR)/ir/worst.txt

# Spare cells of the ECO, by group, with their reach
$(VIEWS_DIR)/spares.txt: $(ECO3_DB) scripts/spare_report.py
	@mkdir -p $(VIEWS_DIR)
	@$(PYTHON) scripts/spare_report.py --cells $(ECO_ROUTE_DIR)/eco_cells.txt --def $(ECO3_DEF) \
	    --lef $(MACRO_LEFS) --plan $(FLOOR_DIR)/plan.json --out $@.new
	@mv $@.new $@

# The ECO keeps the pins: the hand-off abstract's pins must equal those of an
# abstract written from the routed 1.1 database
BASE_ABSTRACT_DIR = $(VIEWS_WORK)/base
$(VIEWS_WORK)/pins.txt: $(VIEWS_ABSTRACT) $(ROUTE_DB) scripts/lef_pins.py
	@mkdir -p $(BASE_ABSTRACT_DIR) $(VIEWS_LOG_DIR)
	@VIEWS_DIR=$(BASE_ABSTRACT_DIR) VIEW_STEP=abstract $(call pnr,$(VIEWS_LOG_DIR)/base_abstract.log,flow/views.tcl) \
	    || { tail -20 $(VIEWS_LOG_DIR)/base_abstract.log; exit 1; }
	@$(PYTHON) scripts/lef_pins.py $(BASE_ABSTRACT_DIR)/$(TOP).lef $(VIEWS_ABSTRACT) > $@.new; \
	    status=$$?; cat $@.new; [ $$status -eq 0 ] || { rm -f $@.new; exit 1; }
	@mv $@.new $@

# The whole hand-off set, with its manifest
HANDOFF_MANIFEST = $(VIEWS_DIR)/MANIFEST.txt

# Timing of the hand-off from its own folder and the kit, for the chip team.
# The kit's Liberty files are named without their folder.
HANDOFF_SESSION = $(TIMING_DIR)/session.tcl

$(HANDOFF_SESSION): flow/handoff_session.tcl $(VIEWS_WORK)/views.md5
	@mkdir -p $(TIMING_DIR)
	@{ echo "# Generated by make handoff from flow/handoff_session.tcl. Run it in OpenSTA with KIT, MODE, CORNER and SCRATCH set."; \
	    echo "set top $(TOP)"; \
	    echo "set kit_libs [dict create SS {$(notdir $(SLOW_LIBS) $(MACRO_LIBS))} FF {$(notdir $(FAST_LIBS) $(MACRO_LIBS))}]"; \
	    echo; cat flow/handoff_session.tcl; } > $@.new
	@mv $@.new $@

.PHONY: handoff handoff-build handoff-check
handoff: prerequisites-handoff
	@$(MAKE) --no-print-directory handoff-build

handoff-build: $(VIEWS_ABSTRACT) $(VIEWS_UPF) $(VIEWS_LIB) $(TIMING_SUMMARY) $(HANDOFF_SESSION) $(HANDOFF_IR_MAPS) \
    $(VIEWS_DIR)/spares.txt $(VIEWS_WORK)/pins.txt handoff-top
	@$(PYTHON) scripts/manifest.py --folder $(VIEWS_DIR) --top $(TOP) --modes $(VIEW_MODES) \
	    --corners $(VIEW_CORNERS) --source "$(HANDOFF_SOURCE)" --out $(HANDOFF_MANIFEST)
	@$(MAKE) --no-print-directory handoff-check

# The hand-off must stand on its own. A copy of the folder in another place
# may name no absolute path and no path into the build folder, and a fresh
# timing session there, from the copy and the kit alone, must read the same
# worst slack as the hand-off's own timing in every mode and corner.
HANDOFF_CHECK_DIR ?= $(VIEWS_DIR)
HANDOFF_CHECK = $(VIEWS_WORK)/check.txt

handoff-check:
	@test -f $(HANDOFF_CHECK_DIR)/timing/summary.txt || { echo "handoff-check: no $(HANDOFF_CHECK_DIR)/timing/summary.txt"; exit 1; }
	@mkdir -p $(VIEWS_WORK)
	@copy=$$(mktemp -d $${TMPDIR:-/tmp}/$(TOP)_handoff.XXXXXX) || exit 1; \
	cp -r $(HANDOFF_CHECK_DIR) $$copy/handoff || { rm -rf $$copy; exit 1; }; \
	status=0; \
	echo "hand-off read back from a copy in another folder"; \
	$(PYTHON) scripts/handoff_check.py paths $$copy/handoff > $(HANDOFF_CHECK).new || status=1; \
	for mode in $(VIEW_MODES); do for corner in $(VIEW_CORNERS); do \
	    ( cd $$copy && KIT=$(PLATFORM_DIR) MODE=$$mode CORNER=$$corner SCRATCH=$$copy/scratch \
	        $(call pnr,$$copy/session_$${mode}_$$corner.log,$$copy/handoff/timing/session.tcl) ) \
	        || { echo "session $$mode $$corner stopped:"; tail -5 $$copy/session_$${mode}_$$corner.log; status=1; }; \
	done; done >> $(HANDOFF_CHECK).new; \
	$(PYTHON) scripts/handoff_check.py compare --summary $$copy/handoff/timing/summary.txt \
	    $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$$copy/session_$(mode)_$(corner).log)) \
	    >> $(HANDOFF_CHECK).new || status=1; \
	rm -rf $$copy; mv $(HANDOFF_CHECK).new $(HANDOFF_CHECK); cat $(HANDOFF_CHECK); \
	[ $$status -eq 0 ] && echo "handoff-check: PASS" || echo "handoff-check: FAIL, see $(HANDOFF_CHECK)"; exit $$status

# Test top: one copy of the block between registers of the top, timed in
# every mode at both corners with the Liberty model and flat, and the
# abstract placed twice side by side. The work stays in TOP_TEST_DIR; the
# summaries join the hand-off under top/.
TOP_TEST = $(TOP)_top
TOP_INSTANCE = u_$(TOP)
TOP_TEST_DIR = $(BUILD)/handoff_top
TOP_RESULTS = $(VIEWS_DIR)/top
TOP_MODES = $(VIEW_MODES)
TOP_CORNERS = $(VIEW_CORNERS)
TOP_RUNS = $(foreach mode,$(TOP_MODES),$(foreach corner,$(TOP_CORNERS),$(mode)_$(corner)))
TOP_NETLIST = $(TOP_TEST_DIR)/$(TOP_TEST).v
TOP_PORTS = $(TOP_TEST_DIR)/ports.txt
TOP_SUMMARY = $(TOP_RESULTS)/summary.txt
TOP_ABSTRACT_REPORT = $(TOP_RESULTS)/abstract.txt
TOP_SCRIPTS = tests/top/sdc_lines.py tests/top/make_top.py tests/top/top_sdc.py
top_cell_libs = $(if $(filter FF,$(1)),$(TIMING_FAST_LIBS),$(TIMING_SLOW_LIBS)) $(MACRO_LIBS)

.PHONY: handoff-top handoff-top-probes
handoff-top: $(TOP_SUMMARY) $(TOP_ABSTRACT_REPORT)

# One mode and corner: the top's two SDCs from the hand-off SDC, the flat run,
# which also measures the clock arrivals, then the model run
define top_run
$(TOP_TEST_DIR)/%_$(1)_$(2).sdc: $(VIEWS_DIR)/sdc/$(TOP)_$(1)_$(2).sdc $(TOP_PORTS) $(TOP_SCRIPTS)
	@$(PYTHON) tests/top/top_sdc.py --sdc $$< --ports $(TOP_PORTS) --method $$* \
	    --instance $(TOP_INSTANCE) --out $$@

$(TOP_TEST_DIR)/flat_$(1)_$(2).paths: $(TOP_TEST_DIR)/flat_$(1)_$(2).sdc $(TOP_NETLIST) \
    $(VIEWS_DIR)/$(TOP)_logic.v $(VIEWS_DIR)/$(TOP)_$(2).spef tests/top/top_timing.tcl
	@echo "test top, flat, $(1) at $(2)"
	@TOP_METHOD=flat TOP_MODE=$(1) TOP_CORNER=$(2) TOP_OUT=$(TOP_TEST_DIR) TOP_DESIGN=$(TOP_TEST) \
	    TOP_INSTANCE=$(TOP_INSTANCE) TOP_LIBS="$(call top_cell_libs,$(2))" TOP_NETLIST=$(TOP_NETLIST) \
	    TOP_BLOCK_NETLIST=$(VIEWS_DIR)/$(TOP)_logic.v TOP_SPEF=$(VIEWS_DIR)/$(TOP)_$(2).spef \
	    TOP_SDC=$$< TOP_BLOCK_SDC=$(VIEWS_DIR)/sdc/$(TOP)_$(1)_$(2).sdc TOP_PORTS=$(TOP_PORTS) \
	    $$(call pnr,$(TOP_TEST_DIR)/flat_$(1)_$(2).log,tests/top/top_timing.tcl) \
	    || { rm -f $$@; tail -20 $(TOP_TEST_DIR)/flat_$(1)_$(2).log; exit 1; }

$(TOP_TEST_DIR)/model_$(1)_$(2).paths: $(TOP_TEST_DIR)/model_$(1)_$(2).sdc $(TOP_NETLIST) \
    $(VIEWS_DIR)/$(TOP)_$(1)_$(2).lib $(TOP_TEST_DIR)/flat_$(1)_$(2).paths tests/top/top_timing.tcl
	@echo "test top, model, $(1) at $(2)"
	@TOP_METHOD=model TOP_MODE=$(1) TOP_CORNER=$(2) TOP_OUT=$(TOP_TEST_DIR) TOP_DESIGN=$(TOP_TEST) \
	    TOP_INSTANCE=$(TOP_INSTANCE) TOP_LIBS="$(call top_cell_libs,$(2))" TOP_NETLIST=$(TOP_NETLIST) \
	    TOP_MODEL_LIB=$(VIEWS_DIR)/$(TOP)_$(1)_$(2).lib TOP_SDC=$$< TOP_PORTS=$(TOP_PORTS) \
	    TOP_BLOCK_SDC=$(VIEWS_DIR)/sdc/$(TOP)_$(1)_$(2).sdc \
	    $$(call pnr,$(TOP_TEST_DIR)/model_$(1)_$(2).log,tests/top/top_timing.tcl) \
	    || { rm -f $$@; tail -20 $(TOP_TEST_DIR)/model_$(1)_$(2).log; exit 1; }
endef
$(foreach mode,$(TOP_MODES),$(foreach corner,$(TOP_CORNERS),$(eval $(call top_run,$(mode),$(corner)))))

# Every mode must put each port on the same clock, since one netlist serves all
$(TOP_NETLIST) $(TOP_PORTS) &: $(VIEWS_SDC) $(VIEWS_DIR)/$(TOP)_logic.v $(TOP_SCRIPTS)
	@mkdir -p $(TOP_TEST_DIR)
	@$(PYTHON) tests/top/make_top.py --netlist $(VIEWS_DIR)/$(TOP)_logic.v --block $(TOP) \
	    --top $(TOP_TEST) --instance $(TOP_INSTANCE) --sdc $(VIEWS_SDC) \
	    --verilog $(TOP_NETLIST) --ports $(TOP_PORTS)

$(TOP_SUMMARY): $(foreach run,$(TOP_RUNS),$(TOP_TEST_DIR)/model_$(run).paths) tests/top/compare.py
	@mkdir -p $(TOP_RESULTS)
	@$(PYTHON) tests/top/compare.py --dir $(TOP_TEST_DIR) --modes $(TOP_MODES) --corners $(TOP_CORNERS) \
	    --out $@
	@cat $@

# Abstract: two copies side by side at the pitch of the integration notes,
# in a top with the platform's rows and tracks
TOP_PAIR_PITCH = 300
TOP_BUMP_PITCH = 50
TOP_KEEPOUT = 25
TOP_SITE = asap7sc7p5t
TOP_TRACKS = $(PLATFORM_DIR)/openRoad/make_tracks.tcl
abstract_check = env ABSTRACT_LEF=$(1) ABSTRACT_PITCH=$(2) ABSTRACT_REPORT=$(3) ABSTRACT_BLOCK=$(TOP) $(4) \
    ABSTRACT_KEEPOUT=$(TOP_KEEPOUT) ABSTRACT_BUMP_PITCH=$(TOP_BUMP_PITCH) ABSTRACT_SITE=$(TOP_SITE) \
    ABSTRACT_TRACKS=$(TOP_TRACKS) $(call pnr,$(basename $(3)).log,tests/top/abstract_check.tcl)

$(TOP_ABSTRACT_REPORT): $(VIEWS_ABSTRACT) tests/top/abstract_check.tcl
	@mkdir -p $(TOP_TEST_DIR) $(dir $@)
	@rm -f $@
	@$(call abstract_check,$<,$(TOP_PAIR_PITCH),$(TOP_TEST_DIR)/abstract.txt); status=$$?; \
	    test -s $(TOP_TEST_DIR)/abstract.txt || { tail -20 $(TOP_TEST_DIR)/abstract.log; exit 1; }; \
	    cat $(TOP_TEST_DIR)/abstract.txt; \
	    [ $$status -eq 0 ] || { echo "handoff-top: the abstract fails in the top"; exit 1; }
	@cp $(TOP_TEST_DIR)/abstract.txt $@

# Each abstract check must fail on an input made bad for it: copies that
# overlap, a second copy half an M5 track off, a pitch off the manufacturing
# grid, a die too narrow, and an obstruction on M3 inside the keep-out
TOP_PROBE_DIR = $(TOP_TEST_DIR)/probes
handoff-top-probes: $(VIEWS_ABSTRACT) tests/top/abstract_check.tcl
	@mkdir -p $(TOP_PROBE_DIR)
	@sed '/^  OBS$$/a\    LAYER M3 ;\n     RECT  230 160 231 161 ;' $< > $(TOP_PROBE_DIR)/keepout_obs.lef
	@grep -q 'RECT  230 160 231 161' $(TOP_PROBE_DIR)/keepout_obs.lef
	@status=0; \
	for probe in "overlap 200 no overlap" "half_track 300.024 signal pins on tracks" \
	    "off_grid 300.0005 manufacturing grid" "narrow_die 300 inside the die" \
	    "keepout_obs 300 keep-out free below M8"; do \
	    set -- $$probe; name=$$1; pitch=$$2; shift 2; check="$$*"; \
	    lef=$<; [ $$name = keepout_obs ] && lef=$(TOP_PROBE_DIR)/keepout_obs.lef; \
	    die=; [ $$name = narrow_die ] && die=ABSTRACT_DIE_WIDTH=500; \
	    $(call abstract_check,$$lef,$$pitch,$(TOP_PROBE_DIR)/$$name.txt,$$die); \
	    if grep -q "^FAIL $$check " $(TOP_PROBE_DIR)/$$name.txt; then \
	        echo "probe $$name: FAIL $$check, as it must"; \
	    else \
	        echo "probe $$name: the check '$$check' did not fail"; status=1; \
	    fi; \
	done; exit $$status

clean:
	rm -rf $(BUILD)/synth $(BUILD)/floorplan $(BUILD)/place $(BUILD)/cts $(BUILD)/route \
	    $(BUILD)/liberty $(BUILD)/upf $(BUILD)/gds $(BUILD)/handoff $(BUILD)/handoff_ir* $(BUILD)/handoff_work $(BUILD)/handoff_top \
	    $(BUILD)/lanes $(BUILD)/.exists

# ----------------------------------------------------------------------------
# The project's own sign-off scripts: scan shift, reset in four states, IR
# maps and the targets that the sign-off command does not measure. Each fails
# when an input is missing.

.PHONY: scan-sim reset-sim ir-maps targets walker-bounds lane-steps lane-reads

# Netlist for scan shift and the targets, the stage that writes it, and its
# chain record
FINAL_NETLIST ?= $(PLACE_DIR)/$(TOP)_placed.v
FINAL_STAGE ?= $(PLACE_DB)
FINAL_CHAINS ?= $(PLACE_DIR)/scan_chains.txt

SIM_DIR ?= $(BUILD)/sim
MACRO_MODELS ?= $(foreach m,$(MACROS),sim/macros/$(m).sv)

# RTL, testbench and runs of the scripts' simulations; the ECO's checks
# point them at its copy
BENCH_RTL ?= $(RTL)
BENCH_TB ?= tb/pfv_tb.sv
BENCH_DESIGN ?= design.json
CELL_MODEL_DIR = $(PLATFORM_DIR)/verilog/stdcell
CELL_MODELS_RVT = $(sort $(wildcard $(CELL_MODEL_DIR)/asap7sc7p5t_*_RVT_*.v))
CELL_MODELS = $(CELL_MODELS_RVT) $(CELL_MODEL_DIR)/empty.v

# Kit cell models, as a file list. The kit has RVT models only, so the LVT
# and SLVT cells get run-time copies under their own suffix.
$(SIM_DIR)/cells.f: $(CELL_MODELS) | $(BUILD)/.exists
	@test -n "$(CELL_MODELS_RVT)" || { echo "no cell models in $(CELL_MODEL_DIR)"; exit 1; }
	@mkdir -p $(SIM_DIR)/cells
	@for model in $(CELL_MODELS); do echo "$(SIM_LIBRARY) $$model"; done > $@.new
	@for vt in L SL; do for model in $(CELL_MODELS); do \
	    copy=$(SIM_DIR)/cells/$${vt}_$$(basename $$model); \
	    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $$model > $$copy || exit 1; \
	    echo "$(SIM_LIBRARY) $$copy" >> $@.new; \
	done; done
	@mv $@.new $@

# Scan shift through all eight chains at once, checked at scan_out and at
# every stage
SCAN_DIR = $(SIM_DIR)/scan
SCAN_SEED ?= 1

scan-sim: $(FINAL_STAGE) $(SIM_DIR)/cells.f
	@test -f $(FINAL_NETLIST) || { echo "scan-sim: no netlist $(FINAL_NETLIST)"; exit 1; }
	@mkdir -p $(SCAN_DIR)
	@$(PYTHON) scripts/scan_chains.py --chains $(FINAL_CHAINS) --out $(SCAN_DIR)/scan_chains.svh
	@{ cat $(SIM_DIR)/cells.f; printf '%s\n' $(MACRO_MODELS) $(FINAL_NETLIST) tests/harness/pfv_scan_tb.sv; } \
	    > $(SCAN_DIR)/files.f
	@$(call sim,$(SCAN_DIR)/sim.log,$(SCAN_DIR)/files.f,pfv_scan_tb,$(SIM_GATE) $(SIM_INCDIR)$(SCAN_DIR) +seed=$(SCAN_SEED)); \
	    status=$$?; grep -E '^chain [0-9]+:|^scan shift:' $(SCAN_DIR)/sim.log; \
	    if [ $$status -ne 0 ] || ! grep -qx 'SCAN PASS' $(SCAN_DIR)/sim.log; then \
	        grep -q '^scan shift:' $(SCAN_DIR)/sim.log || tail -20 $(SCAN_DIR)/sim.log; \
	        echo "scan-sim: FAIL on $(FINAL_NETLIST), see $(SCAN_DIR)/sim.log"; exit 1; \
	    fi

# Reset from an unknown start, on the RTL and on the synthesized netlist
RESET_DIR = $(SIM_DIR)/reset
RESET_RTL ?= $(BENCH_RTL)
RESET_NETLIST ?= $(SYNTH_NETLIST)

reset-sim: $(RESET_NETLIST) $(SIM_DIR)/cells.f
	@mkdir -p $(RESET_DIR)
	@printf '%s\n' $(RESET_RTL) $(wildcard sim/cells/*.sv) $(MACRO_MODELS) tests/harness/pfv_reset_tb.sv > $(RESET_DIR)/rtl.f
	@{ cat $(SIM_DIR)/cells.f; printf '%s\n' $(MACRO_MODELS) $(RESET_NETLIST) tests/harness/pfv_reset_tb.sv; } \
	    > $(RESET_DIR)/netlist.f
	@status=0; for view in rtl netlist; do \
	    options=; [ $$view = netlist ] && options="$(SIM_GATE)"; \
	    $(call sim,$(RESET_DIR)/$$view.log,$(RESET_DIR)/$$view.f,pfv_reset_tb,$$options); result=$$?; \
	    echo "$$view:"; grep -E '^[a-z_]+: [0-9]+ of|^reset:' $(RESET_DIR)/$$view.log | sed 's/^/  /'; \
	    if [ $$result -ne 0 ] || ! grep -qx 'RESET PASS' $(RESET_DIR)/$$view.log; then \
	        grep -q '^reset:' $(RESET_DIR)/$$view.log || tail -20 $(RESET_DIR)/$$view.log; \
	        echo "reset-sim: FAIL on the $$view, see $(RESET_DIR)/$$view.log"; status=1; \
	    fi; \
	done; exit $$status

# Every testbench run on the RTL with the walker's queue depths checked at
# each cycle, since only the holds at W3 keep them in bounds
BOUNDS_DIR = $(SIM_DIR)/walker_bounds

walker-bounds: | $(BUILD)/.exists
	@mkdir -p $(BOUNDS_DIR)
	@printf '%s\n' $(BENCH_RTL) $(wildcard sim/cells/*.sv) $(MACRO_MODELS) $(BENCH_TB) \
	    tests/harness/pfv_walker_bounds.sv > $(BOUNDS_DIR)/files.f
	@$(PYTHON) -c 'import json; print("\n".join(json.load(open("$(BENCH_DESIGN)"))["bench"]["plusargs"]))' \
	    > $(BOUNDS_DIR)/runs.txt || { echo "walker-bounds: cannot read the runs from $(BENCH_DESIGN)"; exit 1; }
	@test -s $(BOUNDS_DIR)/runs.txt || { echo "walker-bounds: no runs in $(BENCH_DESIGN)"; exit 1; }
	@status=0; while read -r run; do \
	    name=$$(echo "$$run" | sed 's/^+test=\([a-z0-9_]*\).*/\1/'); \
	    $(call sim,$(BOUNDS_DIR)/$$name.log,$(BOUNDS_DIR)/files.f,pfv_tb,$$run); result=$$?; \
	    echo "$$name: $$(grep -h '^walker queues:' $(BOUNDS_DIR)/$$name.log)"; \
	    if [ $$result -ne 0 ] || ! grep -qx 'BENCH PASS' $(BOUNDS_DIR)/$$name.log \
	        || ! grep -q '^walker queues:' $(BOUNDS_DIR)/$$name.log; then \
	        grep -m3 -E 'ERROR|rror' $(BOUNDS_DIR)/$$name.log; \
	        echo "walker-bounds: FAIL in $$name, see $(BOUNDS_DIR)/$$name.log"; status=1; \
	    fi; \
	done < $(BOUNDS_DIR)/runs.txt; exit $$status

# The workload run on the RTL with a step counter bound into every lane. The
# testbench sees the ports alone, so by itself it counts only the lane bytes in
# the beats it offers.
LANE_STEPS_DIR = $(SIM_DIR)/lane_steps
LANE_STEPS_LOG = $(LANE_STEPS_DIR)/workload.log

lane-steps: | $(BUILD)/.exists
	@mkdir -p $(LANE_STEPS_DIR)
	@printf '%s\n' $(BENCH_RTL) $(wildcard sim/cells/*.sv) $(MACRO_MODELS) $(BENCH_TB) \
	    tests/harness/pfv_lane_steps.sv > $(LANE_STEPS_DIR)/files.f
	@$(call sim,$(LANE_STEPS_LOG),$(LANE_STEPS_DIR)/files.f,pfv_tb,+test=workload); result=$$?; \
	grep -h '^FIGURE lane_' $(LANE_STEPS_LOG); \
	if [ $$result -ne 0 ] || ! grep -qx 'BENCH PASS' $(LANE_STEPS_LOG) \
	    || ! grep -q '^FIGURE lane_steps_per_cycle ' $(LANE_STEPS_LOG); then \
	    grep -m3 -E 'ERROR|rror' $(LANE_STEPS_LOG); \
	    echo "lane-steps: FAIL, see $(LANE_STEPS_LOG)"; exit 1; \
	fi

# Every testbench run on the RTL with a checker bound into every lane that
# matches the rows it takes from the field buffer against the rows its records
# need. A lost shared read changes no port, so only this check sees it. Each
# lane must print its summary line, which a checker that was not bound never
# does.
LANE_READS_DIR ?= $(SIM_DIR)/lane_reads

lane-reads: | $(BUILD)/.exists
	@mkdir -p $(LANE_READS_DIR)
	@printf '%s\n' $(BENCH_RTL) $(wildcard sim/cells/*.sv) $(MACRO_MODELS) $(BENCH_TB) \
	    tests/harness/pfv_lane_reads.sv > $(LANE_READS_DIR)/files.f
	@$(PYTHON) -c 'import json; print("\n".join(json.load(open("$(BENCH_DESIGN)"))["bench"]["plusargs"]))' \
	    > $(LANE_READS_DIR)/runs.txt || { echo "lane-reads: cannot read the runs from $(BENCH_DESIGN)"; exit 1; }
	@test -s $(LANE_READS_DIR)/runs.txt || { echo "lane-reads: no runs in $(BENCH_DESIGN)"; exit 1; }
	@test -n "$(LANES)" || { echo "lane-reads: no lane count in rtl/pfv.sv"; exit 1; }
	@status=0; while read -r run; do \
	    name=$$(echo "$$run" | sed 's/^+test=\([a-z0-9_]*\).*/\1/'); \
	    $(call sim,$(LANE_READS_DIR)/$$name.log,$(LANE_READS_DIR)/files.f,pfv_tb,$$run +lane_reads); result=$$?; \
	    summaries=$$(grep -c '^lane reads: lane [0-9]*, ' $(LANE_READS_DIR)/$$name.log); \
	    echo "$$name:"; grep -h '^lane reads: ' $(LANE_READS_DIR)/$$name.log | sed 's/^lane reads: /  /'; \
	    if [ $$result -ne 0 ] || ! grep -qx 'BENCH PASS' $(LANE_READS_DIR)/$$name.log \
	        || [ "$$summaries" -ne $(LANES) ] || grep -q '^lane reads: .*, [1-9][0-9]* faults$$' $(LANE_READS_DIR)/$$name.log; then \
	        grep -m3 -E 'ERROR|rror' $(LANE_READS_DIR)/$$name.log; \
	        echo "lane-reads: FAIL in $$name ($$summaries of $(LANES) lane summaries), see $(LANE_READS_DIR)/$$name.log"; status=1; \
	    fi; \
	done < $(LANE_READS_DIR)/runs.txt; exit $$status

# Static IR-drop maps at 1.25 times the peak workload's power, from the
# sign-off run's voltage files or those in IR_DIR
IR_DIR ?= $(BUILD)/signoff/$(TOP)/ir
IR_MAPS_DIR ?= $(BUILD)/ir_maps

ir-maps: | $(PLOT_ENV_STAMP)
	@$(PLOT_PYTHON) scripts/ir_maps.py --ir $(IR_DIR) --plan $(FLOOR_DIR)/plan.json \
	    --sources $(FLOOR_DIR)/power_sources.toml --out $(IR_MAPS_DIR)

# Targets from the final netlist and the lanes' counted steps
targets: lane-steps
	@$(PYTHON) scripts/targets.py --netlist $(FINAL_NETLIST) --lane-steps $(LANE_STEPS_LOG)

# The sign-off configuration feeds the grid at the bumps that the floorplan
# derives. signoff/pfv.sources.toml is that list, committed; a moved outline
# must be copied into it (make sources-update).
SOURCES = signoff/$(TOP).sources.toml

.PHONY: sources-check sources-update
sources-check: $(FLOOR_DB)
	@tail -n +2 $(FLOOR_DIR)/power_sources.toml > $(FLOOR_DIR)/sources.compare
	@tail -n +2 $(SOURCES) | cmp -s - $(FLOOR_DIR)/sources.compare \
	    || { echo "$(SOURCES) differs from the floorplan's bumps; run make sources-update"; exit 1; }
	@echo "bump feed points in $(SOURCES) match the floorplan"

sources-update: $(FLOOR_DB)
	@{ echo "# Generated by flow/floorplan.py through make sources-update: feed points along its own net's M9 straps under each pad"; \
	    tail -n +2 $(FLOOR_DIR)/power_sources.toml; } > $(SOURCES)

# The ECO's testbench against RTL that it must reject: the frozen RTL, whose
# solid backgrounds miss the planted bridges, and the ECO's RTL with each of
# eco/probes/*.patch, which break one wrapper's checkerboard or make lane 0's
# fault flag lane 3. A probe passes when at least one run fails. plants.py
# holds the runs' planted faults to their rules.
ECO_PROBE_DIR = $(ECO_BUILD)/probes
ECO_PROBES = $(basename $(notdir $(wildcard eco/probes/*.patch)))
ECO_MODELS = $(foreach m,$(MACROS),$(ECO_SRC)/sim/macros/$(m).sv)

# $(call eco_probe_runs,NAME,RTL FILES): every run of the ECO's testbench
define eco_probe_runs
	@printf '%s\n' $(2) $(wildcard sim/cells/*.sv) $(ECO_MODELS) $(ECO_SRC)/tb/pfv_tb.sv > $(ECO_PROBE_DIR)/$(1)/files.f
	@$(PYTHON) -c 'import json; print("\n".join(json.load(open("eco/design.json"))["bench"]["plusargs"]))' \
	    > $(ECO_PROBE_DIR)/$(1)/runs.txt
	@failed=0; while read -r run; do \
	    name=$$(echo "$$run" | sed 's/^+test=\([a-z0-9_]*\).*/\1/'); \
	    log=$(ECO_PROBE_DIR)/$(1)/$$name.log; \
	    $(call sim,$$log,$(ECO_PROBE_DIR)/$(1)/files.f,pfv_tb,$$run +period_ns=1.0667); \
	    if grep -qx 'BENCH PASS' $$log && ! grep -q 'ERROR' $$log; then \
	        echo "$(1) $$name: BENCH PASS"; \
	    else \
	        failed=$$((failed + 1)); \
	        echo "$(1) $$name: BENCH FAIL: $$(grep -m1 'ERROR' $$log)"; \
	    fi; \
	done < $(ECO_PROBE_DIR)/$(1)/runs.txt; \
	if [ $$failed -eq 0 ]; then echo "eco probe $(1): no run failed, so the testbench misses this bug"; exit 1; fi; \
	echo "eco probe $(1): $$failed runs failed, as they must"
endef

.PHONY: eco-bridges-frozen eco-probes eco-plants $(addprefix eco-probe-,$(ECO_PROBES))
eco-probes: eco-plants eco-bridges-frozen $(addprefix eco-probe-,$(ECO_PROBES))

eco-plants:
	@$(PYTHON) eco/probes/plants.py eco/design.json

eco-bridges-frozen: $(ECO_SRC)/.patched
	@rm -rf $(ECO_PROBE_DIR)/frozen && mkdir -p $(ECO_PROBE_DIR)/frozen
	$(call eco_probe_runs,frozen,$(RTL))

$(addprefix eco-probe-,$(ECO_PROBES)): eco-probe-%: eco/probes/%.patch $(ECO_SRC)/.patched
	@rm -rf $(ECO_PROBE_DIR)/$* && mkdir -p $(ECO_PROBE_DIR)/$*
	@cp -r $(ECO_SRC)/rtl $(ECO_PROBE_DIR)/$*/rtl
	@patch -s -d $(ECO_PROBE_DIR)/$* -p1 < $<
	$(call eco_probe_runs,$*,$(addprefix $(ECO_PROBE_DIR)/$*/,$(RTL)))

# The run of ECO 2 against the status after a core reset must fail on the
# release 1.2 RTL and on each broken copy of the fix in eco/probes_eco2/, with
# the ECO 2 testbench
ECO2_PROBE_DIR = $(ECO2_BUILD)/probes
ECO2_PROBES = $(basename $(notdir $(wildcard eco/probes_eco2/*.patch)))
ECO2_PROBE_RUN = reset_core
ECO2_MODELS = $(foreach m,$(MACROS),$(ECO2_SRC)/sim/macros/$(m).sv)

# $(call eco2_probe_run,NAME,RTL FILES): the status run, which must fail
define eco2_probe_run
	@printf '%s\n' $(2) $(wildcard sim/cells/*.sv) $(ECO2_MODELS) $(ECO2_SRC)/tb/pfv_tb.sv > $(ECO2_PROBE_DIR)/$(1)/files.f
	@run="$$($(PYTHON) -c 'import json; print("\n".join(r for r in json.load(open("eco/design_eco2.json"))["bench"]["plusargs"] if r.split()[0] == "+test=$(ECO2_PROBE_RUN)"))')"; \
	test -n "$$run" || { echo "eco2 probe $(1): no run $(ECO2_PROBE_RUN) in eco/design_eco2.json"; exit 1; }; \
	log=$(ECO2_PROBE_DIR)/$(1)/$(ECO2_PROBE_RUN).log; \
	$(call sim,$$log,$(ECO2_PROBE_DIR)/$(1)/files.f,pfv_tb,$$run +period_ns=1.0667); \
	if grep -qx 'BENCH PASS' $$log && ! grep -q 'ERROR' $$log; then \
	    echo "eco2 probe $(1): $(ECO2_PROBE_RUN) passes, so the testbench misses this bug"; exit 1; \
	fi; \
	test -s $$log || { echo "eco2 probe $(1): no log"; exit 1; }; \
	echo "eco2 probe $(1): $(ECO2_PROBE_RUN) fails, as it must: $$(grep -m1 'ERROR' $$log)"
endef

.PHONY: eco2-probes eco2-probe-release12 $(addprefix eco2-probe-,$(ECO2_PROBES))
eco2-probes: eco2-probe-release12 $(addprefix eco2-probe-,$(ECO2_PROBES))

eco2-probe-release12: $(ECO_SRC)/.patched $(ECO2_SRC)/.patched
	@rm -rf $(ECO2_PROBE_DIR)/release12 && mkdir -p $(ECO2_PROBE_DIR)/release12
	$(call eco2_probe_run,release12,$(ECO_RTL))

$(addprefix eco2-probe-,$(ECO2_PROBES)): eco2-probe-%: eco/probes_eco2/%.patch $(ECO2_SRC)/.patched
	@rm -rf $(ECO2_PROBE_DIR)/$* && mkdir -p $(ECO2_PROBE_DIR)/$*
	@cp -r $(ECO2_SRC)/rtl $(ECO2_PROBE_DIR)/$*/rtl
	@patch -s -d $(ECO2_PROBE_DIR)/$* -p1 < $<
	$(call eco2_probe_run,$*,$(addprefix $(ECO2_PROBE_DIR)/$*/,$(RTL)))

# The four runs of ECO 3 ride on other bench runs (+reset_short, +write_cut,
# +mbist_open and +tap_update) and start after the carrier's own test. Each
# must fail on the release 1.3 RTL, and each broken copy of the repair in
# eco/probes_eco3/ must fail the run that covers it, in the ECO 3 testbench
# and in pfv8's (tb/pfv8.mk). A carried run counts as failed only by an error
# that names it, since the carrier's own test may fail on the old RTL too.
ECO3_PROBE_DIR = $(ECO3_BUILD)/probes
ECO3_PROBES = $(filter-out pfv8_%,$(basename $(notdir $(wildcard eco/probes_eco3/*.patch))))
ECO3_CARRIED = reset_short write_cut mbist_open tap_update
ECO3_MODELS = $(foreach m,$(MACROS),$(ECO3_SRC)/sim/macros/$(m).sv)

# the carried run that each probe must fail
ECO3_PROBE_RUN_port_gate = reset_short
ECO3_PROBE_RUN_reset_flag = write_cut
ECO3_PROBE_RUN_stop_enable = mbist_open
ECO3_PROBE_RUN_tap_rising = tap_update
ECO3_PROBE_RUN_pfv8_tap_rising = tap_update

# $(call eco3_carried_runs,NAME,DESIGN,TOP,FILE LIST,RUNS): for each of RUNS, the
# one bench run of DESIGN that carries it, which must fail in the carried run
define eco3_carried_runs
	@test -n "$(5)" || { echo "eco3 probe $(1): no carried run to judge"; exit 1; }
	@failed=0; for carried in $(5); do \
	    run="$$($(PYTHON) -c 'import json, sys; print("\n".join(r for r in json.load(open(sys.argv[1]))["bench"]["plusargs"] if "+" + sys.argv[2] in r.split()))' $(2) $$carried)"; \
	    if [ -z "$$run" ] || [ "$$(printf '%s\n' "$$run" | wc -l)" -ne 1 ]; then \
	        echo "eco3 probe $(1): exactly one run of $(2) must carry +$$carried"; failed=1; continue; \
	    fi; \
	    log=$(dir $(4))$$carried.log; \
	    $(call sim,$$log,$(4),$(3),$$run +period_ns=1.0667); \
	    if grep -q "^ERROR .* \[$$carried\] " $$log; then \
	        echo "eco3 probe $(1) $$carried: fails, as it must: $$(grep -m1 "^ERROR .* \[$$carried\] " $$log)"; \
	    elif grep -qx 'BENCH PASS' $$log; then \
	        echo "eco3 probe $(1) $$carried: passes, so the testbench misses this bug"; failed=1; \
	    else \
	        echo "eco3 probe $(1) $$carried: ended with no error of its own, see $$log"; failed=1; \
	    fi; \
	done; exit $$failed
endef

.PHONY: eco3-probes eco3-probe-release13 $(addprefix eco3-probe-,$(ECO3_PROBES))
eco3-probes: eco3-probe-release13 $(addprefix eco3-probe-,$(ECO3_PROBES)) pfv8-eco3-probes

eco3-probe-release13: $(ECO2_SRC)/.patched $(ECO3_SRC)/.patched
	@rm -rf $(ECO3_PROBE_DIR)/release13 && mkdir -p $(ECO3_PROBE_DIR)/release13
	@printf '%s\n' $(ECO2_RTL) $(wildcard sim/cells/*.sv) $(ECO3_MODELS) $(ECO3_SRC)/tb/pfv_tb.sv \
	    > $(ECO3_PROBE_DIR)/release13/files.f
	$(call eco3_carried_runs,release13,eco/design_eco3.json,pfv_tb,$(ECO3_PROBE_DIR)/release13/files.f,$(ECO3_CARRIED))

$(addprefix eco3-probe-,$(ECO3_PROBES)): eco3-probe-%: eco/probes_eco3/%.patch $(ECO3_SRC)/.patched
	@rm -rf $(ECO3_PROBE_DIR)/$* && mkdir -p $(ECO3_PROBE_DIR)/$*
	@cp -r $(ECO3_SRC)/rtl $(ECO3_PROBE_DIR)/$*/rtl
	@patch -s -d $(ECO3_PROBE_DIR)/$* -p1 < $<
	@printf '%s\n' $(addprefix $(ECO3_PROBE_DIR)/$*/,$(RTL)) $(wildcard sim/cells/*.sv) $(ECO3_MODELS) $(ECO3_SRC)/tb/pfv_tb.sv \
	    > $(ECO3_PROBE_DIR)/$*/files.f
	$(call eco3_carried_runs,$*,eco/design_eco3.json,pfv_tb,$(ECO3_PROBE_DIR)/$*/files.f,$(ECO3_PROBE_RUN_$*))

# ----------------------------------------------------------------------------
# Prerequisites of make signoff and make handoff, checked before the first
# stage: tools, Python modules, the kit and the sign-off command's SDC helper
SIGNOFF_HELPER = /opt/signoff/sdc.tcl
PREREQ_COMMANDS_signoff = synthesis:$(SYNTH_COMMAND) layout:$(PNR_COMMAND) pictures:openroad \
    simulation:$(SIM_COMMAND) sign-off:signoff patching:patch
PREREQ_COMMANDS_handoff = synthesis:$(SYNTH_COMMAND) layout:$(PNR_COMMAND) pictures:openroad sign-off:signoff
PREREQ_KIT = $(SLOW_LIBS) $(FAST_LIBS) $(MACRO_LIBS) $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) $(CELL_GDS) \
    $(LAYOUT_TECH) $(PLATFORM_DIR)/rcx_patterns.rules $(TOP_TRACKS)
PREREQ_KIT_signoff = $(PREREQ_KIT) $(CELL_MODELS)
PREREQ_KIT_handoff = $(PREREQ_KIT)

.PHONY: prerequisites-signoff prerequisites-handoff
prerequisites-signoff prerequisites-handoff: prerequisites-%: | $(PLOT_ENV_STAMP)
	@$(PYTHON) scripts/prerequisites.py --target $* --commands $(PREREQ_COMMANDS_$*) \
	    --python-modules $(shell sed 's/[<>=~!].*//' requirements.txt) --modules-python $(PLOT_PYTHON) \
	    --klayout-python $(STREAM_PYTHON) \
	    --kit-files $(PREREQ_KIT_$*) --kit-hint "the ASAP7 platform of OpenROAD-flow-scripts under FLOW_HOME ($(FLOW_HOME))" \
	    --signoff-files $(SIGNOFF_HELPER)

# ----------------------------------------------------------------------------
# Whole sign-off: the layouts to GDS (pfv, its three ECOs and pfv8) and the
# hand-off views, the sign-off command on every check of the five
# configurations with their figures recorded in runs/signoff.csv, then the
# project's own scripts on each. Every
# step runs, and the target fails if any of them failed. The scan shift runs
# on the routed netlists with the chain record of placement, since the clock
# tree, routing and the ECO keep the chain order.

# The scripts on the ECO: its copy of the RTL, testbench and models, its
# netlists and its sign-off run
ECO_CHECK_VARS = SIM_DIR=$(ECO_BUILD)/sim BENCH_RTL="$(ECO_RTL)" BENCH_TB=$(ECO_SRC)/tb/pfv_tb.sv \
    BENCH_DESIGN=eco/design.json MACRO_MODELS="$(foreach m,$(MACROS),$(ECO_SRC)/sim/macros/$(m).sv)" \
    RESET_NETLIST=$(ECO_NETLIST) FINAL_NETLIST=$(ECO_ROUTE_DIR)/$(TOP)_routed.v FINAL_STAGE=$(ECO_DB) \
    IR_DIR=$(BUILD)/signoff/$(ECO)/ir IR_MAPS_DIR=$(ECO_BUILD)/ir_maps
ECO2_CHECK_VARS = SIM_DIR=$(ECO2_BUILD)/sim BENCH_RTL="$(ECO2_RTL)" BENCH_TB=$(ECO2_SRC)/tb/pfv_tb.sv \
    BENCH_DESIGN=eco/design_eco2.json MACRO_MODELS="$(foreach m,$(MACROS),$(ECO2_SRC)/sim/macros/$(m).sv)" \
    RESET_NETLIST=$(ECO2_NETLIST) FINAL_NETLIST=$(ECO2_ROUTE_DIR)/$(TOP)_routed.v FINAL_STAGE=$(ECO2_DB) \
    IR_DIR=$(BUILD)/signoff/$(ECO2)/ir IR_MAPS_DIR=$(ECO2_BUILD)/ir_maps
ECO3_CHECK_VARS = SIM_DIR=$(ECO3_BUILD)/sim BENCH_RTL="$(ECO3_RTL)" BENCH_TB=$(ECO3_SRC)/tb/pfv_tb.sv \
    BENCH_DESIGN=eco/design_eco3.json MACRO_MODELS="$(foreach m,$(MACROS),$(ECO3_SRC)/sim/macros/$(m).sv)" \
    RESET_NETLIST=$(ECO3_NETLIST) FINAL_NETLIST=$(ECO3_ROUTE_DIR)/$(TOP)_routed.v FINAL_STAGE=$(ECO3_DB) \
    IR_DIR=$(BUILD)/signoff/$(ECO3)/ir IR_MAPS_DIR=$(ECO3_BUILD)/ir_maps
SIGNOFF_SCRIPTS = scan-sim reset-sim ir-maps targets lane-reads

# The five configurations are judged SIGNOFF_PARALLEL at a time, each on
# SIGNOFF_JOBS threads, pfv8's first since its run is the longest, and the
# project's scripts follow one after another.
# Three at once on 4 threads each took all 47 GB of a 15-core machine, and the
# kernel stopped one of the runs, so two run at once by default.
SIGNOFF_JOBS ?= 6
SIGNOFF_PARALLEL ?= 2

.PHONY: signoff
.PHONY: signoff-run
signoff: prerequisites-signoff
	@$(MAKE) --no-print-directory signoff-run

SIGNOFF_CONFIGS = signoff/pfv8.toml $(SIGNOFF_CONFIG) signoff/$(ECO).toml signoff/$(ECO2).toml signoff/$(ECO3).toml

signoff-run: gds eco-gds eco2-gds eco3-gds pfv8-gds views eco-frozen-check eco2-frozen-check eco3-frozen-check
	@mkdir -p $(BUILD)/signoff
	@status=0; \
	printf '%s\n' $(SIGNOFF_CONFIGS) \
	    | xargs -P $(SIGNOFF_PARALLEL) -I CONFIG sh -c \
	        'signoff run CONFIG -j $(SIGNOFF_JOBS) --record > $(BUILD)/signoff/$$(basename CONFIG .toml).log 2>&1' \
	    || status=1; \
	for config in $(SIGNOFF_CONFIGS); do \
	    cat $(BUILD)/signoff/$$(basename $$config .toml).log; \
	done; \
	for check in $(SIGNOFF_SCRIPTS); do \
	    $(MAKE) --no-print-directory $$check FINAL_NETLIST=$(ROUTE_DIR)/$(TOP)_routed.v || status=1; \
	done; \
	for check in $(SIGNOFF_SCRIPTS); do \
	    echo "$$check on the ECO"; \
	    $(MAKE) --no-print-directory $$check $(ECO_CHECK_VARS) || status=1; \
	done; \
	$(MAKE) --no-print-directory eco-probes || status=1; \
	$(MAKE) --no-print-directory eco-capture || status=1; \
	$(MAKE) --no-print-directory eco-paths || status=1; \
	for check in $(SIGNOFF_SCRIPTS); do \
	    echo "$$check on ECO 2"; \
	    $(MAKE) --no-print-directory $$check $(ECO2_CHECK_VARS) || status=1; \
	done; \
	$(MAKE) --no-print-directory eco2-probes || status=1; \
	$(MAKE) --no-print-directory eco2-wires || status=1; \
	$(MAKE) --no-print-directory eco2-paths || status=1; \
	for check in $(SIGNOFF_SCRIPTS); do \
	    echo "$$check on ECO 3"; \
	    $(MAKE) --no-print-directory $$check $(ECO3_CHECK_VARS) || status=1; \
	done; \
	$(MAKE) --no-print-directory eco3-probes || status=1; \
	$(MAKE) --no-print-directory eco3-wires || status=1; \
	$(MAKE) --no-print-directory pfv8-targets || status=1; \
	$(MAKE) --no-print-directory pfv8-lane-reads || status=1; \
	exit $$status

# ----------------------------------------------------------------------------
# Continuous integration: the function checks, the walker's queue bounds and
# the lanes' counted steps, the lock, design and bench of pfv8 and its compile
# beside release 1.3, the flow through placement with its check and the
# lane-count trials, equivalence of the placed netlist with the RTL, and the
# early sign-off of the placed design. The two branches are independent, so
# make -j2 runs them side by side.

SIGNOFF_CONFIG = signoff/$(TOP).toml
CI_DIR = $(BUILD)/ci
CI_CHECKS = lock,design,bench,coverage,mutants
CI_ECO_CHECKS = lock,design,bench
CI_PFV8_CHECKS = lock,design,bench

.PHONY: ci ci-function ci-layout equivalence early

ci: ci-function ci-layout

ci-function: | $(BUILD)/.exists
	signoff run $(SIGNOFF_CONFIG) --only $(CI_CHECKS) --out $(CI_DIR)/function -j $(THREADS)
	$(MAKE) --no-print-directory eco-src
	signoff run signoff/$(ECO).toml --only $(CI_ECO_CHECKS) --out $(CI_DIR)/eco -j $(THREADS)
	$(MAKE) --no-print-directory eco2-src
	signoff run signoff/$(ECO2).toml --only $(CI_ECO_CHECKS) --out $(CI_DIR)/eco2 -j $(THREADS)
	$(MAKE) --no-print-directory eco3-src
	signoff run signoff/$(ECO3).toml --only $(CI_ECO_CHECKS) --out $(CI_DIR)/eco3 -j $(THREADS)
	$(MAKE) --no-print-directory walker-bounds
	$(MAKE) --no-print-directory lane-steps
	$(MAKE) --no-print-directory lane-reads
	signoff run signoff/pfv8.toml --only $(CI_PFV8_CHECKS) --out $(CI_DIR)/pfv8 -j $(THREADS)
	$(MAKE) --no-print-directory pfv8-together

ci-layout: place sources-check lanes-check equivalence early

equivalence: $(PLACE_DB)
	@mkdir -p $(CI_DIR)
	EQUIV_DIR=$$(readlink -f $(CI_DIR))/equivalence THREADS=$(THREADS) \
	    $(EQUIV) $(PLACE_DIR)/$(TOP)_placed.v $(SYNTH_DIR)/stages

early: $(PLACE_DB)
	signoff run $(SIGNOFF_CONFIG) --early $(PLACE_DIR)/$(TOP)_placed.def --out $(CI_DIR)/early -j $(THREADS)

# The eight-lane derivative pfv8
include flow/pfv8.mk tb/pfv8.mk

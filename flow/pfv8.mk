# Make targets of the eight-lane derivative pfv8: synthesis to GDS and sign-off

# pfv8 is built by the rules above in a make of its own, with its own top,
# build folder, RTL, constraints and scan exceptions. LANES is only reported,
# as for pfv, and is read from the top's own default.
PFV8_BUILD = build/pfv8
PFV8_RTL = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design_pfv8.json"))["files"]))')
PFV8_TOP_LANES = $(shell sed -n 's/^ *parameter int LANES = \([0-9]*\).*/\1/p' rtl8/pfv8.sv)
# pfv8's modes take release 1.4's constraints, which they source
PFV8_SDC_SOURCES = constraints/pfv8_func.sdc $(ECO3_SDCS) \
    $(foreach mode,func shift mbist common,constraints/pfv_$(mode).sdc)
PFV8_MAKE = $(MAKE) --no-print-directory TOP=pfv8 BUILD=$(PFV8_BUILD) RTL="$(PFV8_RTL)" LANES=$(PFV8_TOP_LANES) \
    SDC_FUNC=constraints/pfv8_func.sdc SDC_SHIFT=constraints/pfv8_shift.sdc SDC_MBIST=constraints/pfv8_mbist.sdc \
    SDC_SOURCES="$(PFV8_SDC_SOURCES)" SCAN_SKIP_MODULES="pfv8_tap pfv_sync pfv_rst_sync" SCAN_OUT_ENABLE=test_mode THREADS=$(THREADS)

.PHONY: pfv8-synth pfv8-floorplan pfv8-place pfv8-cts pfv8-route pfv8-gds \
    pfv8-sources-check pfv8-sources-update pfv8-targets pfv8-ci-layout

# The units that pfv8 shares with pfv are those of ECO 3's copy
pfv8-synth pfv8-floorplan pfv8-place pfv8-cts pfv8-route pfv8-gds pfv8-sources-check pfv8-sources-update \
    pfv8-targets pfv8-ci-layout: $(ECO3_SRC)/.patched

pfv8-synth:
	@$(PFV8_MAKE) synth

pfv8-floorplan:
	@$(PFV8_MAKE) floorplan

pfv8-place:
	@$(PFV8_MAKE) place pfv8-placed-reports

pfv8-cts: pfv8-place
	@$(PFV8_MAKE) cts

pfv8-route: pfv8-cts
	@$(PFV8_MAKE) route

pfv8-gds: pfv8-route
	@$(PFV8_MAKE) gds

pfv8-sources-check:
	@$(PFV8_MAKE) sources-check

pfv8-sources-update:
	@$(PFV8_MAKE) sources-update

# flow/pfv8_pins.tcl holds the order of pfv's pins along each edge, from a
# floorplan of pfv built under build/pfv8/pfv; a moved pin of pfv must be
# copied into it (make pfv8-pins-update)
PFV8_PFV_BUILD = $(PFV8_BUILD)/pfv
pfv8_pins = $(PYTHON) flow/pin_order.py --def $(PFV8_PFV_BUILD)/floorplan/floorplan.def \
    --plan $(PFV8_PFV_BUILD)/floorplan/plan.json --write $(1)

.PHONY: pfv8-pins-check pfv8-pins-update
pfv8-pins-check:
	@$(MAKE) --no-print-directory BUILD=$(PFV8_PFV_BUILD) THREADS=$(THREADS) floorplan
	@$(call pfv8_pins,$(PFV8_PFV_BUILD)/pins.compare)
	@cmp -s flow/pfv8_pins.tcl $(PFV8_PFV_BUILD)/pins.compare \
	    || { echo "flow/pfv8_pins.tcl differs from the pin order of pfv; run make pfv8-pins-update"; exit 1; }
	@echo "pin order in flow/pfv8_pins.tcl matches the floorplan of pfv"

pfv8-pins-update:
	@$(MAKE) --no-print-directory BUILD=$(PFV8_PFV_BUILD) THREADS=$(THREADS) floorplan
	@$(call pfv8_pins,flow/pfv8_pins.tcl)

# Targets that neither sign-off nor the placement check measures, on the
# routed netlist and the lanes' counted steps, after the outline and
# utilization of the placement check
pfv8-targets: pfv8-route pfv8-lane-steps
	@grep -E '^(PASS|FAIL) +(outline|utilization) ' $(PFV8_BUILD)/place/check.txt
	@$(PYTHON) scripts/targets.py --netlist $(PFV8_BUILD)/route/pfv8_routed.v --lane-steps $(PFV8_STEPS_LOG)

# The layout half of CI for pfv8: placement with its checks, the bump list
# against the floorplan, and the early sign-off of the placed design
pfv8-ci-layout:
	@$(PFV8_MAKE) place pfv8-placed-reports sources-check early

# The placed and routed pictures of a layout, shrunk for its run record
# (runs/images/pfv8_first_pass_*.png came from this target)
PFV8_RECORD_PICTURES ?= runs/images/pfv8_first_pass
.PHONY: pfv8-record-pictures
pfv8-record-pictures: pfv8-route | $(PLOT_ENV_STAMP)
	$(PLOT_PYTHON) scripts/record_picture.py $(PFV8_BUILD)/place/pfv8_placed.png $(PFV8_RECORD_PICTURES)_placed.png
	$(PLOT_PYTHON) scripts/record_picture.py $(PFV8_BUILD)/route/pfv8_routed.png $(PFV8_RECORD_PICTURES)_routed.png

# Settings and steps that only the make of pfv8 takes
ifeq ($(TOP),pfv8)

# Each rail's straps are sized for its own span and the block's estimated
# power, from the drop of the release 1.3 grid
FLOORPLAN_OPTIONS = --size-grid-for-power
FLOOR_SETTINGS += $(FLOORPLAN_OPTIONS)

# The nets behind scan_en and test_mode, which case analysis holds in every
# mode, repaired for slew at routing with the case analysis lifted. Without
# it a layout of this source met every limit in the router's own reports,
# and sign-off read the SE pins of the clock gates far over the 0.32 ns
# limit on nets that the repair's inverters drive.
export REPAIR_CONSTANT_NETS = 1
PLACE_SETTINGS += repair-constant-nets

# Pins in the order of pfv's along each edge
export PIN_ORDER = flow/pfv8_pins.tcl
FLOOR_INPUTS += $(PIN_ORDER) flow/pin_order.tcl

# Spare groups, placed after global placement with ECO 1's mix and at most
# its pitch of 49.25 x 44.28 um
export SPARE_PREFIX = spare
export SPARE_PITCH = 49.248 44.28
export SPARE_MASTERS = INVx2_ASAP7_75t_R INVx2_ASAP7_75t_R NAND2x1_ASAP7_75t_R NAND2x1_ASAP7_75t_R \
    NOR2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R AO22x1_ASAP7_75t_R OAI22x1_ASAP7_75t_R XOR2x2_ASAP7_75t_R \
    BUFx4_ASAP7_75t_R DFFHQNx1_ASAP7_75t_R
PLACE_INPUTS += flow/spares.tcl
PLACE_SETTINGS += $(SPARE_PREFIX) $(SPARE_PITCH) $(SPARE_MASTERS)

# Placed timing of every mode at SS, the flops left off the chains and the
# pin order
PLACED_TIMING = $(PLACE_DIR)/reports/modes.txt
OFF_SCAN = $(PLACE_DIR)/off_scan.txt

.PHONY: pfv8-placed-reports pfv8-pin-order
pfv8-placed-reports: $(PLACED_TIMING) $(OFF_SCAN) pfv8-pin-order

pfv8-pin-order: $(PLACE_DB)
	@$(PYTHON) flow/pin_order.py --def $(PLACE_DIR)/$(TOP)_placed.def --plan $(FLOOR_DIR)/plan.json --check $(PIN_ORDER)

$(PLACED_TIMING): $(PLACE_DB) $(MODE_SDCS) flow/placed_timing.tcl $(MENDED_LIBS)
	@echo "placed timing of every mode at SS"
	@PLACED_REPORT=$@.new $(call pnr,$(PLACE_DIR)/placed_timing.log,flow/placed_timing.tcl) \
	    || { tail -20 $(PLACE_DIR)/placed_timing.log; exit 1; }
	@mv $@.new $@
	@cat $@

$(OFF_SCAN): $(PLACE_DB) flow/off_scan.py
	@$(PYTHON) flow/off_scan.py --def $(PLACE_DIR)/$(TOP)_placed.def --chains $(PLACE_DIR)/scan_chains.txt \
	    --unscanned $(SYNTH_DIR)/unscanned.txt --spares "$(SPARE_PREFIX)_" --out $@.new \
	    || { rm -f $@.new; exit 1; }
	@mv $@.new $@

endif

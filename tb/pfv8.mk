# Make targets of the eight-lane derivative pfv8: bench runs on the RTL

.PHONY: pfv8-lane-steps pfv8-lane-reads pfv8-walker-bounds pfv8-plants

PFV8_DESIGN = design_pfv8.json
PFV8_LANES = 8
PFV8_BENCH_RTL ?= $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(PFV8_DESIGN)"))["files"]))')
PFV8_BENCH_TB = tb/pfv8_tb.sv
PFV8_MODELS = $(foreach m,$(MACROS),$(ECO3_SRC)/sim/macros/$(m).sv)
PFV8_SIM_DIR = $(BUILD)/pfv8/sim

# $(call pfv8_files,FILE LIST,HARNESS): the RTL, cell and SRAM models, the bench and a harness
define pfv8_files
	@mkdir -p $(dir $(1))
	@test -n "$(PFV8_BENCH_RTL)" || { echo "$@: no RTL files in $(PFV8_DESIGN)"; exit 1; }
	@printf '%s\n' $(PFV8_BENCH_RTL) $(wildcard sim/cells/*.sv) $(PFV8_MODELS) $(PFV8_BENCH_TB) $(2) > $(1)
endef

# $(call pfv8_runs,FILE): the plusargs of every bench run, one run a line
define pfv8_runs
	@$(PYTHON) -c 'import json; print("\n".join(json.load(open("$(PFV8_DESIGN)"))["bench"]["plusargs"]))' \
	    > $(1) || { echo "$@: cannot read the runs from $(PFV8_DESIGN)"; exit 1; }
	@test -s $(1) || { echo "$@: no runs in $(PFV8_DESIGN)"; exit 1; }
endef

# The workload run with a step counter bound into every lane. The bench fails
# it when the lanes together, or any one lane, step in less than 239/240 of
# the window's cycles.
PFV8_STEPS_DIR = $(PFV8_SIM_DIR)/lane_steps
PFV8_STEPS_LOG = $(PFV8_STEPS_DIR)/workload.log

pfv8-lane-steps: $(ECO3_SRC)/.patched | $(BUILD)/.exists
	$(call pfv8_files,$(PFV8_STEPS_DIR)/files.f,tests/harness/pfv_lane_steps.sv)
	@$(call sim,$(PFV8_STEPS_LOG),$(PFV8_STEPS_DIR)/files.f,pfv8_tb,+test=workload); result=$$?; \
	grep -h -e '^FIGURE stream_gbps ' -e '^FIGURE lane_' $(PFV8_STEPS_LOG); \
	if [ $$result -ne 0 ] || ! grep -qx 'BENCH PASS' $(PFV8_STEPS_LOG) \
	    || ! grep -q '^FIGURE lane_steps_per_cycle ' $(PFV8_STEPS_LOG); then \
	    grep -m3 -E 'ERROR|rror' $(PFV8_STEPS_LOG); \
	    echo "pfv8-lane-steps: FAIL, see $(PFV8_STEPS_LOG)"; exit 1; \
	fi

# Every bench run with the lanes' row reads checked against the rows their
# records need, which only a checker inside each lane can see
PFV8_READS_DIR = $(PFV8_SIM_DIR)/lane_reads

pfv8-lane-reads: $(ECO3_SRC)/.patched | $(BUILD)/.exists
	$(call pfv8_files,$(PFV8_READS_DIR)/files.f,tests/harness/pfv_lane_reads.sv)
	$(call pfv8_runs,$(PFV8_READS_DIR)/runs.txt)
	@status=0; while read -r run; do \
	    name=$$(echo "$$run" | sed 's/^+test=\([a-z0-9_]*\).*/\1/'); \
	    log=$(PFV8_READS_DIR)/$$name.log; \
	    $(call sim,$$log,$(PFV8_READS_DIR)/files.f,pfv8_tb,$$run +lane_reads); result=$$?; \
	    summaries=$$(grep -c '^lane reads: lane [0-9]*, ' $$log); \
	    echo "$$name:"; grep -h '^lane reads: ' $$log | sed 's/^lane reads: /  /'; \
	    if [ $$result -ne 0 ] || ! grep -qx 'BENCH PASS' $$log || [ "$$summaries" -ne $(PFV8_LANES) ] \
	        || grep -q '^lane reads: .*, [1-9][0-9]* faults$$' $$log; then \
	        grep -m3 -E 'ERROR|rror' $$log; \
	        echo "pfv8-lane-reads: FAIL in $$name ($$summaries of $(PFV8_LANES) lane summaries), see $$log"; status=1; \
	    fi; \
	done < $(PFV8_READS_DIR)/runs.txt; exit $$status

# Every bench run with the walker's queue depths checked at each cycle. The
# walker is shared with pfv, and so is its harness.
PFV8_BOUNDS_DIR = $(PFV8_SIM_DIR)/walker_bounds

pfv8-walker-bounds: $(ECO3_SRC)/.patched | $(BUILD)/.exists
	$(call pfv8_files,$(PFV8_BOUNDS_DIR)/files.f,tests/harness/pfv_walker_bounds.sv)
	$(call pfv8_runs,$(PFV8_BOUNDS_DIR)/runs.txt)
	@status=0; while read -r run; do \
	    name=$$(echo "$$run" | sed 's/^+test=\([a-z0-9_]*\).*/\1/'); \
	    log=$(PFV8_BOUNDS_DIR)/$$name.log; \
	    $(call sim,$$log,$(PFV8_BOUNDS_DIR)/files.f,pfv8_tb,$$run); result=$$?; \
	    echo "$$name: $$(grep -h '^walker queues:' $$log)"; \
	    if [ $$result -ne 0 ] || ! grep -qx 'BENCH PASS' $$log || ! grep -q '^walker queues:' $$log; then \
	        grep -m3 -E 'ERROR|rror' $$log; \
	        echo "pfv8-walker-bounds: FAIL in $$name, see $$log"; status=1; \
	    fi; \
	done < $(PFV8_BOUNDS_DIR)/runs.txt; exit $$status

# The planted SRAM faults of the bench runs against their rules, at eight lanes
pfv8-plants:
	@$(PYTHON) tb/pfv8_plants.py $(PFV8_DESIGN)

# Release 1.4 (ECO 3) and pfv8 compiled together, as a chip that holds both
# would: every unit that pfv8 shares must come from the copy that ECO 3's
# patch makes, which is release 1.4's text of it, and the two file lists with
# each shared unit once must elaborate both tops with no module missing or
# defined twice (the SystemVerilog front end flattens each top, so the
# listing names only the two tops).
PFV8_TOGETHER_DIR = $(BUILD)/pfv8/together
PFV8_SHARED = $(filter $(ECO3_SRC)/rtl/%,$(PFV8_BENCH_RTL))
PFV8_OWN = $(filter rtl8/%,$(PFV8_BENCH_RTL))

.PHONY: pfv8-together
pfv8-together: $(ECO3_SRC)/.patched
	@mkdir -p $(PFV8_TOGETHER_DIR)
	@test -n "$(PFV8_SHARED)" -a -n "$(PFV8_OWN)" || { echo "pfv8-together: no file list"; exit 1; }
	@status=0; for file in $(filter-out $(PFV8_SHARED) $(PFV8_OWN),$(PFV8_BENCH_RTL)); do \
	    echo "pfv8-together: $$file is neither pfv8's own nor release 1.4's"; status=1; \
	done; for file in $(PFV8_SHARED); do \
	    test -f $$file || { echo "pfv8-together: release 1.4 has no $$file"; status=1; }; \
	done; exit $$status
	@yosys -q -l $(PFV8_TOGETHER_DIR)/compile.log -p '$(foreach lib,$(SLOW_LIBS) $(MACRO_LIBS),read_liberty -lib $(lib); ) read_slang --top pfv --top pfv8 $(ECO3_RTL) $(PFV8_OWN); tee -o $(PFV8_TOGETHER_DIR)/tops.txt ls' \
	    > /dev/null 2>&1 || { grep -m5 -i error $(PFV8_TOGETHER_DIR)/compile.log; echo "pfv8-together: FAIL"; exit 1; }
	@grep -qw pfv $(PFV8_TOGETHER_DIR)/tops.txt && grep -qw pfv8 $(PFV8_TOGETHER_DIR)/tops.txt \
	    || { echo "pfv8-together: a top is missing from the compile"; exit 1; }
	@echo "pfv8-together: pfv (release 1.4) and pfv8 elaborate together; $(words $(PFV8_SHARED)) shared units, each release 1.4's text, compiled once"

# ECO 3's carried runs in this bench, on release 1.3's shared units and on each
# probe of eco/probes_eco3/ that changes a unit pfv8 compiles (pfv's own TAP
# is not one). pfv8 came after release 1.3 and its TAP took the repair with
# ECO 3, so its 1.3 TAP is the one that pfv8_tap_rising.patch leaves, with
# MBIST_CTRL on the rising edge. eco3-probes runs these as well.
PFV8_ECO3_PROBE_DIR = $(PFV8_SIM_DIR)/eco3_probes
PFV8_ECO3_PROBES = port_gate reset_flag stop_enable pfv8_tap_rising

# $(call pfv8_probe_files,DIR): the bench's file list with the shared units from
# DIR/rtl and pfv8's own from DIR/rtl8
define pfv8_probe_files
	@printf '%s\n' $(foreach file,$(PFV8_BENCH_RTL),$(if $(filter rtl8/%,$(file)),$(1)/$(file),$(1)/rtl/$(notdir $(file)))) \
	    $(wildcard sim/cells/*.sv) $(PFV8_MODELS) $(PFV8_BENCH_TB) > $(1)/files.f
endef

.PHONY: pfv8-eco3-probes pfv8-eco3-probe-release13 $(addprefix pfv8-eco3-probe-,$(PFV8_ECO3_PROBES))
pfv8-eco3-probes: pfv8-eco3-probe-release13 $(addprefix pfv8-eco3-probe-,$(PFV8_ECO3_PROBES))

pfv8-eco3-probe-release13: $(ECO2_SRC)/.patched $(ECO3_SRC)/.patched
	@rm -rf $(PFV8_ECO3_PROBE_DIR)/release13 && mkdir -p $(PFV8_ECO3_PROBE_DIR)/release13
	@cp -r $(ECO2_SRC)/rtl rtl8 $(PFV8_ECO3_PROBE_DIR)/release13/
	@patch -s -d $(PFV8_ECO3_PROBE_DIR)/release13 -p1 < eco/probes_eco3/pfv8_tap_rising.patch
	$(call pfv8_probe_files,$(PFV8_ECO3_PROBE_DIR)/release13)
	$(call eco3_carried_runs,pfv8 release13,$(PFV8_DESIGN),pfv8_tb,$(PFV8_ECO3_PROBE_DIR)/release13/files.f,$(ECO3_CARRIED))

$(addprefix pfv8-eco3-probe-,$(PFV8_ECO3_PROBES)): pfv8-eco3-probe-%: eco/probes_eco3/%.patch $(ECO3_SRC)/.patched
	@rm -rf $(PFV8_ECO3_PROBE_DIR)/$* && mkdir -p $(PFV8_ECO3_PROBE_DIR)/$*
	@cp -r $(ECO3_SRC)/rtl rtl8 $(PFV8_ECO3_PROBE_DIR)/$*/
	@patch -s -d $(PFV8_ECO3_PROBE_DIR)/$* -p1 < $<
	$(call pfv8_probe_files,$(PFV8_ECO3_PROBE_DIR)/$*)
	$(call eco3_carried_runs,pfv8 $*,$(PFV8_DESIGN),pfv8_tb,$(PFV8_ECO3_PROBE_DIR)/$*/files.f,$(ECO3_PROBE_RUN_$*))

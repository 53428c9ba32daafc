# run from the project's root: make -f scripts/checks.mk own-checks

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c

BUILD ?= build
FLOW_HOME ?= /opt/orfs/flow
include tools/checks_tools.mk

CHECKS ?= $(BUILD)/checks
CELL_MODEL_DIR := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
KIT_MODELS := $(sort $(wildcard $(CELL_MODEL_DIR)/asap7sc7p5t_*_RVT_*.v)) $(CELL_MODEL_DIR)/empty.v
MACRO_MODELS := models/fakeregfile_128x64.sv models/fakeregfile_32x46.sv
CELL_MODELS := $(KIT_MODELS) $(CHECKS)/cells/cells_L.v $(CHECKS)/cells/cells_SL.v $(MACRO_MODELS)

# designs under check; the routed database replaces the placed one once it exists
STITCHED_NETLIST ?= $(BUILD)/place/place.v
SYNTH_NETLIST ?= $(BUILD)/synth/cattail_ifd.v
TIMING_DEF ?= $(BUILD)/place/place.def
TREE_DEF ?= $(BUILD)/cts/cts.def
SPEF_SS ?=
SPEF_FF ?=
CLOCK_TREE ?= $(if $(SPEF_SS),1,0)
SDC_FUNC ?= constraints/func.sdc
FUNC_SDC ?= $(SDC_FUNC)
TIMING_THREADS ?= 3
HOLD_FREE_PORTS ?=

# LEVEL_CHECKS adds a level's own runs, such as the derivative's reset stepping
LEVEL_CHECKS ?=
OWN_CHECKS := scan-shift reset-x stall-slack clock-targets slvt-share $(LEVEL_CHECKS)

.PHONY: own-checks $(OWN_CHECKS) cell-models

# require CHECK FILES: a missing input fails the check
require = for file in $(2); do \
	    if [ ! -s "$$file" ]; then echo "FAIL $(1): missing input $$file"; exit 1; fi; \
	done

# simulation_result CHECK LOG STATUS: a PASS line counts only after a clean exit
define simulation_result
if [ $(3) -eq 0 ] && grep -q '^PASS $(1):' $(2) && ! grep -q '^FAIL' $(2); then \
    grep '^PASS $(1):' $(2); \
else \
    grep -v '^PASS' $(2) | tail -n 25; \
    grep -q '^FAIL $(1):' $(2) || echo "FAIL $(1): the simulation ended without a result (exit $(3)), see $(2)"; \
    exit 1; \
fi
endef

# timing_session SCRIPT CORNER LOG SPEF DEF TREE, with a fresh OpenROAD session each time
timing_session = FLOW_HOME=$(FLOW_HOME) TIMING_DEF=$(5) TIMING_SDC=$(FUNC_SDC) TIMING_CORNER=$(2) \
	TIMING_SPEF=$(4) CLOCK_TREE=$(6) openroad -no_splash -threads $(TIMING_THREADS) -exit $(1) > $(3) 2>&1

# A level's open items stand in signoff/pending or tb/pending under PENDING_PREFIX and
# the check's name (cattail_ifd_1250_stall_slack, say); a failed check with such a row
# is reported as open. Levels without a prefix have no such rows.
PENDING_PREFIX ?=

own-checks:
	@failed=""; opened=""; \
	for check in $(OWN_CHECKS); do \
	    $(MAKE) --no-print-directory -f scripts/checks.mk $$check && continue; \
	    key=$(PENDING_PREFIX)$${check//-/_}; \
	    if [ -n "$(PENDING_PREFIX)" ] && grep -qs "^$$key\s" signoff/pending tb/pending; then \
	        echo "OPEN $$check: pending $$key"; opened="$$opened $$check"; \
	    else \
	        failed="$$failed $$check"; \
	    fi; \
	done; \
	if [ -n "$$failed" ]; then echo "FAIL own-checks:$$failed"; exit 1; fi; \
	echo "PASS own-checks: $(OWN_CHECKS)$${opened:+, open:$$opened}"

cell-models:
	@$(call require,$@,$(KIT_MODELS))
	@python3 scripts/cell_models.py $(CHECKS)/cells $(KIT_MODELS)

# scan shift through every chain, both clocks from one 5 ns source
scan-shift: cell-models
	@$(call require,$@,$(STITCHED_NETLIST))
	@mkdir -p $(CHECKS)/scan_shift
	@python3 scripts/scan_chains.py $(STITCHED_NETLIST) $(CHECKS)/scan_shift/chains.svh $(CELL_MODELS)
	@printf '%s\n' $(CELL_MODELS) $(STITCHED_NETLIST) scripts/scan_shift_tb.sv > $(CHECKS)/scan_shift/files.f
	@status=0; \
	$(call simulate,$(CHECKS)/scan_shift/files.f,scan_shift_tb,$(CHECKS)/scan_shift,$(CHECKS)/scan_shift/simulation.log) || status=$$?; \
	$(call simulation_result,$@,$(CHECKS)/scan_shift/simulation.log,$$status)

# control outputs known after reset from an all-X start, on the RTL and both netlists
RESET_X_RUNS := rtl synthesized stitched
RTL_LIST ?= rtl/files.f

reset-x: cell-models
	@$(call require,$@,$(SYNTH_NETLIST) $(STITCHED_NETLIST) $(RTL_LIST))
	@mkdir -p $(CHECKS)/reset_x
	@{ grep -v '^\s*\(//\|#\|$$\)' $(RTL_LIST); echo scripts/reset_x_tb.sv +label=RTL; } > $(CHECKS)/reset_x/rtl.f
	@printf '%s\n' $(CELL_MODELS) $(SYNTH_NETLIST) scripts/reset_x_tb.sv +label=$(SYNTH_NETLIST) > $(CHECKS)/reset_x/synthesized.f
	@printf '%s\n' $(CELL_MODELS) $(STITCHED_NETLIST) scripts/reset_x_tb.sv +label=$(STITCHED_NETLIST) > $(CHECKS)/reset_x/stitched.f
	@failed=0; \
	for run in $(RESET_X_RUNS); do \
	    status=0; \
	    $(call simulate,$(CHECKS)/reset_x/$$run.f,reset_x_tb,$(CHECKS)/reset_x,$(CHECKS)/reset_x/$$run.log) || status=$$?; \
	    ( $(call simulation_result,$@,$(CHECKS)/reset_x/$$run.log,$$status) ) || failed=1; \
	done; \
	exit $$failed

# a one-cycle core reset stepped through the first unit at C = 1, on the RTL and the
# synthesized netlist, and on the routed netlist when ROUTED_NETLIST names it; the bench
# packages are those beside the RTL list
ROUTED_NETLIST ?=
RESET_STEP_RUNS ?= rtl synthesized $(if $(ROUTED_NETLIST),routed)
RESET_STEP_STRIDE ?= 1
RESET_STEP_NETLIST_STRIDE ?= 1
RESET_STEP_CYCLES ?= 1
RESET_STEP_BENCH = $(dir $(RTL_LIST))../tb/ifd_model_pkg.sv $(dir $(RTL_LIST))../tb/ifd_bench_pkg.sv \
	scripts/reset_step_tb.sv
RESET_STEP_INPUTS = $(RESET_STEP_BENCH) $(if $(filter rtl,$(RESET_STEP_RUNS)),$(RTL_LIST)) \
	$(if $(filter synthesized,$(RESET_STEP_RUNS)),$(SYNTH_NETLIST)) \
	$(if $(filter routed,$(RESET_STEP_RUNS)),$(or $(ROUTED_NETLIST),routed-netlist-not-set))

.PHONY: reset-step

reset-step: cell-models
	@$(call require,$@,$(RESET_STEP_INPUTS))
	@mkdir -p $(CHECKS)/reset_step
	@{ grep -v '^\s*\(//\|#\|$$\)' $(RTL_LIST); \
	   printf '%s\n' $(RESET_STEP_BENCH) +label=RTL +stride=$(RESET_STEP_STRIDE) \
	       +reset_cycles=$(RESET_STEP_CYCLES); } > $(CHECKS)/reset_step/rtl.f
	@printf '%s\n' $(CELL_MODELS) $(SYNTH_NETLIST) $(RESET_STEP_BENCH) +label=$(SYNTH_NETLIST) \
	    +stride=$(RESET_STEP_NETLIST_STRIDE) +reset_cycles=$(RESET_STEP_CYCLES) > $(CHECKS)/reset_step/synthesized.f
	@printf '%s\n' $(CELL_MODELS) $(ROUTED_NETLIST) $(RESET_STEP_BENCH) +label=$(ROUTED_NETLIST) \
	    +stride=$(RESET_STEP_NETLIST_STRIDE) +reset_cycles=$(RESET_STEP_CYCLES) > $(CHECKS)/reset_step/routed.f
	@failed=0; \
	for run in $(RESET_STEP_RUNS); do \
	    status=0; \
	    start=$$(date +%s%N); \
	    $(call simulate,$(CHECKS)/reset_step/$$run.f,reset_step_tb,$(CHECKS)/reset_step,$(CHECKS)/reset_step/$$run.log) || status=$$?; \
	    tenths=$$(( ($$(date +%s%N) - start) / 100000000 )); \
	    echo "reset-step $$run: $$((tenths / 10)).$$((tenths % 10)) s at $(CHECK_THREADS) threads"; \
	    ( $(call simulation_result,$@,$(CHECKS)/reset_step/$$run.log,$$status) ) || failed=1; \
	done; \
	exit $$failed

# release 1.1 built beside the level under check: rtl/, models/ and tb/ with the ECO
# patches, and a file list that points into the copy
RELEASE_1_1_PATCHES := eco/rtl.patch eco/tb.patch
release_1_1_copy = rm -rf $(1) && mkdir -p $(1) && cp -r rtl models tb $(1)/ && \
	for patch in $(RELEASE_1_1_PATCHES); do \
	    patch -p1 --batch --forward --no-backup-if-mismatch -d $(1) < $$patch >> $(1)/patch.log || exit 1; \
	done && \
	test -z "$$(find $(1) -name '*.rej' -o -name '*.orig')" && \
	sed -E 's\#^(rtl|models)/\#$(1)/\1/\#' rtl/files.f > $(1)/rtl/files.f

# every register-file access of release 1.1 and of the level's RTL compared cycle by cycle,
# with a shadow of release 1.1 on the inputs of the testbench's design, in testbench runs
# given as test or test:seed; the testbench packages are those beside the RTL list
ACCESS_COMPARE_RUNS ?= workload backpressure:4 backpressure:7 core_reset reset_stall
ACCESS_BENCH = $(dir $(RTL_LIST))../tb/ifd_model_pkg.sv $(dir $(RTL_LIST))../tb/ifd_bench_pkg.sv \
	$(dir $(RTL_LIST))../tb/cattail_ifd_tb.sv
ACCESS_COMPARE_DIR = $(CHECKS)/access_compare

.PHONY: access-compare gated-edges access-counts

access-compare:
	@$(call require,$@,$(RTL_LIST) $(ACCESS_BENCH) rtl/files.f $(RELEASE_1_1_PATCHES))
	@mkdir -p $(ACCESS_COMPARE_DIR)
	@( $(call release_1_1_copy,$(ACCESS_COMPARE_DIR)/release_1_1) ) || \
	    { echo "FAIL $@: release 1.1 could not be built, see $(ACCESS_COMPARE_DIR)/release_1_1/patch.log"; exit 1; }
	@for model in $(ACCESS_COMPARE_DIR)/release_1_1/models/*; do \
	    cmp -s $$model $(dir $(RTL_LIST))../models/$$(basename $$model) || \
	        { echo "FAIL $@: the register-file and clock-gate models differ between the releases"; exit 1; }; \
	done
	@python3 scripts/prefix_modules.py release_1_1_ $(ACCESS_COMPARE_DIR)/shadow \
	    $$(grep '^$(ACCESS_COMPARE_DIR)/release_1_1/rtl/' $(ACCESS_COMPARE_DIR)/release_1_1/rtl/files.f) \
	    > $(ACCESS_COMPARE_DIR)/shadow.f
	@failed=0; \
	for run in $(ACCESS_COMPARE_RUNS); do \
	    test=$${run%%:*}; seed=$$([ "$$test" = "$$run" ] && echo 1 || echo $${run#*:}); \
	    label=$$test-seed-$$seed; \
	    { grep -v '^\s*\(//\|#\|$$\)' $(RTL_LIST); cat $(ACCESS_COMPARE_DIR)/shadow.f; \
	      printf '%s\n' $(ACCESS_BENCH) scripts/access_compare_tb.sv +test=$$test +seed=$$seed \
	          +label=$$label; } > $(ACCESS_COMPARE_DIR)/$$label.f; \
	    log=$(ACCESS_COMPARE_DIR)/$$label.log; \
	    status=0; \
	    start=$$(date +%s%N); \
	    $(call simulate,$(ACCESS_COMPARE_DIR)/$$label.f,access_compare_tb,$(ACCESS_COMPARE_DIR),$$log) || status=$$?; \
	    tenths=$$(( ($$(date +%s%N) - start) / 100000000 )); \
	    echo "access-compare $$label: $$((tenths / 10)).$$((tenths % 10)) s at $(CHECK_THREADS) threads"; \
	    grep -q '^BENCH PASS\|^FAIL' $$log || echo "FAIL access-compare: $$label, the testbench printed no BENCH PASS" >> $$log; \
	    ( $(call simulation_result,$@,$$log,$$status) ) || failed=1; \
	done; \
	exit $$failed

# rising edges at each gated register-file clock pin against the cycles in which its
# enable is high, on the workload of the RTL and the synthesized netlist, and of the routed
# netlist when ROUTED_NETLIST names it
GATED_EDGES_RUNS ?= rtl synthesized $(if $(ROUTED_NETLIST),routed)
GATED_EDGES_DIR = $(CHECKS)/gated_edges
GATED_EDGES_INPUTS = $(ACCESS_BENCH) $(if $(filter rtl,$(GATED_EDGES_RUNS)),$(RTL_LIST)) \
	$(if $(filter synthesized,$(GATED_EDGES_RUNS)),$(SYNTH_NETLIST)) \
	$(if $(filter routed,$(GATED_EDGES_RUNS)),$(or $(ROUTED_NETLIST),routed-netlist-not-set))
# print the pin table of a log
pin_table = awk '/^pin /{shown=1} /^(PASS|FAIL|REPORT) /{shown=0} shown' $(1)

gated-edges: cell-models
	@$(call require,$@,$(GATED_EDGES_INPUTS))
	@mkdir -p $(GATED_EDGES_DIR)/rtl $(GATED_EDGES_DIR)/synthesized $(GATED_EDGES_DIR)/routed
	@{ grep -v '^\s*\(//\|#\|$$\)' $(RTL_LIST); \
	   printf '%s\n' $(ACCESS_BENCH) scripts/gated_edges_tb.sv +test=workload +label=RTL; } > $(GATED_EDGES_DIR)/rtl.f
	@printf '%s\n' $(CELL_MODELS) $(SYNTH_NETLIST) $(ACCESS_BENCH) scripts/gated_edges_tb.sv \
	    +test=workload +label=$(SYNTH_NETLIST) > $(GATED_EDGES_DIR)/synthesized.f
	@printf '%s\n' $(CELL_MODELS) $(ROUTED_NETLIST) $(ACCESS_BENCH) scripts/gated_edges_tb.sv \
	    +test=workload +label=$(ROUTED_NETLIST) > $(GATED_EDGES_DIR)/routed.f
	@failed=0; \
	for run in $(GATED_EDGES_RUNS); do \
	    design=$$([ $$run = rtl ] && echo rtl || { [ $$run = synthesized ] && echo $(SYNTH_NETLIST) || echo $(ROUTED_NETLIST); }); \
	    python3 scripts/regfile_pins.py $@ $$design $(GATED_EDGES_DIR)/$$run/regfile_pins.svh || { failed=1; continue; }; \
	    log=$(GATED_EDGES_DIR)/$$run.log; \
	    status=0; \
	    start=$$(date +%s%N); \
	    $(call simulate,$(GATED_EDGES_DIR)/$$run.f,gated_edges_tb,$(GATED_EDGES_DIR)/$$run,$$log) || status=$$?; \
	    tenths=$$(( ($$(date +%s%N) - start) / 100000000 )); \
	    echo "gated-edges $$run: $$((tenths / 10)).$$((tenths % 10)) s at $(CHECK_THREADS) threads"; \
	    grep -q '^BENCH PASS\|^FAIL' $$log || echo "FAIL gated-edges: $$run, the testbench printed no BENCH PASS" >> $$log; \
	    $(call pin_table,$$log); \
	    ( $(call simulation_result,$@,$$log,$$status) ) || failed=1; \
	done; \
	exit $$failed

# enabled cycles of each register-file clock pin on the workload of release 1.1, with its
# own testbench, where the pins take the free clock; a report, not an own check
ACCESS_COUNTS_DIR = $(CHECKS)/access_counts

access-counts:
	@$(call require,$@,rtl/files.f $(RELEASE_1_1_PATCHES))
	@mkdir -p $(ACCESS_COUNTS_DIR)
	@( $(call release_1_1_copy,$(ACCESS_COUNTS_DIR)/release_1_1) ) || \
	    { echo "FAIL $@: release 1.1 could not be built, see $(ACCESS_COUNTS_DIR)/release_1_1/patch.log"; exit 1; }
	@python3 scripts/regfile_pins.py $@ rtl $(ACCESS_COUNTS_DIR)/regfile_pins.svh
	@{ grep -v '^\s*\(//\|#\|$$\)' $(ACCESS_COUNTS_DIR)/release_1_1/rtl/files.f; \
	   printf '%s\n' $(addprefix $(ACCESS_COUNTS_DIR)/release_1_1/tb/,ifd_model_pkg.sv ifd_bench_pkg.sv \
	       cattail_ifd_tb.sv) scripts/gated_edges_tb.sv +test=workload +check=access-counts \
	       +label=release-1.1-RTL; } > $(ACCESS_COUNTS_DIR)/release_1_1.f
	@log=$(ACCESS_COUNTS_DIR)/release_1_1.log; \
	status=0; \
	$(call simulate,$(ACCESS_COUNTS_DIR)/release_1_1.f,gated_edges_tb,$(ACCESS_COUNTS_DIR),$$log) || status=$$?; \
	grep -q '^BENCH PASS\|^FAIL' $$log || echo "FAIL access-counts: release-1.1-RTL, the testbench printed no BENCH PASS" >> $$log; \
	if [ $$status -eq 0 ] && grep -q '^REPORT access-counts:' $$log && ! grep -q '^FAIL' $$log; then \
	    { $(call pin_table,$$log); grep '^REPORT access-counts:' $$log; } | tee $(ACCESS_COUNTS_DIR)/table.txt; \
	else \
	    grep -v '^REPORT' $$log | tail -n 25; \
	    grep -q '^FAIL access-counts:' $$log || echo "FAIL access-counts: the simulation ended without a table (exit $$status), see $$log"; \
	    exit 1; \
	fi

# worst slack from the stall and broadcast registers at SS and FF, the endpoints they
# reach, and any exception on their paths
STALL_SLACK_HEADER := group corner registers setup_ps hold_ps rf_setup rf_hold scan_hold \
	flop_d rf_enable rf_other icg_enable rf_gate ports scan_in other reached unconstr exceptions

stall-slack:
	@$(call require,$@,$(TIMING_DEF) $(FUNC_SDC) $(SPEF_SS) $(SPEF_FF))
	@mkdir -p $(CHECKS)/stall_slack
	@failed=0; \
	for corner in SS FF; do \
	    spef=$$([ $$corner = SS ] && echo "$(SPEF_SS)" || echo "$(SPEF_FF)"); \
	    log=$(CHECKS)/stall_slack/$$corner.log; \
	    rm -f $(CHECKS)/stall_slack/$$corner.txt $(CHECKS)/stall_slack/$${corner}_*.txt; \
	    status=0; \
	    SLACK_TABLE=$(CHECKS)/stall_slack/$$corner.txt HOLD_FREE_PORTS="$(HOLD_FREE_PORTS)" \
	    $(call timing_session,scripts/stall_slack.tcl,$$corner,$$log,$$spef,$(TIMING_DEF),$(CLOCK_TREE)) || status=$$?; \
	    grep '^session:\|^constraints:\|^hold-free port\|^PASS stall-slack\|^FAIL stall-slack' $$log || true; \
	    if [ $$status -ne 0 ] || ! grep -q '^PASS stall-slack' $$log; then \
	        failed=1; \
	        grep -q '^FAIL stall-slack' $$log || { tail -n 5 $$log; echo "FAIL stall-slack $$corner: the timing session ended without a result (exit $$status)"; }; \
	    fi; \
	done; \
	{ printf '%-13s %-6s %9s' $(wordlist 1,3,$(STALL_SLACK_HEADER)); \
	  printf ' %10s' $(wordlist 4,100,$(STALL_SLACK_HEADER)); echo; \
	  cat $(CHECKS)/stall_slack/SS.txt $(CHECKS)/stall_slack/FF.txt 2>/dev/null || true; } | tee $(CHECKS)/stall_slack/table.txt; \
	cat $(CHECKS)/stall_slack/SS_worst.txt $(CHECKS)/stall_slack/FF_worst.txt > $(CHECKS)/stall_slack/worst.txt 2>/dev/null || true; \
	cat $(CHECKS)/stall_slack/SS_rf_gates.txt $(CHECKS)/stall_slack/FF_rf_gates.txt 2>/dev/null | tee $(CHECKS)/stall_slack/rf_gates.txt; \
	if [ $$failed -ne 0 ]; then exit 1; fi; \
	echo "PASS stall-slack: stall and broadcast groups met at SS and FF, every reached endpoint constrained, no exception on their paths"

# hold buffers at the input ports against how late each bus's registers are clocked, a
# report, not an own check
.PHONY: port-hold

port-hold:
	@$(call require,$@,$(TIMING_DEF) $(FUNC_SDC) $(SPEF_SS) $(SPEF_FF))
	@mkdir -p $(CHECKS)/port_hold
	@failed=0; \
	for corner in SS FF; do \
	    spef=$$([ $$corner = SS ] && echo "$(SPEF_SS)" || echo "$(SPEF_FF)"); \
	    log=$(CHECKS)/port_hold/$$corner.log; \
	    rm -f $(CHECKS)/port_hold/$$corner.txt; \
	    status=0; \
	    PORT_TABLE=$(CHECKS)/port_hold/$$corner.txt \
	    $(call timing_session,scripts/port_hold.tcl,$$corner,$$log,$$spef,$(TIMING_DEF),$(CLOCK_TREE)) || status=$$?; \
	    if [ $$status -ne 0 ] || ! grep -q '^PASS port-hold' $$log; then \
	        failed=1; tail -n 5 $$log; echo "FAIL port-hold $$corner: the timing session ended without a table (exit $$status)"; \
	    else \
	        cat $(CHECKS)/port_hold/$$corner.txt; \
	    fi; \
	done; \
	exit $$failed

# worst setup and hold at the register-file inputs at SS and FF, a report in the mode of
# FUNC_SDC (run again with FUNC_SDC=constraints/shift.sdc for shift), not an own check
MACRO_MODE = $(basename $(notdir $(FUNC_SDC)))

.PHONY: macro-pins

macro-pins:
	@$(call require,$@,$(TIMING_DEF) $(FUNC_SDC) $(SPEF_SS) $(SPEF_FF))
	@if [ -z "$(SPEF_SS)" ] || [ -z "$(SPEF_FF)" ]; then echo "FAIL macro-pins: SPEF_SS and SPEF_FF must name extracted parasitics"; exit 1; fi
	@mkdir -p $(CHECKS)/macro_pins/$(MACRO_MODE)
	@failed=0; \
	for corner in SS FF; do \
	    spef=$$([ $$corner = SS ] && echo "$(SPEF_SS)" || echo "$(SPEF_FF)"); \
	    log=$(CHECKS)/macro_pins/$(MACRO_MODE)/$$corner.log; \
	    rm -f $(CHECKS)/macro_pins/$(MACRO_MODE)/$$corner.txt $(CHECKS)/macro_pins/$(MACRO_MODE)/$${corner}_pins.txt; \
	    status=0; \
	    MACRO_TABLE=$(CHECKS)/macro_pins/$(MACRO_MODE)/$$corner.txt MACRO_MODE=$(MACRO_MODE) \
	    $(call timing_session,scripts/macro_pins.tcl,$$corner,$$log,$$spef,$(TIMING_DEF),1) || status=$$?; \
	    grep '^session:\|^REPORT macro-pins\|^FAIL macro-pins' $$log || true; \
	    if [ $$status -ne 0 ] || ! grep -q '^REPORT macro-pins' $$log; then \
	        failed=1; \
	        grep -q '^FAIL macro-pins' $$log || { tail -n 5 $$log; echo "FAIL macro-pins $$corner: the timing session ended without a result (exit $$status)"; }; \
	    fi; \
	done; \
	{ printf '%-5s %-3s %-32s %-18s %5s %5s %9s %-14s %9s %-14s\n' mode corner instance macro inputs tied setup_ps setup_pin hold_ps hold_pin; \
	  cat $(CHECKS)/macro_pins/$(MACRO_MODE)/SS.txt $(CHECKS)/macro_pins/$(MACRO_MODE)/FF.txt 2>/dev/null || true; } \
	  | tee $(CHECKS)/macro_pins/$(MACRO_MODE)/table.txt; \
	exit $$failed

# insertion delay and skew of the built tree at SS and FF
clock-targets:
	@$(call require,$@,$(TREE_DEF) $(FUNC_SDC) $(SPEF_SS) $(SPEF_FF))
	@mkdir -p $(CHECKS)/clock_targets
	@failed=0; \
	for corner in SS FF; do \
	    spef=$$([ $$corner = SS ] && echo "$(SPEF_SS)" || echo "$(SPEF_FF)"); \
	    log=$(CHECKS)/clock_targets/$$corner.log; \
	    status=0; \
	    $(call timing_session,scripts/clock_targets.tcl,$$corner,$$log,$$spef,$(TREE_DEF),1) || status=$$?; \
	    grep '^session:\|^clk \|^axi_clk \|^skew \|^PASS clock-targets\|^FAIL clock-targets' $$log || true; \
	    if [ $$status -ne 0 ] || ! grep -q '^PASS clock-targets' $$log; then \
	        failed=1; \
	        grep -q '^FAIL clock-targets' $$log || { tail -n 5 $$log; echo "FAIL clock-targets $$corner: the timing session ended without a result (exit $$status)"; }; \
	    fi; \
	done; \
	if [ $$failed -ne 0 ]; then exit 1; fi; \
	echo "PASS clock-targets: insertion delay and skew met at SS and FF"

# SLVT share, LVT flip-flops and clock buffers
slvt-share:
	@$(call require,$@,$(STITCHED_NETLIST) $(KIT_MODELS))
	@python3 scripts/slvt_share.py $(STITCHED_NETLIST) $(KIT_MODELS) $(MACRO_MODELS)

# spare groups and revision field of release 1.5 on a placed or routed layout, against
# the lists of the global-placement stage. EXPECT_REVISION (0x01, say) names the revision
# that the tie cells must give.
SPARE_DEF ?= $(BUILD)/final/final.def
SPARE_LIST ?= $(BUILD)/global_place/spares.txt
REVISION_LIST ?= $(BUILD)/global_place/revision.txt
EXPECT_REVISION ?=
SPARE_LEF ?= $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,$(foreach vt,L R SL,asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	fakeregfile_128x64.lef fakeregfile_32x46.lef)
SPARE_CASES_DIR = $(CHECKS)/spare_cases
# planted layouts and the reason each must fail for
SPARE_CASES := group_removed:missing.from.the.layout gate_input_logic:not.on.the.tie.net \
	gate_output_loaded:drives.net

# spare_check DEF REPORT: the report, and a FAIL line if the script ended without a result
spare_check = status=0; \
	python3 scripts/spare_check.py $(if $(EXPECT_REVISION),--expect-revision $(EXPECT_REVISION)) \
	    $(1) $(SPARE_LIST) $(REVISION_LIST) $(SPARE_LEF) > $(2) 2>&1 || status=$$?; \
	if [ $$status -ne 0 ] && ! grep -q '^FAIL spare-check:' $(2); then \
	    echo "FAIL spare-check: the script ended without a result (exit $$status)" >> $(2); \
	elif [ $$status -eq 0 ] && ! grep -q '^PASS spare-check:' $(2); then \
	    echo "FAIL spare-check: the script printed no PASS line" >> $(2); status=1; \
	fi

.PHONY: spare-check spare-check-cases

spare-check:
	@$(call require,$@,$(SPARE_DEF) $(SPARE_LIST) $(REVISION_LIST) $(SPARE_LEF))
	@mkdir -p $(CHECKS)
	@$(call spare_check,$(SPARE_DEF),$(CHECKS)/spare_check.txt); \
	cat $(CHECKS)/spare_check.txt; \
	exit $$status

# each planted layout must fail the check for its own reason, and the layout it comes
# from must pass
spare-check-cases:
	@$(call require,$@,$(SPARE_DEF) $(SPARE_LIST) $(REVISION_LIST) $(SPARE_LEF))
	@mkdir -p $(SPARE_CASES_DIR)
	@failed=0; \
	$(call spare_check,$(SPARE_DEF),$(SPARE_CASES_DIR)/good.txt); \
	if [ $$status -eq 0 ]; then \
	    echo "passed $(SPARE_DEF): $$(grep '^PASS spare-check:' $(SPARE_CASES_DIR)/good.txt)"; \
	else \
	    grep '^FAIL' $(SPARE_CASES_DIR)/good.txt | head -n 5; \
	    echo "FAIL spare-check-cases: $(SPARE_DEF) does not pass, see $(SPARE_CASES_DIR)/good.txt"; failed=1; \
	fi; \
	for case in $(SPARE_CASES); do \
	    name=$${case%%:*}; reason=$${case#*:}; \
	    python3 tests/cases/spare/plant.py $$name $(SPARE_DEF) $(SPARE_CASES_DIR)/$$name.def \
	        > $(SPARE_CASES_DIR)/$$name.log 2>&1 || { \
	        cat $(SPARE_CASES_DIR)/$$name.log; echo "FAIL spare-check-cases: $$name not planted"; failed=1; continue; }; \
	    cat $(SPARE_CASES_DIR)/$$name.log; \
	    $(call spare_check,$(SPARE_CASES_DIR)/$$name.def,$(SPARE_CASES_DIR)/$$name.txt); \
	    if [ $$status -eq 1 ] && grep -q "^FAIL spare-check: .*$$reason" $(SPARE_CASES_DIR)/$$name.txt; then \
	        echo "caught $$name: $$(grep -m 1 "^FAIL spare-check: .*$$reason" $(SPARE_CASES_DIR)/$$name.txt)"; \
	    else \
	        grep '^FAIL\|^PASS' $(SPARE_CASES_DIR)/$$name.txt | head -n 5; \
	        echo "FAIL spare-check-cases: $$name not caught for its reason, see $(SPARE_CASES_DIR)/$$name.txt"; failed=1; \
	    fi; \
	done; \
	if [ $$failed -ne 0 ]; then exit 1; fi; \
	echo "PASS spare-check-cases: $(words $(SPARE_CASES)) planted layouts failed, $(SPARE_DEF) passed"

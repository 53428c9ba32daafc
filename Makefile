SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c

THREADS ?= 8
COLUMNS ?= 2
BUILD ?= build

# The level that a call builds and checks: release 1.0 by default, with GRADE=1250 the
# speed grade of release 1.2, with GRADE=c1 the derivative of release 1.3 at one column
# per pass, with GRADE=lp the power recovery of release 1.4, or with GRADE=spare the base
# for metal changes of release 1.5. A level's file sets its own constraints, sources, C,
# settings and build folder for every stage, check and view.
RELEASE_BUILD := $(BUILD)
SDC_FUNC := constraints/func.sdc
SDC_SHIFT := constraints/shift.sdc
RTL_LIST := rtl/files.f
RTL_FILES_RELEASE := rtl/files.f $(shell grep -v '^\s*\(//\|#\|$$\)' rtl/files.f 2>/dev/null)
RTL_FILES := $(RTL_FILES_RELEASE)
SOURCES :=
FLOW_SETTINGS :=
FLOW_SETTINGS_BASE :=
OUTLINE_DEF :=
ROUTE_REPAIR :=
SIGNOFF_CONFIG := signoff/cattail_ifd.toml
GRADE ?=
ifneq ($(GRADE),)
include grade/$(GRADE).mk
endif

include tools/tools.mk

export FLOW_HOME
export BUILD_DIR := $(abspath $(BUILD))
export PROJECT_DIR := $(CURDIR)
export SDC_FUNC SDC_SHIFT FLOW_SETTINGS OUTLINE_DEF PENDING_PREFIX

KIT_LEF := $(FLOW_HOME)/platforms/asap7/lef
LEF_FILES := $(KIT_LEF)/asap7_tech_1x_201209.lef \
	$(foreach vt,L R SL,$(KIT_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(KIT_LEF)/fakeregfile_128x64.lef $(KIT_LEF)/fakeregfile_32x46.lef
FLOW_COMMON := flow/common.tcl flow/settings.tcl $(SDC_FUNC) /opt/signoff/sdc.tcl $(FLOW_SETTINGS) $(FLOW_SETTINGS_BASE)

# $(call stamp,FILE,INPUTS,WORDS) rewrites FILE only when the content of the inputs or
# the words change, so that stages follow content and not dates.
define stamp
@mkdir -p $(dir $(1))
@{ sha256sum $(2); echo '$(3)'; } | sha256sum > $(1).new
@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi
endef

.PHONY: all synth floorplan global-place place check-floorplan equivalence early picture ci-flow tools-present FORCE

all: place check-floorplan equivalence picture early

# synthesis
synth: $(BUILD)/synth/cattail_ifd.v

$(BUILD)/synth/inputs.sha256: FORCE | $(SOURCES)
	$(call stamp,$@,tools/synth.tcl $(SDC_FUNC) /opt/signoff/sdc.tcl $(RTL_FILES),columns=$(COLUMNS) $(TOOL_VERSIONS))

$(BUILD)/synth/cattail_ifd.v: $(BUILD)/synth/inputs.sha256
	$(call synthesize,$(BUILD)/synth,$(RTL_LIST),$(COLUMNS)) 2>&1 | tee $(BUILD)/synth/synth.log

# floorplan, pins, grid, taps and scan swap
floorplan: $(BUILD)/floorplan/floorplan.def

$(BUILD)/floorplan/inputs.sha256: FORCE | $(BUILD)/synth/cattail_ifd.v $(OUTLINE_DEF)
	$(call stamp,$@,$(BUILD)/synth/cattail_ifd.v flow/floorplan.tcl flow/power.tcl flow/scan_swap.tcl $(FLOW_COMMON) $(OUTLINE_DEF),$(TOOL_VERSIONS))

$(BUILD)/floorplan/floorplan.def: $(BUILD)/floorplan/inputs.sha256
	$(call layout,flow/floorplan.tcl,$(BUILD)/floorplan/floorplan.log)

# global placement and scan stitching
global-place: $(BUILD)/global_place/global_place.def

$(BUILD)/global_place/inputs.sha256: FORCE | $(BUILD)/floorplan/floorplan.def
	$(call stamp,$@,$(BUILD)/floorplan/floorplan.def flow/global_place.tcl flow/spare_cells.tcl flow/scan_stitch.tcl $(FLOW_COMMON),$(TOOL_VERSIONS))

$(BUILD)/global_place/global_place.def: $(BUILD)/global_place/inputs.sha256
	$(call layout,flow/global_place.tcl,$(BUILD)/global_place/global_place.log)

# repair and detailed placement
place: $(BUILD)/place/place.def

$(BUILD)/place/inputs.sha256: FORCE | $(BUILD)/global_place/global_place.def
	$(call stamp,$@,$(BUILD)/global_place/global_place.def flow/place.tcl $(FLOW_COMMON),$(TOOL_VERSIONS))

$(BUILD)/place/place.def: $(BUILD)/place/inputs.sha256
	$(call layout,flow/place.tcl,$(BUILD)/place/place.log)

# floorplan and scan targets
PLACED ?= $(BUILD)/place/place.def

check-floorplan: $(BUILD)/floorplan/floorplan.def $(PLACED)
	python3 scripts/check_floorplan.py $(BUILD)/floorplan/floorplan.def $(PLACED) $(LEF_FILES)
	$(if $(filter-out constraints/func.sdc,$(SDC_FUNC)),python3 scripts/compare_constraints.py constraints/func.sdc $(SDC_FUNC) constraints/shift.sdc $(SDC_SHIFT))

# equivalence of the stitched netlist with the RTL, scan_en held at 0
EQUIVALENCE := $(BUILD)/equivalence

equivalence: $(EQUIVALENCE)/report.json

$(EQUIVALENCE)/inputs.sha256: FORCE | $(BUILD)/global_place/global_place.def
	$(call stamp,$@,$(BUILD)/global_place/global_place.v $(RTL_FILES) $(EQUIVALENCE_JOB) scripts/remove_ports.py,columns=$(COLUMNS) $(TOOL_VERSIONS))

$(EQUIVALENCE)/report.json: $(EQUIVALENCE)/inputs.sha256
	rm -rf $(EQUIVALENCE)/inputs $@
	mkdir -p $(EQUIVALENCE)/inputs/lib
	for library in $(EQUIVALENCE_LIBRARIES); do \
	    zcat -f $$library > $(EQUIVALENCE)/inputs/lib/$$(basename $$library .gz); \
	done
	$(call reference,$(EQUIVALENCE)/inputs/reference.v,$(RTL_LIST),$(COLUMNS))
	cp -r $(BUILD)/synth/stages $(EQUIVALENCE)/inputs/stages
	python3 scripts/remove_ports.py $(BUILD)/global_place/global_place.v $(EQUIVALENCE)/inputs/netlist.v scan_out
	$(call equivalence,$$(realpath $(EQUIVALENCE)))

# constraints and taps of the placed layout against the limits
EARLY_DEF ?= $(BUILD)/place/place.def
EARLY_OUT ?= $(BUILD)/signoff_early

early: $(EARLY_DEF)
	signoff run $(SIGNOFF_CONFIG) --early $(EARLY_DEF) --out $(EARLY_OUT) -j $(THREADS)

# layout picture
picture: doc/layout_placed.png

doc/layout_placed.png: $(BUILD)/place/place.def flow/picture.tcl
	PICTURE_DEF=$< PICTURE_FILE=$@ QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/picture.tcl

# the routed layout of a level: release 1.2 in doc/layout.png with GRADE=1250, the
# derivative in its own picture with GRADE=c1
ROUTED_PICTURE_DEF ?= $(BUILD)/eco/final/final.def
ROUTED_PICTURE ?= doc/layout.png

picture-routed: $(ROUTED_PICTURE)

$(ROUTED_PICTURE): $(ROUTED_PICTURE_DEF) flow/picture.tcl
	PICTURE_DEF=$< PICTURE_FILE=$@ QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/picture.tcl

# what CI runs: the flow through global placement, then its checks, equivalence and the
# early sign-off on the globally placed layout; every check runs, and any failure fails
ci-flow: global-place
	status=0; \
	$(MAKE) check-floorplan PLACED=$(BUILD)/global_place/global_place.def || status=1; \
	$(MAKE) equivalence || status=1; \
	$(MAKE) early EARLY_DEF=$(BUILD)/global_place/global_place.def EARLY_OUT=$(BUILD)/signoff_early_ci || status=1; \
	exit $$status

# every command the flow and the checks call
tools-present:
	@for tool in signoff $(TOOL_COMMANDS) openroad sta verilator klayout python3 patch; do \
	    command -v $$tool >/dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done

# the project's own checks beyond the sign-off command
include scripts/checks.mk

# what CI runs on every landing: the lock, the design and the testbench with its coverage
# and mutants, then the flow through global placement with its checks, and the same of
# the release 1.1 ECO, the speed grade, the derivative, the power recovery and the base
# for metal changes. The levels start from the routed release 1.1 layout, so that is
# built first, beside the release 1.0 sign-off steps, and then the levels run side by
# side. Each step has a share of the cores (STEP:THREADS) and a log of its own, which is
# shown once its group has ended.
CI_SIGNOFF_OUT ?= $(BUILD)/signoff_ci
CI_LOGS := $(BUILD)/ci_logs
CI_GROUPS := "ci-signoff:6 ci-base:8" "ci-grade:4 ci-c1:3 ci-lp:4 ci-spare:4"

.PHONY: ci ci-signoff ci-base

ci-signoff:
	signoff run signoff/cattail_ifd.toml --only lock,design,bench,coverage,mutants --out $(CI_SIGNOFF_OUT) -j $(THREADS)

ci-base:
	status=0; \
	$(MAKE) --no-print-directory ci-flow || status=1; \
	$(MAKE) --no-print-directory ci-eco || status=1; \
	$(MAKE) --no-print-directory eco-route || status=1; \
	exit $$status

ci:
	@mkdir -p $(CI_LOGS); \
	passed=0; failed=0; \
	for group in $(CI_GROUPS); do \
	    steps=(); pids=(); \
	    for entry in $$group; do \
	        step=$${entry%%:*}; \
	        $(MAKE) --no-print-directory $$step THREADS=$${entry##*:} > $(CI_LOGS)/$$step.log 2>&1 & \
	        steps+=($$step); pids+=($$!); \
	    done; \
	    for index in "$${!steps[@]}"; do \
	        step=$${steps[$$index]}; \
	        if wait $${pids[$$index]}; then result=passed; passed=$$((passed + 1)); \
	        else result=failed; failed=$$((failed + 1)); fi; \
	        cat $(CI_LOGS)/$$step.log; \
	        echo "ci: $$step $$result"; \
	    done; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# clock tree, port buffers and repair in both modes
.PHONY: cts global-route route gds views picture-routed
LAYOUT_COMMON := $(FLOW_COMMON) flow/scenes.tcl $(SDC_SHIFT)

cts: $(BUILD)/cts/cts.def

$(BUILD)/cts/inputs.sha256: FORCE | $(BUILD)/place/place.def
	$(call stamp,$@,$(BUILD)/place/place.def flow/cts.tcl flow/scan_leaf_order.tcl flow/macro_clock_lead.tcl $(LAYOUT_COMMON),$(TOOL_VERSIONS))

$(BUILD)/cts/cts.def: $(BUILD)/cts/inputs.sha256
	$(call layout,flow/cts.tcl,$(BUILD)/cts/cts.log)

# global route and repair on its wires
global-route: $(BUILD)/global_route/global_route.def

$(BUILD)/global_route/inputs.sha256: FORCE | $(BUILD)/cts/cts.def
	$(call stamp,$@,$(BUILD)/cts/cts.def flow/global_route.tcl $(LAYOUT_COMMON),$(TOOL_VERSIONS))

$(BUILD)/global_route/global_route.def: $(BUILD)/global_route/inputs.sha256
	$(call layout,flow/global_route.tcl,$(BUILD)/global_route/global_route.log)

# detailed route and fill; with ROUTE_REPAIR set, a stage of its own repairs setup and
# hold on the extracted wires between them
route: $(BUILD)/final/final.def

ifeq ($(ROUTE_REPAIR),)
$(BUILD)/final/inputs.sha256: FORCE | $(BUILD)/global_route/global_route.def
	$(call stamp,$@,$(BUILD)/global_route/global_route.def flow/route.tcl $(LAYOUT_COMMON),$(TOOL_VERSIONS))

$(BUILD)/final/final.def: $(BUILD)/final/inputs.sha256
	$(call layout,flow/route.tcl,$(BUILD)/final/route.log)
else
.PHONY: detailed-route

detailed-route: $(BUILD)/route/route.def

$(BUILD)/route/inputs.sha256: FORCE | $(BUILD)/global_route/global_route.def
	$(call stamp,$@,$(BUILD)/global_route/global_route.def flow/route.tcl $(LAYOUT_COMMON),$(TOOL_VERSIONS))

$(BUILD)/route/route.def: $(BUILD)/route/inputs.sha256
	ROUTE_REPAIR=1 $(call layout,flow/route.tcl,$(BUILD)/route/route.log)

$(BUILD)/final/inputs.sha256: FORCE | $(BUILD)/route/route.def
	$(call stamp,$@,$(BUILD)/route/route.def flow/route_repair.tcl flow/views_spef.tcl $(LAYOUT_COMMON),$(TOOL_VERSIONS))

$(BUILD)/final/final.def: $(BUILD)/final/inputs.sha256
	VIEW_DEF=$(BUILD)/route/route.def VIEW_DIR=$(BUILD)/route/parasitics openroad -no_splash -threads $(THREADS) \
	    -log $(BUILD)/route/parasitics.log -exit flow/views_spef.tcl
	$(call layout,flow/route_repair.tcl,$(BUILD)/final/route_repair.log)
endif

# GDS: the routed DEF with the cells' layouts; the register files have none
KIT_GDS := $(foreach vt,L R SL,$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

gds: $(BUILD)/gds/cattail_ifd.gds

$(BUILD)/gds/cattail_ifd.gds: $(BUILD)/final/final.def flow/gds.py
	@mkdir -p $(dir $@)
	klayout -zz -rd def_file=$< -rd gds_file=$@ \
	    -rd tech_file=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
	    -rd lef_files="$(LEF_FILES)" -rd cell_gds="$(KIT_GDS)" -rd allow_empty='fakeregfile_.*' \
	    -r flow/gds.py 2>&1 | tee $(BUILD)/gds/gds.log

include flow/views.mk

# the sign-off of the level that GRADE selects: the sign-off command, the floorplan check,
# the own checks on the routed layout with its extracted wires, the views read back and
# the register-file pin report of both modes and the input ports' hold report
.PHONY: signoff level-signoff released-layouts
SIGNOFF_OUT ?= $(BUILD)/signoff
SIGNOFF_ARGS ?=
SIGNOFF_JOBS ?= $(THREADS)
PENDING_PREFIX ?=
HOLD_FREE_PORTS ?=
LAYOUT_CHECKS ?=
ROUTED_CHECKS = CHECKS=$(BUILD)/checks RTL_LIST=$(RTL_LIST) FUNC_SDC=$(SDC_FUNC) \
	SYNTH_NETLIST=$(BUILD)/synth/cattail_ifd.v STITCHED_NETLIST=$(BUILD)/final/final.v \
	TIMING_DEF=$(BUILD)/final/final.def TREE_DEF=$(BUILD)/final/final.def \
	SPEF_SS=$(BUILD)/views/cattail_ifd_ss.spef SPEF_FF=$(BUILD)/views/cattail_ifd_ff.spef \
	ROUTED_NETLIST=$(BUILD)/final/final.v \
	PENDING_PREFIX=$(PENDING_PREFIX) HOLD_FREE_PORTS="$(HOLD_FREE_PORTS)"
FLOORPLAN_CHECKED ?= $(if $(GRADE),$(BUILD)/final/final.def,$(BUILD)/place/place.def)

level-signoff: gds views
	status=0; \
	signoff run $(SIGNOFF_CONFIG) --out $(SIGNOFF_OUT) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory check-floorplan PLACED=$(FLOORPLAN_CHECKED) || status=1; \
	$(MAKE) --no-print-directory own-checks $(ROUTED_CHECKS) || status=1; \
	$(MAKE) --no-print-directory check-views || status=1; \
	for mode in func shift; do \
	    sdc=$$([ $$mode = func ] && echo $(SDC_FUNC) || echo $(SDC_SHIFT)); \
	    $(MAKE) --no-print-directory macro-pins $(ROUTED_CHECKS) FUNC_SDC=$$sdc MACRO_MODE=$$mode || status=1; \
	done; \
	$(MAKE) --no-print-directory port-hold $(ROUTED_CHECKS) || status=1; \
	for check in $(LAYOUT_CHECKS); do \
	    $(MAKE) --no-print-directory $$check CHECKS=$(BUILD)/checks SPARE_DEF=$(BUILD)/final/final.def || status=1; \
	done; \
	exit $$status

# The routed layouts of releases 1.0, 1.1 and 1.4 stay byte for byte as released, and
# those of the speed grade, the derivative and the base for metal changes as built with
# the AXI reset fix.
released-layouts: $(RELEASE_BUILD)/final/final.def $(RELEASE_BUILD)/eco/final/final.def
	$(MAKE) --no-print-directory GRADE=1250 route
	$(MAKE) --no-print-directory GRADE=c1 route
	$(MAKE) --no-print-directory GRADE=lp route
	$(MAKE) --no-print-directory GRADE=spare route
	cd $(RELEASE_BUILD) && sha256sum --check $(CURDIR)/runs/released_layouts.sha256

# the whole sign-off from a clean checkout: release 1.0, its ECO of release 1.1, the
# speed grade of release 1.2, the derivative of release 1.3, the power recovery of
# release 1.4 and the base for metal changes of release 1.5, each with its own checks.
# Once the released layouts are checked, the sign-offs run in four streams side by side
# (releases 1.0 and 1.1, releases 1.2 and 1.3, release 1.4, release 1.5), each sign-off
# command on a quarter of the cores. The flow stages keep THREADS, so each layout is the
# one that a run alone gives. Each stream writes its log, and the logs are shown in that
# order once all four have ended.
SIGNOFF_STREAM_JOBS ?= 4
SIGNOFF_LOGS := $(BUILD)/signoff_logs
SIGNOFF_STREAMS := "level-signoff eco-signoff" "GRADE=1250 level-signoff GRADE=c1 level-signoff" \
	"GRADE=lp level-signoff" "GRADE=spare level-signoff"
STREAM = $(MAKE) --no-print-directory SIGNOFF_JOBS=$(SIGNOFF_STREAM_JOBS)

signoff: gds views eco-gds eco-views
	status=0; \
	$(MAKE) --no-print-directory released-layouts || status=1; \
	$(MAKE) --no-print-directory GRADE=spare gds views || status=1; \
	mkdir -p $(SIGNOFF_LOGS); \
	pids=(); logs=(); \
	for stream in $(SIGNOFF_STREAMS); do \
	    log=$(SIGNOFF_LOGS)/stream$${#pids[@]}.log; \
	    ( s=0; grade=; \
	      for word in $$stream; do \
	          case $$word in \
	              GRADE=*) grade=$$word ;; \
	              *) $(STREAM) $$grade $$word || s=1; grade= ;; \
	          esac; \
	      done; \
	      exit $$s ) > $$log 2>&1 & \
	    pids+=($$!); logs+=($$log); \
	done; \
	for index in "$${!pids[@]}"; do \
	    wait $${pids[$$index]} || status=1; \
	done; \
	for log in "$${logs[@]}"; do \
	    echo "== $$log"; cat $$log; \
	done; \
	exit $$status
include eco/eco.mk
include grade/rules.mk

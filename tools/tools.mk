# synthesis, layout and equivalence commands

FLOW_HOME ?= /opt/orfs/flow
KIT_LIBRARIES := $(FLOW_HOME)/platforms/asap7/lib/NLDM

# commands that CI expects on PATH
TOOL_COMMANDS := gatesyn laypnr poppy eqcheck

TOOL_VERSIONS := $(shell gatesyn --version 2>/dev/null | head -1; laypnr --version 2>/dev/null | head -1; eqcheck --version 2>/dev/null | head -1)

# synthesize OUT_DIR FILE_LIST COLUMNS, under the functional constraints of SDC_FUNC
synthesize = gatesyn tools/synth.tcl $(1) $(2) $(3) $(THREADS) $(SDC_FUNC)

# equivalence reference: reference OUT_FILE FILE_LIST COLUMNS
reference = gatesyn ref --top cattail_ifd --threads $(THREADS) -G COLUMNS=$(3) \
	$(addprefix --lib ,$(EQUIVALENCE_LIBRARIES)) --remove-port scan_out \
	--findings $(1).findings -o $(1) $(filter-out models/%,$(shell grep -v '^\s*\(//\|#\|$$\)' $(2)))

# layout SCRIPT LOG, with the hooks that name the router's own options
export LAYOUT_HOOKS := $(CURDIR)/tools/layout_hooks.tcl
layout = laypnr -threads $(THREADS) -no_splash -log $(2) -exit $(1)

# equivalence WORK_DIR, run in the real folder with its inputs one level below
EQUIVALENCE_JOB := tools/eqcheck.yaml
equivalence = cd $(1) && eqcheck --config $(CURDIR)/$(EQUIVALENCE_JOB)

EQUIVALENCE_LIBRARIES = $(foreach vt,LVT RVT SLVT,$(foreach group,SEQ INVBUF SIMPLE AO OA,$(firstword $(sort $(wildcard $(KIT_LIBRARIES)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_2*.lib*))))) \
	$(KIT_LIBRARIES)/fakeregfile_128x64.lib $(KIT_LIBRARIES)/fakeregfile_32x46.lib

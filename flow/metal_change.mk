# metal-only change on the routed database of the level: revision bits moved between their
# tie cells, every other wire held; read after BUILD is set

METAL_CHANGE = $(BUILD)/metal_change
METAL_CHANGE_START ?= $(BUILD)/final/final.def
REVISION_LIST ?= $(BUILD)/global_place/revision.txt
REVISION_BITS ?= 0 1
REVISION_VALUE ?= 0x02
METAL_CHANGE_MOVES ?=
METAL_CHANGE_INPUTS = $(METAL_CHANGE_START) $(if $(METAL_CHANGE_MOVES),,$(REVISION_LIST))
METAL_CHANGE_SETTINGS = METAL_CHANGE_START=$(abspath $(METAL_CHANGE_START)) \
	METAL_CHANGE_DIR=$(abspath $(METAL_CHANGE)) REVISION_LIST=$(abspath $(REVISION_LIST)) \
	REVISION_BITS="$(REVISION_BITS)" REVISION_VALUE=$(REVISION_VALUE) METAL_CHANGE_MOVES="$(METAL_CHANGE_MOVES)"

.PHONY: metal-change metal-change-gds metal-change-signoff revision-read

# The start is a released layout and is never rebuilt from here: the stage fails without it.
metal-change: $(METAL_CHANGE)/final.def

$(METAL_CHANGE)/inputs.sha256: FORCE
	@for file in $(METAL_CHANGE_INPUTS); do \
	    [ -s $$file ] || { echo "FAIL metal-change: missing input $$file"; exit 1; }; \
	done
	$(call stamp,$@,$(METAL_CHANGE_INPUTS) flow/metal_change.tcl flow/metal_change.py $(FLOW_COMMON),bits=$(REVISION_BITS) value=$(REVISION_VALUE) moves=$(METAL_CHANGE_MOVES) $(TOOL_VERSIONS))

$(METAL_CHANGE)/final.def: $(METAL_CHANGE)/inputs.sha256
	rm -rf $(METAL_CHANGE)/work $@
	start=$$(date +%s); \
	$(METAL_CHANGE_SETTINGS) METAL_CHANGE_STEP=route $(call layout,flow/metal_change.tcl,$(METAL_CHANGE)/route.log); \
	python3 flow/metal_change.py splice $(METAL_CHANGE_START) $(METAL_CHANGE)/work/routed.def \
	    $(METAL_CHANGE)/work/moves.txt $(METAL_CHANGE)/work/final.def; \
	$(METAL_CHANGE_SETTINGS) METAL_CHANGE_STEP=write $(call layout,flow/metal_change.tcl,$(METAL_CHANGE)/write.log); \
	mv $(METAL_CHANGE)/work/final.def $@; \
	echo "metal change: $$(( $$(date +%s) - start )) s"

metal-change-gds: $(METAL_CHANGE)/cattail_ifd.gds

$(METAL_CHANGE)/cattail_ifd.gds: $(METAL_CHANGE)/final.def flow/gds.py
	klayout -zz -rd def_file=$< -rd gds_file=$@ \
	    -rd tech_file=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
	    -rd lef_files="$(LEF_FILES)" -rd cell_gds="$(KIT_GDS)" -rd allow_empty='fakeregfile_.*' \
	    -r flow/gds.py 2>&1 | tee $(METAL_CHANGE)/gds.log

# The trial passes only if the frozen check counts exactly the moved nets as rerouted.
METAL_CHANGE_SIGNOFF_CONFIG ?= signoff/cattail_ifd_spare_trial.toml
METAL_CHANGE_SIGNOFF_OUT ?= $(BUILD)/signoff_trial

metal-change-signoff: metal-change-gds
	status=0; \
	signoff run $(METAL_CHANGE_SIGNOFF_CONFIG) --only frozen,routing,drc,lvs --out $(METAL_CHANGE_SIGNOFF_OUT) \
	    -j $(SIGNOFF_JOBS) || status=1; \
	python3 flow/metal_change.py rerouted $(METAL_CHANGE_SIGNOFF_OUT)/report.json \
	    $(METAL_CHANGE)/work/moves.txt || status=1; \
	exit $$status

# identifier read after reset on a routed netlist; REVISION_EXPECT takes the identifier with the
# revision of REVISION_VALUE by default
REVISION_NETLIST ?= $(METAL_CHANGE)/final.v
REVISION_EXPECT ?= $(shell printf '0xCA7100%02X' $(REVISION_VALUE))
REVISION_READ_DIR = $(CHECKS)/revision_read

revision-read: cell-models
	@$(call require,$@,$(REVISION_NETLIST))
	@mkdir -p $(REVISION_READ_DIR)
	@printf '%s\n' $(CELL_MODELS) $(REVISION_NETLIST) scripts/revision_read_tb.sv +label=$(REVISION_NETLIST) \
	    +expect=$(subst _,,$(patsubst 0X%,%,$(patsubst 0x%,%,$(REVISION_EXPECT)))) > $(REVISION_READ_DIR)/files.f
	@status=0; \
	$(call simulate,$(REVISION_READ_DIR)/files.f,revision_read_tb,$(REVISION_READ_DIR),$(REVISION_READ_DIR)/simulation.log) || status=$$?; \
	$(call simulation_result,$@,$(REVISION_READ_DIR)/simulation.log,$$status)

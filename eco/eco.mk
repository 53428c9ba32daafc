# release 1.1: the same_filter change as a functional ECO on the routed 1.0 database

ECO := $(BUILD)/eco
ECO_SRC := $(ECO)/src
ECO_PATCHES := $(wildcard eco/rtl.patch eco/tb.patch)
ECO_COPIED := rtl models tb design.json

.PHONY: eco-src eco-synth eco-edits eco-route eco-gds

# the 1.0 sources copied and patched; paths in the copy's lists point into it
eco-src: $(ECO_SRC)/design.json

$(ECO)/src.sha256: FORCE
	$(call stamp,$@,$(ECO_PATCHES) $(RTL_FILES) $(wildcard tb/* models/*) design.json,$(ECO_SRC))

$(ECO_SRC)/design.json: $(ECO)/src.sha256
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r $(ECO_COPIED) $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
	    patch -p1 --batch --forward --no-backup-if-mismatch -d $(ECO_SRC) < $$patch || exit 1; \
	done
	sed -i -E 's#^(rtl|models)/#$(ECO_SRC)/\1/#' $(ECO_SRC)/rtl/files.f
	sed -i -E 's#"(rtl|tb|models)/#"$(ECO_SRC)/\1/#g' $(ECO_SRC)/design.json
	test -z "$$(find $(ECO_SRC) -name '*.rej' -o -name '*.orig')"

# the patched RTL through the same synthesis
eco-synth: $(ECO)/synth/cattail_ifd.v

$(ECO)/synth/inputs.sha256: FORCE | $(ECO_SRC)/design.json
	$(call stamp,$@,tools/synth.tcl constraints/func.sdc /opt/signoff/sdc.tcl $(ECO_SRC)/rtl/files.f $(ECO_SRC)/rtl/*.sv,columns=$(COLUMNS) $(TOOL_VERSIONS))

$(ECO)/synth/cattail_ifd.v: $(ECO)/synth/inputs.sha256
	$(call synthesize,$(ECO)/synth,$(ECO_SRC)/rtl/files.f,$(COLUMNS)) 2>&1 | tee $(ECO)/synth/synth.log

# changed cones and the edits that carry them into the routed database
eco-edits: $(ECO)/patch/edits.tcl

$(ECO)/patch/edits.tcl: $(BUILD)/synth/cattail_ifd.v $(ECO)/synth/cattail_ifd.v $(BUILD)/final/final.def \
	    eco/endpoints.txt scripts/eco_patch.py scripts/netlist.py
	@mkdir -p $(dir $@)
	python3 scripts/eco_patch.py $(BUILD)/synth/cattail_ifd.v $(ECO)/synth/cattail_ifd.v $(BUILD)/final/final.v \
	    eco/endpoints.txt $@ $(ECO)/patch/report.txt $(LEF_FILES) $(EQUIVALENCE_LIBRARIES)

# edits, placement of the new cells, incremental route, repair after detailed route, fill
eco-route: $(ECO)/final/final.def

$(ECO)/final/inputs.sha256: FORCE | $(ECO)/patch/edits.tcl
	$(call stamp,$@,$(BUILD)/final/final.def $(ECO)/patch/edits.tcl flow/eco.tcl $(LAYOUT_COMMON),$(TOOL_VERSIONS))

$(ECO)/final/final.def: $(ECO)/final/inputs.sha256
	ECO_EDITS=$(abspath $(ECO)/patch/edits.tcl) $(call layout,flow/eco.tcl,$(ECO)/final/eco.log)

eco-gds: $(ECO)/gds/cattail_ifd.gds

$(ECO)/gds/cattail_ifd.gds: $(ECO)/final/final.def flow/gds.py
	@mkdir -p $(dir $@)
	klayout -zz -rd def_file=$< -rd gds_file=$@ \
	    -rd tech_file=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
	    -rd lef_files="$(LEF_FILES)" -rd cell_gds="$(KIT_GDS)" -rd allow_empty='fakeregfile_.*' \
	    -r flow/gds.py 2>&1 | tee $(ECO)/gds/gds.log

# hand-off views of the ECO layout, read back as for release 1.0
ECO_SIGNOFF_OUT ?= $(ECO)/signoff

$(eval $(call views_rules,eco-,$(ECO)/final,$(ECO)/gds/cattail_ifd.gds,$(ECO)/views,$(ECO)/checks/views,$(ECO_SIGNOFF_OUT),$(ECO)/synth/cattail_ifd.v))

# the own checks on the ECO layout, with the patched RTL and the ECO's parasitics
ECO_CHECKS := CHECKS=$(ECO)/checks RTL_LIST=$(ECO_SRC)/rtl/files.f \
	STITCHED_NETLIST=$(ECO)/final/final.v SYNTH_NETLIST=$(ECO)/synth/cattail_ifd.v \
	TIMING_DEF=$(ECO)/final/final.def TREE_DEF=$(ECO)/final/final.def \
	SPEF_SS=$(ECO)/views/cattail_ifd_ss.spef SPEF_FF=$(ECO)/views/cattail_ifd_ff.spef

.PHONY: eco-own-checks eco-check-floorplan eco-macro-pins eco-signoff

eco-own-checks: eco-views
	$(MAKE) --no-print-directory own-checks $(ECO_CHECKS)

# the floorplan and scan targets, with chains read from the ECO layout
eco-check-floorplan: $(BUILD)/floorplan/floorplan.def $(ECO)/final/final.def
	python3 scripts/check_floorplan.py $(BUILD)/floorplan/floorplan.def $(ECO)/final/final.def $(LEF_FILES)

eco-macro-pins: eco-views
	status=0; \
	for mode in func shift; do \
	    $(MAKE) --no-print-directory macro-pins $(ECO_CHECKS) FUNC_SDC=constraints/$$mode.sdc || status=1; \
	done; \
	exit $$status

# the ECO's sign-off and the project's own checks on its layout
eco-signoff: eco-gds eco-views
	status=0; \
	signoff run signoff/cattail_ifd_eco.toml --out $(ECO_SIGNOFF_OUT) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory eco-check-floorplan || status=1; \
	$(MAKE) --no-print-directory eco-own-checks || status=1; \
	$(MAKE) --no-print-directory eco-check-views || status=1; \
	$(MAKE) --no-print-directory eco-macro-pins || status=1; \
	$(MAKE) --no-print-directory port-hold $(ECO_CHECKS) || status=1; \
	exit $$status

# what CI runs of the ECO: the patches apply, and the lock, design and testbench checks
# of its configuration
.PHONY: ci-eco
CI_ECO_OUT ?= $(ECO)/signoff_ci

ci-eco: eco-src
	signoff run signoff/cattail_ifd_eco.toml --only lock,design,bench --out $(CI_ECO_OUT) -j $(THREADS)

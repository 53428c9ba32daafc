# hand-off views of a routed layout and their read-back, included by the Makefile

VIEW_CHECK_THREADS ?= 4

# The layout keeps the name of the RTL, cattail_ifd. A derivative hands its views off
# under a name of its own, which VIEW_CELL gives.
VIEW_CELL ?= cattail_ifd
VIEW_MODELS := $(foreach mode,func shift,$(foreach corner,ss ff,$(VIEW_CELL)_$(mode)_$(corner).lib))

# view_session PREFIX LAYOUT VIEWS MODE CORNER: one router session for the model of a
# mode at a corner
view_session = VIEW_TARGET=$(1)views VIEW_LAYOUT=$(2) VIEW_DIR=$(3) VIEW_MODE=$(4) VIEW_CORNER=$(5) \
	VIEW_CELL=$(VIEW_CELL) $(call layout,flow/views.tcl,$(3)/views_$(4)_$(5).log)

# views_rules PREFIX LAYOUT GDS VIEWS CHECKS SIGNOFF SYNTH_NETLIST
# LAYOUT holds final.odb, final.def and final.v, and SIGNOFF is the output folder of the
# sign-off run of that layout.
define views_rules
.PHONY: $(1)views $(1)check-views

$(1)VIEW_INPUTS := $(2)/final.def flow/views.tcl $(LAYOUT_COMMON)
$(1)VIEW_FILES := $(4)/$(VIEW_CELL).lef $(4)/$(VIEW_CELL).v \
	$(foreach corner,ss ff,$(4)/$(VIEW_CELL)_$(corner).spef) $(addprefix $(4)/,$(VIEW_MODELS)) \
	$(4)/$(VIEW_CELL)_func.sdc $(4)/$(VIEW_CELL)_shift.sdc \
	$(if $(filter-out cattail_ifd,$(VIEW_CELL)),$(4)/$(VIEW_CELL).gds)
$(1)VIEW_LEF ?= $(4)/$(VIEW_CELL).lef
$(1)VIEW_GDS ?= $(4)/$(VIEW_CELL).gds

$(1)views: $(3) $$($(1)VIEW_FILES)

# The router's own extraction moves port slacks by a few ps against sign-off's, so the
# wires of every view are extracted by OpenROAD from the routed DEF, as sign-off does.
$(4)/cattail_ifd_ss.spef $(4)/cattail_ifd_ff.spef &: $(2)/final.def flow/views_spef.tcl $(LAYOUT_COMMON)
	@mkdir -p $(4)
	VIEW_LAYOUT=$(2) VIEW_DIR=$(4) openroad -no_splash -threads $$(THREADS) -log $(4)/views_spef.log \
	    -exit flow/views_spef.tcl

# The slow func session also writes the abstract and the netlist, which follow no corner.
$(4)/$(VIEW_CELL)_func_ss.lib $(4)/$(VIEW_CELL).lef $(4)/$(VIEW_CELL).v &: $(4)/cattail_ifd_ss.spef $$($(1)VIEW_INPUTS)
	$$(call view_session,$(1),$(2),$(4),func,SS)

$(4)/$(VIEW_CELL)_func_ff.lib: $(4)/cattail_ifd_ff.spef $$($(1)VIEW_INPUTS)
	$$(call view_session,$(1),$(2),$(4),func,FF)

$(4)/$(VIEW_CELL)_shift_ss.lib: $(4)/cattail_ifd_ss.spef $$($(1)VIEW_INPUTS)
	$$(call view_session,$(1),$(2),$(4),shift,SS)

$(4)/$(VIEW_CELL)_shift_ff.lib: $(4)/cattail_ifd_ff.spef $$($(1)VIEW_INPUTS)
	$$(call view_session,$(1),$(2),$(4),shift,FF)

# constraints of each mode, as sign-off reads them at SS
$(4)/$(VIEW_CELL)_%.sdc: $(4)/cattail_ifd_ss.spef $(2)/final.def flow/views_sdc.tcl $(LAYOUT_COMMON)
	VIEW_LAYOUT=$(2) VIEW_DIR=$(4) VIEW_MODE=$$* VIEW_CELL=$(VIEW_CELL) openroad -no_splash -threads $$(THREADS) \
	    -log $(4)/views_sdc_$$*.log -exit flow/views_sdc.tcl

# The extraction keeps the layout's name, because the route repair stage runs the same
# script and the model sessions and own checks read it. Under another cell name the
# hand-off wires are a renamed copy, and so is the hand-off GDS of the signed-off one.
ifneq ($(VIEW_CELL),cattail_ifd)
$(4)/$(VIEW_CELL)_%.spef: $(4)/cattail_ifd_%.spef
	sed '0,/^\*DESIGN /s/^\*DESIGN "cattail_ifd"$$$$/*DESIGN "$(VIEW_CELL)"/' $$< > $$@

$(4)/$(VIEW_CELL).gds: $(3) flow/views_gds.py
	@mkdir -p $(4)
	klayout -zz -rd source=$(3) -rd target=$$@ -rd cell=$(VIEW_CELL) -r flow/views_gds.py
endif

# The views are read back as the core integrator would: pins against the floorplan, the
# Liberty models of both modes at the top against the block's own port slacks, and the
# cell count. The block is timed on the hand-off wires, which must equal the extraction
# of the sign-off run, date line aside. Every view must name the cell VIEW_CELL, and a
# renamed view must equal the layout apart from that name.
$(1)check-views: $$($(1)VIEW_FILES)
	@mkdir -p $(5)
	@rm -f $(5)/{block,model,reference}_*.txt $(5)/report.txt $(5)/ports.txt
	python3 scripts/check_views.py top $(4)/$(VIEW_CELL).v $(5)/chip_top.v
	@status=0; \
	export VIEW_CHECK_DIR=$(5) VIEW_DIR=$(4) VIEW_CELL=$(VIEW_CELL) TIMING_DEF=$(2)/final.def; \
	for mode in func shift; do \
	    for corner in SS FF; do \
	        session=$$$${mode}_$$$$corner; \
	        echo "timing sessions of $$$$mode at $$$$corner"; \
	        VIEW_CHECK_ROLE=block VIEW_MODE=$$$$mode TIMING_CORNER=$$$$corner \
	        TIMING_SDC=$$$$([ $$$$mode = func ] && echo $$(SDC_FUNC) || echo $$(SDC_SHIFT)) \
	        TIMING_SPEF=$(4)/$(VIEW_CELL)_$$$${corner,,}.spef \
	        openroad -no_splash -threads $$(VIEW_CHECK_THREADS) -exit scripts/check_views.tcl \
	            > $(5)/block_$$$$session.log 2>&1 || { status=1; tail -n 5 $(5)/block_$$$$session.log; }; \
	        VIEW_CHECK_ROLE=model VIEW_MODE=$$$$mode TIMING_CORNER=$$$$corner \
	        sta -no_splash -threads $$(VIEW_CHECK_THREADS) -exit scripts/check_views.tcl \
	            > $(5)/model_$$$$session.log 2>&1 || { status=1; tail -n 5 $(5)/model_$$$$session.log; }; \
	    done; \
	done; \
	python3 scripts/check_views.py report --cell $(VIEW_CELL) --lef $$($(1)VIEW_LEF) --def $(2)/final.def \
	    --netlist $(4)/$(VIEW_CELL).v --layout-netlist $(2)/final.v --synth-netlist $(7) \
	    --signoff $(6)/report.json --dir $(5) \
	    --liberty $(addprefix $(4)/,$(VIEW_MODELS)) --constraints $(4)/$(VIEW_CELL)_{func,shift}.sdc \
	    --spef $(4)/$(VIEW_CELL)_{ss,ff}.spef --signoff-spef $(6)/parasitics/{SS,FF}.spef \
	    $(if $(filter-out cattail_ifd,$(VIEW_CELL)),--gds $$($(1)VIEW_GDS) --signoff-gds $(3)) || status=1; \
	exit $$$$status
endef

# release 1.0, from the routed layout in build/final
VIEWS ?= $(BUILD)/views
VIEW_CHECKS ?= $(BUILD)/checks/views
SIGNOFF_OUT ?= $(BUILD)/signoff

$(eval $(call views_rules,,$(BUILD)/final,$(BUILD)/gds/cattail_ifd.gds,$(VIEWS),$(VIEW_CHECKS),$(SIGNOFF_OUT),$(BUILD)/synth/cattail_ifd.v))

# The abstract and the models of release 1.1 are committed under views/, and those of
# a level under its VIEWS_COMMITTED. Sign-off rebuilds them and compares, so the copies
# are taken from a build and never edited.
.PHONY: views-commit
VIEWS_BUILT ?= $(if $(GRADE),$(BUILD)/views,$(BUILD)/eco/views)
VIEWS_COMMITTED ?= views
COMMITTED_VIEWS := $(VIEW_CELL).lef $(VIEW_MODELS)

views-commit:
	@for file in $(addprefix $(VIEWS_BUILT)/,$(COMMITTED_VIEWS)); do \
	    if [ ! -s $$file ]; then echo "views-commit: missing $$file"; exit 1; fi; \
	    if ! head -n 1 $$file | grep -q 'generated by make .*views from the routed layout '; then \
	        echo "views-commit: $$file does not name the layout it was made from"; exit 1; \
	    fi; \
	done
	@mkdir -p $(VIEWS_COMMITTED)
	cp $(addprefix $(VIEWS_BUILT)/,$(COMMITTED_VIEWS)) $(VIEWS_COMMITTED)/

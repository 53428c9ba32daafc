# release 1.5: release 1.4 laid out again with spare cells and a revision field set in
# metal, as the base for metal-only changes, in the routed 1.1 outline

override BUILD := $(RELEASE_BUILD)/grade_spare
GRADE_SRC := $(BUILD)/src
GRADE_PATCHES := eco/rtl.patch eco/tb.patch grade/lp/rtl.patch grade/spare/rtl.patch
GRADE_PERIODS :=

RTL_LIST := $(GRADE_SRC)/rtl/files.f
RTL_FILES := $(GRADE_SRC)/rtl/files.f $(GRADE_SRC)/rtl/*.sv
SOURCES := $(GRADE_SRC)/design.json
FLOW_SETTINGS := flow/settings_spare.tcl
FLOW_SETTINGS_BASE := flow/settings_lp.tcl
OUTLINE_DEF := $(RELEASE_BUILD)/eco/final/final.def
ROUTE_REPAIR := 1
SIGNOFF_CONFIG := signoff/cattail_ifd_spare.toml
PENDING_PREFIX := cattail_ifd_spare_
HOLD_FREE_PORTS := dec_ready
VIEWS_COMMITTED := views/spare
ROUTED_PICTURE_DEF := $(BUILD)/final/final.def
ROUTED_PICTURE := doc/layout_spare.png

# the checks of release 1.4, and the spare and revision cells of the layout with the
# planted layouts that the spare check must fail
LEVEL_CHECKS := access-compare gated-edges
LAYOUT_CHECKS := spare-check spare-check-cases

# the metal-only change stage and its trial on the routed layout
include flow/metal_change.mk

# release 1.4: the release 1.1 function with its register files clocked only when they
# read or write, in the routed 1.1 outline

override BUILD := $(RELEASE_BUILD)/grade_lp
GRADE_SRC := $(BUILD)/src
GRADE_PATCHES := eco/rtl.patch eco/tb.patch grade/lp/rtl.patch
GRADE_PERIODS :=

RTL_LIST := $(GRADE_SRC)/rtl/files.f
RTL_FILES := $(GRADE_SRC)/rtl/files.f $(GRADE_SRC)/rtl/*.sv
SOURCES := $(GRADE_SRC)/design.json
FLOW_SETTINGS := flow/settings_lp.tcl
OUTLINE_DEF := $(RELEASE_BUILD)/eco/final/final.def
ROUTE_REPAIR := 1
SIGNOFF_CONFIG := signoff/cattail_ifd_lp.toml
PENDING_PREFIX := cattail_ifd_lp_
HOLD_FREE_PORTS := dec_ready
VIEWS_COMMITTED := views/lp
ROUTED_PICTURE_DEF := $(BUILD)/final/final.def
ROUTED_PICTURE := doc/layout_lp.png

# every register-file access against release 1.1, and the edges at each gated clock pin
# against its enabled cycles
LEVEL_CHECKS := access-compare gated-edges

# release 1.3: the release 1.1 function at one column per pass, at the clocks of release
# 1.0, in the outline that its first synthesis set, with the AXI reset fix

override BUILD := $(RELEASE_BUILD)/grade_c1
override COLUMNS := 1
GRADE_SRC := $(BUILD)/src
GRADE_PATCHES := eco/rtl.patch eco/tb.patch grade/c1/rtl.patch grade/axi_reset/rtl.patch grade/axi_reset/tb.patch
GRADE_PERIODS :=

RTL_LIST := $(GRADE_SRC)/rtl/files.f
RTL_FILES := $(GRADE_SRC)/rtl/files.f $(GRADE_SRC)/rtl/*.sv
SOURCES := $(GRADE_SRC)/design.json
FLOW_SETTINGS := flow/settings_c1.tcl
ROUTE_REPAIR := 1
SIGNOFF_CONFIG := signoff/cattail_ifd_c1.toml
PENDING_PREFIX := cattail_ifd_c1_
HOLD_FREE_PORTS := dec_ready
VIEW_CELL := cattail_ifd_c1
VIEWS_COMMITTED := views/c1
ROUTED_PICTURE_DEF := $(BUILD)/final/final.def
ROUTED_PICTURE := doc/layout_c1.png

# the core reset stepped across the first unit, which the testbench's own stepping does
# not span at C = 1
LEVEL_CHECKS := reset-step

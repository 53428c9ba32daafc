# release 1.2: the release 1.1 function at an 800 ps core clock, in the routed 1.1 outline,
# with the AXI reset fix

override BUILD := $(RELEASE_BUILD)/grade_1250
GRADE_SRC := $(BUILD)/src
GRADE_PATCHES := eco/rtl.patch eco/tb.patch $(wildcard grade/1250/rtl.patch) grade/axi_reset/rtl.patch grade/axi_reset/tb.patch
GRADE_PERIODS := 0.889:0.8 1.778:1.6

SDC_FUNC := constraints/func_1250.sdc
RTL_LIST := $(GRADE_SRC)/rtl/files.f
RTL_FILES := $(GRADE_SRC)/rtl/files.f $(GRADE_SRC)/rtl/*.sv
SOURCES := $(GRADE_SRC)/design.json
FLOW_SETTINGS := flow/settings_1250.tcl
OUTLINE_DEF := $(RELEASE_BUILD)/eco/final/final.def
ROUTE_REPAIR := 1
SIGNOFF_CONFIG := signoff/cattail_ifd_1250.toml
PENDING_PREFIX := cattail_ifd_1250_
HOLD_FREE_PORTS := dec_ready
VIEWS_COMMITTED := views/1250
ROUTED_PICTURE_DEF := $(BUILD)/final/final.def

# rules of a level derived from release 1.1, active with GRADE set

ifneq ($(GRADE),)
.PHONY: grade-src

# the release 1.1 sources patched for the grade, with the grade's clocks in design.json;
# paths in the copy's lists point into it
grade-src: $(GRADE_SRC)/design.json

$(BUILD)/src.sha256: FORCE
	$(call stamp,$@,$(GRADE_PATCHES) $(RTL_FILES_RELEASE) $(wildcard tb/* models/*) design.json grade/$(GRADE).mk,$(GRADE_SRC))

$(GRADE_SRC)/design.json: $(BUILD)/src.sha256
	rm -rf $(GRADE_SRC)
	mkdir -p $(GRADE_SRC)
	cp -r rtl models tb design.json $(GRADE_SRC)/
	for patch in $(GRADE_PATCHES); do \
	    patch -p1 --batch --forward --no-backup-if-mismatch -d $(GRADE_SRC) < $$patch || exit 1; \
	done
	sed -i -E 's#^(rtl|models)/#$(GRADE_SRC)/\1/#' $(GRADE_SRC)/rtl/files.f
	sed -i -E 's#"(rtl|tb|models)/#"$(GRADE_SRC)/\1/#g; s#"constraints/func.sdc"#"$(SDC_FUNC)"#' $(GRADE_SRC)/design.json
	for pair in $(GRADE_PERIODS); do \
	    sed -i -E "s#(_ns\": )$${pair%%:*}([,}]|$$)#\1$${pair##*:}\2#" $(GRADE_SRC)/design.json; \
	done
	test -z "$$(find $(GRADE_SRC) -name '*.rej' -o -name '*.orig')"
	grep -q '"$(SDC_FUNC)"' $(GRADE_SRC)/design.json

# The grade's floorplan starts from the routed layout of release 1.1.
ifneq ($(OUTLINE_DEF),)
$(OUTLINE_DEF):
	$(MAKE) --no-print-directory GRADE= BUILD=$(RELEASE_BUILD) eco-route
endif

# what CI runs of a derived level: its lock, design and testbench checks, then its flow through
# global placement with the floorplan, constraints, equivalence and early checks, and its
# own runs on the RTL and the synthesized netlist, and its layout checks on the placement
.PHONY: grade-ci

grade-ci: grade-src
	status=0; \
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out $(BUILD)/signoff_ci -j $(THREADS) || status=1; \
	$(MAKE) --no-print-directory ci-flow || status=1; \
	for check in $(LEVEL_CHECKS); do \
	    $(MAKE) --no-print-directory $$check CHECKS=$(BUILD)/checks RTL_LIST=$(RTL_LIST) \
	        SYNTH_NETLIST=$(BUILD)/synth/cattail_ifd.v || status=1; \
	done; \
	for check in $(LAYOUT_CHECKS); do \
	    $(MAKE) --no-print-directory $$check CHECKS=$(BUILD)/checks \
	        SPARE_DEF=$(BUILD)/global_place/global_place.def || status=1; \
	done; \
	exit $$status
endif

.PHONY: ci-grade ci-c1 ci-lp ci-spare

ci-grade:
	$(MAKE) --no-print-directory GRADE=1250 grade-ci

ci-c1:
	$(MAKE) --no-print-directory GRADE=c1 grade-ci

ci-lp:
	$(MAKE) --no-print-directory GRADE=lp grade-ci

ci-spare:
	$(MAKE) --no-print-directory GRADE=spare grade-ci

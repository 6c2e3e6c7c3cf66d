# Release 2.0 is release 1.3's function laid out again from synthesis with core_clk at 909 ps, in the outline and
# pins of release 1.3. Its sources are release 1.3's copy, with the release 2.0 patch after it where one stands.
# The flow runs up to its ECO stage in a folder of its own; the spare islands then go onto a copy of that database
# in the release's folder, which ends as release 1.2's did.
RELEASE_2_0 = $(BUILD)/acm_2_0
RELEASE_2_0_BASE = $(BUILD)/acm_2_0_base
RELEASE_2_0_DIR = eco/release_2_0
RELEASE_2_0_TREE = $(RELEASE_2_0)/tree
RELEASE_2_0_PATCH = $(wildcard $(RELEASE_2_0_DIR)/source.patch)
RELEASE_2_0_RTL = $(patsubst rtl/%,$(RELEASE_2_0_TREE)/rtl/%,$(PROJECT_RTL))
RELEASE_2_0_CONFIG = signoff/acm_2_0.toml

# The grade's period, constraints and settings, and release 1.3's die, rows and signal pins. Synthesis
# prices SLVT's leakage at 0.01 instead of 0.04, which took its worst path at 909 ps from -49 to -8 ps with ideal
# clocks and SLVT from 8.2 to 13.4% of cells.
RELEASE_2_0_VARS = SDC_FUNC=constraints/acm_2_0_func.sdc SDC_SHIFT=constraints/acm_2_0_shift.sdc \
                   GRADE_SETTINGS=$(RELEASE_2_0_DIR)/settings.tcl OUTLINE_DEF=$(RELEASE_2_0_DIR)/outline.def \
                   BENCH_PERIOD_NS=0.909 SYNTH_FIGURES="leak_price 0.01"

ifneq ($(filter $(RESULTS),$(RELEASE_2_0) $(RELEASE_2_0_BASE)),)
ifneq ($(RELEASE_2_0_STEP),1)
$(error build/acm_2_0 and build/acm_2_0_base hold release 2.0: use the release-2.0 targets, which set RESULTS themselves)
endif
else ifeq ($(filter $(RESULTS),$(RELEASE_1_1) $(RELEASE_1_2) $(RELEASE_1_3)),)

.PHONY: release-2.0-tree release-2.0-outline release-2.0-bench release-2.0-synth release-2.0-place release-2.0-cts release-2.0-route \
        release-2.0-eco release-2.0-equivalence release-2.0-check release-2.0-floorplan release-2.0-place-cases release-2.0-edit release-2.0-layout release-2.0-checks release-2.0-picture \
        signoff-2.0 signoff-2.0-run

# the copy of release 1.3's sources, with a design file that names it and gives core_clk 909 ps
release-2.0-tree: $(RELEASE_2_0_TREE)/design.json

$(RELEASE_2_0_TREE)/design.json: $(RELEASE_1_3_TREE)/design.json $(RELEASE_2_0_PATCH)
	rm -rf $(RELEASE_2_0_TREE)
	mkdir -p $(RELEASE_2_0_TREE)
	cp -r $(RELEASE_1_3_TREE)/rtl $(RELEASE_1_3_TREE)/tb $(RELEASE_1_3_TREE)/model $(RELEASE_2_0_TREE)/
	$(if $(RELEASE_2_0_PATCH),patch -s -p1 -d $(RELEASE_2_0_TREE) < $(RELEASE_2_0_PATCH))
	sed -E -e 's#"(rtl|tb|model)/#"$(RELEASE_2_0_TREE)/\1/#' \
	    -e '/"port": "core_clk"/,/"target_ns"/ s/"(period|target)_ns": 1\.0/"\1_ns": 0.909/' design.json > $@.part
	grep -q '"period_ns": 0.909' $@.part && grep -q '"target_ns": 0.909' $@.part
	mv $@.part $@
	touch $(RELEASE_2_0_TREE)/rtl/*

$(RELEASE_2_0_RTL): $(RELEASE_2_0_TREE)/design.json ;

RELEASE_2_0_BENCH_SOURCES = $(RELEASE_2_0_TREE)/model/acm_model_pkg.sv $(sort $(wildcard tb/models/*.sv)) $(RELEASE_2_0_RTL) \
                            $(addprefix $(RELEASE_2_0_TREE)/tb/,acm_pins.sv acm_bench_pkg.sv acm_tb.sv)

# The twelve testbench runs at 909 ps, with the probes into the core that sign-off's bench may not hold. The
# overrun run fails at this period and stands in tb/pending: its solve trials are timed for a core_clk ten times
# cfg_clk, and at 909 ps every trial's solve reaches the core after the integration has ended, so the planned case
# of a solve refused as it ends does not arise. The run must still fail, and on that case first; once it passes,
# its row must go.
RELEASE_2_0_MISSED_RUNS = overrun

release-2.0-bench: BENCH_SOURCES = $(RELEASE_2_0_BENCH_SOURCES)
release-2.0-bench: BENCH_DEFINES = ACM_CORE_PROBES
release-2.0-bench: $(RELEASE_2_0_TREE)/design.json
	$(MAKE) RESULTS=$(RELEASE_2_0) RTL="$(RELEASE_2_0_RTL)" RELEASE_2_0_STEP=1 $(RELEASE_2_0_VARS) \
	    BENCH_DEFINES=ACM_CORE_PROBES BENCH_SOURCES="$(RELEASE_2_0_BENCH_SOURCES)" \
	    BENCH_RUNS="$(filter-out $(RELEASE_2_0_MISSED_RUNS),$(BENCH_RUNS))" bench
	mkdir -p $(RELEASE_2_0)/bench
	$(simulate) +test=overrun +period_ns=0.909 > $(RELEASE_2_0)/bench/overrun.miss 2>&1; \
	    first=$$(grep -m1 'BENCH ERROR' $(RELEASE_2_0)/bench/overrun.miss); \
	    if tail -n 1 $(RELEASE_2_0)/bench/overrun.miss | grep -qx 'BENCH PASS'; then \
	        echo "FAIL overrun passes at 909 ps: take its row out of tb/pending"; exit 1; fi; \
	    echo "$$first" | grep -q 'the planned case did not arise: solves requested as the integration ends, taken and then refused' \
	        || { echo "FAIL overrun fails otherwise than listed: $$first"; exit 1; }; \
	    echo "overrun at 909 ps, a listed miss: $$first"

# The die, rows and signal pins of release 1.3's final DEF, written by scripts/outline_def.py and committed, so that
# release 2.0 builds without the layouts of releases 1.0 to 1.3. The check writes them again from the rebuilt
# release 1.3 layout and fails on any difference.
release-2.0-outline: $(RELEASE_1_3)/final.def
	python3 scripts/outline_def.py $(RELEASE_1_3)/final.def "release 1.3's final DEF" $(RELEASE_2_0)/outline.def
	diff $(RELEASE_2_0_DIR)/outline.def $(RELEASE_2_0)/outline.def > /dev/null \
	    || (echo "FAIL $(RELEASE_2_0_DIR)/outline.def differs from release 1.3's final DEF"; exit 1)
	echo "release 1.3's die, rows and $$(grep -c 'USE SIGNAL' $(RELEASE_2_0)/outline.def) signal pins as committed"
	mkdir -p $(CASES)
	$(call fails_item,sed 's/FIXED ( 35 129168 ) N ;/FIXED ( 35 129222 ) N ;/' $(RELEASE_1_3)/final.def > $(CASES)/pin_moved.def \
	    && python3 scripts/outline_def.py $(CASES)/pin_moved.def "release 1.3's final DEF" $(CASES)/pin_moved_outline.def \
	    && diff -q $(RELEASE_2_0_DIR)/outline.def $(CASES)/pin_moved_outline.def,outline_pin_moved,differ)

# synthesis to the ECO stage by the rules of release 1.0, in the base folder
RELEASE_2_0_BASE_MAKE = $(MAKE) RESULTS=$(RELEASE_2_0_BASE) RTL="$(RELEASE_2_0_RTL)" RELEASE_2_0_STEP=1 $(RELEASE_2_0_VARS)

release-2.0-synth: $(RELEASE_2_0_TREE)/design.json
	$(RELEASE_2_0_BASE_MAKE) synth

release-2.0-place: $(RELEASE_2_0_TREE)/design.json
	$(RELEASE_2_0_BASE_MAKE) place

release-2.0-cts: release-2.0-place
	$(RELEASE_2_0_BASE_MAKE) cts

release-2.0-route: release-2.0-cts
	$(RELEASE_2_0_BASE_MAKE) route

release-2.0-eco: release-2.0-route
	$(RELEASE_2_0_BASE_MAKE) eco

# the placed netlist against the RTL, sign-off's constraint and tap checks on the placed design, and the placed
# design against the floorplan targets with each broken case failing its own item
release-2.0-equivalence: release-2.0-place
	$(RELEASE_2_0_BASE_MAKE) equivalence

release-2.0-check: release-2.0-place
	$(MAKE) RESULTS=$(RELEASE_2_0) RELEASE_2_0_STEP=1 $(patsubst $(RESULTS)/%,$(RELEASE_2_0)/%,$(SRAM_POWER_VIEWS))
	signoff run $(RELEASE_2_0_CONFIG) --early $(RELEASE_2_0_BASE)/place.def --out $(BUILD)/signoff/acm_2_0.early

release-2.0-floorplan: release-2.0-place
	$(RELEASE_2_0_BASE_MAKE) check-floorplan check-floorplan-cases

# the placement stage on a copy of release 2.0's floorplan with each broken case in tests/cases
release-2.0-place-cases: release-2.0-place
	$(RELEASE_2_0_BASE_MAKE) check-place-cases

# the spare islands of release 1.2, at the grade's reach, on a copy of the database after the ECO stage
RELEASE_2_0_SPARE_INPUTS = $(RELEASE_1_2_DIR)/spares.tcl $(RELEASE_1_2_DIR)/islands.tcl $(RELEASE_2_0_DIR)/settings.tcl \
                           flow/settings.tcl flow/corners.tcl $(RELEASE_2_0_BASE)/eco.odb $(RELEASE_2_0_BASE)/scan_order.txt \
                           $(SDC_ALL)
edit_release_2_0 = BUILD_DIR=$(abspath $(1)) START_SCAN_ORDER=$(abspath $(RELEASE_2_0_BASE)/scan_order.txt) \
                   GRADE_SETTINGS=$(abspath $(RELEASE_2_0_DIR)/settings.tcl) SDC_FILE=$(abspath constraints/acm_2_0_func.sdc) \
                   $(call layout_in,$(1),edit,$(RELEASE_1_2_DIR)/spares.tcl)

release-2.0-edit: release-2.0-eco
	$(MAKE) RELEASE_2_0_EDIT=1 $(RELEASE_2_0)/route.odb

ifeq ($(RELEASE_2_0_EDIT),1)
$(RELEASE_2_0)/route.odb $(RELEASE_2_0)/scan_order.txt &: $(RELEASE_2_0_SPARE_INPUTS)
	mkdir -p $(RELEASE_2_0)
	cp $(RELEASE_2_0_BASE)/eco.odb $(RELEASE_2_0)/start.odb
	$(call edit_release_2_0,$(RELEASE_2_0)) > /dev/null || (grep -e FAIL -e '^edit' $(RELEASE_2_0)/edit.log | tail -20; exit 1)
	grep '^edit' $(RELEASE_2_0)/edit.log
endif

# repair, fill, GDS, views, the two-instance comparison and the own checks, by the rules of release 1.0 in the
# release's folder
RELEASE_2_0_MAKE = $(MAKE) RESULTS=$(RELEASE_2_0) RTL="$(RELEASE_2_0_RTL)" RELEASE_2_0_STEP=1 $(RELEASE_2_0_VARS) \
                   -o $(abspath $(RELEASE_2_0))/route.odb -o $(RELEASE_2_0)/route.odb \
                   -o $(RELEASE_2_0)/scan_order.txt -o $(RELEASE_2_0)/synth.v

release-2.0-layout: release-2.0-edit
	$(RELEASE_2_0_MAKE) $(RELEASE_2_0)/final.gds views pair

release-2.0-checks: release-2.0-layout release-2.0-bench
	GRADE_SETTINGS=$(abspath $(RELEASE_2_0_DIR)/settings.tcl) $(call spare_check,$(RELEASE_2_0)/final.def) > $(RELEASE_2_0)/spare_check.log 2>&1 \
	    || (grep -E ' (pass|FAIL) |spare check|Error' $(RELEASE_2_0)/spare_check.log; exit 1)
	grep -E ' (pass|FAIL) |spare check' $(RELEASE_2_0)/spare_check.log
	$(RELEASE_2_0_MAKE) power-sources own-checks

# the routed layout for the README
release-2.0-picture: release-2.0-layout
	PICTURE_DEF=$(abspath $(RELEASE_2_0))/final.def PICTURE_FILE=$(RELEASE_2_0)/acm_2_0_routed.png QT_QPA_PLATFORM=offscreen \
	    openroad -no_init -no_splash -exit flow/picture.tcl > $(RELEASE_2_0)/picture.log 2>&1 || (tail -20 $(RELEASE_2_0)/picture.log; exit 1)

signoff-2.0: release-2.0-checks
	$(MAKE) signoff-2.0-run

# the sign-off run alone, on a layout whose checks stand
signoff-2.0-run:
	signoff run $(RELEASE_2_0_CONFIG) -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/acm_2_0
	$(RELEASE_2_0_MAKE) SIGNOFF_RUN=acm_2_0 port-slack

endif

# Release 1.1 is built on a copy of release 1.0's database after its ECO stage, in a folder of its own, so that
# the rules above still rebuild release 1.0 exactly.
RELEASE_1_1 = $(BUILD)/acm_1_1
RELEASE_1_1_DIR = eco/release_1_1
RELEASE_1_1_TREE = $(RELEASE_1_1)/tree
RELEASE_1_1_PATCH = $(RELEASE_1_1_DIR)/source.patch
RELEASE_1_1_RTL = $(patsubst rtl/%,$(RELEASE_1_1_TREE)/rtl/%,$(PROJECT_RTL))
RELEASE_1_1_CONFIG = signoff/acm_1_1.toml

ifneq ($(RESULTS),$(RELEASE_1_1))

.PHONY: release-1.1-tree release-1.1-bench release-1.1-layout release-1.1-checks release-1.1-cases signoff-1.1 \
        signoff-1.1-run

# the patched copy of the sources, with a design file that names it
release-1.1-tree: $(RELEASE_1_1_TREE)/design.json

$(RELEASE_1_1_TREE)/design.json: $(PROJECT_RTL) $(wildcard tb/*.sv tb/models/*.sv model/*.sv) design.json $(RELEASE_1_1_PATCH)
	rm -rf $(RELEASE_1_1_TREE)
	mkdir -p $(RELEASE_1_1_TREE)
	cp -r rtl tb model $(RELEASE_1_1_TREE)/
	patch -s -p1 -d $(RELEASE_1_1_TREE) < $(RELEASE_1_1_PATCH)
	sed -E 's#"(rtl|tb|model)/#"$(RELEASE_1_1_TREE)/\1/#' design.json > $@.part
	mv $@.part $@
	touch $(RELEASE_1_1_TREE)/rtl/*

$(RELEASE_1_1_RTL): $(RELEASE_1_1_TREE)/design.json ;

# the twelve testbench runs on the patched copy, with the probes into the core that sign-off's bench may not hold
release-1.1-bench: $(RELEASE_1_1_TREE)/design.json
	$(MAKE) RESULTS=$(RELEASE_1_1) RTL="$(RELEASE_1_1_RTL)" RELEASE_1_1_STEP=1 BENCH_DEFINES=ACM_CORE_PROBES \
	    BENCH_SOURCES="$(RELEASE_1_1_TREE)/model/acm_model_pkg.sv $(sort $(wildcard tb/models/*.sv)) $(RELEASE_1_1_RTL) $(addprefix $(RELEASE_1_1_TREE)/tb/,acm_pins.sv acm_bench_pkg.sv acm_tb.sv)" \
	    bench

# the patched RTL synthesized whole, the reference of the equivalence check
$(RELEASE_1_1)/synth.v: RESULTS = $(RELEASE_1_1)
$(RELEASE_1_1)/synth.v: $(RELEASE_1_1_RTL) $(SDC_ALL) $(SYNTH_SCRIPT) tools/tools.mk
	mkdir -p $(@D)
	$(call synthesize,$(SDC_FUNC),$(RELEASE_1_1_RTL)) > $(@D)/synth.log 2>&1 || (tail -20 $(@D)/synth.log; exit 1)
	cat $(@D)/synth_summary.txt

# the added logic, mapped to cells
$(RELEASE_1_1)/acm_eco_logic.v: $(RELEASE_1_1_DIR)/acm_eco_logic.sv $(RELEASE_1_1_DIR)/acm_eco_logic.sdc tools/synth_logic.tcl tools/tools.mk
	mkdir -p $(@D)
	$(call synthesize_logic,acm_eco_logic,$@,$(RELEASE_1_1_DIR)/acm_eco_logic.sdc,$<) > $(@D)/eco_logic.log 2>&1 \
	    || (tail -20 $(@D)/eco_logic.log; exit 1)

# the edit on a copy of release 1.0 after its ECO stage, before fill
EDIT_INPUTS = $(RELEASE_1_1_DIR)/edit.tcl flow/settings.tcl flow/corners.tcl $(RELEASE_1_1)/acm_eco_logic.v \
              $(RESULTS)/eco.odb $(RESULTS)/scan_order.txt $(SDC_ALL)
edit_release_1_1 = BUILD_DIR=$(abspath $(1)) START_SCAN_ORDER=$(abspath $(RESULTS)/scan_order.txt) \
                   $(call layout_in,$(1),edit,$(RELEASE_1_1_DIR)/edit.tcl)

$(RELEASE_1_1)/route.odb $(RELEASE_1_1)/scan_order.txt $(RELEASE_1_1)/start.def &: $(EDIT_INPUTS)
	mkdir -p $(RELEASE_1_1)
	cp $(RESULTS)/eco.odb $(RELEASE_1_1)/start.odb
	$(call edit_release_1_1,$(RELEASE_1_1)) > /dev/null || (grep -e FAIL -e '^edit' $(RELEASE_1_1)/edit.log | tail -20; exit 1)
	grep '^edit' $(RELEASE_1_1)/edit.log

# repair, fill, GDS, views, the two-instance comparison and the own checks, by the rules above in the new folder
RELEASE_1_1_MAKE = $(MAKE) RESULTS=$(RELEASE_1_1) RTL="$(RELEASE_1_1_RTL)" RELEASE_1_1_STEP=1 \
                   -o $(abspath $(RELEASE_1_1))/route.odb -o $(RELEASE_1_1)/route.odb \
                   -o $(RELEASE_1_1)/scan_order.txt -o $(RELEASE_1_1)/synth.v

release-1.1-layout: $(RELEASE_1_1)/route.odb $(RELEASE_1_1)/synth.v
	$(RELEASE_1_1_MAKE) $(RELEASE_1_1)/final.gds views pair

release-1.1-checks: release-1.1-layout release-1.1-bench
	$(RELEASE_1_1_MAKE) power-sources own-checks

# the edit's clock check fails on a new flop hung on a gated leaf
release-1.1-cases: $(RELEASE_1_1)/route.odb
	mkdir -p $(RELEASE_1_1)/cases/edit $(CASES)
	cp $(RELEASE_1_1)/start.odb $(RELEASE_1_1)/acm_eco_logic.v $(RELEASE_1_1)/cases/edit/
	$(call fails_on,CHECK_CASE=tests/cases/eco_1_1_gated_leaf.tcl $(call edit_release_1_1,$(RELEASE_1_1)/cases/edit),edit_gated_leaf,edit)

signoff-1.1: release-1.1-checks release-1.1-cases
	$(MAKE) signoff-1.1-run

# the sign-off run alone, on a layout whose checks stand
signoff-1.1-run:
	signoff run $(RELEASE_1_1_CONFIG) -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/acm_1_1
	$(RELEASE_1_1_MAKE) SIGNOFF_RUN=acm_1_1 port-slack

# the rules above would build the 1.1 folder from synthesis, so only the release-1.1 targets may name it
else ifneq ($(RELEASE_1_1_STEP),1)
$(error build/acm_1_1 starts from release 1.0's database: use the release-1.1 targets, which set RESULTS themselves)
endif

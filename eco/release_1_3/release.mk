# Release 1.3 changes two functions in metal alone, on a copy of release 1.2's final database, in a folder of its
# own. Its sources are release 1.1's patched copy with the release 1.3 patch applied after it.
RELEASE_1_3 = $(BUILD)/acm_1_3
RELEASE_1_3_DIR = eco/release_1_3
RELEASE_1_3_TREE = $(RELEASE_1_3)/tree
RELEASE_1_3_PATCH = $(RELEASE_1_3_DIR)/source.patch
RELEASE_1_3_RTL = $(patsubst rtl/%,$(RELEASE_1_3_TREE)/rtl/%,$(PROJECT_RTL))
RELEASE_1_3_CONFIG = signoff/acm_1_3.toml

ifeq ($(RESULTS),$(RELEASE_1_3))
ifneq ($(RELEASE_1_3_STEP),1)
$(error build/acm_1_3 starts from release 1.2's database: use the release-1.3 targets, which set RESULTS themselves)
endif
else ifeq ($(filter $(RESULTS),$(RELEASE_1_1) $(RELEASE_1_2)),)

.PHONY: release-1.3-tree release-1.3-bench release-1.3-edit release-1.3-layout release-1.3-checks release-1.3-cases \
        release-1.3-masks release-1.3-picture signoff-1.3 signoff-1.3-run

# the copy of the sources with the release 1.1 patch and then the release 1.3 patch, with a design file that names it
release-1.3-tree: $(RELEASE_1_3_TREE)/design.json

$(RELEASE_1_3_TREE)/design.json: $(RELEASE_1_1_TREE)/design.json $(RELEASE_1_3_PATCH)
	rm -rf $(RELEASE_1_3_TREE)
	mkdir -p $(RELEASE_1_3_TREE)
	cp -r $(RELEASE_1_1_TREE)/rtl $(RELEASE_1_1_TREE)/tb $(RELEASE_1_1_TREE)/model $(RELEASE_1_3_TREE)/
	patch -s -p1 -d $(RELEASE_1_3_TREE) < $(RELEASE_1_3_PATCH)
	sed -E 's#"(rtl|tb|model)/#"$(RELEASE_1_3_TREE)/\1/#' design.json > $@.part
	mv $@.part $@
	touch $(RELEASE_1_3_TREE)/rtl/*

$(RELEASE_1_3_RTL): $(RELEASE_1_3_TREE)/design.json ;

# the twelve testbench runs on the release 1.3 copy, with the probes into the core that sign-off's bench may not hold
release-1.3-bench: $(RELEASE_1_3_TREE)/design.json
	$(MAKE) RESULTS=$(RELEASE_1_3) RTL="$(RELEASE_1_3_RTL)" RELEASE_1_3_STEP=1 BENCH_DEFINES=ACM_CORE_PROBES \
	    BENCH_SOURCES="$(RELEASE_1_3_TREE)/model/acm_model_pkg.sv $(sort $(wildcard tb/models/*.sv)) $(RELEASE_1_3_RTL) $(addprefix $(RELEASE_1_3_TREE)/tb/,acm_pins.sv acm_bench_pkg.sv acm_tb.sv)" \
	    bench

# the release 1.3 RTL synthesized whole, the reference of the edit's proof and of sign-off's equivalence check
$(RELEASE_1_3)/synth.v: RESULTS = $(RELEASE_1_3)
$(RELEASE_1_3)/synth.v: $(RELEASE_1_3_RTL) $(SDC_ALL) $(SYNTH_SCRIPT) tools/tools.mk
	mkdir -p $(@D)
	$(call synthesize,$(SDC_FUNC),$(RELEASE_1_3_RTL)) > $(@D)/synth.log 2>&1 || (tail -20 $(@D)/synth.log; exit 1)
	cat $(@D)/synth_summary.txt

# The edit on a copy of release 1.2's final, filled database: the netlist change, its proof against the synthesis of
# the release 1.3 RTL, the changed nets routed in a scratch session with every other net held, their wiring spliced
# into the patched DEF and compared with release 1.2's, and the result timed at every corner in both modes.
RELEASE_1_3_EDIT_INPUTS = $(addprefix $(RELEASE_1_3_DIR)/,patch.tcl patch_list.tcl route.tcl splice.py check.tcl timing.tcl) \
                          flow/settings.tcl flow/corners.tcl flow/extract.tcl $(PATCH_PROOF_INPUTS) $(SDC_ALL) \
                          $(RELEASE_1_3)/synth.v $(RELEASE_1_2)/final.def
patch_release_1_3 = BUILD_DIR=$(abspath $(1)) $(call layout_in,$(1),patch,$(RELEASE_1_3_DIR)/patch.tcl)
route_release_1_3 = BUILD_DIR=$(abspath $(1)) $(call layout_in,$(1),route,$(RELEASE_1_3_DIR)/route.tcl)
splice_release_1_3 = python3 $(RELEASE_1_3_DIR)/splice.py $(1)/start.def $(1)/patched.def $(1)/patch_routed.def \
                     $(1)/changed_nets.txt $(1)/edit.def
check_release_1_3 = BUILD_DIR=$(abspath $(1)) $(call layout_in,$(1),check,$(RELEASE_1_3_DIR)/check.tcl)
extract_release_1_3 = EXTRACT_DEF=$(abspath $(1))/edit.def EXTRACT_SPEF=$(abspath $(1))/edit.spef \
                      openroad -no_init -no_splash -threads $(THREADS) -exit flow/extract.tcl > $(1)/edit_extract.log 2>&1
time_release_1_3 = BUILD_DIR=$(abspath $(1)) TIMING_MODE=$(2) openroad -no_init -no_splash -threads $(THREADS) \
                   -exit $(RELEASE_1_3_DIR)/timing.tcl > $(1)/timing_$(2).log 2>&1
prove_release_1_3 = rm -rf $(1)/proof && mkdir -p $(1)/proof && \
                    $(call patch_proof_job,$(1)/proof,$(RELEASE_1_3)/synth.v,$(1)/patched.v) && \
                    ($(call patch_proof,$(1)/proof) > proof.log 2>&1)
edit_summary = (grep -h -e '^edit' -e '^splice' -e FAIL -e Verdict $(1) | tail -40; exit 1)

# the start: release 1.2's final database and DEF, and its chains
start_release_1_3 = mkdir -p $(1)/reports && cp $(RELEASE_1_2)/final.odb $(1)/start.odb && cp $(RELEASE_1_2)/final.def $(1)/start.def

release-1.3-edit: release-1.2-layout $(RELEASE_1_3)/synth.v
	$(MAKE) RELEASE_1_3_EDIT=1 $(RELEASE_1_3)/edit.odb

ifeq ($(RELEASE_1_3_EDIT),1)
$(RELEASE_1_3)/edit.odb $(RELEASE_1_3)/edit.def $(RELEASE_1_3)/scan_order.txt &: $(RELEASE_1_3_EDIT_INPUTS)
	$(call start_release_1_3,$(RELEASE_1_3))
	$(call patch_release_1_3,$(RELEASE_1_3)) > /dev/null || $(call edit_summary,$(RELEASE_1_3)/patch.log)
	grep '^edit' $(RELEASE_1_3)/patch.log
	$(call prove_release_1_3,$(RELEASE_1_3)) || $(call edit_summary,$(RELEASE_1_3)/proof/proof.log)
	grep Verdict $(RELEASE_1_3)/proof/proof.log
	$(call route_release_1_3,$(RELEASE_1_3)) > /dev/null || (tail -20 $(RELEASE_1_3)/route.log; exit 1)
	$(call splice_release_1_3,$(RELEASE_1_3))
	$(call check_release_1_3,$(RELEASE_1_3)) > /dev/null || $(call edit_summary,$(RELEASE_1_3)/check.log)
	grep '^edit' $(RELEASE_1_3)/check.log
	$(call extract_release_1_3,$(RELEASE_1_3)) || (tail -20 $(RELEASE_1_3)/edit_extract.log; exit 1)
	$(call time_release_1_3,$(RELEASE_1_3),func) & func=$$!; $(call time_release_1_3,$(RELEASE_1_3),shift); \
	    shift=$$?; wait $$func && test $$shift -eq 0 || $(call edit_summary,$(RELEASE_1_3)/timing_func.log $(RELEASE_1_3)/timing_shift.log)
	grep -h '^edit' $(RELEASE_1_3)/timing_func.log $(RELEASE_1_3)/timing_shift.log
	cp $(RELEASE_1_2)/scan_order.txt $(RELEASE_1_3)/scan_order.txt
endif

# the final checks, GDS, views, the two-instance comparison and the own checks, by the rules of release 1.0 in the
# new folder, with no ECO stage and no fill
RELEASE_1_3_MAKE = $(MAKE) RESULTS=$(RELEASE_1_3) RTL="$(RELEASE_1_3_RTL)" RELEASE_1_3_STEP=1 FINISH_START=edit \
                   -o $(abspath $(RELEASE_1_3))/edit.odb -o $(RELEASE_1_3)/edit.odb \
                   -o $(RELEASE_1_3)/scan_order.txt -o $(RELEASE_1_3)/synth.v

release-1.3-layout: release-1.3-edit
	$(RELEASE_1_3_MAKE) $(RELEASE_1_3)/final.gds views pair

# the masks of the change: the layers of the GDS that differ from release 1.2's
RELEASE_1_3_OPEN_LAYERS = M1 V1 M2 V2 M3 V3 M4
gds_layers = python3 scripts/gds_layers.py $(RELEASE_1_2)/final.gds $(1) $(PLATFORM_DIR)/KLayout/asap7.lyp $(2) \
             $(RELEASE_1_3_OPEN_LAYERS)

release-1.3-masks: release-1.3-layout
	$(call gds_layers,$(RELEASE_1_3)/final.gds,$(RELEASE_1_3)/reports/masks.txt)

release-1.3-checks: release-1.3-layout release-1.3-masks release-1.3-bench
	$(call spare_check,$(RELEASE_1_3)/final.def) > $(RELEASE_1_3)/spare_check.log 2>&1 \
	    || (grep -E ' (pass|FAIL) |spare check|used|Error' $(RELEASE_1_3)/spare_check.log; exit 1)
	grep -E ' (pass|FAIL) |spare check|used' $(RELEASE_1_3)/spare_check.log
	$(RELEASE_1_3_MAKE) power-sources own-checks

# The edit fails on a patch that leaves an AND input on its tie (the rule and the proof both), on one that taps a
# net wired on M5, on an unchanged net whose wire moved, and on a gate of a distant island that misses setup; the
# mask list fails on a shape added on M5.
RELEASE_1_3_CASES = $(RELEASE_1_3)/cases

edit_case = mkdir -p $(RELEASE_1_3_CASES)/$(1) && $(call start_release_1_3,$(RELEASE_1_3_CASES)/$(1)) && \
            CHECK_CASE=tests/cases/$(2) $(call patch_release_1_3,$(RELEASE_1_3_CASES)/$(1))

# They run on the layout that release-1.3-layout made and rebuild nothing, so that they can run beside the sign-off
# runs.
release-1.3-cases: $(RELEASE_1_3)/final.gds
	mkdir -p $(CASES)
	$(call fails_item,$(call edit_case,tied,patch_tied_and_input.tcl),patch_tied_and_input,^FAIL tie: spare13_aoi22_1)
	$(call fails_item,$(call prove_release_1_3,$(RELEASE_1_3_CASES)/tied) || (cat $(RELEASE_1_3_CASES)/tied/proof/proof.log; exit 1),proof_tied_and_input,Verdict: NOT-EQUIVALENT)
	$(call fails_item,$(call edit_case,m5,patch_net_on_m5.tcl),patch_net_on_m5,^FAIL layers: _015828_)
	$(call fails_item,$(call edit_case,moved,patch_wire_moved.tcl) && $(call route_release_1_3,$(RELEASE_1_3_CASES)/moved) \
	    && $(call splice_release_1_3,$(RELEASE_1_3_CASES)/moved),patch_wire_moved,^FAIL wires: )
	$(call fails_item,$(call edit_case,far,patch_far_island.tcl) && $(call route_release_1_3,$(RELEASE_1_3_CASES)/far) \
	    && $(call splice_release_1_3,$(RELEASE_1_3_CASES)/far) && $(call check_release_1_3,$(RELEASE_1_3_CASES)/far) \
	    && $(call extract_release_1_3,$(RELEASE_1_3_CASES)/far) \
	    && ($(call time_release_1_3,$(RELEASE_1_3_CASES)/far,func) || (cat $(RELEASE_1_3_CASES)/far/timing_func.log; exit 1)),patch_far_island,^FAIL timing: setup)
	$(call fails_item,CHECK_CASE=tests/cases/gds_shape_on_m5.py $(call gds_layers,$(RELEASE_1_3)/final.gds,$(CASES)/masks.txt),gds_shape_on_m5,^FAIL gds layers: 50/0 M5)

# the routed layout for the README
release-1.3-picture: release-1.3-layout
	PICTURE_DEF=$(abspath $(RELEASE_1_3))/final.def PICTURE_FILE=$(RELEASE_1_3)/acm_1_3_routed.png QT_QPA_PLATFORM=offscreen \
	    openroad -no_init -no_splash -exit flow/picture.tcl > $(RELEASE_1_3)/picture.log 2>&1 || (tail -20 $(RELEASE_1_3)/picture.log; exit 1)

signoff-1.3: release-1.3-checks release-1.3-cases
	$(MAKE) signoff-1.3-run

# the sign-off run alone, on a layout whose checks stand
signoff-1.3-run:
	signoff run $(RELEASE_1_3_CONFIG) -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/acm_1_3
	$(RELEASE_1_3_MAKE) SIGNOFF_RUN=acm_1_3 port-slack

endif

# Release 1.2 adds spare-cell islands to a copy of release 1.1's database after its ECO stage, in a folder of its
# own. Its sources are release 1.1's patched copy.
RELEASE_1_2 = $(BUILD)/acm_1_2
RELEASE_1_2_DIR = eco/release_1_2
RELEASE_1_2_CONFIG = signoff/acm_1_2.toml
SPARE_CHECK = scripts/spare_check.tcl

ifeq ($(RESULTS),$(RELEASE_1_2))
ifneq ($(RELEASE_1_2_STEP),1)
$(error build/acm_1_2 starts from release 1.1's database: use the release-1.2 targets, which set RESULTS themselves)
endif
else ifneq ($(RESULTS),$(RELEASE_1_1))

.PHONY: release-1.1-eco release-1.2-edit release-1.2-layout release-1.2-checks release-1.2-cases signoff-1.2 spare-check \
        spare-picture signoff-1.2-run

# release 1.1 after its ECO stage, the start of the edit
release-1.1-eco: $(RELEASE_1_1)/route.odb
	$(RELEASE_1_1_MAKE) $(RELEASE_1_1)/eco.odb

# the edit on a copy of that database, before fill; a make of its own reads the database as a plain file
SPARE_INPUTS = $(RELEASE_1_2_DIR)/spares.tcl $(RELEASE_1_2_DIR)/islands.tcl flow/settings.tcl flow/corners.tcl \
               $(RELEASE_1_1)/eco.odb $(RELEASE_1_1)/scan_order.txt $(SDC_ALL)
edit_release_1_2 = BUILD_DIR=$(abspath $(1)) START_SCAN_ORDER=$(abspath $(RELEASE_1_1)/scan_order.txt) \
                   $(call layout_in,$(1),edit,$(RELEASE_1_2_DIR)/spares.tcl)

release-1.2-edit: release-1.1-eco
	$(MAKE) RELEASE_1_2_EDIT=1 $(RELEASE_1_2)/route.odb

ifeq ($(RELEASE_1_2_EDIT),1)
$(RELEASE_1_2)/route.odb $(RELEASE_1_2)/scan_order.txt $(RELEASE_1_2)/start.def &: $(SPARE_INPUTS)
	mkdir -p $(RELEASE_1_2)
	cp $(RELEASE_1_1)/eco.odb $(RELEASE_1_2)/start.odb
	$(call edit_release_1_2,$(RELEASE_1_2)) > /dev/null || (grep -e FAIL -e '^edit' $(RELEASE_1_2)/edit.log | tail -20; exit 1)
	grep '^edit' $(RELEASE_1_2)/edit.log
endif

# repair, fill, GDS, views, the two-instance comparison and the own checks, by the rules of release 1.0 in the new
# folder
RELEASE_1_2_MAKE = $(MAKE) RESULTS=$(RELEASE_1_2) RTL="$(RELEASE_1_1_RTL)" RELEASE_1_2_STEP=1 \
                   -o $(abspath $(RELEASE_1_2))/route.odb -o $(RELEASE_1_2)/route.odb \
                   -o $(RELEASE_1_2)/scan_order.txt -o $(RELEASE_1_2)/synth.v

release-1.2-layout: release-1.2-edit $(RELEASE_1_1)/synth.v
	$(RELEASE_1_2_MAKE) $(RELEASE_1_2)/final.gds views pair

spare_check = CHECK_DEF=$(abspath $(1)) openroad -no_init -no_splash -exit $(SPARE_CHECK)

spare-check: release-1.2-layout
	$(call spare_check,$(RELEASE_1_2)/final.def) > $(RELEASE_1_2)/spare_check.log 2>&1 \
	    || (grep -E ' (pass|FAIL) |spare check|Error' $(RELEASE_1_2)/spare_check.log; exit 1)
	grep -E ' (pass|FAIL) |spare check' $(RELEASE_1_2)/spare_check.log

# the islands over the final layout, for the README
spare-picture: release-1.2-layout
	python3 scripts/spare_picture.py $(RELEASE_1_2)/final.def $(RELEASE_1_2)/spares.svg
	magick $(RELEASE_1_2)/spares.svg -resize 420x -colors 16 -strip $(RELEASE_1_2)/spares.png

release-1.2-checks: release-1.2-layout spare-check
	$(RELEASE_1_2_MAKE) power-sources own-checks

# the edit fails on a spare flop clocked from a leaf, the spare check on a region left without islands and on a
# floating spare input, the scan check on a clocked spare flop outside the chains
RELEASE_1_2_CASES = $(RELEASE_1_2)/cases

fails_item = ($(1)) > $(CASES)/$(2).log 2>&1; test $$? -ne 0 && grep -qE '$(3)' $(CASES)/$(2).log && echo "$(2): failed as it should"

release-1.2-cases: release-1.2-layout
	mkdir -p $(RELEASE_1_2_CASES)/edit $(CASES)
	cp $(RELEASE_1_1)/eco.odb $(RELEASE_1_2_CASES)/edit/start.odb
	$(call fails_item,CHECK_CASE=tests/cases/spares_clocked_flop.tcl $(call edit_release_1_2,$(RELEASE_1_2_CASES)/edit),edit_clocked_flop,^FAIL clock: .* joined)
	$(call fails_item,CHECK_CASE=tests/cases/spares_region_empty.tcl $(call spare_check,$(RELEASE_1_2)/final.def),spare_region_empty,^regions +FAIL)
	$(call fails_item,CHECK_CASE=tests/cases/spares_floating_input.tcl $(call spare_check,$(RELEASE_1_2)/final.def),spare_floating_input,^ties +FAIL)
	$(call fails_item,CHECK_DEF=$(abspath $(RELEASE_1_2)/final.def) CHECK_CASE=tests/cases/spares_flop_unchained.tcl openroad -no_init -no_splash -exit flow/check_floorplan.tcl,spare_flop_unchained,^chains +FAIL)

signoff-1.2: release-1.2-checks release-1.2-cases
	$(MAKE) signoff-1.2-run

# the sign-off run alone, on a layout whose checks stand
signoff-1.2-run:
	signoff run $(RELEASE_1_2_CONFIG) -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/acm_1_2
	$(RELEASE_1_2_MAKE) SIGNOFF_RUN=acm_1_2 port-slack

endif

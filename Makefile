BUILD ?= build
LANES ?= 8
THREADS ?= 8
SIGNOFF_JOBS ?= 8
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(realpath $(FLOW_HOME)/platforms/asap7)

RESULTS = $(BUILD)/acm
# the project's own sources; a release's make sets RTL to its patched copy
PROJECT_RTL := $(sort $(wildcard rtl/*.sv))
RTL = $(PROJECT_RTL)
SDC_FUNC = constraints/acm_func.sdc
SDC_SHIFT = constraints/acm_shift.sdc
SDC_ALL = $(wildcard constraints/*.sdc)

FLOORPLAN_SCRIPT = flow/floorplan.tcl
PLACE_SCRIPT = flow/place.tcl
CTS_SCRIPT = flow/cts.tcl
ROUTE_SCRIPT = flow/route.tcl
ECO_SCRIPT = flow/eco.tcl
FINISH_SCRIPT = flow/finish.tcl
GDS_SCRIPT = flow/gds.py
# each stage depends on the scripts it sources, so that editing a later stage keeps the earlier databases
FLOORPLAN_DEPS = flow/settings.tcl $(GRADE_SETTINGS) $(OUTLINE_DEF) flow/floorplan.tcl flow/pdn.tcl flow/scan_swap.tcl
PLACE_DEPS = flow/settings.tcl $(GRADE_SETTINGS) flow/place.tcl flow/scan_stitch.tcl flow/scan_procs.tcl
CTS_DEPS = flow/settings.tcl $(GRADE_SETTINGS) flow/corners.tcl flow/cts.tcl flow/scan_reorder.tcl flow/scan_procs.tcl $(wildcard tools/hooks/cts.tcl)
ROUTE_DEPS = flow/settings.tcl $(GRADE_SETTINGS) flow/corners.tcl flow/route.tcl $(wildcard tools/hooks/route.tcl)
ECO_DEPS = flow/settings.tcl $(GRADE_SETTINGS) flow/corners.tcl flow/eco.tcl flow/extract.tcl $(wildcard tools/hooks/eco.tcl) $(sort $(wildcard eco/*.tcl))
FINISH_DEPS = flow/settings.tcl $(GRADE_SETTINGS) flow/corners.tcl flow/finish.tcl
EQUIV_NETLIST = $(RESULTS)/place.v

BENCH_TOP = acm_tb
BENCH_SOURCES = model/acm_model_pkg.sv $(sort $(wildcard tb/models/*.sv)) $(RTL) tb/acm_pins.sv tb/acm_bench_pkg.sv tb/acm_tb.sv
BENCH_PERIOD_NS ?= 1
BENCH_RUNS = workload core_reset cfg_reset stalls two_solves framing overrun commands strips.1 strips.2 strips.3 extremes

SIGNOFF_CONFIG = signoff/acm.toml

include tools/tools.mk

# read by the synthesis and layout scripts
export PLATFORM_DIR
export BUILD_DIR = $(abspath $(RESULTS))
export SDC_FILE = $(abspath $(SDC_FUNC))
export SHIFT_SDC_FILE = $(abspath $(SDC_SHIFT))
# a speed grade's own settings and the released layout whose outline and pins it keeps; both unset for releases 1.x
ifneq ($(GRADE_SETTINGS),)
export GRADE_SETTINGS := $(abspath $(GRADE_SETTINGS))
endif
ifneq ($(OUTLINE_DEF),)
export OUTLINE_DEF := $(abspath $(OUTLINE_DEF))
endif
export THREADS
export FLOW_HOME

.PHONY: all synth floorplan place cts route eco finish gds equivalence bench check clean views pair own-checks check-cases
.PHONY: clock-check vt-check final-floorplan scan-check unknown-check
.PHONY: ci check-floorplan check-floorplan-cases check-place-cases picture signoff signoff-1.0 release-signoffs power-sources port-slack release-table
.DELETE_ON_ERROR:

all: place

synth: $(RESULTS)/synth.v

floorplan: $(RESULTS)/floorplan.odb

place: $(RESULTS)/place.odb

cts: $(RESULTS)/cts.odb

route: $(RESULTS)/route.odb

eco: $(RESULTS)/eco.odb

finish: $(RESULTS)/final.def

gds: $(RESULTS)/final.gds

$(RESULTS):
	mkdir -p $@

$(RESULTS)/synth.v: $(RTL) $(SDC_ALL) $(SYNTH_SCRIPT) tools/tools.mk | $(RESULTS)
	$(call synthesize,$(SDC_FUNC),$(RTL)) > $(RESULTS)/synth.log 2>&1 || (tail -20 $(RESULTS)/synth.log; exit 1)
	cat $(RESULTS)/synth_summary.txt

$(RESULTS)/floorplan.odb: $(RESULTS)/synth.v $(FLOORPLAN_DEPS) $(SDC_ALL)
	$(call layout,floorplan,$(FLOORPLAN_SCRIPT))

$(RESULTS)/place.odb: $(RESULTS)/floorplan.odb $(PLACE_DEPS) $(SDC_ALL)
	$(call layout,place,$(PLACE_SCRIPT))

$(RESULTS)/cts.odb: $(RESULTS)/place.odb $(CTS_DEPS) $(SDC_ALL)
	$(call layout,cts,$(CTS_SCRIPT))

$(RESULTS)/route.odb: $(RESULTS)/cts.odb $(ROUTE_DEPS) $(SDC_ALL)
	$(call layout,route,$(ROUTE_SCRIPT))

# timing repair on the extracted wires of the routed database, and any later change to the frozen design
$(RESULTS)/eco.odb: $(RESULTS)/route.odb $(ECO_DEPS) $(SDC_ALL)
	$(call layout,eco,$(ECO_SCRIPT))

# the final database, DEF, netlist and parasitics, with their checks, from the ECO stage's database or from a
# metal-only edit's
FINISH_START ?= eco
export FINISH_START

$(RESULTS)/final.def: $(RESULTS)/$(FINISH_START).odb $(FINISH_DEPS) $(SDC_ALL)
	$(call layout,finish,$(FINISH_SCRIPT))

$(RESULTS)/final.odb $(RESULTS)/final.v: $(RESULTS)/final.def ;

# the kit's cell layouts merged into the final DEF by KLayout
$(RESULTS)/final.gds: $(RESULTS)/final.def $(GDS_SCRIPT)
	klayout -zz -rd def_file=$< -rd gds_file=$@ -rd platform_dir=$(PLATFORM_DIR) -rd design=acm -r $(GDS_SCRIPT) \
	  > $(RESULTS)/gds.log 2>&1 || (tail -20 $(RESULTS)/gds.log; exit 1)

$(RESULTS)/place.v $(RESULTS)/place.def: $(RESULTS)/place.odb ;

# equivalence of the last netlist of placement, scan chains stitched, with the RTL
equivalence: $(EQUIV_NETLIST)
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/inputs
	$(reference) > $(EQUIV_DIR)/reference.log 2>&1 || (tail -20 $(EQUIV_DIR)/reference.log; exit 1)
	$(call equivalence_job,$(EQUIV_NETLIST))
	$(equivalence)

# the twelve testbench runs, each passing only on a last line of BENCH PASS
bench: $(addprefix $(RESULTS)/bench/,$(addsuffix .log,$(BENCH_RUNS)))

$(RESULTS)/bench/%.log: $(BENCH_SOURCES) tools/tools.mk
	mkdir -p $(@D)
	$(simulate) +test=$(basename $*) $(if $(suffix $*),+seed=$(subst .,,$(suffix $*))) +period_ns=$(BENCH_PERIOD_NS) > $@.part 2> $(@:.log=.messages) \
	    || (tail -20 $@.part $(@:.log=.messages); exit 1)
	tail -n 1 $@.part | grep -qx 'BENCH PASS' && ! grep -q 'BENCH FAIL' $@.part || (tail -20 $@.part; exit 1)
	mv $@.part $@

# sign-off's constraint and tap checks on the placed design, whose own checks ran at the end of placement
check: $(RESULTS)/place.def
	signoff run $(SIGNOFF_CONFIG) --early $(RESULTS)/place.def --out $(BUILD)/signoff/acm.early

# hand-off views of the final database, each timing model in a session with its corner alone
VIEWS = $(RESULTS)/views
VIEWS_SCRIPT = flow/views.tcl
VIEW_CORNERS = ss tt ff
VIEW_FILES = $(addprefix $(VIEWS)/,acm.lef acm.v acm_func.sdc acm_shift.sdc acm.gds) \
             $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/acm_$(corner).lib $(VIEWS)/acm_$(corner).spef)

views: $(VIEW_FILES)

$(VIEWS)/acm_%.lib $(VIEWS)/acm_%.spef: $(RESULTS)/final.def $(VIEWS_SCRIPT) $(SDC_ALL)
	mkdir -p $(VIEWS)
	VIEW_STEP=$* $(call layout,views_$*,$(VIEWS_SCRIPT))

$(VIEWS)/acm.lef $(VIEWS)/acm.v $(VIEWS)/acm_func.sdc &: $(RESULTS)/final.def $(VIEWS_SCRIPT) $(SDC_ALL)
	VIEW_STEP=block $(call layout,views_block,$(VIEWS_SCRIPT))

$(VIEWS)/acm_shift.sdc: $(RESULTS)/final.def $(VIEWS_SCRIPT) $(SDC_ALL)
	VIEW_STEP=shift $(call layout,views_shift,$(VIEWS_SCRIPT))

$(VIEWS)/acm.gds: $(RESULTS)/final.gds
	mkdir -p $(VIEWS)
	cp $< $@

# two chained instances, timed on the views and flat, at each corner
PAIR_INPUTS = flow/pair.tcl flow/acm_pair.v flow/acm_pair.sdc $(VIEWS)/acm.v

pair: $(foreach corner,$(VIEW_CORNERS),$(RESULTS)/pair/$(corner).pass)

$(RESULTS)/pair/%.pass: $(VIEWS)/acm_%.lib $(VIEWS)/acm_%.spef $(PAIR_INPUTS)
	mkdir -p $(@D)
	PAIR_CORNER=$* $(call layout,pair_$*,flow/pair.tcl) > /dev/null || (grep -A1 -e FAIL -e Error $(RESULTS)/pair_$*.log | tail -20; exit 1)
	tail -n 1 $(RESULTS)/pair_$*.log | tee $@

# the project's own checks of the final layout and netlist
SRAM_POWER_VIEWS = $(RESULTS)/sram/fakeram_256x128.lib $(RESULTS)/sram/fakeram_256x64.lib
UNKNOWN_SOURCES = $(RTL) $(sort $(wildcard tb/models/*.sv)) scripts/acm_unknown_outputs.sv

own-checks: clock-check vt-check final-floorplan scan-check unknown-check $(SRAM_POWER_VIEWS)

clock-check: $(RESULTS)/final.def
	$(call layout,clock_tree,scripts/clock_tree.tcl) > /dev/null || (tail -8 $(RESULTS)/clock_tree.log; exit 1)
	grep -e '^core_clk' -e '^cfg_clk' -e '^port' -e '^sram' -e '^clock tree' $(RESULTS)/clock_tree.log

vt-check: $(VIEWS)/acm.v
	tclsh scripts/vt_mix.tcl $<

final-floorplan: $(RESULTS)/final.def
	CHECK_DEF=$(abspath $<) openroad -no_init -no_splash -exit flow/check_floorplan.tcl > $(RESULTS)/final_floorplan.log 2>&1 \
	    || (cat $(RESULTS)/final_floorplan.log; exit 1)
	grep -E ' (pass|FAIL) |floorplan check' $(RESULTS)/final_floorplan.log

$(RESULTS)/scan_chains.txt: $(RESULTS)/place.odb ;

# the chains as the tree stage stitched them again, in leaf order
$(RESULTS)/scan_order.txt: $(RESULTS)/cts.odb ;

scan-check: $(VIEWS)/acm.v $(RESULTS)/scan_order.txt
	tclsh scripts/scan_shift.tcl $^ $(RESULTS)/scan_shift

unknown-check: $(UNKNOWN_SOURCES) tools/tools.mk
	mkdir -p $(RESULTS)
	$(call unknown_simulation,$(UNKNOWN_SOURCES)) > $(RESULTS)/unknown_outputs.log 2>&1 || (tail -20 $(RESULTS)/unknown_outputs.log; exit 1)
	tail -n 1 $(RESULTS)/unknown_outputs.log | grep -x 'unknown outputs: PASS'

# every sign-off run, the early one too, reads the SRAM views below
check: $(SRAM_POWER_VIEWS)

# the specified macro power is added by sign-off, so its SRAM views carry none of their own
$(SRAM_POWER_VIEWS) &: scripts/sram_power_views.tcl
	tclsh scripts/sram_power_views.tcl $(RESULTS)/sram $(addprefix $(PLATFORM_DIR)/lib/NLDM/,$(notdir $(SRAM_POWER_VIEWS)))

# each own check fails on its case in tests/cases
CASES = $(RESULTS)/cases
fails_on = ($(1)) > $(CASES)/$(2).log 2>&1; test $$? -ne 0 && grep -q '$(3): FAIL' $(CASES)/$(2).log && echo "$(2): failed as it should"

check-cases: $(VIEWS)/acm.v $(VIEWS)/acm_ss.lib $(VIEWS)/acm_ss.spef $(RESULTS)/final.def $(RESULTS)/eco.odb
	mkdir -p $(CASES)
	$(call fails_on,CHECK_CASE=tests/cases/clock_late_bank.tcl $(call layout,clock_tree_case,scripts/clock_tree.tcl),clock_tree,clock tree)
	$(call fails_item,CHECK_CASE=tests/cases/clock_port_register_late.tcl $(call layout,clock_port_case,scripts/clock_tree.tcl),clock_port_register,^port +core_clk .* FAIL)
	$(call fails_on,CHECK_CASE=tests/cases/vt_mix_fast_adders.tcl tclsh scripts/vt_mix.tcl $(VIEWS)/acm.v,vt_mix,vt mix)
	$(call fails_on,CHECK_CASE=tests/cases/scan_cut_chain.tcl tclsh scripts/scan_shift.tcl $(VIEWS)/acm.v $(RESULTS)/scan_order.txt $(CASES)/scan_shift,scan_shift,scan shift)
	$(call fails_on,tclsh tests/cases/unknown_res_last.tcl rtl $(CASES)/rtl && $(call unknown_simulation,$(CASES)/rtl/*.sv $(filter-out rtl/%,$(UNKNOWN_SOURCES))),unknown_outputs,unknown outputs)
	$(call fails_on,CHECK_CASE=tests/cases/sram_leakage_left.tcl tclsh scripts/sram_power_views.tcl $(CASES)/sram $(addprefix $(PLATFORM_DIR)/lib/NLDM/,$(notdir $(SRAM_POWER_VIEWS))),sram_power_views,sram power views)
	$(call fails_on,tclsh tests/cases/pair_shifted_arc.tcl $(VIEWS)/acm_ss.lib $(CASES)/acm_ss.lib && PAIR_CORNER=ss PAIR_MODEL=$(CASES)/acm_ss.lib $(call layout,pair_ss_case,flow/pair.tcl),pair_ss,pair ss)
	$(call fails_on,CHECK_DEF=$(abspath $(RESULTS)/final.def) CHECK_CASE=tests/cases/floorplan_tracks.tcl openroad -no_init -no_splash -exit flow/check_floorplan.tcl,final_floorplan,floorplan check)
	mkdir -p $(CASES)/eco/reports
	cp $(RESULTS)/route.odb $(CASES)/eco/
	cp $(RESULTS)/reports/route_drc.rpt $(CASES)/eco/reports/
	$(call fails_on,BUILD_DIR=$(abspath $(CASES)/eco) CHECK_CASE=tests/cases/eco_clock_resized.tcl $(call layout,eco_case,$(ECO_SCRIPT)),eco,eco)

# the placed design against the floorplan and scan targets, and each broken case failing its own item
FLOORPLAN_CASES = $(sort $(wildcard tests/cases/floorplan_*.tcl))

check-floorplan: $(RESULTS)/place.def
	CHECK_DEF=$(abspath $<) openroad -no_init -no_splash -exit flow/check_floorplan.tcl > $(RESULTS)/check_floorplan.log 2>&1 \
	    || (cat $(RESULTS)/check_floorplan.log; exit 1)
	grep -E ' (pass|FAIL) |floorplan check' $(RESULTS)/check_floorplan.log

check-floorplan-cases: $(RESULTS)/place.def
	mkdir -p $(RESULTS)/cases
	for case in $(FLOORPLAN_CASES); do \
	    item=$$(basename $$case .tcl); item=$${item#floorplan_}; \
	    log=$(RESULTS)/cases/floorplan_$$item.log; \
	    if CHECK_DEF=$(abspath $<) CHECK_CASE=$$case openroad -no_init -no_splash -exit flow/check_floorplan.tcl > $$log 2>&1; then \
	        echo "$$case: the check passed a broken input"; exit 1; fi; \
	    grep -qE "^$$item +FAIL" $$log || { echo "$$case: no FAIL line for $$item"; tail -5 $$log; exit 1; }; \
	    echo "$$case: $$item failed as it should"; \
	done

# the placement stage on a copy of the floorplan with each broken case, which must end in the failure its expect line gives
PLACE_CASES = $(sort $(wildcard tests/cases/place_*.tcl))

check-place-cases: $(RESULTS)/floorplan.odb $(PLACE_DEPS) $(PLACE_CASES)
	for case in $(PLACE_CASES); do \
	    item=$$(basename $$case .tcl); dir=$(abspath $(RESULTS))/cases/$$item; \
	    expect=$$(sed -n 's/^# expect: //p' $$case); \
	    test -n "$$expect" || { echo "$$case: no expect line"; exit 1; }; \
	    rm -rf $$dir; mkdir -p $$dir; cp $(RESULTS)/floorplan.odb $$dir/; \
	    if BUILD_DIR=$$dir CHECK_CASE=$(abspath $$case) $(call layout_in,$$dir,place,$(PLACE_SCRIPT)) > /dev/null 2>&1; then \
	        echo "$$case: the placement stage passed a broken input"; exit 1; fi; \
	    grep -E "$$expect" $$dir/place.log || { echo "$$case: no line matching '$$expect'"; tail -5 $$dir/place.log; exit 1; }; \
	    echo "$$case: the placement stage failed as it should"; \
	done

# the layout picture for the README
picture: $(RESULTS)/place.def
	QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit flow/picture.tcl > $(RESULTS)/picture.log 2>&1 || (tail -20 $(RESULTS)/picture.log; exit 1)

# the IR feed points committed in signoff/acm.power.toml must match the final layout
power-sources: $(RESULTS)/final.def scripts/power_sources.py
	python3 scripts/power_sources.py $(RESULTS)/final.def $(RESULTS)/acm.power.toml
	diff -I '^#' signoff/acm.power.toml $(RESULTS)/acm.power.toml || \
	    (echo "signoff/acm.power.toml is stale: copy $(RESULTS)/acm.power.toml over it"; exit 1)

# Everything from a clean checkout to GDS, the hand-off views, the project's own checks and the sign-off runs of
# releases 1.0 to 1.3 and 2.0.1. Once release 1.0's ECO database stands, its sign-off runs beside the layouts of the
# later releases, which are built one after the other, release 2.0's last, and then beside the sign-off runs of
# releases 1.1 and 1.2 and release 1.3's failing cases. The sign-off runs of releases 1.3 and 2.0.1 follow side by
# side, after release 2.0's outline is checked against release 1.3's final DEF. Release 2.0.1 is release 2.0's layout
# signed off with the bench patch, so release 2.0 is laid out once and has no sign-off run of its own here. Each run
# takes SIDE_JOBS checks at a time beside the others. Four sign-off runs side by side took more than the 48 GB of
# memory, and the kernel stopped one of them; three took 42.6 GB at most.
SIDE_JOBS ?= 5

signoff: $(RESULTS)/eco.odb
	$(MAKE) release-2.0.1-tree
	$(MAKE) -j 2 SIGNOFF_JOBS=$(SIDE_JOBS) signoff-1.0 release-signoffs
	$(MAKE) release-2.0-outline
	$(MAKE) -j 2 SIGNOFF_JOBS=$(SIDE_JOBS) signoff-1.3-run signoff-2.0.1-run

signoff-1.0: $(RESULTS)/final.gds $(SRAM_POWER_VIEWS) power-sources views pair own-checks check-cases
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/acm
	$(MAKE) port-slack

release-signoffs:
	$(MAKE) release-1.1-checks release-1.1-cases release-1.2-checks release-1.2-cases spare-picture \
	    release-1.3-checks release-1.3-picture release-2.0-checks release-2.0-picture release-2.0.1-bench
	$(MAKE) -j 3 THREADS=2 signoff-1.1-run signoff-1.2-run release-1.3-cases

# worst slack of each port group in each mode, timed on the sign-off run's own layout, parasitics and libraries
PORT_SLACK = $(RESULTS)/port_slack
SIGNOFF_RUN ?= acm
port_slack = SIGNOFF_DIR=$(BUILD)/signoff/$(SIGNOFF_RUN) PORT_MODE=$(1) PORT_CORNER=$(2) openroad -no_init -no_splash -exit scripts/port_slack.tcl

port-slack:
	mkdir -p $(PORT_SLACK) $(CASES)
	for mode in func shift; do for corner in SS FF; do \
	    $(call port_slack,$$mode,$$corner) > $(PORT_SLACK)/$${mode}_$$corner.log 2>&1 || { tail -20 $(PORT_SLACK)/$${mode}_$$corner.log; exit 1; }; \
	    grep '^port slack ' $(PORT_SLACK)/$${mode}_$$corner.log; \
	done; done
	$(call fails_on,CHECK_CASE=tests/cases/port_slack_load.tcl $(call port_slack,func,SS),port_slack,port slack)

# release 1.3 against release 2.0.1, every figure from the sign-off runs and own checks of the last make signoff;
# release 2.0.1's layout and own checks are release 2.0's
release-table:
	python3 scripts/release_table.py $(BUILD) acm_1_3 acm_2_0_1:acm_2_0

include eco/release_1_1/release.mk
include eco/release_1_2/release.mk
include eco/release_1_3/release.mk
include eco/release_2_0/release.mk
include eco/release_2_0_1/release.mk

# continuous integration, the test command of the README
ci:
	BUILD=$(BUILD) THREADS=$(THREADS) scripts/ci.sh

clean:
	rm -rf $(RESULTS) $(BUILD)/signoff/acm.early

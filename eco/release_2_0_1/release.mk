# Release 2.0.1 is release 2.0's layout, unchanged, signed off with a testbench patch that places the overrun run's
# solve trials against core_clk for any ratio of the two clocks. Its sources are release 2.0's copy with that patch
# applied after it, and it builds no layout of its own.
RELEASE_2_0_1 = $(BUILD)/acm_2_0_1
RELEASE_2_0_1_DIR = eco/release_2_0_1
RELEASE_2_0_1_TREE = $(RELEASE_2_0_1)/tree
RELEASE_2_0_1_PATCH = $(RELEASE_2_0_1_DIR)/bench.patch
RELEASE_2_0_1_RTL = $(patsubst rtl/%,$(RELEASE_2_0_1_TREE)/rtl/%,$(PROJECT_RTL))
RELEASE_2_0_1_CONFIG = signoff/acm_2_0_1.toml
RELEASE_2_0_1_BAD_INPUT = tests/cases/solve_refused_first_idle.patch

ifeq ($(filter $(RESULTS),$(RELEASE_1_1) $(RELEASE_1_2) $(RELEASE_1_3) $(RELEASE_2_0) $(RELEASE_2_0_BASE)),)

.PHONY: release-2.0.1-tree release-2.0.1-bench release-2.0.1-bad-input release-2.0.1-sweep release-2.0-sweep \
        release-2.0.1-check signoff-2.0.1-run

# the copy of release 2.0's sources with the bench patch, which may change the testbench alone
release-2.0.1-tree: $(RELEASE_2_0_1_TREE)/design.json

$(RELEASE_2_0_1_TREE)/design.json: $(RELEASE_2_0_TREE)/design.json $(RELEASE_2_0_1_PATCH)
	grep '^+++ ' $(RELEASE_2_0_1_PATCH) | grep -v '^+++ b/tb/' && { echo "FAIL $(RELEASE_2_0_1_PATCH) changes more than tb/"; exit 1; } || true
	rm -rf $(RELEASE_2_0_1_TREE)
	mkdir -p $(RELEASE_2_0_1_TREE)
	cp -r $(RELEASE_2_0_TREE)/rtl $(RELEASE_2_0_TREE)/tb $(RELEASE_2_0_TREE)/model $(RELEASE_2_0_1_TREE)/
	patch -s -p1 -d $(RELEASE_2_0_1_TREE) < $(RELEASE_2_0_1_PATCH)
	diff -r $(RELEASE_2_0_TREE)/rtl $(RELEASE_2_0_1_TREE)/rtl > /dev/null && diff -r $(RELEASE_2_0_TREE)/model $(RELEASE_2_0_1_TREE)/model > /dev/null
	sed 's#"$(RELEASE_2_0_TREE)/#"$(RELEASE_2_0_1_TREE)/#' $(RELEASE_2_0_TREE)/design.json > $@.part
	grep -q '"period_ns": 0.909' $@.part
	! grep -q '"$(RELEASE_2_0_TREE)/' $@.part
	mv $@.part $@

$(RELEASE_2_0_1_RTL): $(RELEASE_2_0_1_TREE)/design.json ;

RELEASE_2_0_1_BENCH_SOURCES = $(RELEASE_2_0_1_TREE)/model/acm_model_pkg.sv $(sort $(wildcard tb/models/*.sv)) $(RELEASE_2_0_1_RTL) \
                              $(addprefix $(RELEASE_2_0_1_TREE)/tb/,acm_pins.sv acm_bench_pkg.sv acm_tb.sv)

# One bench run, named FOLDER/core<ns>[_cfg<ns>][_probes]/<run>.<seed>.log. Without _cfg the bench takes its own
# cfg_clk period (10 ns for workload and cfg_reset, 4 ns for the rest). The log ends with the run's verdict, and a
# failing run is only counted by the target that gathers the logs, so that a sweep shows every failure.
bench_setting = $(patsubst $(1)%,%,$(filter $(1)%,$(subst _, ,$(notdir $(*D)))))

define bench_log
	mkdir -p $(@D)
	$(simulate) +test=$(basename $(*F)) +seed=$(subst .,,$(suffix $(*F))) +period_ns=$(call bench_setting,core) \
	    $(addprefix +cfg_period_ns=,$(call bench_setting,cfg)) > $@.part 2> $(@:.log=.messages); \
	    echo "simulator exit status $$?" >> $@.part
	mv $@.part $@
endef

$(RELEASE_2_0_1)/bench/%.log $(RELEASE_2_0_1)/sweep/%.log: BENCH_SOURCES = $(RELEASE_2_0_1_BENCH_SOURCES)
$(RELEASE_2_0_1)/bench/%.log $(RELEASE_2_0_1)/sweep/%.log: BENCH_DEFINES = $(if $(filter probes,$(subst _, ,$(notdir $(*D)))),ACM_CORE_PROBES)
$(RELEASE_2_0_1)/bench/%.log: $(RELEASE_2_0_1_BENCH_SOURCES) tools/tools.mk
	$(bench_log)

$(RELEASE_2_0_1)/sweep/%.log: $(RELEASE_2_0_1_BENCH_SOURCES) tools/tools.mk
	$(bench_log)

# every log must end in BENCH PASS and the simulator's exit status 0
bench_verdicts = failed=0; for log in $(1); do \
	    if tail -n 2 $$log | head -n 1 | grep -qx 'BENCH PASS' && tail -n 1 $$log | grep -qx 'simulator exit status 0' \
	        && ! grep -q 'BENCH FAIL' $$log; then echo "pass $$log"; \
	    else failed=$$((failed + 1)); echo "FAIL $$log: $$(grep -m1 -e 'BENCH ERROR' -e 'BENCH FAIL' $$log || tail -n 1 $$log)"; fi; \
	done; echo "$(2): $$(($(words $(1)) - failed)) of $(words $(1)) runs pass"; test $$failed -eq 0

run_seed = $(if $(suffix $(1)),$(subst .,,$(suffix $(1))),0)
bench_logs = $(foreach run,$(BENCH_RUNS),$(1)/$(basename $(run)).$(call run_seed,$(run)).log)

# the twelve runs on the release 2.0.1 sources at 909 ps and at release 1.3's 1.0 ns (the release 1.3 sources with
# the bench patch, since the 2.0 copy changes no source), each with and without the probes into the core
RELEASE_2_0_1_BENCH_LOGS = $(foreach setting,core0.909_probes core0.909 core1.0_probes core1.0,\
                               $(call bench_logs,$(RELEASE_2_0_1)/bench/$(setting)))

release-2.0.1-bench: $(RELEASE_2_0_1_TREE)/design.json
	$(MAKE) -j $(THREADS) $(RELEASE_2_0_1_BENCH_LOGS)
	@$(call bench_verdicts,$(RELEASE_2_0_1_BENCH_LOGS),release 2.0.1 bench)
	$(MAKE) release-2.0.1-bad-input

# A core that refuses a solve in its first idle cycle and takes it from the second must fail the probes' check of a
# solve taken in that cycle, at both periods. Without the probes the outcome still changes once, so the bench at
# the ports alone does not see this fault.
release-2.0.1-bad-input: BENCH_SOURCES = $(subst $(RELEASE_2_0_1_TREE)/,$(RELEASE_2_0_1)/bad/,$(RELEASE_2_0_1_BENCH_SOURCES))
release-2.0.1-bad-input: BENCH_DEFINES = ACM_CORE_PROBES
release-2.0.1-bad-input: $(RELEASE_2_0_1_TREE)/design.json $(RELEASE_2_0_1_BAD_INPUT)
	rm -rf $(RELEASE_2_0_1)/bad
	mkdir -p $(RELEASE_2_0_1)/bad
	cp -r $(RELEASE_2_0_1_TREE)/rtl $(RELEASE_2_0_1_TREE)/tb $(RELEASE_2_0_1_TREE)/model $(RELEASE_2_0_1)/bad/
	patch -s -p1 -d $(RELEASE_2_0_1)/bad < $(RELEASE_2_0_1_BAD_INPUT)
	for period in 0.909 1.0; do \
	    log=$(RELEASE_2_0_1)/bad/overrun_$$period.log; \
	    $(simulate) +test=overrun +period_ns=$$period > $$log 2>&1; \
	    if grep -qx 'BENCH PASS' $$log; then echo "FAIL $(RELEASE_2_0_1_BAD_INPUT) passes the overrun run at $$period ns"; exit 1; fi; \
	    grep -m1 'BENCH ERROR' $$log | grep -q "the planned case did not arise: a solve taken in the core's first idle cycle" \
	        || { echo "FAIL $(RELEASE_2_0_1_BAD_INPUT) at $$period ns: $$(grep -m1 'BENCH ERROR' $$log)"; exit 1; }; \
	    echo "first_idle_refused at $$period ns: failed as it should, $$(grep -m1 'BENCH ERROR' $$log | sed 's/.*: the planned/the planned/')"; \
	done

# The whole bench over four core_clk and two cfg_clk periods, with the probes, each run at its own seed and at that
# seed plus 10. It is kept out of CI and sign-off. release-2.0-sweep runs the locked bench on the release 2.0 copy
# the same way, for comparison, and fails where that bench depends on the ratio.
SWEEP_CORE_NS = 0.8 0.909 1.0 1.25
SWEEP_CFG_NS = 4 10
sweep_logs = $(foreach core,$(SWEEP_CORE_NS),$(foreach cfg,$(SWEEP_CFG_NS),$(foreach run,$(BENCH_RUNS),\
                 $(foreach seed,$(call run_seed,$(run)) 1$(call run_seed,$(run)),$(1)/core$(core)_cfg$(cfg)_probes/$(basename $(run)).$(seed).log))))
RELEASE_2_0_1_SWEEP_LOGS = $(call sweep_logs,$(RELEASE_2_0_1)/sweep)
RELEASE_2_0_SWEEP_LOGS = $(call sweep_logs,$(RELEASE_2_0_1)/sweep_2_0)

release-2.0.1-sweep: $(RELEASE_2_0_1_TREE)/design.json
	$(MAKE) -j $(THREADS) $(RELEASE_2_0_1_SWEEP_LOGS)
	@$(call bench_verdicts,$(RELEASE_2_0_1_SWEEP_LOGS),release 2.0.1 sweep)

$(RELEASE_2_0_1)/sweep_2_0/%.log: BENCH_SOURCES = $(RELEASE_2_0_BENCH_SOURCES)
$(RELEASE_2_0_1)/sweep_2_0/%.log: BENCH_DEFINES = ACM_CORE_PROBES
$(RELEASE_2_0_1)/sweep_2_0/%.log: $(RELEASE_2_0_BENCH_SOURCES) tools/tools.mk
	$(bench_log)

release-2.0-sweep: $(RELEASE_2_0_TREE)/design.json
	$(MAKE) -j $(THREADS) $(RELEASE_2_0_SWEEP_LOGS)
	@$(call bench_verdicts,$(RELEASE_2_0_SWEEP_LOGS),release 2.0 sweep)

# sign-off's early checks on release 2.0's placed design, with the release 2.0.1 sources
release-2.0.1-check: release-2.0-place $(RELEASE_2_0_1_TREE)/design.json
	$(MAKE) RESULTS=$(RELEASE_2_0) RELEASE_2_0_STEP=1 $(patsubst $(RESULTS)/%,$(RELEASE_2_0)/%,$(SRAM_POWER_VIEWS))
	signoff run $(RELEASE_2_0_1_CONFIG) --early $(RELEASE_2_0_BASE)/place.def --out $(BUILD)/signoff/acm_2_0_1.early

# the sign-off run alone, on release 2.0's layout once its checks stand
signoff-2.0.1-run: $(RELEASE_2_0_1_TREE)/design.json
	signoff run $(RELEASE_2_0_1_CONFIG) -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/acm_2_0_1
	$(RELEASE_2_0_MAKE) SIGNOFF_RUN=acm_2_0_1 port-slack

endif

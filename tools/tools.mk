# synthesis
SYNTH_SCRIPT = tools/synth.tcl
synthesize = gatesyn --no-guess --run-record $(RESULTS)/synth.run.json $(SYNTH_SCRIPT) $(RESULTS) $(LANES) $(THREADS) $(1) $(2)

# layout, one script a step; a script that finds a fault ends with an error
export LAYOUT_HOOKS = $(abspath tools/hooks)
layout = laypnr -no_init -no_splash -threads $(THREADS) -log $(RESULTS)/$(1).log -exit $(2)

# a step run in another folder than the release's own, such as an edit on a copy of a database: folder, step, script
layout_in = laypnr -no_init -no_splash -threads $(THREADS) -log $(1)/$(2).log -exit $(3)

# simulation; BENCH_DEFINES names the testbench's macros, such as the switch of its probes into the core
simulate = poppy sim --threads 1 $(addprefix -D ,$(BENCH_DEFINES)) --top $(BENCH_TOP) $(BENCH_SOURCES)

# four-state run from an unknown start, its check in the harness
unknown_simulation = poppy sim --threads 1 --timescale 1ns/1ps --top acm_unknown_outputs $(1)

# equivalence of the placed netlist with the RTL, run in a real folder with its inputs one level below
EQUIV_DIR = $(RESULTS)/eqcheck
EQUIV_LIBS = $(foreach vt,LVT SLVT RVT,$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*)) \
             $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
reference = gatesyn ref --top acm -G LANES=$(LANES) $(addprefix --lib ,$(EQUIV_LIBS)) --remove-port scan_out \
            --findings $(EQUIV_DIR)/inputs/ref_findings.txt -o $(EQUIV_DIR)/inputs/ref.v $(RTL)
equivalence_job = tclsh tools/eqcheck/job.tcl $(EQUIV_DIR) $(1) $(RESULTS)/synth_stages $(THREADS) $(EQUIV_LIBS)
equivalence = cd $$(realpath $(EQUIV_DIR)) && eqcheck --config job.yaml

# logic that an edit adds to a placed design, mapped alone with the cells of the main synthesis
synthesize_logic = gatesyn --no-guess tools/synth_logic.tcl $(1) $(2) $(3) $(4)

# equivalence of an edited netlist with a synthesized one, register by register: folder, golden, candidate
PATCH_PROOF_INPUTS = tools/eqcheck/patch_job.tcl
patch_proof_job = tclsh $(PATCH_PROOF_INPUTS) $(1) $(2) $(3) $(THREADS) $(EQUIV_LIBS)
patch_proof = cd $$(realpath $(1)) && eqcheck --config job.yaml
